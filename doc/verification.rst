.. ----------------------------------------------------------------------
.. verification.rst    Test plan of the cse_top testbench
.. ----------------------------------------------------------------------

=====================================
Echizen-CSE Verification Test Plan
=====================================

1. Testbench
============

``cse_tb`` is a self-checking testbench of ``cse_top``, written from the
Interface Specification alone. It drives the block only through its ports
and judges only what leaves them. Every command packet is built in the
testbench from the packet tables of the Interface Specification, and every
report is parsed and checked for its opcode, tag, length, ``tlast``, order
and payload. An ABORT beat is accepted inside a packet, or right after a
packet that was completed by a beat held across a reset, and nowhere else.
Expected candidates and ambiguity results come from the
reference model as case files. The design stands once, as ``dut``, and no
parameter is overridden.

The testbench is made of the parts listed below.

.. table:: Testbench parts

   ==============  ====================  ===========================================================
   Part            File                  Function
   ==============  ====================  ===========================================================
   cse_tb          tb/cse_tb.sv          clocks, resets, sources, monitor and the runs
   bench_steps     tb/cse_tb.sv          firmware steps and runs, as a class inside cse_tb
   cse_port_check  tb/cse_port_check.sv  stream and reset rules at the ports (section 4)
   cse_tb_pkg      tb/cse_tb_pkg.sv      packet codes, register map and the report record
   ==============  ====================  ===========================================================

The sources and the monitor run on their own clocks, as listed below.

.. table:: Sources and monitor

   ==============  ========  ==========================================================================
   Process         Clock     Function
   ==============  ========  ==========================================================================
   sample source   clk_core  sends segment h of the case once it is released, filler beats otherwise
   command source  clk_fab   sends the queued command beats, with optional random gaps on tvalid
   report monitor  clk_fab   drives pkt_out_tready, assembles and checks report packets
   ==============  ========  ==========================================================================

The sample source follows the case files. Segment 1 is released by the
ACK of the SEARCH and segment h by WINDOW_DONE h - 1, at the clk_fab edge
where that report is transferred, or by time while those reports are held
(section 3.4). Every beat of a segment is then
recorded, and the segment ends at the last sample that its window needs.
Filler beats carry random data and, where a run asks for it, strobes.
Outside the workload and the reset runs the stream is idle between
segments, because filler beats taken after recording restarts would count
towards the strobe rule of section 6.1 of the Interface Specification.

1.1 Clocks and resets
---------------------

The clocks and resets are applied as given below.

.. table:: Clocks and resets

   ==========  =======================================================================
   Signal      Waveform
   ==========  =======================================================================
   clk_core    period from ``+period_ns`` (1.0 ns), first rising edge at 0.5 ns
   clk_fab     period 2.004 ns, first rising edge at 1.372 ns
   rst_core_n  low from time 0 to 62.8 ns, then low for 50 ns in the reset runs
   rst_fab_n   low from time 0 to 60.5 ns, then low for 50 ns or longer in fab_reset
   ==========  =======================================================================

clk_fab is 0.2% slower than its nominal 2.0 ns, so its phase against
clk_core moves by 4 ps a cycle and sweeps a whole clk_core period every
0.5 us. Every reset pin moves a fraction of a cycle away from both clocks.
The initial resets last more than 25 clk_fab cycles, beyond the 16 cycles
of the slower clock that the Interface Specification requires.

1.2 Case files
--------------

The reference model writes one folder per case under ``tests/cases/``. The
testbench reads it with ``$readmemh`` from the project root. Every file
starts with one comment line.

.. table:: Case files

   ==============  ============================================================================
   File            Content
   ==============  ============================================================================
   config.hex      LAG_FIRST, NUM_LAGS, PRE, SHIFT, H, beats of segments 1 to 15, check flag
   samples.hex     one beat a line, bit 48 the strobe and bits 47:0 the data, segments in order
   ref0.hex        64 words of 256 bits for PSS macro 0, word k on line k
   ref1.hex        the same for PSS macro 1
   ref2.hex        the same for PSS macro 2
   ref_amb.hex     the same for the ambiguity macro
   offsets.hex     the 8 offset beats of AMBIGUITY
   candidates.hex  the 8 expected CANDIDATES beats
   amb_result.hex  the 8 expected AMB_RESULT beats
   clips.hex       STATUS bits [6:5] after half-frames 1 to h, on line h, for h = 1 to H
   ==============  ============================================================================

A missing or short file fails the run. The testbench checks that the
sample file holds every beat that config.hex counts, that the expected
beats have their reserved bits at zero, and that clips.hex sets no bit
outside [6:5].

The model's candidates, results and clip bits do not depend on R, which
it uses for the ID value alone, so the same case files serve every row
count. The testbench takes R from ID.

1.3 Verdict
-----------

Every failed check prints a line that starts with ``BENCH FAIL``, and the
run stops after 20 of them. A run ends with ``BENCH PASS`` as its last line
only when no check failed and no report is left unconsumed. Every wait has
its own time-out, derived from the window and sort lengths of the case, and
a watchdog ends each run after 3 ms of simulated time.

The runs clip and clip_cases are made of named checks. Each check prints
its name when it starts and ``passed`` or ``failed`` when it ends, and its
failure lines carry the name.

2. Firmware Steps
=================

The runs are built from the steps below, which follow the order that
firmware uses.

