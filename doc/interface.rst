.. ----------------------------------------------------------------------
.. interface.rst    Ports, registers and packets of cse_top
.. ----------------------------------------------------------------------

=========================================
Echizen-CSE Interface Specification
=========================================

1. Overview
===========

``cse_top`` correlates a captured window of four-antenna samples against
the three PSS roots at 32 frequency hypotheses and keeps the eight
strongest timing and frequency candidates. It then checks each candidate
against the SSS and CRS references that firmware loads for it. Samples
arrive on an AXI4-Stream port on ``clk_core``. Configuration, reference
loads, commands and reports travel as packets on a 64-bit AXI4-Stream pair
on ``clk_fab``. This document specifies what is seen at the ports and in
the registers, fully enough to verify the block from it. Figures that
depend on the row count use R, which is the ``ROWS`` parameter of
``cse_pkg`` (4, 8 or 16). Register ``ID`` reports it.

All numbers are decimal unless written as ``0x``. Bit ranges are written
``[msb:lsb]``. Signed fields are two's complement.

2. Ports
========

The ports are listed below. Every output is driven by a register, and no
combinational path runs from an input to an output.

.. table:: Ports of cse_top

   ======================  ====  =====  ========  =======================================================
   Port                    Dir   Width  Clock     Function
   ======================  ====  =====  ========  =======================================================
   clk_core                in    1      --        core clock, 1.0 GHz
   rst_core_n              in    1      async     core domain reset, active low
   smp_tvalid              in    1      clk_core  sample beat valid
   smp_tready              out   1      clk_core  sample beat accepted
   smp_tdata               in    48     clk_core  one sample time of four antennas
   smp_hf_strobe           in    1      clk_core  marks the beat at the serving half-frame start
   clk_fab                 in    1      --        fabric clock, 500 MHz
   rst_fab_n               in    1      async     fabric domain reset, active low
   pkt_in_tvalid           in    1      clk_fab   command beat valid
   pkt_in_tready           out   1      clk_fab   command beat accepted
   pkt_in_tlast            in    1      clk_fab   last beat of a command packet
   pkt_in_tdata            in    64     clk_fab   command beat
   pkt_out_tvalid          out   1      clk_fab   report beat valid
   pkt_out_tready          in    1      clk_fab   report beat accepted
   pkt_out_tlast           out   1      clk_fab   last beat of a report packet
   pkt_out_tdata           out   64     clk_fab   report beat
   scan_en                 in    1      --        scan shift enable
   scan_mode               in    1      --        static test mode
   scan_in                 in    16     --        scan chain inputs
   scan_out                out   16     --        scan chain outputs
   ======================  ====  =====  ========  =======================================================

A beat is transferred on a rising edge of its clock at which both
``tvalid`` and ``tready`` are high. ``smp_hf_strobe`` is sampled with the
beat and has no meaning on a cycle without a transfer. In functional mode
``scan_en`` and ``scan_mode`` are held low.

2.1 Sample format
-----------------

Each sample beat holds one sample time of the four antennas. Antenna a
occupies ``smp_tdata[12a+11:12a]``, with I in the low six bits and Q in the
high six bits, both signed.

.. table:: Sample beat

   ==============  ===========  ==============================
   Bits            Field        Range
   ==============  ===========  ==============================
   [12a+5:12a]     I of a       -32 to 31
   [12a+11:12a+6]  Q of a       -32 to 31
   ==============  ===========  ==============================

3. Clocks and Resets
====================

``clk_core`` and ``clk_fab`` are asynchronous to each other. Either clock
may run at any frequency up to its rating, at any ratio to the other. Both
must run while either reset is asserted, and each reset must be held low
for at least 16 cycles of the slower clock. The table below gives what
each reset clears.

.. table:: Reset scope

   ==========================================  ==============  ==============
   Logic                                       rst_core_n      rst_fab_n
   ==========================================  ==============  ==============
   Configuration registers, sequencer, units   cleared         kept
   Capture, map and reference contents         undefined       kept
   Candidate list and ambiguity result         cleared         kept
   Both packet FIFOs                           cleared         cleared
   Core packet decoder and encoder             cleared         cleared
   Fabric packet framing (input and output)    kept            cleared
   Packet framing flags (section 3.2)          kept            kept
   ==========================================  ==============  ==============

