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
rose by 0.27 mW, and full load by 0.48 mW (the clock tree's part of it 0.38 mW). The tree of r09 was built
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
commit 1a5752f).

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

4. Clock Tree Power from r08 to r09
===================================

4.1 Cause
---------

The clock tree's idle power rose by 0.269 mW from r08 to r09 (1.4615 to
1.7303 mW), and its full-load power by 0.378 mW (5.7096 to 6.0875 mW).
The full-load rise of 0.48 mW in section 1 is that of all standard
cells. The idle rise lies in the ungated trunk of clk_core, in
the buffers that drive the 355 fine clock gates of the bridge's command
queue and report FIFO, of the sequencer and of the register file, which
gate 2,286 flops. These gates have no unit gate above them, so their
clock pins and every buffer in front of them switch at 1 GHz in both
intervals. The tree stage of r09 drove them from 80 BUFx12f buffers with
at most five gates each, where r08 used 43 buffers (42 BUFx12f) with up
to ten. The 37 more BUFx12f draw 0.218 mW, nearly all of it internal
power at about 5.8 uW each. The trunk above them draws 0.043 mW more,
because it drives their inputs over 140 um more wire, and the leaf
buffers of the 176 ungated flops, now BUFx8 and BUFx12f in place of
BUFx4, draw 0.015 mW more.

The tree was built that way by clock tree synthesis in the tree stage,
on r09's placement. The routed repair aimed at 110 ps added, removed and
resized no cell of the tree, and its legalization moved six fine gates
by at most 0.4 um. From the tree stage to the final database every tree
cell keeps its master, except the SRAM delay buffers that the lead
sizing sets, and on placement estimates the idle tree of r09 already lay
0.260 mW above that of r08 after the tree stage. The SRAM delay chains
and branch drivers sit behind gate copies that stay closed at idle and
draw 0.04 uW in both runs.

Neither the fence nor the spare groups alone raised the tree. The flow of
commit 5849ce0 was run to the tree stage from the scan-stitched layout
of both runs, with the fence or the spare stage taken out, and with
placement seeds 12 and 13 (section 4.3). With both changes in, the tree
stage held the slew at every register clock pin to 33.4 ps or less,
near its aim of 32.6 ps. Without both, the largest slew was 38.5 to
39.6 ps, and the three placements of seed 11 left 230 to 271 pins above
34 ps. With both, the tree stage also sized 475 to 529 fine gates as
ICGx4, against 43 to 60 without, and built a costlier upper trunk at
each seed tried. The split of the always-clocked gates into 80 small
clusters came at r09's placement alone, and it is the larger part of
the rise. The two other seeds with fence and spares kept 43 and 48
drivers, and their idle trees lay 0.167 to 0.190 mW below r09's.

4.2 Where the Power Goes
------------------------

Both runs were analyzed with the power check's own extraction and
activity, and every cell of each clock tree was reported on its own.
The 1,982 tree cells of r08 and the 1,942 of r09 add up exactly to the
clock-tree group of the check. The idle power of the two trees by level
compares as follows.

.. table:: Clock tree at idle by level, TT, routed (cells, um and uW)

   ==============================================  ==========================  ===============  ========  ========  =======
   Level                                           Cells, r08 / r09            Wire, r08 / r09  r08       r09       Change
   ==============================================  ==========================  ===============  ========  ========  =======
   Trunk, root buffer and upper levels             29 / 28 buffers             751 / 892        305.95    348.91    +42.96
   Trunk, drivers of the 355 always-clocked gates  43 / 80 buffers             745 / 768        705.81    924.25    +218.44
   Trunk, leaf buffers of the 176 ungated flops    29 / 17 buffers             210 / 238        120.56    135.43    +14.87
   Fine gates and the trees behind them            1,206 gates, 18 / 26 bufs   7,996 / 7,401    168.41    168.89    +0.48
   Unit gates and unit trees                       10 gates, 535 / 465 bufs    11,395 / 11,537  7.21      7.38      +0.17
   SRAM gate copies, delay chains, branch drivers  5 gates, 27 / 27 bufs       1,164 / 1,132    2.07      2.07      0.00
   clk_fab tree and delay chain                    50 gates, 30 / 28 bufs      660 / 643        151.51    143.37    -8.14
   Clock tree                                      1,982 / 1,942 cells         22,921 / 22,610  1,461.52  1,730.29  +268.77
   ==============================================  ==========================  ===============  ========  ========  =======