.. table:: Firmware steps

   ================  ========================================================================
   Step              Checks
   ================  ========================================================================
   read ID           ID is 0xC5E0_0000 plus revision 1 in [11:8] and R in [7:0], and R is 4, 8
                     or 16
   configure         CFG_WRITE of LAG_FIRST, NUM_LAGS, PRE and SHIFT, each answered with ACK
   load references   REF_LOAD of 64 words into macros 0 to 2, each answered with ACK
   search            ACK, WINDOW_DONE 1 to H with the SEARCH tag, then SEARCH_DONE with H
   read candidates   CAND_READ answered with CANDIDATES, 8 beats equal to candidates.hex
   status            STATUS equal to the value that the previous steps imply, with the clip bits
                     of the last completed search from clips.hex, or zero after a core reset
   ambiguity         REF_LOAD of macro 3, AMBIGUITY with offsets.hex, ACK, AMB_RESULT equal to
                     amb_result.hex
   ================  ========================================================================

Each WINDOW_DONE must arrive after the last beat of its segment. Where the
output port is not back-pressured, the time from that beat to the first
beat of the WINDOW_DONE must be at most ``192 x L x 32/R + 256`` clk_core
cycles. The ambiguity step runs in every case whose check flag is set,
except in the workload.

STATUS is also read after each WINDOW_DONE h before the last, and must
show the search busy with h half-frames done. Its clip bits must hold
those of half-frames 1 to h in clips.hex, and may hold those of half-frame
h + 1, because segment h + 1 has already left. The clip runs hold segment
h + 1 back until that read is answered, so there the clip bits must equal
those of half-frame h.

3. Runs
=======

The runs are selected with ``+test=NAME``. Each one is listed below with
the case it uses, what it drives and what it checks.

.. table:: Runs

   ============  ============  ===========================================================  ==========
   Run           Case          Drives and checks                                            Findings
   ============  ============  ===========================================================  ==========
   workload      workload      two back-to-back windows at L = 128, sort, CAND_READ, 20 us  R1, R2
                               idle with STATUS reads, figures of section 5
   accumulate    accumulate    four half-frames with saturating map entries                 R2
   ties          ties          equal D values ranked by lag, bin and root                   R2
   first_frame   first_frame   one half-frame with distinct energies in every bin           R1, R2
   strobe        strobe        a strobe before max(0, P - F) recorded beats in segment 1    R4
   ambiguity     ambiguity     check with invalid sequences, requests during the check,     R2
                               a check that waits behind a held AMB_RESULT
   backpressure  small, clip   random tready and tvalid gaps, report queue filled, a        R3
                               search that ends behind a held CANDIDATES, SEARCH and
                               AMBIGUITY behind held SEARCH_DONE and AMB_RESULT
   core_reset    ambiguity     rst_core_n alone in mid-check, in mid-search, in mid-packet  R5, R6, R7
                               and with report beats held
   fab_reset     small         rst_fab_n alone in mid-packet, in mid-search and with a      R5, R6, R7
                               report open
   collisions    small         every request that meets another, faulty commands            R4
   clip          clip,         clip bits after a clipping search, kept and cleared by       --
                 clip_shift    commands and resets, revision in ID
   clip_cases    energy_clip,  each clip bit alone, an energy of exactly 65,535, a clip in  --
                 map_clip,     the last pass
                 edge,
                 last_pass
   ============  ============  ===========================================================  ==========

3.1 Case runs
-------------

accumulate, ties, first_frame and strobe run the firmware steps once with
their case and compare the candidates beat by beat. The window latency
bound of section 2 is checked for every window. In strobe the early strobe
must be skipped, which the model's candidates show, because the model
takes the later strobe.

3.2 workload
------------

The sample stream runs with filler beats from the first cycle to the end,
through the correlation and the idle interval, and strobes are never sent
in filler. Segment 2 leaves at the WINDOW_DONE 1 handshake, so the two
windows run back to back. After the sort and the CAND_READ check the run
stays idle for 20 us, with a STATUS read every 2 us that must read
``0x0204`` (two half-frames, candidates valid). The sample stream must keep
being accepted throughout.

3.3 ambiguity
-------------

The run first sends AMBIGUITY before any search, which must be answered
with NOT_READY. After the search and the CAND_READ check it loads macro 3
and starts the check, followed at once by SEARCH, AMBIGUITY, a STATUS
read, a one-word REF_LOAD of macro 3 and CAND_READ. SEARCH and AMBIGUITY
must be answered with BUSY and CAND_READ with the valid candidates. The
duration of a check is not specified, so the STATUS value and the answer
to the REF_LOAD are judged by whether they left ahead of AMB_RESULT
(check running: ambiguity_busy set, BUSY) or after it. A REF_LOAD of
macro 3 with no word follows the one-word load and is judged the same
way, so it must be answered with BUSY ahead of AMB_RESULT and with
ARGUMENT after it. AMB_RESULT must equal the model's, invalid flags
included. A second check with the same offsets must give the same result,
which shows that the refused load wrote nothing and that the capture
buffer stayed frozen. AMBIGUITY packets of 4 and 11 beats must be
answered with LENGTH.

