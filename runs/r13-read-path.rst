.. ----------------------------------------------------------------------
.. r13-read-path.rst    Run r13, the derivative's split read path
.. ----------------------------------------------------------------------

=====================================================
Run r13: the derivative's read path
=====================================================

1. Result
=========

Run r13 lays out the derivative ``cse_top_r16`` again with its reference
read path split by channel (Design Specification, section 13). Run r12
had left its global routes 1 gcell edge (first route) and 2 edges
(reroute after the repair) one track over the derated capacity under
roots 1 and 2, where the second channel's 256 partial results crossed
into the first channel's read register (Run r12: the sixteen-row
derivative, section 3). With the split, both global routes of run r13
keep every edge within its capacity, at the default derating of every
product, and the flow's global-route check is back to accepting none.
The outline, the macros' places and every other setting of the
derivative are those of run r12.

The whole sign-off of the derivative, ``make GRADE=r16 signoff
SIGNOFF_FLAGS=--record`` in the working build at 8 threads, ended
(excerpt)::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  bench        16 of 16 items passed, 218 s
    PASS  slack        45 of 45 items passed, 263 s
    PASS  lvs          7 of 7 items passed, 276 s
    PASS  equiv        6 of 6 items passed, 456 s
    PASS  ir           2 of 2 items passed, 972 s
    PASS  drc          3 of 3 items passed, 1012 s
            note: 47120 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1097 s
    PASS  rtl          7 of 7 items passed, 1111 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       12 of 12 items passed, 700 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cse_top_r16: 30 passed; not applicable: frozen, antenna, levels, record

The goals now include the outline, 40,370.6 um2 of die against 40,300 to
40,440. The worst paths of the sign-off's timing are::

    setup/func/SS   0.1175 ns, u_sort.newest[2][1]$_DFFE_PP_/QN to u_sort.combined[2][16]$_DFFE_PP_/D
    hold/func/FF    0.011244 ns, u_capture.beat_data[29]$_DFF_P_/QN to u_capture.beat_data[30]$_DFF_P_/SI
    hold/func/TT    0.017908 ns, same path
    hold/func/SS    0.032216 ns, same path
    setup/shift/SS  4.803 ns, scan_lockup_11_1/Q to u_bridge.u_cmd_queue.storage[1][10]$_DFFE_PP_/SI

The own checks, which the make runs first, all passed: the power check
read 5.49% (1.99 mW idle over 36.33 mW at full load), SLVT 0% of 67,020
cells, 16 chains of 1,067 to 1,068 flops in the shift simulation, no
unknown control output after reset at R = 16, the spares clean with
their reach met, the floorplan check 10 of 10 with none of the 8,185
named array cells in a map channel, and the equivalence of the placed
netlist to the RTL at R = 16 proved. The testbench was not changed.

The placement by unit and the routed layout are ``doc/placement-r16.png``
and ``doc/layout-r16.png``.

.. image:: ../doc/placement-r16-small.png

2. Crossing Census
==================

The nets that cross the corridor under roots 1 and 2 were counted from
the global route's guides by class (``make GRADE=r16 route-census``),
first on run r12's layout, rebuilt from release 1.5's commit, and then on
run r13's. A net counts at a cut line when one of its guides crosses it
within 14 um below the macros' lower edge. The counts at the three cut
lines are given below, run r12 against run r13.

.. table:: Nets across the corridor under roots 1 and 2, run r12 and run r13

   ==========  =================  =================  =================
   Class       Root 1 middle      Roots 1-2 gap      Root 2 middle
   ==========  =================  =================  =================
   Read data   197 / 0            161 / 0            171 / 0
   Read slices 0 / 101            0 / 90             0 / 81
   References  77 / 0             44 / 0             35 / 0
   Control     0 / 1              0 / 0              1 / 1
   Clock       10 / 10            11 / 18            15 / 17
   Scan        10 / 15            19 / 21            18 / 18
   Array       113 / 131          144 / 104          121 / 123
   Others      32 / 79            70 / 107           107 / 127
   Total       439 / 337          449 / 340          468 / 367
   ==========  =================  =================  =================

On run r12 the read data were the largest class at every cut line, and
the congestion report named 21 read-data nets at the edge over at root
2's lower east corner (x 128.25 um) and 12 nets into the ambiguity unit
with 2 read-data nets at the edge under root 2 (x 98.04 um). The split
aims at that class. On run r13 no read-data net crosses, about 90 read
slices cross instead, the references stay in the first channel's mouth,
and about 100 fewer nets cross each cut line. The freed tracks are
partly taken by the ambiguity unit's and the capture unit's control.

In the synthesized netlist 128 nets leave the second channel's read
registers west, and 30 nets enter its logic from the east, from 8
registers (``group_pipe[2]``, ``read_pending[2]``, ``read_pending[3]``
and ``sequence_pipe[2][4:0]``; ``make GRADE=r16 read-path-nets``).
Synthesis built the sequence decode itself, so no one-hot register was
added. The read path holds 256 ``read_word``, 128 ``pss_reference`` and
8 ``amb_reference`` registers, as before, and 6 pipeline registers
(``group_pipe[3]``, ``sequence_pipe[3]``) fell away, 17,087 registers in
all against 17,093.

3. Layouts at Global Route
==========================