A core reset abandons a search or ambiguity check. A fabric reset does not
stop a search or check. Report requests that arise while the encoder is in
reset wait until it leaves reset, and are then sent in order. Packets
inside a FIFO, the decoder or the encoder when either reset is asserted,
or that reach them before the logic enters reset, may be lost, and a
command among them may still be executed.

3.1 Port behaviour around a reset
---------------------------------

``smp_tready``, ``pkt_in_tready`` and ``pkt_out_tvalid`` are driven by
registers, and a reset reaches them only through synchronizers. They never
change between clock edges. The order of events in a reset is as follows.

1. The port registers of the ports that the reset closes go low. In its
   own domain this happens at the first clock edge after the reset pin
   falls, and in the other domain within four edges of that domain's
   clock.
2. The logic behind those ports enters reset at least one cycle after
   they close, and at most 16 cycles of its own clock after the reset pin
   falls, so that both ends of each port agree on every beat that was
   transferred before the port closed.
3. When the reset pin rises, the logic leaves reset after a two-flop
   synchronizer, and the ports open again one cycle later.

A reset closes these ports. The core reset closes ``smp_tready`` and
``pkt_in_tready``. The fabric reset closes ``pkt_in_tready`` and
``pkt_out_tvalid``. No beat is accepted while
the FIFO end or register that takes it is in reset, and the first beat that a port
accepts after a reset is processed normally. After a fabric reset,
``pkt_in_tready`` may reopen a few clk_core cycles before the core packet
decoder leaves reset. Beats accepted then wait in the input FIFO, and none
is lost.

``smp_tready`` is high whenever the core is out of reset. Beats that
arrive while the capture buffer is not recording are accepted and
discarded, strobes included.

``pkt_out_tvalid`` never falls without a handshake, except in a fabric
reset, where it falls at the first clk_fab edge as AXI4-Stream requires.

3.2 Packets cut by a reset
--------------------------

The fabric side keeps two framing flags that neither reset alone clears.
They are cleared only while both resets are asserted together. Both resets
count as asserted together when both pins are low for at least two cycles
of the slower clock. The router is then assumed to reset too, and neither
flag acts. A shorter overlap may act as two resets in a row.

* ``in_open`` is set by an accepted input beat without ``tlast`` and
  cleared by one with ``tlast``. If it is set when either reset is
  asserted, the input framing discards every input beat that arrives after
  the reset, up to and including the next beat with ``tlast``. Discarded
  beats are accepted (``pkt_in_tready`` high) once the port has reopened.
  The router is assumed to keep running through either reset alone and to
  finish the packet that it had started.
* ``out_open`` is set by a report beat without ``tlast`` handed to the
  router and cleared by one with ``tlast``. If it is set when either reset
  is asserted, the output framing sends one ``ABORT`` beat (section 5)
  with ``tlast`` high as the first beat after the reset, which closes the
  cut packet. A beat presented without a handshake at a core reset is held
  until it is accepted. If that beat has no ``tlast``, or ``out_open`` was
  set, the ABORT beat follows it. For a core reset, ``out_open`` and the
  presented beat are those at the clk_fab edge at which the reset closes
  ``pkt_in_tready``. An ABORT that follows a packet ended with ``tlast``
  closes nothing. A reset that comes before the ABORT of an earlier one is
  taken may add another ABORT.

A cut packet is therefore never parsed as the start of a new one, and every
report packet that the router sees ends with ``tlast``.

4. Registers
============

Registers are written with ``CFG_WRITE`` and read with ``CFG_READ``
(section 5). All registers are 32 bits, and bits not listed read as zero
and ignore writes. Reset values apply after a core reset.

.. table:: Register map

   =======  =========  ======  ========  ========  =================================================
   Address  Name       Access  Bits      Reset     Function
   =======  =========  ======  ========  ========  =================================================
   0x00     ID         R       [31:0]    --        0xC5E0_0000 plus revision in [11:8] and R in [7:0]
   0x01     LAG_FIRST  RW      [9:0]     0         signed offset of map lag 0 from the strobe, in samples
   0x02     NUM_LAGS   RW      [7:0]     128       number of lags in the window, 1 to 128
   0x03     PRE        RW      [8:0]     0         samples kept ahead of map lag 0 for SSS and CRS
   0x04     SHIFT      RW      [3:0]     0         right shift of every energy before saturation
   0x07     STATUS     R       [15:0]    0         see below
   =======  =========  ======  ========  ========  =================================================