Last, pkt_out_tready is held low while a third check runs, with its ACK
and 11 CFG_READ answers queued ahead of its AMB_RESULT. These 13 beats
leave room in the report queue for the AMB_RESULT header but not for its
body. A fourth AMBIGUITY is sent once the time-out of a check (26,384
clk_core cycles) has passed, and it is accepted behind the held body.
Once pkt_out_tready is released, the reports must arrive in command
order, with both AMB_RESULT packets equal to the model's. Because no
check length is specified, a BUSY answer to the fourth check is also
accepted, with a note in the log.

3.4 backpressure
----------------

pkt_out_tready is high in 55% of the cycles at random, and 30% of the
cycles are left empty on pkt_in_tvalid and smp_tvalid. The firmware steps
run with every report beat and ``tlast`` checked. The run then holds
pkt_out_tready low and queues 256 CFG_READ commands. pkt_in_tready must
fall within 6 us, and once pkt_out_tready is released all 256 answers must
arrive in order with the right values.

The run then makes a search that completes while a CANDIDATES answer is
held on pkt_out. With pkt_out_tready low, 12 CFG_READ commands, a CAND_READ
and a SEARCH are sent, so the CANDIDATES header is queued and its body
stalls. Segment 1 is released 100 clk_fab cycles after the SEARCH has
been accepted at pkt_in, because its ACK is held as well. pkt_out_tready
is released one window length plus 2000 cycles after the segment. The
CANDIDATES packet must then carry the list of the previous search, and
WINDOW_DONE 1 must leave ahead of the ACK that was ready with it. The
candidates read after SEARCH_DONE must equal the model's.

The run ends with SEARCH and AMBIGUITY commands that meet a SEARCH_DONE
or AMB_RESULT held on pkt_out, on the case clip, whose searches set both
clip flags. The Interface Specification, sections 4 and 5, answers such
a command with BUSY while ``search_busy`` or ``ambiguity_busy`` is high,
that is until the header of the report is handed to the report queue, and
both flags keep their values. Once the header is in the queue, the
command is accepted although the report has not been transferred.

The depth of the report queue is not specified, so the run measures it.
With pkt_out_tready low, a SEARCH is followed by 40 CFG_READ commands of
STATUS, and pkt_out_tready is released after the sort. WINDOW_DONE 1 takes
the first place that a transfer frees, so the beats ahead of it are those
that the queue held. Every STATUS among them must show the search running
with no half-frame done, which shows that it was executed before the
window ended. The queue of the RTL holds 18 beats (Q below).

While pkt_out is held, the segments are released by time. Segment 1 leaves
100 clk_fab cycles after the SEARCH has been accepted at pkt_in, segment
h + 1 once the window bound of section 2 plus 500 cycles has passed after
the last beat of segment h, and the sort is given 384 x L + 5000 cycles
after the last window.

Each sequence below starts from an empty queue with pkt_out_tready low.
CFG_READ commands of NUM_LAGS ahead of the operation fill the queue, so
that the ACK or the last WINDOW_DONE of the operation takes its last
place. The command under test follows once the check time-out of section
3.3 or the sort has passed, with a CFG_READ of STATUS behind it, and
pkt_out_tready is released 200 cycles later.

.. table:: Commands behind held reports

   ===========  =================================  ==========  ===========================================
   Report       Held in the queue before it        Command     Expected
   ===========  =================================  ==========  ===========================================
   AMB_RESULT   Q - 1 reads, ACK                   SEARCH      BUSY
   AMB_RESULT   Q - 1 reads, ACK                   AMBIGUITY   BUSY
   SEARCH_DONE  Q - 3 reads, ACK, WINDOW_DONE 1    SEARCH      BUSY
                and 2
   SEARCH_DONE  Q - 3 reads, ACK, WINDOW_DONE 1    AMBIGUITY   BUSY
                and 2
   SEARCH_DONE  ACK, WINDOW_DONE 1 and 2           AMBIGUITY   ACK, and a STATUS read sent ahead of it
                                                               shows ``search_busy`` low
   AMB_RESULT   nothing, the six reports ahead     SEARCH      ACK, and a STATUS read sent ahead of it
                left while the check ran                       shows ``ambiguity_busy`` low
   ===========  =================================  ==========  ===========================================

After a BUSY answer, the STATUS read behind it must hold clip flags 0x60
and two half-frames done. The report may have entered the queue before
that read was executed, so ``search_busy`` and ``candidates_valid`` (or
``ambiguity_busy`` and ``result_valid``) are only checked to differ. Once
the reports have left, STATUS must read 0x0264, or 0x026C after a check,
and the candidates and AMB_RESULT must equal the model's. The SEARCH
accepted last is read at once to show both clip flags clear, and then
runs to the model's candidates.

3.5 core_reset
--------------

After the first search, the four writable registers are written with
values other than their reset values (LAG_FIRST 0x155, NUM_LAGS 0x5A, PRE
0x1C3 and SHIFT 0xB, in this order) and read back after a CAND_READ. SHIFT
is written last, because the last write must not come back after a reset.
The run then resets the core three times, as listed below.

