.. ----------------------------------------------------------------------
.. history.rst    Releases of cse_top, their runs and open items
.. ----------------------------------------------------------------------

===============================
Echizen-CSE Release History
===============================

1. Releases
===========

``cse_top`` is one flat hard macro on ASAP7, signed off at the slow
corner (SS, 0.63 V, 100 C). Every release is a commit of this
repository, and each one was signed off by a fresh clone that ran
``make signoff`` with an empty ``build/``. Releases 1.0 to 1.3 are the
1.0 GHz macro. Release 1.4 adds the 1.2 GHz speed grade ``cse_top_1g2``
beside release 1.3, which it leaves as it is, and release 1.5 adds the
sixteen-row derivative ``cse_top_r16`` beside both. Release 1.6 changes
only the derivative, whose reference read path is split by channel.

The releases and the runs that made their layouts are listed below.

.. table:: Releases

   =======  =======  ========  ===================================================  =======
   Release  Commit   Run       Content                                              Section
   =======  =======  ========  ===================================================  =======
   1.7      ae1a2d7  r14       the 1.0 GHz macro with the packet port mends in      1
                               metal alone, the grade and the derivative anew
   1.6      31bd236  r10, r11  release 1.3, the grade and the derivative with its   2
                     r13       reference read path split by channel
   1.5      26495af  r10, r11  release 1.3, the grade and the sixteen-row           3
                     r12       derivative ``cse_top_r16``
   1.4      003f763  r10, r11  release 1.3 and the 1.2 GHz grade ``cse_top_1g2``    4
   1.3      ca09fbf  r10       release 1.2's layout with the clip status change,    5
                               wired from spare cells in metal alone
   1.2      0d6f256  r09       53 groups of spare cells, the reference store's      6
                               read path in a fence at the first reference
                               channel's mouth
   1.1      1a5752f  r08       layout of run r08                                    7
   1.0      b7db414  r07       layout of run r07                                    7
   =======  =======  ========  ===================================================  =======

Release 1.7 mends the reset order and a BUSY answer at the packet ports
in all three products (Design Specification, section 9.2). The 1.0 GHz
macro takes the mends in metal alone on release 1.2's base, together
with the clip status change, and the grade and the derivative were laid
out anew. Run r14 signed all three off in the working build (Run r14:
reset order and BUSY at the packet ports). The release run cloned commit
ae1a2d7 into an empty build and ran ``make signoff THREADS=8`` once
(2 h 22 min 41 s): ``SIGNOFF PASS cse_top: 32 passed``, ``SIGNOFF PASS
cse_top_1g2: 32 passed`` and ``SIGNOFF PASS cse_top_r16: 31 passed``,
with ``frozen`` 12 of 12 against release 1.2's base and ``equiv`` 6 of 6
in the 1.0 GHz macro. Its final DEFs equal run r14's byte for byte, and
its sign-off figures equal run r14's but for the bench's run time
(Release 1.7 record, sections 2 and 3).

Each release run has a record of its own, as has each run that decided
something, and both are cited below by release or run. The
figures that a sign-off run writes with ``--record`` are kept in
``runs/signoff.csv``, and the record check of a later sign-off compares
its figures with them.


2. Release 1.6
==============

2.1 Read path of the derivative
-------------------------------

Release 1.6 keeps the three products of release 1.5 and changes the
derivative alone. Its reference store registers the read data in two
halves, one in each reference channel's mouth, and joins them at its
output registers, so 128 register outputs cross under roots 1 and 2
where 256 partial results crossed before (Design Specification, section
13). The structure is chosen by a package constant derived from the row
count, so the R = 8 netlists do not change, and their synthesized
netlists equal release 1.5's. The testbench is unchanged. The placement
stage puts each half's registers and the cells on its macros' read data
in a fence of its own, and it stops where the fence's query finds no
register, which a planted fault of the derivative checks.

2.2 Sign-off of the derivative
------------------------------

The derivative was laid out again as run r13, in release 1.5's outline
with the macros in their places. Both global routes keep every gcell
edge within the default derated capacity, and the flow's global-route
check accepts no edge over for any product again. The whole sign-off
run of the derivative in the working build, with ``--record``, ended
``SIGNOFF PASS cse_top_r16: 30 passed``. Setup holds +117.5 ps at SS
against the floor of +25 ps, hold +11.2 ps at FF, and the window stays
at 49,244 cycles. The crossing census, the layouts judged at global
route and the figures against run r12 are given in the record of run
r13.