A write to any other address, or to ID or STATUS, is answered with
``ERROR`` code ``ARGUMENT`` and changes nothing. A read of any other address
is answered the same way.

The STATUS bits are given below.

.. table:: STATUS register

   ======  =================  ==================================================================
   Bits    Name               Meaning
   ======  =================  ==================================================================
   [0]     search_busy        a search is running (from its ACK to its SEARCH_DONE)
   [1]     ambiguity_busy     an ambiguity check is running
   [2]     candidates_valid   the candidate list belongs to the last completed search
   [3]     result_valid       the ambiguity result belongs to the last completed check
   [4]     recording          the capture buffer is recording
   [5]     energy_clipped     an energy of the current or last search was saturated (section 6.3)
   [6]     map_clipped        an add into the energy map of the current or last search saturated
                              (section 6.4)
   [11:8]  half_frames_done   half-frames completed in the current or last search
   ======  =================  ==================================================================

``search_busy`` and ``ambiguity_busy`` fall, and ``candidates_valid`` and
``result_valid`` rise, when the header of SEARCH_DONE or AMB_RESULT is
handed to the report queue. A SEARCH or AMBIGUITY executed while that
report still waits behind back-pressure is answered ``BUSY``. The sort of a
new search waits until a CANDIDATES answer that is being sent is complete,
and a new check waits likewise for the AMB_RESULT of the last one, so a
payload never changes while it is sent. An accepted AMBIGUITY clears
``result_valid``.

``energy_clipped`` is set when an energy of a search exceeds 65,535 after
the shift by SHIFT and is saturated. An energy of exactly 65,535 does not
set it, and the energies of an ambiguity check never do. ``map_clipped``
is set when an add into the energy map of any root, in any half-frame,
exceeds 65,535 and is saturated. Both bits are cleared when a SEARCH is
accepted (answered ACK) and by a core reset. They are kept through a
fabric reset alone, a SEARCH or AMBIGUITY answered with ERROR, an
ambiguity check and every CFG_WRITE. Firmware that finds either bit set
after SEARCH_DONE can repeat the search with a larger SHIFT, since ties at
65,535 are then ordered by lag and bin and not by energy.

A clip shows in STATUS at most two clk_core cycles after the saturated
energy or sum is registered. A CFG_READ of STATUS whose header beat is
accepted on pkt_in after the last beat of SEARCH_DONE has been
transferred on pkt_out shows every clip of that search, those of its last
pass included. A read accepted earlier shows the clips of the search so
far.

The revision in ``ID[11:8]`` is given below.

.. table:: Revisions

   ========  ======================================================
   Revision  Block
   ========  ======================================================
   0         without ``energy_clipped`` and ``map_clipped``
   1         with ``energy_clipped`` and ``map_clipped`` in STATUS
   ========  ======================================================

A search copies LAG_FIRST, NUM_LAGS, PRE and SHIFT, and a check copies
SHIFT, when its command is accepted. Writes during a search or check are
accepted and change only the registers, which the next command copies.

5. Packets
==========

Every packet starts with a header beat. Its fields are common to commands
and reports.

.. table:: Header beat

   =======  ========  ===========================================================
   Bits     Field     Meaning
   =======  ========  ===========================================================
   [63:56]  opcode    command or report code
   [55:48]  tag       chosen by firmware, echoed in every report that answers
   [47:0]   argument  as given for each opcode
   =======  ========  ===========================================================

Argument bits that no table lists are zero in reports and ignored in
commands.

The commands are listed below with their lengths in beats, header
included. A command whose ``tlast`` does not fall on the beat that its
length gives is answered with ``ERROR`` code ``LENGTH``. Beats after the
expected last one are discarded up to ``tlast``, and a short packet is
discarded when its ``tlast`` arrives. An unknown opcode is answered with
``ERROR`` code ``OPCODE`` and the rest of its packet is discarded.

.. table:: Commands

   ======  =============  =========  =========================================  ===============================
   Code    Name           Beats      Argument                                   Answer
   ======  =============  =========  =========================================  ===============================
   0x01    CFG_WRITE      1          [39:32] address, [31:0] value              ACK or ERROR
   0x02    CFG_READ       1          [39:32] address                            CFG_DATA or ERROR
   0x03    REF_LOAD       1 + 4n     [41:40] macro, [37:32] first word          ACK or ERROR
   0x04    SEARCH         1          [35:32] half-frames H, 1 to 15             ACK, then reports, or ERROR
   0x05    AMBIGUITY      9          none; 8 offset beats follow                ACK, then AMB_RESULT, or ERROR
   0x06    CAND_READ      1          none                                       CANDIDATES or ERROR
   ======  =============  =========  =========================================  ===============================