.. table:: Core reset events

   ================================  ==================================================================
   Moment                            Checks
   ================================  ==================================================================
   mid-check, CANDIDATES held        the held beat stays valid and stable through the reset, then
   after 3 beats                     comes out followed by one ABORT beat with tlast, and no
                                     AMB_RESULT follows. A CFG_READ of ID presented during the reset
                                     is taken in the first cycle after pkt_in reopens and answered.
                                     A sample beat is taken in the first cycle after smp_tready
                                     rises. Registers read their reset values, and CAND_READ and
                                     AMBIGUITY are answered with NOT_READY
   mid-search and mid-REF_LOAD,      the load streams back to back when the reset falls. Its
   CFG_DATA held                     remainder is accepted and discarded up to tlast, and the load
                                     gets no answer. The held CFG_DATA comes out with no ABORT after
                                     it, STATUS reads 0 and no WINDOW_DONE or SEARCH_DONE follows
   after a new search and check,     the search and check give the model's candidates and result.
   last CANDIDATES beat held         The held last beat completes the packet, and one ABORT beat
                                     follows it because out_open was set
   ================================  ==================================================================

Data beats of the cut loads are command headers with the reserved tag
0xEE, so any of them that were parsed would produce a report with that tag,
which fails the run.

3.6 fab_reset
-------------

The run resets the fabric side three times, as listed below.

.. table:: Fabric reset events

   ================================  ==================================================================
   Moment                            Checks
   ================================  ==================================================================
   mid-REF_LOAD during window 1      the reset is held until 600 cycles after the latest end of the
                                     window. The remainder of the load is discarded, a CFG_READ after
                                     it is answered, and WINDOW_DONE, SEARCH_DONE and the candidates
                                     follow the reset
   mid-REF_LOAD, input stalled       the load stops after one word and one beat, so the decoder waits
                                     with its clock gated, for 100 cycles before the reset. The
                                     remainder sent after the reset is discarded and the next command
                                     is parsed as a header
   CANDIDATES held after 3 beats     pkt_out_tvalid falls at the first clk_fab edge. The first beat
                                     after the reset is one ABORT with tlast. A CFG_READ presented
                                     during the reset is taken in the first cycle after pkt_in reopens
   ================================  ==================================================================

A second search at the end shows that the references and the
configuration were kept.

3.7 collisions
--------------

The requests below are made in this order. Each must get the answer given
in section 8 of the Interface Specification.

.. table:: Collision requests

   =========================================================  ===============================================
   Request                                                    Expected
   =========================================================  ===============================================
   AMBIGUITY and CAND_READ before any search                  NOT_READY, STATUS 0, registers at reset values
   opcodes 0x00, 0x07, 0x7F, 0x80, 0xFF and a 4-beat 0x42     OPCODE, rest of the packet discarded
   CFG_WRITE of 2, CFG_READ of 3, SEARCH of 2, CAND_READ of    LENGTH, nothing started
   2, AMBIGUITY of 1 and of 6 beats
   CFG_WRITE to ID, STATUS, 0x05, 0x06, 0x08, 0xFF            ARGUMENT, ID unchanged
   CFG_READ of 0x05 and 0x80                                  ARGUMENT
   all-ones writes to the four registers                      only the listed bits are kept
   SEARCH with NUM_LAGS 0, 129, 255 or H = 0                  ARGUMENT
   SEARCH with a span of 513 (four ways)                      ARGUMENT
   one SEARCH per root with a peak at lag 9 (section 3.8)     candidates of that root, lag 9, bins 1 to 8
   the root 0 peak with P = 100 and the strobe after 1100     the same candidates
   recorded beats (section 3.8)
   SEARCH with a span of exactly 512 on zero samples          accepted, candidates with D = 0 ranked by bin
                                                              then root
   REF_LOAD ending inside word 30, words 60 to 64, no word    LENGTH, ARGUMENT, ARGUMENT, earlier words kept
   strobes while not recording                                discarded
   STATUS, SEARCH, AMBIGUITY, CAND_READ during the case       search_busy, BUSY, BUSY, NOT_READY
   search
   REF_LOAD of macro 1 and of macro 3 during the search       BUSY (nothing written), ACK
   CFG_WRITE of SHIFT and NUM_LAGS during the search          ACK, new values read back
   strobes during the window                                  discarded
   CAND_READ at the last WINDOW_DONE                          NOT_READY ahead of SEARCH_DONE, else CANDIDATES
   CAND_READ after the search                                 the model's candidates
   SEARCH with the NUM_LAGS written during the search         ARGUMENT, candidates still valid
   =========================================================  ===============================================

A REF_LOAD of macro 0 with no word, sent during the case search, must be
answered with BUSY, which comes ahead of ARGUMENT in the order of faults.
The REF_LOAD faults leave macro 0 holding every word of the case, so the
model's candidates at the end also show that the words before each fault
were written and that the word past address 63 was not. Those candidates
also show that the running search kept its own copies of SHIFT and
NUM_LAGS and that the strobes during the window were discarded. The
zero-sample search is checked without the model, because every energy is
zero whatever the references hold.

3.8 Bench-made searches
-----------------------

Four searches in collisions use samples and references that the testbench
makes itself, so their candidates are worked out here rather than by the
model. The window has F = 0, L = 16, P = 0, SHIFT = 0 and H = 1, and the
segment holds 79 beats with the strobe first. Every antenna carries I = 31
and Q = 0 at samples 9 to 72 and zero elsewhere. The references of one root
are I = 1 and Q = 0 at every tap of every hypothesis, and those of the other
two roots are zero.