Each layout below was judged at global route. The first kept release
1.5's lighter derating on M2 and M4 and its gap of 6.48 um under roots 1
and 2. The second returned to the default derating, which every other
product uses, from the first's tree. The third also took the gap away.

.. table:: Layouts of the derivative at global route

   =====  ===================================================  =====  =====  ==============
   Try    Change                                               First  After  Setup at SS
   =====  ===================================================  =====  =====  ==============
   a      split read path, release 1.5's settings               0      0      +97.1 ps
   b      a, with the default derating (4 threads, from a's     0      0      +106.8 ps
          tree)
   c      b, without the gap under roots 1 and 2                0      0      +88.7 ps
   final  b, the whole flow at 8 threads                       0      0      +106.8 ps
   =====  ===================================================  =====  =====  ==============

Setup is the flow's figure after the repair on global routes. The gap
was kept, because without it setup fell by 18 ps and the routes gained
nothing. The lighter derating was taken out, so that the derivative's
routes meet the same capacity as those of the other products. Try b at
4 threads and the final run at 8 gave the same figures.

4. Plan against the Result
==========================

The plan of the Design Specification, section 13, is compared with the
run below.

.. table:: Plan and result

   ===============================  ==============================  ====================================
   Item                             Plan                            Run r13
   ===============================  ==============================  ====================================
   Nets west                        128                             128
   Nets east                        about 6                         30, from 8 registers
   Read path registers              about 392                       392
   Latency                          four cycles                     four cycles, window 49,244 cycles
   R = 8 netlists                   unchanged                       md5 equal to release 1.5's
   Global routes                    no edge over                    none in either route
   Read path setup at SS            recorded per stage              +566.4 and +637.6 ps
   Hold cells                       at most 7,000                   3,373, none on SRAM inputs
   Setup at SS, func                at least +25 ps                 +117.5 ps
   ===============================  ==============================  ====================================

The synthesized R = 8 netlists, built before any layout, equal those of
release 1.5 (md5 2f323c0a... for release 1.3's base and 0fcfa8da... for
the grade), and the base's scan-stitched and timing-driven placements
rebuilt after the fence stage's change equal those of release 1.5's
commit at the same thread count. Release 1.3's final DEFs and the
grade's are compared byte for byte in the release run (Release 1.6
record).

The read path's setup in the functional mode at SS on the extracted
final layout (``make GRADE=r16 read-path-timing``) is::

    macro, select, read register: slack 566.4 ps, to u_ref_store.read_word[135]$_DFFE_PP_/D
    read register, join, output register: slack 637.6 ps, to u_ref_store.pss_reference[67]$_DFFE_PP_/D

The first path is the ambiguity byte's, 239.8 ps of macro clock-to-output
from the typical-only view and 220.8 ps of select in five cells. The
second starts at the second channel's ``read_word[195]`` and crosses
west with two inverters.

5. Views
========

The abstract differs from run r12's in the places of 201 of the 225
pins, which moved along their edges with the registers they are placed
beside. The size, the pin layers and edges, the supply pins and the
obstructions are equal. The timing models read less flat than flat
timing by -3.97 to -0.03 ps at the port checks, against -4.14 to -0.02
ps in run r12. Both are renewed in ``views/r16/`` and compared by the
``rebuilt`` check.

6. Figures against Run r12
==========================

The figures of the two runs are compared below.

.. table:: Run r13 against run r12

   ==============================  ====================  ====================
   Figure                          Run r12               Run r13
   ==============================  ====================  ====================
   Cells at synthesis              58,405                58,459
   Placed cells                    68,164                67,020
   Standard-cell area (um2)        12,002.2              11,857.1
   Wire length (um)                553,467               520,944
   Setup at SS, func (ps)          +111.3                +117.5
   Hold at FF / TT / SS (ps)       +11.9 / +19.7 / +34.6 +11.2 / +17.9 / +32.2
   Shift setup at SS (ns)          +4.78                 +4.80
   SRAM leads at FF (ps)           43.5 to 49.7          44.0 to 49.0
   Hold cells                      3,882                 3,373
   Spares                          1,475 in 59 groups    1,375 in 55 groups
                                   (1.74%)               (1.64%)
   Idle over full load             5.85%                 5.49%
   Power, TT, workload (mW)        88.3                  87.4
   Static drop VDD / VSS           0.96% / 1.03%         0.95% / 1.01%
   DRC stock markers               48,398                47,120
   Gcell edges over                1 / 2                 0 / 0
   ==============================  ====================  ====================

Hold cells fell by 509, mainly because fewer read wires cross under the
north band. The spare groups come from the cover of the flops' reach,
which needed four groups fewer on this placement.

7. Not Done
===========

- The spare cells stay at 1.64% of cell area, under the 2% that the
  Design Specification, section 9, gives as a rough size. Their number
  is set by the reach cover, which is met, and was not raised.
- The census counts guides, not the detailed routes, and its classes
  rest on names and cones of logic. The nets of the class "others" were
  sorted by the first unit they reach, not traced further.
- The derivative's ``goals`` still take no planted fault; that item
  stays in ``signoff/pending`` with a reason starting 'tool:'.
- ``rtl`` rests 1,443 of its 53,574 compare points on random cycles,
  and ``drc`` judges a sample of windows, as in run r12.