2.3 Release run
---------------

Release 1.6 is commit 31bd236. A fresh clone of it with an empty
``build/`` ran ``make signoff THREADS=8`` once, in 2 h 5 min 32 s, with
17 GB of ``build/``. It rebuilt release 1.3's base and final DEFs and
the grade's final DEF equal to those of runs r09, r10 and r11 byte for
byte, so neither R = 8 product changed, and the derivative's final DEF
equal to that of run r13. The three sign-off runs ran without
``--record``, so that the record check compared each product's figures
with those of its run, and ended::

    SIGNOFF PASS cse_top: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cse_top_1g2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cse_top_r16: 31 passed; not applicable: frozen, antenna, levels

``record`` passed 22 of 22 in each product, ``rebuilt`` 4 of 4 and
``lock`` 3 of 3. Every figure of the README's derivative column matched
the release run. The run, its comparison and two further DRC draws of
the derivative (seeds 2 and 3, both passing) are given in the Release
1.6 record.

2.4 Landing test
----------------

``.ci/run`` calls ``make test`` as in release 1.5 (section 3.4). A fresh
clone of commit 2bbadc7, which differs from the release commit in
documents only, ran it with an empty HOME and a bare environment in
5 min 44 s at 8 threads.

3. Release 1.5
==============

3.1 Products
------------

Release 1.5 adds the sixteen-row derivative ``cse_top_r16`` beside the
two products of release 1.4, which stay as they are. All three are built
from the same RTL by the same stage scripts. ``make`` builds release 1.3
into ``build/``, ``make GRADE=1g2`` the grade into ``build/1g2/`` and
``make GRADE=r16`` the derivative into ``build/r16/``, each grade with
the settings of its own file (``flow/grade_1g2.tcl``,
``flow/grade_r16.tcl``) over those of ``flow/settings.tcl``. The row
count is set once, in the derivative's settings, and make passes it as
the define CSE_ROWS to synthesis, the equivalence reference and every
simulator build of the own checks. Where nothing is passed the RTL has
eight rows, and the netlists of the two R = 8 products are unchanged
(Design Specification, section 12).

The three products are compared below.

.. table:: Products of release 1.5

   ===============  ============================  ================  ==========================================  ===
   Product          Sign-off configuration        clk_core          Layout                                      Run
   ===============  ============================  ================  ==========================================  ===
   ``cse_top``      ``signoff/cse_top.toml``      1.0 GHz           release 1.3, R = 8                          r10
   ``cse_top_1g2``  ``signoff/cse_top_1g2.toml``  1.2 GHz (832 ps)  the speed grade of release 1.3, R = 8,      r11
                                                                    with release 1.3's outline and pins
   ``cse_top_r16``  ``signoff/cse_top_r16.toml``  1.0 GHz           the derivative, R = 16, with an outline     r12
                                                                    of its own (230.742 x 174.960 um) and the
                                                                    same port names, pin edges and groups
   ===============  ============================  ================  ==========================================  ===

The derivative searches a window in 49,152 cycles, half the time of
release 1.3, with 64 correlator cells in place of 32. Its module and
macro name stays ``cse_top``, so a chip takes one product, and ID[7:0]
reads 16 where the other two read 8 (Integration Notes, section 12).
Its plan is given in the Design Specification, section 12, its run in
the record of run r12, and its review in the Design Review Record,
section 8.

3.2 Sign-off of the derivative
------------------------------

The derivative's figures are those of run r12. Its whole sign-off run in
the working build, with ``--record``, passed every check but
``faults``, whose configuration had named ``goals`` for the build
without its row define, a check that the command does not accept for a
fault. With that fault moved to ``rtl``, where the netlist built without
the define differs from the sixteen-row RTL, ``--only faults`` passed
11 of 11 (record of run r12, section 6). The goals hold setup at +111.3
ps at SS against the derivative's floor of +25 ps, hold at +11.9 ps at
FF against 5 ps, the bench's row count at 16, and the window at 49,244
cycles, 92 over 786,432/16, which is 49.2 us at 1.0 GHz.

The target of no gcell edge over its derated capacity is missed: the
first global route keeps 1 edge and the reroute after the repair 2
edges one track over, each with free tracks, and detailed routing ends
with no violation. The miss stood in ``signoff/pending`` with its best
figure after fifteen layouts (record of run r12, section 3) until
release 1.6 closed it (section 2).