Lag 9 then overlaps the whole peak, so its real sum is 64 x 31 = 1984 and
its imaginary sum is zero. Each antenna gives (1984 >> 5)^2 = 3844, every
bin of lag 9 holds 4 x 3844 = 15,376, and D is 46,128 for bins 1 to 30 and
30,752 for bins 0 and 31. Every other lag overlaps fewer samples. The
expected candidates are therefore bins 1 to 8 of lag 9 of that root, all
with D = 46,128. Because lag 9 has bit 3 set, a map that merged lags l and
l + 8 would show a tie at lag 1 and fail the comparison.

The fourth search repeats the root 0 peak with P = 100, and its segment
holds 1100 zero beats ahead of the strobe. The count of recorded beats,
which decides whether a strobe may be accepted, therefore passes its
largest value of 1023 before the strobe comes. The window still lies
within the last 512 samples, so the candidates are those of the first
search.

3.9 clip
--------

The case clip holds one strong cell of root 1, received on two paths
three samples apart (lags 2 and 5, bin 17), with F = -4, L = 8, P = 40,
SHIFT = 0 and H = 2. Energies and map adds saturate in both half-frames,
21 map entries reach 65,535, and all eight candidates have D = 196,605, so
the sort orders them by lag and then by bin. Its check uses references
copied from antenna 0 of the buffer, whose energies also saturate at
SHIFT 0. The case clip_shift holds the same samples, references and
offsets at SHIFT 4, the smallest SHIFT at which neither clip bit is set.

The run makes the checks below in this order. Segment h + 1 is held back
until the STATUS read after WINDOW_DONE h is answered.

.. table:: Checks of clip

   ================================  ==================================================================
   Check                             Steps and expected outcome
   ================================  ==================================================================
   revision in ID                    ID reads 0xC5E0_0100 plus R
   strong cell at SHIFT 0, STATUS    search of clip. STATUS reads 0x0161 after WINDOW_DONE 1. A
   at SEARCH_DONE                    CFG_READ of STATUS sent at the clk_fab edge that completes
                                     SEARCH_DONE reads 0x0264, and the candidates equal the model's
   kept through SEARCH answered      CFG_WRITE of NUM_LAGS 0, SEARCH, NUM_LAGS written back, SEARCH
   ARGUMENT and LENGTH               with H = 0, a SEARCH of two beats. The first two are answered
                                     with ARGUMENT, the last with LENGTH, and STATUS reads 0x0264
   kept through a check, and         AMBIGUITY followed at once by SEARCH and AMBIGUITY, which are
   SEARCH and AMBIGUITY answered     answered with BUSY. AMB_RESULT equals the model's, and STATUS
   BUSY                              reads 0x026C
   kept through a fabric reset,      a CFG_READ of STATUS presented during a 25-cycle rst_fab_n pulse
   STATUS in the first cycle after   is taken in the first cycle after pkt_in reopens and reads
   it                                0x026C
   cleared by the next accepted      search of clip_shift with a CFG_READ of STATUS right behind the
   SEARCH, no clip at SHIFT 4        SEARCH, which reads search_busy with both clip bits clear. At the
                                     end STATUS reads 0x0204, and the candidates equal the model's
   not set by a check whose          CFG_WRITE of SHIFT 0 and a check of clip on the same buffer.
   energies saturate                 AMB_RESULT equals the model's, and STATUS reads 0x020C
   cleared by a core reset in        search of clip, STATUS 0x0161 after WINDOW_DONE 1, then a
   mid-search, STATUS in the first   25-cycle rst_core_n pulse in window 2. A CFG_READ of STATUS
   cycle after it                    presented during the reset is taken in the first cycle after
                                     pkt_in reopens and reads 0. No report follows
   ================================  ==================================================================

Bit 4 (recording) is left out of the reads after WINDOW_DONE and right
behind a SEARCH. Bit 3 (result_valid) is left out after a search that
follows a check, as in every run, so 0x0204 stands for 0x0204 or 0x020C.

3.10 clip_cases
---------------

Four cases of one lag isolate the clip rules. Their references hold one
value p on all 64 taps, so hypothesis (r, b) on antenna a sums to S_a x
conj(p), where S_a is the sum of the antenna's 64 window samples. Each
case is searched with the firmware steps and a CFG_READ of STATUS sent at
the clk_fab edge that completes SEARCH_DONE. The cases are listed below.

.. table:: Cases of clip_cases

   ===========  =====  =  ==================================================================  ==========
   Case         SHIFT  H  Design                                                              Clip bits
   ===========  =====  =  ==================================================================  ==========
   energy_clip  0      1  antenna 0 alone, S_0 = 620 - 710j. p = -8 - 8j at three              0x20
                          hypotheses gives energies near 110,000, whose map entries hold
                          exactly 65,535
   map_clip     0      2  four antennas with \|S_a\| near 330. No energy exceeds 14,138, the  0x00, 0x40
                          map peaks at 55,094 after half-frame 1, and three entries pass
                          65,535 in half-frame 2
   last_pass    0      1  four antennas with \|S_a\| near 800, p = -8 - 8j at root 2, bin 31   0x60
                          alone, which lies in the last pass of the window for every R
   edge         3      1  antenna 0 alone, S_0 = -1919 - 720j against p = -8 - 8j at root 1,  0x00
                          bin 12. The sums 21,112 and -9,592 give (659^2 + 300^2) >> 3 =
                          65,535 exactly, and SHIFT 2 would clip
   ===========  =====  =  ==================================================================  ==========