The whole tree of r09 holds fewer buffers and less wire than that of
r08 (671 buffers against 711, 22.6 mm against 22.9 mm), but larger
buffers, whose inputs add 1,394.9 fF against 1,210.5 fF. The ungated
trunk alone has 125 buffers and 281.1 fF of buffer input against 101 and
185.1 fF. The gate sizes ICGx1 to ICGx5 have the same clock-pin
capacitance (2.27 fF), so the gates that the tree stage upsized cost
nothing while closed. The fine gates and their trees add 0.042 mW at
full load, 0.021 mW of it in the gates themselves, and the unit trees
behind the open unit gates add 0.072 mW there, beside the trunk's
0.276 mW.

Both trees have the same sinks. They are 12,765 flops and latches
(12,375 on clk_core, 390 on clk_fab), 1,256 fine gates, 10 unit gates
and 5 SRAM gate copies. At idle only the packet decode unit gate opens
(3.3 transitions per us) and no SRAM gate copy does, in either run. The
159 spare flops and 53 spare clock gates keep their 212 clock pins on
their own group's tie-low net with no transition in either interval.
They are not in the clock-tree group, and the 1,325 spares draw
1.809 uW, all of it leakage.

The cells that keep their names between the runs are the fine gates,
the unit gates, the SRAM branch cells, the clk_fab delay chain and the
root buffer. Joined by name, their idle power changes by less than
0.01 mW in sum (the 355 always-clocked gates +0.10 uW, the clk_fab
delay chain +1.04 uW, the root buffer -2.22 uW). The whole rise
therefore lies in the buffers that clock tree synthesis added, whose
names do not correspond between the runs.

The level report of the idle interval gives for r08::

    level                           nets active   wire um  wire fF   pin fF  sinks   int uW    sw uW  leak uW  total uW
    trunk, fine-gate drivers          43     43     744.5    104.5    830.1      0   247.70   457.93     0.17    705.81
    trunk, root and upper             30     29     751.1     96.4    202.7      0   161.02   144.82     0.11    305.95
    trunk, flop leaves                29     29     210.1     34.5     86.5    176    61.27    59.26     0.04    120.56
    all                             1984    427   22921.0   3488.7  10626.7  12765   701.73   751.60     8.19   1461.52

and for r09::

    trunk, fine-gate drivers          80     80     767.6    104.0    841.2      0   460.78   463.15     0.32    924.25
    trunk, root and upper             29     28     891.5    116.3    280.2      0   156.32   192.48     0.11    348.91
    trunk, flop leaves                17     17     237.9     36.0     86.6    176    75.29    60.09     0.05    135.43
    all                             1944    448   22610.1   3373.5  10797.4  12765   918.96   802.35     8.98   1730.29

The gate drivers of highest and lowest idle power, from the per-instance
report (fF and uW)::

    r08  net                        cell     wire  wireC   pinC  gates   int     sw      total
         clknet_leaf_33_clk_core    BUFx12f  19.1  2.58    22.70   10    5.87    12.39   18.26
         clknet_leaf_24_clk_core    BUFx4     4.1  0.63     2.27    1    2.06     1.42    3.48
    r09  clknet_leaf_6_clk_core     BUFx12f  19.1  2.35    14.45    1    5.80     8.23   14.04
         clknet_leaf_45_clk_core    BUFx12f   9.2  1.29     7.69    3    5.73     4.40   10.13