3.3 Release run
---------------

Release 1.5 is commit 26495af. A fresh clone of it with an empty
``build/`` ran ``make signoff THREADS=8`` once, in 1 h 54 min 37 s,
with 17 GB of ``build/``. It rebuilt release 1.3's base and final DEFs,
the grade's final DEF and the derivative's final DEF equal to those of
runs r09, r10, r11 and r12 byte for byte. The three sign-off runs ran
without ``--record``, so that the record check compared each product's
figures with those of its run, and ended::

    SIGNOFF PASS cse_top: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cse_top_1g2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cse_top_r16: 31 passed; not applicable: frozen, antenna, levels

``record`` passed 22 of 22 in each product, ``rebuilt`` 4 of 4 and
``lock`` 2 of 2. An earlier clone of commit a507e7e was cut off when
the machine was replaced, and its log was lost with it. Comparing the
release run with the README found two of the derivative's figures
misstated there (hold cells and SRAM leads), which were corrected after
it. The release run, its comparison with the README and the DRC draws
that followed it are given in the Release 1.5 record.

3.4 Landing test
----------------

``.ci/run`` calls ``make test`` on every landing, which at release 1.5
also validates the derivative's configuration and runs its ``lock``,
``design`` and ``bench`` checks at R = 16. A fresh clone of the release
commit ran it with an empty HOME and a bare environment in 6 min 9 s
at 8 threads; its first lines installed python3-pytest from the
distribution.


4. Release 1.4
==============

4.1 Products
------------

Release 1.4 is made of two products from one commit. Both are built from
the same RTL by one flow, and either macro drops into the same place of
a chip. ``make`` builds release 1.3 into ``build/``, and ``make
GRADE=1g2`` builds the grade into ``build/1g2/`` with the settings of
``flow/grade_1g2.tcl`` over those of ``flow/settings.tcl`` (Design
Specification, section 11).

The two products are compared below.

.. table:: Products of release 1.4

   ===============  ============================  ================  ==========================================  ===
   Product          Sign-off configuration        clk_core          Layout                                      Run
   ===============  ============================  ================  ==========================================  ===
   ``cse_top``      ``signoff/cse_top.toml``      1.0 GHz           release 1.3, which is release 1.2's layout  r10
                                                                    with clip flags in STATUS and a revision
                                                                    in ID, wired from spare cells in metal
                                                                    alone
   ``cse_top_1g2``  ``signoff/cse_top_1g2.toml``  1.2 GHz (832 ps)  the 1.2 GHz speed grade, a layout of its    r11
                                                                    own with release 1.3's outline, pins, pin
                                                                    order and M8 to M9 supply straps
   ===============  ============================  ================  ==========================================  ===

The grade lays out release 1.3's RTL anew with clk_core at 832 ps in
functional mode. It takes its pins from release 1.3's final DEF and
keeps its outline and its M8, V8 and M9 straps. Only its M5 pairs move,
2.4 um east, to clear the read path's entrance of via stacks (Design
Specification, section 11.5). Synthesis at 832 ps maps the logic to LVT
and SLVT, and the layout adds no SLVT cell. The timing plan is given in
the Design Specification, section 11, and the run is described in the
record of run r11. The sixth design review covers the plan (Design
Review Record, section 7), and the Integration Notes, section 11, tell
a chip how to pick one of the two macros.

4.2 Sign-off of the grade
-------------------------

The grade's figures are those of run r11, built by the flow of commit
6b0ab2c, and of its whole sign-off run, whose record is held by commit
944f374. That run judged the routed layout of run r11 in both modes
(func and shift) at the slow, typical and fast corners, wrote its record
and ended::

    SIGNOFF PASS cse_top_1g2: 31 passed; not applicable: antenna, levels, record

``frozen`` judges the grade against release 1.3's final layout, which
the same checkout rebuilds. It found the ports, pins, pin order,
outline, M8, V8 and M9 unchanged, with no exception. ``equiv`` and
``rtl`` judge the grade's netlist against ``rtl/``, the RTL of release
1.3, and ``rtl`` rests 856 of its compare points on random cycles
(section 11.4). Setup keeps +43.6 ps at SS against the grade's floor of
+25 ps, and hold keeps +12.0 ps at FF. Both are judged as goals of the
grade's configuration. The planted faults (``faults`` 7 of 7) and the
committed views (``rebuilt`` 4 of 4) are judged in the same run, and the
grade's own checks pass (section 9).