The cases run in the order of the table, and the clip bits are given
after each half-frame. The read after WINDOW_DONE 1 of map_clip must show
no clip bit, because segment 2 is held back until it is answered. edge
follows last_pass, whose window ends with bin 31 clipping in every add, so
a clip bit taken from values left in the pipeline would show in edge.

4. Port Rules
=============

``cse_port_check`` watches the ports from the 25th clk_fab cycle of the
first reset, when the reset has acted, to the end of every run. Each rule
below is an immediate assertion, and a failure ends the run.

.. table:: Port assertions

   ======================================================================  ==================
   Rule                                                                    Interface section
   ======================================================================  ==================
   smp_tready, pkt_in_tready and pkt_out_tvalid are never unknown           3.1
   pkt_out_tdata and pkt_out_tlast are never unknown while tvalid is high   3.1
   pkt_out_tvalid, tdata and tlast hold until the handshake, except into   3.1
   a fabric reset
   smp_tready is low from the second clk_core edge of a core reset         3.1
   pkt_in_tready is low from the fifth clk_fab edge of a core reset        3.1
   pkt_in_tready and pkt_out_tvalid are low from the second clk_fab edge   3.1
   of a fabric reset
   smp_tready is high from 6 clk_core edges after the core reset ends      3.1
   smp_tready changes only at clk_core edges, the packet outputs only at   3.1
   clk_fab edges
   ======================================================================  ==================

Because the ports close before the logic behind them enters reset, 16
cycles after the pin falls, these rules also show that no beat is accepted
while that logic is in reset. Note that in the two-state simulator the
unknown checks can never fail, so they count only in the four-state run.

5. Workload Figures
===================

The workload run prints the lines below, which the sign-off limits and the
power analysis read.

.. table:: Workload figures

   =====================  ===========================================================================
   Line                   Meaning
   =====================  ===========================================================================
   FIGURE rows            R, from bits [7:0] of ID
   FIGURE window_cycles   mean over both windows of clk_core cycles from the last beat of the
                          segment to the first beat of its WINDOW_DONE, rounded
   FIGURE load_start_ns   transfer of the first beat of segment 1
   FIGURE load_end_ns     first beat of WINDOW_DONE 2
   FIGURE idle_start_ns   end of the CAND_READ check
   FIGURE idle_end_ns     20.1 us later
   =====================  ===========================================================================

The run fails when window_cycles exceeds ``786432/R + 256``.

6. Review Findings
==================

The review findings that bear on function are covered as listed below.

.. table:: Coverage of review findings

   =======  ===================================================================================
   Finding  Cover
   =======  ===================================================================================
   R1       first_frame (one half-frame) and workload, candidates compared with the model
   R2       every case run, whose references differ per hypothesis and samples per antenna
   R3       backpressure, and the hold rule of section 4 in every run
   R4       strobe (early strobe skipped), collisions (span rule at 512 and 513)
   R5       the four-state run of every test (no control output unknown after reset), and the
            reset runs, including a fabric reset while the decoder clock is gated in mid-load
   R6       core_reset and fab_reset, each with cut input and output packets and an access in
            the first cycle after the port reopens
   R7       core_reset and fab_reset with the closing rules of section 4, the resets falling
            while a load streams back to back
   =======  ===================================================================================

The findings above are those of the first review (Design Review Record,
section 2). Finding R3 of the fifth review (Design Review Record, section
6), on a SEARCH or AMBIGUITY that meets a held SEARCH_DONE or AMB_RESULT,
is covered by the end of backpressure (section 3.4).

The candidates give the eight strongest entries only, so R1 and R2 are
covered as far as the model's cases make a wrong map entry reach the top
eight. The testbench does not read the energy map.

7. Running
==========

The sign-off bench check builds the testbench with Verilator and runs it
once for each entry of the bench's plusargs, with the period of clk_core
added last as ``+period_ns``. The bench runs on each of the three design
files below, which build the same RTL and the same testbench.

.. table:: Design files that run the bench

   ========================  ==  ========  ===========  ===================
   Design file               R   clk_core  Define       window_cycles
   ========================  ==  ========  ===========  ===================
   design.json               8   1.0 ns    --           98,363
   designs/cse_top_r16.json  16  1.0 ns    CSE_ROWS=16  49,244
   designs/cse_top_1g2.json  8   0.832 ns  --           98,364
   ========================  ==  ========  ===========  ===================

The last column is the workload's figure of section 5, in clk_core cycles.

The same files and plusargs also run in the four-state simulator named in
``tools/``, with the define and period of each design file. The twelve
runs take 2 to 3 s of the 40 s that the sign-off check allows, and
workload and backpressure are the longest of them, under 1 s each.

With the first RTL of revision 1, nine runs failed in the four-state
simulator, as listed below, while every run passed in Verilator.

.. table:: Runs that failed in the four-state simulator on the first RTL of revision 1

   ===================================  ===================================================================
   Runs                                 Failure
   ===================================  ===================================================================
   workload, accumulate, ties,          the port rule "pkt_out data unknown while valid" failed on the
   first_frame, strobe, ambiguity,      CFG_DATA of a STATUS read during or after the first search that
   backpressure, core_reset,            adds into map words never written before, unless an add of that
   clip_cases                           search saturates. STATUS[6] was unknown, because the map bank
                                        took the carry of all 16 fields of a word, and a field without an
                                        addend adds zero to a value that the SRAM model holds unknown
   ===================================  ===================================================================

