.. ----------------------------------------------------------------------
.. power.rst    Idle and full-load power of the release layouts
.. ----------------------------------------------------------------------

================================================
Run power: idle and full-load power, r08 and r09
================================================

1. Result
=========

The sustained workload of the testbench ran on the final netlist of each
run, and the power of each interval that the bench reports was analyzed
on the routed layout at the typical corner, with parasitics extracted
from the routed DEF (``make power-reports``, run by ``make signoff``). Run
r09 is the layout of release 1.2 and run r08 that of release 1.1.
Standard-cell power at idle, clock tree included, is 10.90% of full load
in r09 (r08: 9.89%), against the limit of 14% in the Design
Specification, section 7. The SRAM macros have typical-only views, so
their figures and every total that holds them are estimates.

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
   Group                             r08       r09
   ================================  ========  ========
   Clock tree                        5.7096    6.0875
   Registers                         8.6944    8.6337
   Combinational logic               5.9601    6.1257
   Hold cells, within the above      0.3195    0.2861
   Spare cells, within the above     none      0.0018
   Standard cells                    20.3641   20.8469
   SRAM macros (estimate)            20.1111   20.1291
   Block (estimate)                  40.4752   40.9760
   ================================  ========  ========

The idle power by group compares as follows, in mW.

.. table:: Idle power, TT (mW)

   ================================  ========  ========
   Group                             r08       r09
   ================================  ========  ========
   Clock tree                        1.4615    1.7303
   Registers                         0.4354    0.4366
   Combinational logic               0.1179    0.1054
   Hold cells, within the above      0.0503    0.0383
   Spare cells, within the above     none      0.0018
   Standard cells                    2.0148    2.2723
   SRAM macros (estimate)            1.1601    1.1601
   Block (estimate)                  3.1749    3.4324
   ================================  ========  ========

The 1,325 spare cells draw 1.8 uW of leakage and no internal or
switching power in either interval, so their clock and input ties hold.
The ratio rose from 9.89% to 10.90% because the clock tree's idle power
rose by 0.27 mW, and full load by 0.48 mW. The tree of r09 was built
around the read-path fence and the spare groups, and the routed repair
aimed setup at 110 ps; which of these raised the tree's power was not
analyzed.

The r09 full-load report (``load.rpt``) gives::

    Group (mW)                         Internal  Switching    Leakage      Total
    Clock tree                           2.8312     3.2485     0.0078     6.0875
    Registers                            7.2995     1.2974     0.0368     8.6337
    Combinational logic                  2.3866     3.7085     0.0306     6.1257
      of which hold cells (2355)         0.2162     0.0674     0.0025     0.2861
      of which spare cells (1325)        0.0000     0.0000     0.0018     0.0018
    Standard cells                      12.5173     8.2544     0.0752    20.8469
    SRAM macros (estimate)              18.7993     0.1697     1.1601    20.1291
    Block (estimate)                    31.3166     8.4242     1.2353    40.9760

The r09 idle report (``idle.rpt``) gives::

    Group (mW)                         Internal  Switching    Leakage      Total
    Clock tree                           0.9190     0.8023     0.0090     1.7303
    Registers                            0.3986     0.0004     0.0376     0.4366
    Combinational logic                  0.0411     0.0215     0.0427     0.1054
      of which hold cells (2355)         0.0222     0.0128     0.0033     0.0383
      of which spare cells (1325)        0.0000     0.0000     0.0018     0.0018
    Standard cells                       1.3587     0.8242     0.0893     2.2723
    SRAM macros (estimate)               0.0000     0.0000     1.1601     1.1601
    Block (estimate)                     1.3587     0.8242     1.2494     3.4324

    Idle over full load, standard cells with the clock tree: 2.2723 / 20.8469 mW
    = 10.90 %, at most 14 % (Design Specification, section 7): PASS

The clock tree takes 76% of the idle standard-cell power. The SRAM clocks
do not toggle at idle, so the macros draw their leakage alone there.
The r07 and r08 reports are in the record of release 1.1 (this file at
tag release-1.1).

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
  adders, which drive no load and have no wire. The 1,272 open outputs of
  the spare cells have none either, and the check counts them apart.
- Both simulators count one toggle for every pin that is high when the
  activity window opens. With that toggle taken off the 116,413 pins that
  stay high through the idle window, idle power fell by 1.4 uW (0.06%)
  and the ratio stayed at 10.89%. The check does not correct it.