4.3 Release run
---------------

Release 1.4 is commit 003f763. A fresh clone of it with an empty
``build/`` ran ``make signoff THREADS=8`` once, in 73 minutes, with
about 10 GB of memory and 12 GB of ``build/``. It rebuilt release 1.3's
final DEF and the grade's equal to those of runs r10 and r11 byte for
byte. Both sign-off runs ran without ``--record``, so that the record
check compared each product's figures with those of its run.

The two clones of the release are listed below.

.. table:: Release runs of release 1.4

   ======  =======  ==================================================================
   Clone   Commit   Result
   ======  =======  ==================================================================
   first   a5fc77a  the grade's ``rebuilt`` check failed, because the grade's make
                    took release 1.3's views folder from the environment
   second  003f763  ``SIGNOFF PASS cse_top: 32 passed; not applicable: antenna,
                    levels`` and ``SIGNOFF PASS cse_top_1g2: 32 passed; not
                    applicable: antenna, levels``, with ``record`` 22 of 22,
                    ``rebuilt`` 4 of 4 and ``lock`` 3 of 3 in each product
   ======  =======  ==================================================================

Commit 003f763 sets the views folder from the build folder, which fixed
the first clone's failure (Release 1.4 record, section 1). The release
run and its comparison with the README are given in the Release 1.4
record.

4.4 Landing test
----------------

``.ci/run`` calls ``make test`` on every landing. A fresh clone of the
release commit ran it through ``.ci/run`` in 4 min 36 s at 8 threads
(Release 1.4 record, section 4). A clone of commit 9c34f2f, where
``.ci/run`` first picks a Python that has pytest and numpy, ran it with
an empty HOME and the machine's full path in 5 min 8 s.


5. Release 1.3
==============

5.1 Clip status change
----------------------

Release 1.3 adds two status bits and a revision to the layout of
release 1.2, in metal and vias alone. Firmware reads from them whether
an energy or a map add of the last search saturated, so that it can
repeat the search with a larger SHIFT, and which revision of the block
it talks to.

The added register fields are listed below (Interface Specification,
section 4).

.. table:: Register fields of release 1.3

   ==========  ==================  =============================================
   Field       Name                Content
   ==========  ==================  =============================================
   STATUS[5]   ``energy_clipped``  an energy add of the last search saturated
   STATUS[6]   ``map_clipped``     a map add of the last search saturated
   ID[11:8]    revision            1
   ==========  ==================  =============================================

The flow rebuilds release 1.2's layout from the base RTL, equal to run
r09's byte for byte. It traces the new and changed registers of the
patched RTL back to nets of that layout that a SAT solver proves equal,
maps that logic onto the spare cell types and wires it on 164 free
spares (Design Specification, section 9.1). No cell moved, and masks M1
to M7 and V1 to V6 changed. The run is described in the record of run
r10, and the fifth design review covers the change (Design Review
Record, section 6).

5.2 RTL and outline freeze
--------------------------

RTL freeze is declared at commit 3b40db0. From then on an RTL change
needs a reason from a report, a review or a failing test. The clip
status change rests on a failing test, because the testbench's run
``clip`` fails on the RTL of release 1.2, whose STATUS shows nothing
after a search that clips (record of run r10, section 1). ``rtl/``
holds the patched RTL. The base RTL is ``rtl/`` with
``eco/clip_status.patch`` (now ``eco/metal_change.patch``) taken out again, which the build does itself
(Design Specification, section 9.1). The grade is built from ``rtl/``
as it stands.

The outline is frozen in the layout settings, and the floorplan stops
when a netlist starts outside 50% to 58% utilization.

5.3 Sign-off of run r10
-----------------------

The figures of release 1.3 come from run r10 and from the whole
sign-off run of its layout. Run r10 rebuilt the layout of release 1.2
from its base RTL (commit 3b40db0, kept as the patch of commit 6a144a6)
and wired the clip status change on it with the flow of commit cafc2b9.
The sign-off run judged the routed layout in both modes (func and shift)
at the slow, typical and fast corners, wrote the record (``--record``)
and ended::

    SIGNOFF PASS cse_top: 31 passed; not applicable: antenna, levels, record