The map bank now takes the carry of the adding field alone, and all
twelve runs pass in the four-state simulator (seed 1) and in Verilator,
for each of the three design files.

8. Limits of the Testbench
==========================

Some code cannot be reached, or changed, from the ports in functional
mode. In run r14 the sign-off coverage check counts 1,027 of 1,030 lines
and 462 of 465 branches at R = 8, and 1,029 of 1,032 lines and 461 of 464
branches at R = 16. The branches that no stimulus takes are listed below.

.. table:: Branches that no stimulus takes

   ==============================  =========================================================================
   Branch                          Reason
   ==============================  =========================================================================
   cse_pkt_tx, state default       the state uses three of its four codes, and no input leads to the fourth
   cse_regs, write default         a write is issued only for the four writable addresses. Every other
                                   address is answered with ARGUMENT and writes nothing
   cse_sort, phase wrap in FLUSH   FLUSH starts at phase 0 and ends at phase 1, so phase 2 is never reached
   ==============================  =========================================================================

The sign-off mutants check draws 30 mutants over all modules and 20 in
control logic for each row count, which differ in a few mutants of the
array and the sequencer. In run r14 the testbench catches 28 of the 30
and 15 of the 20 at R = 8, and 29 and 15 at R = 16. The mutants that are
not caught at either row count are listed below with their outcome. The
survivors at R = 16 change no port in functional mode within the reset
lengths of section 3 of the Interface Specification, at either clk_core
period, beyond what that section leaves open, and the packet bridge
simulation of section 9 catches one of them.

.. table:: Mutants not caught at one row count or both

   ===========================  =========  ================  ===================================================
   Change                       R = 8      R = 16            Reason
   ===========================  =========  ================  ===================================================
   map bank 2's request_valid   survives   caught by         the extra reads return the word of the running
   stuck at 1                              first_frame       pass with the normal latency, and a write in the
                                                             same cycle takes the macro first. In the sort the
                                                             side fields hold the last pass of the window. At
                                                             R = 8 that is group 3, whose forward flag is set,
                                                             so bank 2 issues no read. At R = 16 it is group 1,
                                                             whose flag is clear, so bank 2 reads that pass's
                                                             word in place of the sort's words and the energies
                                                             of root 2 enter the sort wrong
   decoder's search_accept not  survives   survives          the pulse differs only in the cycle after the
   reset                                                     decoder's first reset edge, and only when a SEARCH
                                                             header is taken at that edge. In a core reset the
                                                             sequencer enters reset at the same edge and ignores
                                                             it, and the copies that the register file takes are
                                                             replaced by the next accepted search, which a check
                                                             needs first. In a fabric reset the report queue
                                                             stops taking answers two or three clk_core cycles
                                                             after the pin falls, and the landing of command
                                                             beats a cycle later. The decoder, whose queue holds
                                                             at most 17 beats, then stops at its next answer,
                                                             long before it enters reset about 17 clk_fab cycles
                                                             after the pin
   check's lead_first not       survives   survives          running is cleared at the first edge of the logic
   reset                                                     reset, and zeros fill the four flags within four
                                                             more edges. The check's clock runs through the
                                                             reset, which lasts at least 18 clk_core cycles
                                                             after the shortest legal pin pulse
   amb_pending set by done in   survives   survives          done is a one-cycle pulse raised only in the AMB
   any state                                                 state. The check's clock gate stays open for the
                                                             next edge, which clears done while the sequencer
                                                             leaves AMB
   fab_port_rst_core_q          survives   survives          the report FIFO's write end and the command
   inverted                                                  stage's read end are then in clear only in the
                                                             first cycle of a fabric reset, at the edge at
                                                             which the core's report handshake and the landing
                                                             may still move a beat. The beat is lost among those
                                                             that the reset may lose, so no port shows it. The
                                                             bridge simulation fails clear_fab with 200 and
                                                             clear_both with 100 transfers at an end in clear
   send_abort's !fab_reset      survives   survives          the ABORT is then loaded into the output register
   stuck at 0, or the term                                   during a fabric reset, whose reset of
   stuck at 1                                                pkt_out_tvalid comes first, and the flag clears.
                                                             While out_open is set the level cut sets it again
                                                             in every cycle of the reset, so the ABORT still
                                                             follows the reset. Where only a core reset's ABORT
                                                             was pending behind a beat that the fabric reset
                                                             dropped, out_open is clear, and the ABORT that the
                                                             mutant leaves out would close nothing (Interface
                                                             Specification, section 3.2). The bridge simulation
                                                             passes all four tests with it
   ===========================  =========  ================  ===================================================

The check also sets aside, and draws again, two mutants that show only on
a RAM's idle pins or with scan_en high: the enable of PSS macro 1 in the
reference store stuck at 1 and scan_en stuck at 0 at a clock gate's test
pin. Functional mode holds scan_en and scan_mode low.

9. Packet Bridge Simulation
===========================

``cse_bridge_tb`` is a testbench of ``cse_pkt_bridge`` alone, run in the
four-state simulator by ``make check-bridge``. It moves a reset pin
across every phase of the clocks and checks the order of events in a
reset given in the Interface Specification, sections 3.1 and 3.2. The
testbench of section 1 meets only the few phases that its two clocks
give.

