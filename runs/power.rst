.. ----------------------------------------------------------------------
.. power.rst    Idle and full-load power of the release layouts
.. ----------------------------------------------------------------------

================================================
Run power: idle and full-load power, r07 and r08
================================================

1. Result
=========

The sustained workload of the testbench ran on the final netlist of each
run, and the power of each interval that the bench reports was analyzed
on the routed layout at the typical corner, with parasitics extracted
from the routed DEF (``make power-reports``, run by ``make signoff``). Run
r08 is the layout of release 1.1 and run r07 that of release 1.0. The r07
reports were written again from its own activity files and layout by the
current check, which adds the hold cells' share, and gave the same group
figures as before. Standard-cell power at idle, clock tree included, is
9.89% of full load in r08 (r07: 9.62%), against the limit of 14% in the
Design Specification, section 7. The SRAM macros have typical-only views,
so their figures and every total that holds them are estimates.

The two intervals are given below in ns, as the bench printed them. They
are the same in both runs.

.. table:: Workload intervals

   ==========  ========  ========  ===========
   Interval    Start     End       Length
   ==========  ========  ========  ===========
   Full load   2,094     199,474   197,380
   Idle        212,193   232,293   20,100
   ==========  ========  ========  ===========

The full-load power by group compares as follows, in mW.

.. table:: Full-load power, TT (mW)

   ================================  ========  ========
   Group                             r07       r08
   ================================  ========  ========
   Clock tree                        5.8882    5.7096
   Registers                         8.7061    8.6944
   Combinational logic               6.7167    5.9601
   Hold cells, within the above      1.1006    0.3195
   Standard cells                    21.3110   20.3641
   SRAM macros (estimate)            20.1135   20.1111
   Block (estimate)                  41.4245   40.4752
   ================================  ========  ========

The idle power by group compares as follows, in mW.

.. table:: Idle power, TT (mW)

   ================================  ========  ========
   Group                             r07       r08
   ================================  ========  ========
   Clock tree                        1.4166    1.4615
   Registers                         0.4355    0.4354
   Combinational logic               0.1972    0.1179
   Hold cells, within the above      0.1389    0.0503
   Standard cells                    2.0494    2.0148
   SRAM macros (estimate)            1.1601    1.1601
   Block (estimate)                  3.2095    3.1749
   ================================  ========  ========

The hold cells are buffers off the clock nets, so they count as
combinational logic. Their share of the standard-cell power fell from
5.2% to 1.6% at full load and from 6.8% to 2.5% at idle, with 2,828 cells
in place of 9,653. The clock tree rose by 0.05 mW at idle, a difference
between the two trees that was not analyzed further. The ratio rose from 9.62% to 9.89%, because full load fell by 0.95 mW and
idle by 0.03 mW.

The r08 full-load report (``load.rpt``) gives::

    Group (mW)                         Internal  Switching    Leakage      Total
    Clock tree                           2.5273     3.1752     0.0070     5.7096
    Registers                            7.2877     1.3707     0.0361     8.6944
    Combinational logic                  2.3246     3.6068     0.0287     5.9601
      of which hold cells (2828)         0.2434     0.0730     0.0030     0.3195
    Standard cells                      12.1396     8.1528     0.0718    20.3641
    SRAM macros (estimate)              18.7993     0.1517     1.1601    20.1111
    Block (estimate)                    30.9388     8.3045     1.2319    40.4752

The r08 idle report (``idle.rpt``) gives::

    Group (mW)                         Internal  Switching    Leakage      Total
    Clock tree                           0.7017     0.7516     0.0082     1.4615
    Registers                            0.3981     0.0004     0.0369     0.4354
    Combinational logic                  0.0501     0.0270     0.0407     0.1179
      of which hold cells (2828)         0.0292     0.0170     0.0041     0.0503
    Standard cells                       1.1500     0.7790     0.0858     2.0148
    SRAM macros (estimate)               0.0000     0.0000     1.1601     1.1601
    Block (estimate)                     1.1500     0.7790     1.2459     3.1749

    Idle over full load, standard cells with the clock tree: 2.0148 / 20.3641 mW
    = 9.89 %, at most 14 % (Design Specification, section 7): PASS

The clock tree takes 73% of the idle standard-cell power. The SRAM clocks
do not toggle at idle, so the macros draw their leakage alone there.

2. Changes to the Analysis
==========================

The check used to extract the routed DEF and report power at once. The
extraction stays in the layout database until it is written as SPEF and
read back, so the timer saw pin capacitance only and no wire. The
analysis now writes and reads the SPEF, and the check fails when more
than 1% of the net drivers have no parasitics, or when less than 99% of
the pins take their activity from the SAIF file.

The activity now comes from the simulator instead of Verilator. Its
build takes about 10 s where Verilator's took about 8 minutes, and its
netlist run takes 1,306 s where Verilator's took 500 to 600 s. The
simulator counts trace depth one level short of Verilator, so the build
traces to depth 3, or the SAIF file holds the ports alone and 0.1% of
the pins are annotated. Over a 17 us window both simulators wrote the
same 294,822 SAIF entries, and their toggle counts differ by 0.03% in
total, in the random sample data.

The power analysis runs in the layout tool, which reads the DEF, extracts
and reports both intervals in about 20 s, against 2 to 4 minutes in
OpenROAD. With the same activity and wire parasitics, OpenROAD gave
21.03 mW of standard-cell power at full load, 1.1% below the layout tool.

The figures of run r06 under each method are compared below.

.. table:: Power of run r06 by method

   ======================================  ==========  ========  =======  ===========
   Method                                  Full load   Idle      Ratio    Check time
   ======================================  ==========  ========  =======  ===========
   Verilator, OpenROAD, no wires           18.73 mW    2.16 mW   11.5%    23 to 26 min
   Verilator, layout tool, wires           21.27 mW    2.32 mW   10.89%   not timed
   Simulator, layout tool, wires           21.27 mW    2.32 mW   10.89%   22 min
   ======================================  ==========  ========  =======  ===========

3. Unchecked and Open
=====================

- The SRAM figures come from typical-only views and are estimates, and
  they stay out of the ratio, which the specification sets on standard
  cells.
- The layout tool warns that the LEF gives no layer resistance and takes
  it from the layer sizes. The capacitance comes from the kit's rules.
  The effect on internal power was not measured apart from the 1.1%
  against OpenROAD above.
- 45 net drivers have no parasitics. They are the unused read outputs of
  the two capture macros (bits 48 to 63) and 13 carry outputs of full
  adders, which drive no load and have no wire.
- Both simulators count one toggle for every pin that is high when the
  activity window opens. With that toggle taken off the 116,413 pins that
  stay high through the idle window, idle power fell by 1.4 uW (0.06%)
  and the ratio stayed at 10.89%. The check does not correct it.