It took 70 minutes at 8 threads, after the own checks. ``frozen`` judges
the layout against the base layout of release 1.2 and passes. The same
cells stand in the same places, fill and taps included, the ports, pins
and outline are the same, and V7, M8, V8 and M9 are unchanged. The only
listed exceptions are the 30 spare flops that became registers and the
clock pins of the new registers. ``equiv`` proves the final netlist
equal to the resynthesized patched RTL, and ``rtl`` compares it with the
patched RTL, 857 of its compare points on random cycles (section 11.4).
The planted faults of the own checks (``faults`` 8 of 8) and the
committed hand-off views (``rebuilt`` 4 of 4) are judged in the same
run, and the own checks pass (section 9).

The hold slack keeps the 5 ps guard band in every mode and corner, and
every SRAM clock leads its registers by 43.0 to 51.3 ps at the fast
corner. The target of release 1.2 that was missed stays in
``signoff/pending``. The worst gcell edge at the mouth of the first
reference channel keeps no free track, against two, on the base layout
that release 1.3 keeps (section 11.1).

5.4 Sign-off with the shared configuration
------------------------------------------

The tree of release 1.4 rebuilds release 1.3's base and final DEFs equal
to those of runs r09 and r10 byte for byte. Release 1.3's configuration
now shares the budgets, macros, scan and crossings with the grade's in
``signoff/cse_top.common.toml``. It narrows the frozen exception to the
30 spare flops by name and plants a ninth fault, a free spare flop moved
by one site, which ``frozen`` must catch. A whole sign-off run of the
rebuilt layout with this configuration and ``--record`` passed
``frozen`` 12 of 12 and ``faults`` 9 of 9 and ended::

    SIGNOFF PASS cse_top: 31 passed; not applicable: antenna, levels, record

The figures it wrote equal those of run r10, so ``runs/signoff.csv``
kept its release 1.3 rows.

5.5 Release run
---------------

Release 1.3 is commit ca09fbf, which holds the figures of run r10. A
fresh clone of it ran ``make signoff THREADS=8`` with an empty
``build/`` in 102 minutes and ended::

    SIGNOFF PASS cse_top: 32 passed; not applicable: antenna, levels

``frozen`` was judged, and the record check compared the figures with
those of run r10 (22 of 22). The clone's base and final DEFs equal those
of run r10 byte for byte (Release 1.3 record).


6. Release 1.2
==============

Release 1.2 is commit 0d6f256 (run r09), with the RTL of commit 3b40db0.
It added 53 groups of spare cells for metal-only changes and moved the
reference store's read path into a fence across the mouth of the first
reference channel. A fresh clone of it ran ``make signoff THREADS=8``
with an empty ``build/`` in 88 minutes and ended::

    SIGNOFF PASS cse_top: 31 passed; not applicable: frozen, antenna, levels

The record check compared the figures with those of run r09 (22 of 22).
The figures are given in the Release 1.2 record, section 3.

Release 1.2 stays buildable from its own commit. In a clone, ``git
checkout 0d6f256`` and then ``make signoff`` with an empty ``build/``
rebuild it. The tree of release 1.4 builds the same base layout as
``build/flow/13_final.def`` on its way to release 1.3 (``make
build/flow/13_final.odb``).


7. Releases 1.1 and 1.0
=======================

Release 1.1 is commit 1a5752f (run r08), and release 1.0 is commit
b7db414 (run r07). Each was signed off by a fresh clone's ``make
signoff`` (Release 1.1 record and Release 1.0 record).


8. Outline and Utilization
==========================

The grade keeps release 1.3's outline and macros. The derivative has an
outline of its own with the same nine macros (Design Specification,
section 12.4). The areas and utilizations of the three layouts are
compared below.

.. table:: Outline and utilization of runs r10, r11 and r12

   ===========================================================================  ====================  ===========  ====================
   Figure                                                                       Release 1.3 (r10)     Grade (r11)  Derivative (r12)
   ===========================================================================  ====================  ===========  ====================
   Die                                                                          215.244 x 162.000 um  the same     230.742 x 174.960 um
   Core                                                                         213.084 x 159.840 um  the same     228.582 x 172.800 um
   Core area                                                                    34,059 um2            the same     39,499 um2
   Macros with 2 um halos                                                       19,309 um2            the same     19,309 um2
   Standard cells after the scan swap                                           7,947 um2             8,004 um2    10,903 um2
   Starting utilization, cells over the core less macros and halos              53.9%                 54.3%        54.0%
   Sign-off ``utilisation_pct``, cells, taps and macros over the core (routed)  73.2%                 73.3%        71.2%
   ===========================================================================  ====================  ===========  ====================