Reports are listed below. Every report echoes the tag of the command that
caused it.

.. table:: Reports

   ======  =============  =====  ======================================================================
   Code    Name           Beats  Argument
   ======  =============  =====  ======================================================================
   0x80    ACK            1      [39:32] opcode of the command
   0x81    CFG_DATA       1      [39:32] address, [31:0] value
   0x82    WINDOW_DONE    1      [35:32] half-frame number, 1 to H
   0x83    SEARCH_DONE    1      [35:32] H
   0x84    CANDIDATES     9      none; 8 candidate beats follow
   0x85    AMB_RESULT     9      none; 8 result beats follow
   0x8F    ERROR          1      [47:40] error code, [39:32] opcode of the command
   0xFF    ABORT          1      all other bits zero; closes a packet cut by a reset
   ======  =============  =====  ======================================================================

The error codes are given below.

.. table:: Error codes

   ======  =========  =====================================================================
   Code    Name       Cause
   ======  =========  =====================================================================
   0x01    OPCODE     unknown opcode
   0x02    LENGTH     tlast not on the expected beat
   0x03    BUSY       the command needs a unit or macro that a running search or check
                      uses. A search or check runs, with ``search_busy`` or
                      ``ambiguity_busy`` high, until the header of its SEARCH_DONE or
                      AMB_RESULT is handed to the report queue. A SEARCH or AMBIGUITY, or a
                      REF_LOAD of a macro that the operation reads, whose header beat is
                      executed while that report still waits for the queue behind
                      back-pressure is answered BUSY, and ``energy_clipped`` and
                      ``map_clipped`` keep their values. Once the header is in the queue,
                      BUSY no longer applies to them, though the report may not yet have
                      been transferred on pkt_out. BUSY and NOT_READY are decided when the
                      header beat is executed.
   0x04    ARGUMENT   a field or the programmed configuration is out of range
   0x05    NOT_READY  the data that the command needs does not exist yet
   ======  =========  =====================================================================

When a command has several faults, one ERROR is sent, with the first
code in this order: ``OPCODE``, ``LENGTH``, ``BUSY``, ``NOT_READY``,
``ARGUMENT``. An unknown opcode is answered at its header beat. A command
with a faulty length is answered at its ``tlast``, and nothing of it is
executed, except the whole words of a REF_LOAD of a macro not in use
(section 5.2).

Commands are executed in the order in which they arrive. Each command gets
exactly one answer (ACK, CFG_DATA, CANDIDATES or ERROR), and answers leave
in command order. WINDOW_DONE, SEARCH_DONE and AMB_RESULT are sent when
their event occurs and may come between two answers. Report packets are
never interleaved. When an event report and an answer are ready in the
same cycle, the event report goes first, so an answer that waits behind
back-pressure may follow an event report that arose after its command.

5.1 CFG_WRITE and CFG_READ
--------------------------

A write takes effect before the next command is executed. A read returns
the register value at the time the command is executed.

5.2 REF_LOAD
------------

The argument selects a reference macro: 0, 1 and 2 hold the PSS references
of roots 0, 1 and 2, and 3 holds the ambiguity references. Each following
group of four beats is one 256-bit word, least significant beat first, and
is written at the first word address, then the next, and so on. Each word
holds one tap of 32 references, with reference j in bits ``[8j+7:8j]``:

.. table:: Reference field

   ==============  =======  ==========
   Bits            Field    Range
   ==============  =======  ==========
   [8j+3:8j]       I        -8 to 7
   [8j+7:8j+4]     Q        -8 to 7
   ==============  =======  ==========

For the PSS macros, word k holds tap k of the 32 frequency hypotheses of
that root, rotated and quantized by firmware, and reference j is
hypothesis (bin) j. For the ambiguity macro, word k holds tap k of the 32
sequences listed in section 7.

A load that names a macro in use (a PSS macro while a search is running,
or the ambiguity macro while an ambiguity check is running) is answered
with ``BUSY``. A load that carries no whole word is answered with
``ARGUMENT``. Words that would land past address 63 are not written, and
the load is then answered with ``ARGUMENT``. A load whose ``tlast`` falls
inside a word is answered with ``LENGTH``. In both cases the whole words
at addresses up to 63 before the fault are written, unless the load names
a macro in use, which writes nothing.