9.1 Stimulus
------------

clk_core runs at 1.0 GHz and clk_fab at 500 MHz, and clk_fab rises
130 ps ahead of every other clk_core rising edge. The testbench drives
both sides of the bridge as listed below.

.. table:: Sides of the bridge

   ===============  ========  ==================================================================
   Side             Clock     Behaviour
   ===============  ========  ==================================================================
   router, pkt_in   clk_fab   one-beat CFG_READ packets on every cycle, a new tag for each beat
   router, pkt_out  clk_fab   pkt_out_tready as the test sets it, every beat recorded
   core, commands   clk_core  in_ready held high
   core, reports    clk_core  three-beat packets on every cycle, held until out_ready is high
   ===============  ========  ==================================================================

The core's report source acts like the packet encoder. While packet_rst
is asserted it holds out_valid low and drops the packet that it was
presenting, and packets that it has not begun wait for the reset to end.

9.2 Delays
----------

A zero-delay simulation gives an asynchronous reset edge the same
arrival at every flop, so it cannot show a design that depends on which
flop sees the edge first. The bridge is therefore simulated from copies
of its RTL in which every continuous assignment carries an inertial delay
of 50 ps, written by ``tests/bridge/delay_assigns.py``. The kit cells of
the reset synchronizer are copied from the cell models with the same
delay. A flop fed straight from a net then sees a change up to a few
assigns earlier than a flop fed through logic, as it would through gates.

The script refuses a file that holds logic it cannot delay, so that no
logic is left at zero delay unnoticed. It refuses always_comb,
always_latch, an always block on levels, gate primitives, a net declared
with an assignment, logic in a port connection, an assign that it cannot
read, a timescale or include of the file's own, and an instance of a
module that is neither among the files nor a cell model.

The delay is a stand-in and not a timing model. Every assign has the
same delay whatever it computes, logic written inside a clocked block
counts as zero delay, and flops and clock nets have none. The check
therefore shows that the bridge keeps its reset rules whichever of its
flops sees an asynchronous edge first. It says nothing of recovery and
removal timing in the layout.

9.3 Tests
---------

In every test the pin falls at 200 phases after a clk_fab rising edge,
from 0 to 1,990 ps in steps of 10 ps, and stays low for 20 clk_fab
cycles. The tests are listed below.

.. table:: Tests of the bridge simulation

   ==========  ==============  ==================================================================
   Test        Pin             Sequence and requirement
   ==========  ==============  ==================================================================
   abort       rst_fab_n       both resets first, which clears the framing flags. The router
                               takes the first beat of a three-beat report A and then holds
                               pkt_out_tready low. The pin falls five clk_fab cycles later, and
                               once it rises the router raises pkt_out_tready and the core sends
                               a two-beat report B. The router must see A0, ABORT with tlast,
                               B0 and B1 with tlast, and nothing else
   clear_core  rst_core_n      both ports run throughout. No transfer may meet a FIFO end in
                               clear. Within 30 clk_fab cycles after each reset every port must
                               move again, and the first beat taken at pkt_in must reach the
                               core. Every end must be seen in clear during the test
   clear_fab   rst_fab_n       as clear_core
   clear_both  both together   as clear_core
   ==========  ==============  ==================================================================

A transfer meets an end in clear when both conditions below hold at a
rising edge of the end's clock, on the values before the edge.

.. table:: FIFO ends

   =====================  ========  ================================  ==========
   End                    Clock     Transfer                          Clear
   =====================  ========  ================================  ==========
   u_cmd_stage write      clk_fab   pkt_in_tvalid and pkt_in_tready   wr_clear
   u_cmd_stage read       clk_core  rd_en                             rd_clear
   u_report_fifo write    clk_core  out_valid and out_ready           wr_clear
   u_report_fifo read     clk_fab   rd_en                             rd_clear
   =====================  ========  ================================  ==========

The report FIFO's write end is judged at the handshake and not at its
write enable. In the first cycle of packet_rst only out_ready is masked,
so the enable may still be high, and the clear drops that write.

9.4 Verdict and planted faults
------------------------------

Each test prints one verdict line, ``BRIDGE PASS`` or ``BRIDGE FAIL``
followed by its name, with its first five failures above it. The check
fails on a FAIL line and on a test that printed no verdict. The four
tests take under 1 s.

``make check-bridge-selftest`` runs the check on copies of the RTL with
one planted fault put back in each, and requires the tests listed below
to fail. Both faults are mended in the RTL.

.. table:: Planted faults of the bridge simulation

   =======================  ===============================================  ===========  ===================================
   Fault                    Change                                           Must fail    Result
   =======================  ===============================================  ===========  ===================================
   bridge_edge_cut          the fabric reset's cut taken from its rising     abort        10 of 200 phases, the pin 50 to
                            edge, as a flop of the reset and the cut term                 140 ps ahead of a clk_fab edge
                            sampled at the same edge
   bridge_clear_with_close  the clears of the FIFO ends raised together      clear_core,  83, 200 and 100 transfers at an
                            with the close of the ports in front of them     clear_fab    end in clear in clear_core,
                                                                                          clear_fab and clear_both
   =======================  ===============================================  ===========  ===================================

Without the delays, bridge_edge_cut passes abort at all 200 phases.