The placement picture of run r10 (``make placement-image``) shows the
placed block, 215 x 162 um, with its cells shaded by unit and the spare
cells in black. The 30 spare flops that the change turned into registers
carry their units' colours. The map macros lie along the south edge, the
reference macros along the north edge and the capture macros at the
west edge. The correlator array fills the west half between them, and
the packet bridge, sort and control sit in the north-east. The reference
store's read path sits in a fence across the mouth of the first
reference channel. The routed layout of the same run is drawn by ``make
image``. The grade's and the derivative's pictures are made by the same
targets with ``GRADE=1g2`` and ``GRADE=r16`` (``make GRADE=r16
placement-image``). The derivative's placement by unit shows the array
in a region of its own in the middle band, clear of the map channels and
of the first reference channel's mouth (record of run r12, section 1).


9. Own Checks
=============

The sign-off command makes every check of the specification but the
ones below, which the project's own scripts cover (``scripts/checks.mk``).
Each one is entered with its planted bad input as a ``[[fault]]`` of the
sign-off configuration, so the sign-off's ``faults`` check shows it
failing there. With ``GRADE=1g2`` every check reads the grade's build in
``build/1g2/``, and both bench runs of the power check take the grade's
core period of 0.832 ns. The grade's configuration plants the same
faults on that build, except the reset X fault. That fault is planted in
the shared RTL and stays with the 1.0 GHz configuration. With
``GRADE=r16`` every check reads ``build/r16/``, and each simulator build
takes the row count of 16. The derivative's configuration plants the
grade's seven faults and the reset X fault on that build, and three
more: the row define dropped from synthesis, and the row define not
passed to the simulator builds of the X check and of the power check's
RTL run (11 faults).

The own checks and their results in runs r10, r11 and r12 are listed
below.

.. list-table:: Own checks
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - Check
     - Make target
     - Release 1.3 (run r10)
     - Grade (run r11)
     - Derivative (run r12)
   * - Four-state outputs after reset, RTL and final netlist
     - ``make check-xcheck``
     - no unknown control output in 600 cycles after reset
     - the same
     - the same, at R = 16
   * - Scan shift through all 16 chains, final netlist
     - ``make check-scan``
     - 16 chains, longest 800 flops
     - 16 chains, longest 800 flops
     - 16 chains, longest 1,069 flops
   * - Idle to full-load standard-cell power
     - ``make check-power-ratio``
     - 10.92% (2.28 mW idle, 20.87 mW full load, estimate)
     - 9.21% (2.31 mW idle, 25.04 mW full load at 0.832 ns, estimate)
     - 5.85% (2.18 mW idle, 37.29 mW full load, estimate)
   * - SLVT share, placed cells, utilization, skew and insertion delay
     - ``make check-slvt``
     - 0% SLVT, 48,756 cells, 53.9%
     - 2.97% SLVT, 48,669 cells, 54.3%
     - 0% SLVT, 68,164 cells, 54.0%
   * - Spare cells: ties, open outputs, fixed placement, reach, spares used
     - ``make spare-report``
     - 164 used, 129 free flops, connectivity clean, reach met as placed
     - 1,325 spares, 159 free flops, connectivity clean, reach met
     - 1,475 spares, 177 free flops, connectivity clean, reach met
   * - Floorplan and scan targets of the placed design
     - ``make check-floorplan``
     - 9 of 9
     - 9 of 9
     - 10 of 10, the array's region among them
   * - Equivalence of the placed netlist to the RTL it was built from
     - ``make equivalence``
     - proved equal to the base RTL
     - proved equal to ``rtl/``
     - proved equal to ``rtl/`` at R = 16

``make hold-census`` counts the hold cells of the final layout by path
class and unit, and ``make channel-margin`` counts the free tracks at
the first reference channel's mouth. They are reports, not checks.

Flat timing across a hierarchy does not apply to ``cse_top``. The macro
is hardened as one flat level with no hardened block inside it, so the
sign-off timing run already times every path, those through the SRAM
macros included, in one flat database.