5.3 SEARCH
----------

A search is accepted and answered with ACK when no search or check is
running, H is 1 to 15, NUM_LAGS is 1 to 128, and the span of section 6.1 is
at most 512 samples. Otherwise it is answered with ``BUSY`` (something is
running) or ``ARGUMENT``, and nothing starts. An accepted search clears the
candidate list (``candidates_valid`` low) and sends ``WINDOW_DONE`` after
each half-frame and ``SEARCH_DONE`` after the candidate list is complete.

5.4 AMBIGUITY
-------------

The eight beats after the header hold 32 signed 16-bit sample offsets,
four to a beat, entry 4i + m in bits ``[16m+15:16m]`` of beat i. Entry e
belongs to the sequence e of section 7. A check is accepted when no search
or check is running and the last search completed since the core reset. A
check is otherwise answered with ``BUSY`` or ``NOT_READY``. Offsets are
not checked at acceptance (section 7.2).

5.5 CAND_READ
-------------

The candidate list is returned when ``candidates_valid`` is high. While a
search is running, or when no search has completed since the core reset,
the answer is ``ERROR`` code ``NOT_READY``.

6. Search
=========

A search runs H half-frames, each made of a capture and a window, then
sorts the accumulated energies.

6.1 Capture
-----------

The capture buffer holds 512 sample times in two 256-word SRAMs, written
at consecutive addresses modulo 512. For a configuration with first lag F
(LAG_FIRST), L lags (NUM_LAGS) and P samples ahead (PRE), the window needs
the samples from F - P to F + L + 62, counted from the strobe beat as
sample 0. Its span is

``span = max(0, F + L + 62) - (F - P) + 1``, where the subtraction is done
with F - P taken as at most 0, that is ``span = max(0, F + L + 62) -
min(0, F - P) + 1``.

A span over 512 is rejected when the search command arrives.

At the start of each half-frame the buffer starts recording, and counts
the beats it records. Recording of the first half-frame starts before the
ACK of the SEARCH is sent, and that of each later half-frame before the
WINDOW_DONE of the one before. A strobe beat is accepted as the
half-frame's strobe only if at least ``max(0, P - F)`` beats were recorded
before it. An earlier strobe is recorded as an ordinary sample and
skipped. A half-frame waits for its strobe without limit, and only a core
reset ends such a search. After the accepted strobe the buffer records
until sample F + L + 62 has been written, or stops at the strobe itself if
that sample lies before it. It is then frozen, and any further beats are
discarded. The last sample that the window needs is the later of the
strobe and sample F + L + 62.

6.2 Correlation
---------------

The window is correlated in passes of 64 cycles, run back to back with no
idle cycle. A pass takes one root r, one map lag l (0 to L - 1) and one
group g of R hypotheses, which are bins gR to gR + R - 1. Passes run with
the group changing fastest, then the lag, then the root, so a window takes
``3 x L x 32/R`` passes and ``192 x L x 32/R`` cycles (98,304 cycles at
L = 128 and R = 8).

For hypothesis (bin) b and antenna a the pass forms the complex sum

``C = sum over k = 0..63 of x_a(F + l + k) * conj(p_b(k))``

where x_a(n) is the sample of antenna a at sample n from the strobe and
p_b(k) is tap k of reference b of root r. The real part is
``sum(xI*pI + xQ*pQ)`` and the imaginary part ``sum(xQ*pI - xI*pQ)``. Both
are exact in 17 signed bits.

6.3 Energy
----------

Each complex sum gives one energy, computed in this order: I and Q are
shifted right arithmetically by 5, squared and added, the sum is shifted
right by SHIFT, and the result is saturated to 65,535.

6.4 Energy map
--------------

Each root has a map of 128 lags by 32 bins of 16 bits. Every energy of
lag l, bin b and antenna a is added into entry (l, b), saturating at
65,535, antenna 0 to 3 and then half-frame 1 to H. The first half-frame
of a search starts each entry from zero, so no entry depends on an earlier
search. The map is held in SRAM, and word 2l + (b >> 4) holds bins of lag
l in field ``b & 15``, bits ``[16f+15:16f]``.