4.3 Which Change Made It
------------------------

The tree stage was run for each placement below, from the scan-stitched
layout that r08 and r09 share, with the flow of commit 5849ce0 and its
fence or spare stage taken out where marked. The runs without either
change and with both reproduced the tree-stage DEF of r08 and of r09
byte for byte. Idle power was taken on placement estimates with r09's
idle activity, and the slew at SS. The results at the tree stage
compare as follows.

.. table:: Tree stage by placement, idle power on placement estimates

   ==============  =====  ======  ===========  =======  ==============  ========  ========
   Placement       Fence  Spares  Largest      Fine     Trunk gate      Trunk     Tree
                                  register     gates    drivers (most   (uW)      (uW)
                                  slew (ps)    ICGx4    gates on one)
   ==============  =====  ======  ===========  =======  ==============  ========  ========
   r08, seed 11    no     no      39.6         52       43 (10)         1,016.1   1,325.4
   seed 12         no     no      38.8         54       64 (7)          954.6     1,270.8
   seed 13         no     no      38.5         54       53 (8)          1,072.5   1,370.8
   seed 11         yes    no      39.1         43       48 (9)          1,040.6   1,343.4
   seed 11         no     yes     39.4         60       43 (10)         953.2     1,269.5
   r09, seed 11    yes    yes     33.4         475      80 (5)          1,281.6   1,584.9
   seed 12         yes    yes     33.3         529      43 (10)         1,068.7   1,395.2
   seed 13         yes    yes     33.2         493      48 (9)          1,123.9   1,417.7
   ==============  =====  ======  ===========  =======  ==============  ========  ========

Without both changes, five placements gave idle trees of 1,270 to
1,371 uW. With both, the three seeds gave 1,395 to 1,585 uW, and their
upper trunk drew 292 to 305 uW against 204 to 264 uW. On r08's placement
271 register clock pins lay above 34 ps at SS (median 26.3 ps), and on
r09's none did (median 22.8 ps). The high pins of the placements
without both changes are spread over most units, so no single crowded
area explains the other mode.

4.4 Commands
------------

The rebuild of r08 and its power reports were made in a clone at commit
e9b5b90, whose build folder is a link to
/var/cache/echizen-power/r08-build::

    git clone /work/main /var/cache/echizen-power/r08-src
    cd /var/cache/echizen-power/r08-src && git checkout e9b5b90
    ln -s /var/cache/echizen-power/r08-build build
    make THREADS=8 build/flow/final.gds
    make CHECK_THREADS=4 power-reports

The rebuild ended at setup +109.7 ps, 47,224 cells, 2,828 hold cells and
leads of 42.4 to 48.4 ps, as the r08 record gives, and its reports gave
1.4615 mW for the tree at idle, 2.0148 mW idle and 20.3641 mW full load,
equal to section 1.

The clock analysis is ``scripts/clock_nets.tcl`` and
``scripts/clock_summary.py``. ``clock_nets.tcl`` runs in the layout tool in batch mode, as the checks
run theirs. It reads a DEF at TT, extracts it as the power check does (or
takes placement estimates with CLOCK_ESTIMATE set), reads one SAIF file,
walks both clock trees from their ports and writes each clock net with
its level, wire, capacitance and activity, and the power of every tree
cell and spare. ``clock_summary.py`` sums them by level::

    PLATFORM_DIR=<kit platform> CLOCK_DEF=<final DEF> CLOCK_SAIF=<idle.saif or load.saif> \
      CLOCK_INTERVAL=idle CLOCK_SDC=constraints/func.sdc CLOCK_OUT=<folder> \
      <layout tool, batch, 8 threads> scripts/clock_nets.tcl
    python3 scripts/clock_summary.py <folder> idle