10. Hand-off Views
==================

``make views`` builds every view from the final layout into
``build/views/`` and reads each one back. The abstract and the three
timing models are committed in ``views/``, and the sign-off's
``rebuilt`` check proves them equal to the ones just built. Pins,
supplies, clocks, resets, scan and the current per rail are described
in the Integration Notes. With ``GRADE=1g2`` the same targets build the
grade's views into ``build/1g2/views/``, and ``make views-copy
GRADE=1g2`` commits its abstract and models in ``views/1g2/`` under the
same file names. ``make views GRADE=r16`` builds the derivative's views
into ``build/r16/views/``, and ``make views-copy GRADE=r16`` commits its
abstract and models in ``views/r16/``.

The views and the targets that build them are listed below.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 38 38 24

   * - View
     - File
     - Make target
   * - Merged GDS, SRAMs as empty placed cells
     - ``build/views/cse_top.gds``
     - ``make views``
   * - Abstract LEF, pins on M4 and M5, supplies on M9, M1 to M8 closed
     - ``build/views/cse_top.lef``, committed as ``views/cse_top.lef``
     - ``make views``, ``make views-copy``
   * - Timing models at SS, TT and FF
     - ``build/views/cse_top_{ss,tt,ff}.lib``, committed in ``views/``
     - ``make views``, ``make views-copy``
   * - Netlist without and with taps and fill
     - ``build/views/cse_top.v``, ``cse_top_physical.v``
     - ``make views``
   * - Parasitics at SS, TT and FF
     - ``build/views/cse_top_{ss,tt,ff}.spef``
     - ``make views``
   * - Stand-alone constraints by mode and corner
     - ``build/views/cse_top_{func,shift}_{ss,tt,ff}.sdc``
     - ``make views``
   * - Idle and full-load power reports
     - ``build/power/idle.rpt``, ``build/power/load.rpt``
     - ``make power-reports``
   * - Read-back checks on damaged copies
     -
     - ``make views-selftest``


11. Open Items
==============

The points below were found and left open. Only the two of section
11.1 are targets of a release. The margin part of the first stands in
``signoff/pending``. None of them fails a check of the
sign-off command.

11.1 Targets of a release
-------------------------

- The worst gcell edges at the mouth of the first reference channel
  keep no free horizontal track and two free vertical tracks, against
  release 1.2's target of two, on the base layout that release 1.3
  keeps. The east-west capacity between the two reference channels
  limits it (record of run r09, section 3). 13 of the 16 trial layouts
  of release 1.2 overflowed, though run r09 routes clean.
- After the metal-only changes of run r14, 19 flops lie beyond reach of
  a group with a free spare flop (the spare report of run r14; 148 after
  the clip status change of run r10). The reach is met on the groups as
  placed, and the distance after the change is a figure for the next
  change (Design Review Record, section 6, R8).

11.2 Layout, timing and power
-----------------------------

- The new flops under the sums' clock gates capture about 50 ps ahead
  of their launching registers, because their leaves were chosen by
  distance. Their setup stays above 100 ps. 16 of the 30 new flops join
  a chain between clock trees, with a hold cell on each side, and some
  hops run over 100 um with a buffer.
- The change rerouted its nets whole, so masks M1 to M7 and V1 to V6
  changed. Holding whole masks would need the held nets kept as special
  wires, which was not tried.
- The routed-repair stage's incremental global route of the base leaves
  7 gcell edges 7 tracks over their derated capacity (the router reports
  free tracks on each). Detailed routing then ends with no violation
  (Release 1.2 record, section 4).
- Two hold cells sit on map 2's write data in the base, where release
  1.1 had none. They are accepted, one cell on each of two bits with the
  lead in its band (Design Review Record, section 6, R12, and Design
  Specification, section 7). Input hold at the fast corner stays at 20 ps or more.
- A chain can only slow its SRAM branch. A macro whose root tap leads by
  less than 40 ps on the extraction stops the flow in the ECO stage, and
  no automatic remedy follows (Design Review Record, section 4, T3).
- The idle clock tree of release 1.2 draws 0.27 mW more than that of
  release 1.1, because the tree stage built 37 more always-clocked gate
  drivers with both the fence and the spares in place. No change to win
  it back was tried (record of run power, section 4).
