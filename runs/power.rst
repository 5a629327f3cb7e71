.. ----------------------------------------------------------------------
.. power.rst    Idle and full-load power of the release layout
.. ----------------------------------------------------------------------

==========================================
Run power: idle and full-load power, r07
==========================================

1. Result
=========

The sustained workload of the testbench ran on the final netlist of run
r07 (flow of commit bc2c71b), and the power of each interval that the bench reports
was analyzed on the routed layout at the typical corner, with parasitics
extracted from the routed DEF. Standard-cell power at idle, clock tree
included, is 9.62% of full load, against the limit of 14% in the Design
Specification, section 7. The SRAM macros have typical-only views, so
their figures and every total that holds them are estimates.

The two intervals are given below in ns, as the bench printed them.

.. table:: Workload intervals

   ==========  ========  ========  ===========
   Interval    Start     End       Length
   ==========  ========  ========  ===========
   Full load   2,094     199,474   197,380
   Idle        212,193   232,293   20,100
   ==========  ========  ========  ===========

The full-load report (``make power-reports``, ``load.rpt``) gives::

    Group (mW)                         Internal  Switching    Leakage      Total
    Clock tree                           2.6288     3.2515     0.0079     5.8882
    Registers                            7.2943     1.3757     0.0362     8.7061
    Combinational logic                  2.9267     3.7510     0.0390     6.7167
    Standard cells                      12.8498     8.3781     0.0831    21.3110
    SRAM macros (estimate)              18.7993     0.1541     1.1601    20.1135
    Block (estimate)                    31.6490     8.5323     1.2432    41.4245

The idle report (``idle.rpt``) gives::

    Group (mW)                         Internal  Switching    Leakage      Total
    Clock tree                           0.6484     0.7590     0.0092     1.4166
    Registers                            0.3981     0.0004     0.0370     0.4355
    Combinational logic                  0.1084     0.0361     0.0528     0.1972
    Standard cells                       1.1550     0.7954     0.0990     2.0494
    SRAM macros (estimate)               0.0000     0.0000     1.1601     1.1601
    Block (estimate)                     1.1550     0.7954     1.2591     3.2095

    Idle over full load, standard cells with the clock tree: 2.0494 / 21.3110 mW
    = 9.62 %, at most 14 % (Design Specification, section 7): PASS

The clock tree takes 69% of the idle standard-cell power. The SRAM clocks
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
