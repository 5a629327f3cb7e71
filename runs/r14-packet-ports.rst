.. ----------------------------------------------------------------------
.. r14-packet-ports.rst    Run r14, reset order and BUSY at the packet ports
.. ----------------------------------------------------------------------

=====================================================
Run r14: reset order and BUSY at the packet ports
=====================================================

1. Result
=========

Run r14 lays out the three products again with three mends of the packet
ports, which all of them share (Design Specification, section 9.2).

- The output framing took a fabric reset's cut from its rising edge, with
  a flop of the asynchronously asserted port reset beside the ABORT flag.
  Where the pin fell within the difference of the two paths before a
  clk_fab edge, the delaying flop saw the reset and the flag did not, and
  the ABORT was lost. The cut now takes the reset's level.
- A port reset from the other domain raised the clears of the FIFO ends
  behind a port together with the close of the port, whose ready is
  registered, so one more beat was handed over into an end in clear and
  dropped. The clears now follow the close by one cycle.
- A one-beat REF_LOAD that names a macro in use was answered ARGUMENT. It
  is now answered BUSY, which comes first in the error order.

The 1.0 GHz macro keeps release 1.2's base layout and takes these mends
in metal and vias alone, wired together with the clip status change of
release 1.3 (release 1.7). The grade and the derivative are laid out
anew from ``rtl/`` with the settings of run r11 and run r13.

The whole sign-off of each product in the working build, with
``--record``, ended (verdict lines)::

    SIGNOFF PASS cse_top: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS cse_top_1g2: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS cse_top_r16: 30 passed; not applicable: frozen, antenna, levels, record

The 1.0 GHz macro passed ``frozen`` 12 of 12 against the base of release
1.2 and ``equiv`` 6 of 6 against the patched RTL. The fresh-clone
release run of commit ae1a2d7 reproduced these layouts and figures
(Release 1.7 record).

2. Tests Before the Mends
=========================

The testbench copied from the lock adds two checks of a one-beat REF_LOAD
of a macro in use, in the runs ``collisions`` and ``ambiguity``. On the
RTL of release 1.6 with that testbench, the sign-off's bench check failed
both runs and passed the other ten::

    BENCH FAIL at 19139.572 ns: command 03 tag 12: expected ERROR 03, got 8f 040300000000
    BENCH FAIL at 71802.688 ns: command 03 tag 77: expected ERROR 03, got 8f 040300000000

The reset-order faults do not show in a zero-delay simulation of the whole
block. The new simulation of the packet bridge alone (``make
check-bridge``, Verification Test Plan, section 9) delays every assign by
50 ps and moves the reset pin over 200 phases of the clk_fab cycle. On the
RTL of release 1.6 all four of its tests failed::

    BRIDGE FAIL abort: ABORT lost or packets misframed at 10 of 200 phases of rst_fab_n, first at +1860 ps
    BRIDGE FAIL clear_core: 83 transfers at a FIFO end in clear, ... in 200 resets by rst_core_n
    BRIDGE FAIL clear_fab: 200 transfers at a FIFO end in clear, ... in 200 resets by rst_fab_n
    BRIDGE FAIL clear_both: 100 transfers at a FIFO end in clear, ... in 200 resets by both pins

On the mended RTL all four pass, and the check's self-test fails each
planted fault.

3. Wiring on the Base
=====================

The change's step was extended in this run (Design Specification,
section 9.3), and each trial below was judged on the flow's extraction at
SS after the metal-only stage.