The placements of section 4.3 were run in a clone at commit 5849ce0,
from copies of ``flow/6_place.tcl`` without the fence or with another
seed, and of ``flow/7_detail_place.tcl`` reading the placement without
spares. Those trial copies, the script that ran them and the register
slew queries are not kept in the repository.

4.5 Not Checked
---------------

- Why clock tree synthesis held every register near its slew aim only
  with both the fence and the spare groups, and why it split the
  always-clocked gates at r09's placement alone, was not found. Its reports show the
  outcome but not the choice.
- The trial placements were judged at the tree stage on placement
  estimates with r09's activity. Only r08 and r09 were routed and
  extracted, and only at TT.
- No change to the tree stage was tried to win the 0.27 mW back, and
  the timing of the sharper tree was not compared.
- The full-load rise in the unit trees (0.072 mW) and in the gates
  behind them (0.042 mW), and the clk_fab tree's 0.008 mW fall, were
  measured but not traced further.
- The rebuilt r08 was compared with its record by figures only. The
  build of release 1.1 no longer exists for a byte comparison.

5. Run r10
==========

Run r10 is the layout of release 1.3, the base of run r09 with the clip
status change wired from spare cells. The power reports of its final
netlist, from the same workload, compare with those of r09 as follows,
in mW at TT.

.. table:: Standard-cell power, r09 against r10 (mW)

   ==========================  ========  ========  ========  ========
   Group                       r09 idle  r10 idle  r09 load  r10 load
   ==========================  ========  ========  ========  ========
   Clock tree                  1.7303    1.7344    6.0875    6.0982
   Registers                   0.4366    0.4392    8.6337    8.6446
   Combinational logic         0.1054    0.1054    6.1257    6.1298
   Standard cells              2.2723    2.2790    20.8469   20.8726
   ==========================  ========  ========  ========  ========

The ratio is 10.92% (2.2790 over 20.8726 mW), against 10.90% in r09. At
idle the clock tree draws 4.1 uW more, from the two flags, whose flops
sit on the register file's ungated trunk. The map banks' and the energy
unit's gates stay closed at idle, so their 28 new flops draw no clock
power there. At full load the new flops and their gates add about
11 uW of clock and register power. The spare cells that the change left unused (1,295, the 30
renamed flops no longer among them) draw 1.7 uW of leakage, and those it
used switch at full load.

6. Run r11, the 1.2 GHz Grade
=============================

Run r11 is the 1.2 GHz speed grade, a layout of its own of release 1.3's
RTL. The testbench's sustained workload ran at 0.832 ns on its final
netlist, so its intervals are shorter in ns than those of run r10
(full load 2,077 to 166,299 ns, idle 176,886 to 196,987 ns). The power
of each interval at TT compares with run r10 as follows.

.. table:: Standard-cell power, r10 against r11 (mW)

   ==========================  ========  ========  ========  ========
   Group                       r10 idle  r11 idle  r10 load  r11 load
   ==========================  ========  ========  ========  ========
   Clock tree                  1.7344    1.6492    6.0982    6.8081
   Registers                   0.4392    0.5075    8.6446    10.6868
   Combinational logic         0.1054    0.1493    6.1298    7.5471
   Standard cells              2.2790    2.3059    20.8726   25.0421
   Leakage of all cells        not given 0.1090    not given 0.0849
   ==========================  ========  ========  ========  ========

The ratio is 9.21% (2.3059 over 25.0421 mW), against 10.92% in run r10.
Full load rises by 20%, as the clock does, while the idle clock tree
draws 0.085 mW less than run r10's, so the ratio falls. The idle
leakage of the standard cells, 0.109 mW with 1,444 SLVT cells (2.97%),
lies under the estimate of 0.146 mW at 7% SLVT in the Design
Specification, section 11.3. The 2,516 hold cells draw 0.33 mW at full
load. The block's total at full load is 49.0 mW with the SRAM
estimate, whose leakage of 1.16 mW the SRAM views give at every clock.