- The map macros' channels are 23.75 um and 23.97 um wide, 0.25 um and
  0.03 um less than the nominal 24 um, because pin edges move onto the
  router's gcell grid. The floorplan check allows one gcell less.
- Case analysis holds scan_en in both modes, so the flow's repairs see
  no slew on the scan-enable tree, while sign-off does. The grade sizes
  each long x1 or x2 branch driver after the tree (record of run r11,
  section 4), and release 1.3's layout passes sign-off without it. The
  final stage of either product now also reports slew with scan_en
  switching and stops on a miss. On the ECO database of trial r11c it
  found the 12 pins that sign-off had found. Both final layouts pass it
  with their DEFs unchanged. The repairs themselves still do not see
  that slew.

11.3 The 1.2 GHz grade
----------------------

- The grade's spares serve a change of one or two gate levels only on
  paths that keep that much slack. The map loop, array, sort and
  ambiguity classes keep about 40 to 60 ps at 832 ps, where a tap fits
  and a gate level mostly does not (Design Specification, section
  11.6).
- The grade's port registers see their own mean clock arrival, 6.0 ps
  (clk_core) and 12.3 ps (clk_fab) later at SS than release 1.3's on the
  flows' extractions. A top that takes the grade is therefore timed
  again with the grade's models (Integration Notes, section 11).
- The channel margin of release 1.2 was not measured on the grade.

11.4 Verification
-----------------

- The sign-off's mutant draw held no mutant of the new logic. 17
  one-edit copies of it were each caught by a named check of the
  testbench, outside the sign-off's count (record of run r10, section
  6).
- The BUSY code of the Interface Specification now states when a SEARCH
  is answered BUSY as the RTL has it (Design Review Record, section 6,
  R3). Release 1.5 closes R3 with a sequence in the backpressure run,
  where SEARCH and AMBIGUITY are executed while SEARCH_DONE and
  AMB_RESULT wait behind a held pkt_out (Design Review Record, section
  8). A status bit in a report still needs a report field (Design Review
  Record, section 5, S4).
- Three mutants of the sign-off's draw survive at both row counts: the
  packet decoder's ``search_accept`` without reset, the check's
  ``lead_first`` without reset and ``amb_pending`` set by ``done`` in any
  state. Each changes no port in functional mode within the reset
  lengths of the Interface Specification, and the reason of each is
  given in the Verification Test Plan, section 8. Map bank 2's
  ``request_valid`` stuck at 1 survives at R = 8 and is caught at R = 16.
- Two sign-off checks judge a sample. The ``rtl`` check compares with
  scan_en at 0, leaves the 16 scan outputs out, and rests 857 (release
  1.3) and 856 (the grade) of its 40,672 compare points on 20,000 random
  cycles rather than a proof. ``equiv`` passes 6 of 6 in each product.
  The ``drc`` check runs its deck on 75 of the die's 374 windows. Two
  more draws of each product after the release run passed as well, but
  which windows the three draws share was not counted, and the deck has
  not run on the whole die (Release 1.4 record, sections 4 and 5). In
  the derivative, ``rtl`` rests 1,444 of its 53,593 compare points on
  random runs, and ``drc`` runs its deck on 87 of the die's 432 windows
  (record of run r12, section 1). Draws with seeds 2 and 3 after the
  release run passed as well, with the same caveat (Release 1.5 record,
  section 6).

11.5 The sixteen-row derivative
-------------------------------

- Review T3 stays open in the derivative: a short SRAM root tap still
  has no automatic remedy. The derivative avoids one with its clk_core
  pin in the middle band's middle (record of run r12, section 4).
- The plan review D1 asks that the derivative built without its row
  define fail ``goals``, but the sign-off command takes no fault on
  ``goals``, as tries after the release 1.5 run and for release 1.6
  showed again. The fault stands on ``rtl``, which fails on it, a run of
  ``goals`` on a copy without the define failed with the bench's row
  count at 8, again for release 1.6, and the item stays in
  ``signoff/pending`` with a reason that starts with 'tool:' (record of
  run r12, section 6).
- The derivative's spare cells take 1.64% of its cell area in run r13,
  against 1.74% in run r12 and about 2% in the Design Specification,
  section 9. Their number follows the cover of the flops' reach, which
  is met (record of run r13, section 7).
- The idle ratio of 5.49% (run r13) is an estimate, like the other products':
  the SRAM views are typical only and the SRAM estimates are left out
  of both powers that it compares.