.. table:: Trials of the wiring, run r14

   =====  ===============================================================  ==========  ======================================
   Trial  Form                                                             Setup (ps)  Note
   =====  ===============================================================  ==========  ======================================
   r14a   each changed FIFO pointer's logic rebuilt from spares            -357.1      32 AO22 over 32 groups, 153 slews
                                                                                       over the 320 ps limit
   r14b   the pointers' clears taken by moving the loads of three base     +5.2        an answer bit's cone 8 gates deep
          nets onto two new nets (net roots)                                           behind a net at 712 ps
   r14c   as r14b, with the solver's solutions where a change shows on     +108.2      the own power check's netlist run
          no random value; the answer bits take net roots too                          lost STATUS[11:8]: a move kept on
                                                                                       simulation alone was wrong
   r14d   as r14c, each move proved by the solver                          +97.5       a clip gate 23 um from its late input
   r14e   as r14d, a gate drawn to its latest input                        +110.8      sign-off: the FIFO pointers found no
                                                                                       partner by name, and bit 40 differed
                                                                                       with scan_mode free
   r14    as r14e, proofs with scan_en alone held, moves proved            +111.5      kept; the base's own paths are the
          together, the pointers renamed, fewest new levels first                      worst
   =====  ===============================================================  ==========  ======================================

In r14c a net root was kept because every register it reached matched
the patched netlist on the simulation values, which the solver's
solutions had filled only for the changed answer bits. A move for an
answer bit broke the STATUS read, which no value met, and the own power
check's netlist run of the workload read STATUS 0x11 after window 1. From
r14d each move is proved before it is kept. In r14e the moves were proved
one at a time, with scan_mode held low, while sign-off's equivalence
holds scan_en alone; the move for bit 41, kept first, also reached bit
40's logic, and sign-off's quick run of frozen and equiv failed on bit 40.
The last change of r14 took a move for bit 42 that needed eight levels of
new logic (+23.5 ps) before candidates were ordered by the levels that
their new nets need.

The change then uses 177 spares in 36 groups: 32 flops (30 of the clip
status change, 2 of the packet ports), the rest gates, hold cells and
scan buffers. Ten base nets have their loads moved, for 39 registers,
and the wiring keeps ``u_fab_tx.fab_reset_q`` and its gates in place,
unread. The 32 FIFO pointers take the names of the patched netlist, whose
synthesis infers another register type for them. Masks M1 to M7 and V1
to V6 change, 445 nets are routed again, and no cell moves.

The figures of run r14 are compared with those of the runs before it
below (sign-off figures unless marked flow).

.. table:: Run r14 against runs r10, r11 and r13

   ==========================  ===============  ===============  ===============  ===============  ===============  ===============
   Figure                      r10, 1.0 GHz     r14, 1.0 GHz     r11, grade       r14, grade       r13, derivative  r14, derivative
   ==========================  ===============  ===============  ===============  ===============  ===============  ===============
   Setup, func SS              +109.5 ps        +116.2 ps        +43.6 ps         +46.9 ps         +117.5 ps        +90.8 ps
   Hold FF, TT, SS             +9.3, +14.9,     +9.2, +14.8,     +12.0, +18.3,    +10.1, +17.4,    +11.2, +17.9,    +9.9, +16.9,
                               +28.1 ps         +27.9 ps         +33.1 ps         +31.4 ps         +32.2 ps         +30.4 ps
   Placed cells                48,756           48,756           48,669           48,860           67,020           67,987
   Hold cells (flow)           2,355            2,355            2,516            2,513            3,373            3,779
   Spares used / free flops    164 / 129        177 / 127        --               --               --               --
   Idle over full load         10.92%           10.92%           9.21%            9.50%            5.49%            5.97%
   Mutants, all and control    93.3%, 90.0%     93.3%, 75.0%     93.3%, 90.0%     93.3%, 75.0%     96.7%, 90.0%     96.7%, 75.0%
   ==========================  ===============  ===============  ===============  ===============  ===============  ===============

The control mutants fall because the draw follows the RTL, and three of
the new draw's mutants sit in the mended logic (Verification Test Plan,
section 8). The derivative's setup falls by 26.7 ps, with the same
settings, in a layout that the changed netlist places anew.

4. Not Judged
=============

The bridge simulation's delays are a stand-in, not the layout's: the
order of two flops behind an asynchronous edge is shown for every phase,
and recovery and removal timing is left to the layout's own checks. The
change's step proves its cone and moves, and sign-off's ``equiv`` proves
the changed netlist; neither judges the metal-only stage's routes beyond
sign-off's own checks.