A window ends when the last energy of its last pass has been written to
the map. The block then sends ``WINDOW_DONE`` with the half-frame number.
The time from the last sample that the window needs (section 6.1) to the
first beat of that ``WINDOW_DONE`` on ``pkt_out`` is at most
``192 x L x 32/R + 256`` clk_core cycles when the output port is not
back-pressured.

6.5 Doppler combining and sort
------------------------------

After the last half-frame every map entry (l, b) of every root is summed
with its neighbours in frequency: ``D(l, b) = M(l, b-1) + M(l, b) + M(l,
b+1)``, where the terms outside bins 0 to 31 are left out. D has 18 bits
and does not saturate. The eight entries with the largest D over all
roots, lags 0 to L - 1 and bins are kept in descending order of D. Equal D
are ordered by lower lag, then lower bin, then lower root. The candidate
list then becomes valid and ``SEARCH_DONE`` is sent.

6.6 Candidate beat
------------------

Each of the eight beats that follow the ``CANDIDATES`` header holds one
candidate, strongest first.

.. table:: Candidate beat

   =======  ========  ======================================
   Bits     Field     Meaning
   =======  ========  ======================================
   [17:0]   energy    D
   [22:18]  bin       frequency hypothesis 0 to 31
   [29:23]  lag       map lag 0 to L - 1
   [31:30]  root      PSS root 0 to 2
   [63:32]  --        zero
   =======  ========  ======================================

7. Ambiguity Check
==================

7.1 Sequences
-------------

The check reads the capture buffer as the last half-frame of the last
search left it. The buffer stays frozen from then until the next search
starts recording.

The check evaluates two timing and frequency pairs p (0 and 1) for each
candidate c (0 to 7). For each pair it correlates one SSS symbol (s = 0)
and one CRS symbol (s = 1). Sequence ``e = 4c + 2p + s`` uses reference e
of the ambiguity macro and sample offset e of the command. Firmware
rotates each reference to the pair's frequency.

For sequence e with offset O and antenna a the check forms

``C = sum over k = 0..63 of x_a(O + k) * conj(q_e(k))``

with the same arithmetic as section 6.2, where q_e(k) is tap k of
reference e. Each sum gives an energy as in section 6.3, with the SHIFT
copied at acceptance. The four antennas' energies are added, saturating at
65,535, and the metric of a pair is the saturating sum of its SSS and CRS
energies.

7.2 Offsets outside the buffer
------------------------------

Offset O of a sequence is valid when ``F - P <= O`` and
``O + 63 <= max(0, F + L + 62)``, with F, L and P of the last search. An
invalid sequence contributes energy zero and sets the pair's flag in the
result.

7.3 Result beat
---------------

Each of the eight beats that follow the ``AMB_RESULT`` header holds the
result of one candidate, candidate 0 first. ``choice`` is 1 when the metric
of pair 1 is larger than that of pair 0, and 0 otherwise.

.. table:: Result beat

   =======  ===========  ===========================================
   Bits     Field        Meaning
   =======  ===========  ===========================================
   [15:0]   metric0      metric of pair 0
   [31:16]  metric1      metric of pair 1
   [32]     choice       stronger pair
   [33]     invalid0     a sequence of pair 0 was outside the buffer
   [34]     invalid1     a sequence of pair 1 was outside the buffer
   [63:35]  --           zero
   =======  ===========  ===========================================

8. Requests That Meet
=====================

The outcome of every case in which two requests meet on one address or
resource is given below.

.. table:: Meeting requests

   ====================================================  ======================================================================
   Case                                                  Outcome
   ====================================================  ======================================================================
   SEARCH or AMBIGUITY while a search or check runs      ERROR BUSY, nothing changes
   REF_LOAD of a PSS macro during a search               ERROR BUSY, nothing written
   REF_LOAD of the ambiguity macro during a check        ERROR BUSY, nothing written
   REF_LOAD of a macro that no running operation reads   executed
   CFG_WRITE during a search or check                    executed; the running operation keeps its copy
   CAND_READ during a search                             ERROR NOT_READY
   AMBIGUITY before any search has completed             ERROR NOT_READY
   Strobe while not recording, or during a window        beat accepted and discarded
   Strobe before enough samples were recorded            recorded as a sample, strobe skipped
   Back-pressure on pkt_out                              reports wait; input commands stall once the queue is full
   Core reset in mid-traffic                             section 3; search or check abandoned
   Fabric reset in mid-traffic                           section 3; search or check continues
   First beat after a reset ends                         processed normally
   ====================================================  ======================================================================
