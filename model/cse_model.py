# ----------------------------------------------------------------------
# cse_model.py    Bit-exact reference model of cse_top
# ----------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

# ----------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------

ANTENNAS        = 4
ROOTS           = 3
BINS            = 32
TAPS            = 64
MAX_LAGS        = 128
MAX_HALVES      = 15
BUFFER_DEPTH    = 512
ENERGY_MAX      = 65535
SAMPLE_BITS     = 6
REF_BITS        = 4
COMBINED_MAX    = (1 << 18) - 1
CANDIDATE_COUNT = 8
SEQUENCES       = 32

# ----------------------------------------------------------------------
# Packet codes and registers
# ----------------------------------------------------------------------

CFG_WRITE   = 0x01
CFG_READ    = 0x02
REF_LOAD    = 0x03
SEARCH      = 0x04
AMBIGUITY   = 0x05
CAND_READ   = 0x06

ACK         = 0x80
CFG_DATA    = 0x81
WINDOW_DONE = 0x82
SEARCH_DONE = 0x83
CANDIDATES  = 0x84
AMB_RESULT  = 0x85
ERROR       = 0x8F
ABORT       = 0xFF

ERR_OPCODE    = 0x01
ERR_LENGTH    = 0x02
ERR_BUSY      = 0x03
ERR_ARGUMENT  = 0x04
ERR_NOT_READY = 0x05

REG_ID        = 0x00
REG_LAG_FIRST = 0x01
REG_NUM_LAGS  = 0x02
REG_PRE       = 0x03
REG_SHIFT     = 0x04
REG_STATUS    = 0x07

STATUS_ENERGY_CLIPPED = 1 << 5
STATUS_MAP_CLIPPED    = 1 << 6
STATUS_CLIPS          = STATUS_ENERGY_CLIPPED | STATUS_MAP_CLIPPED

REPORT_BEATS = {
    ACK:         1,
    CFG_DATA:    1,
    WINDOW_DONE: 1,
    SEARCH_DONE: 1,
    CANDIDATES:  9,
    AMB_RESULT:  9,
    ERROR:       1,
    ABORT:       1,
}

REGISTER_MASK = {
    REG_LAG_FIRST: 0x3FF,
    REG_NUM_LAGS:  0xFF,
    REG_PRE:       0x1FF,
    REG_SHIFT:     0xF,
}

REGISTER_RESET = {
    REG_LAG_FIRST: 0,
    REG_NUM_LAGS:  128,
    REG_PRE:       0,
    REG_SHIFT:     0,
}

ID_BASE  = 0xC5E00000
REVISION = 1


def sign_extend(value, bits):
    """Two's complement value of the low `bits` bits (ints or integer arrays)."""
    mask = (1 << bits) - 1
    half = 1 << (bits - 1)
    return ((value & mask) ^ half) - half


def saturate(value):
    return np.minimum(value, ENERGY_MAX)


# ----------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    first_lag: int
    num_lags:  int
    pre:       int = 0
    shift:     int = 0

    @property
    def first_sample(self):
        return self.first_lag - self.pre

    @property
    def last_sample(self):
        """Last sample that the window needs, never before the strobe."""
        return max(0, self.first_lag + self.num_lags + TAPS - 2)

    @property
    def span(self):
        return self.last_sample - min(0, self.first_sample) + 1

    @property
    def strobe_lead(self):
        """Beats that must be recorded before a strobe is accepted."""
        return max(0, self.pre - self.first_lag)


def search_error(config, half_frames):
    """Error code of a SEARCH with this configuration, or None if accepted."""
    if not 1 <= half_frames <= MAX_HALVES:
        return ERR_ARGUMENT
    if not 1 <= config.num_lags <= MAX_LAGS:
        return ERR_ARGUMENT
    if config.span > BUFFER_DEPTH:
        return ERR_ARGUMENT
    return None


@dataclass
class Registers:
    """Configuration registers as seen through CFG_WRITE and CFG_READ.

    An accepted SEARCH and a core reset clear the clip bits of STATUS, and
    nothing else does. A fabric reset, a refused SEARCH, an ambiguity check
    and every CFG_WRITE leave them.
    """
    rows:   int = 8
    values: dict = field(default_factory=lambda: dict(REGISTER_RESET))
    status: int = 0

    def write(self, address, value):
        if address not in REGISTER_MASK:
            return ERR_ARGUMENT
        self.values[address] = value & REGISTER_MASK[address]
        return None

    def read(self, address):
        """Returns (error, value)."""
        if address == REG_ID:
            return None, ID_BASE | (REVISION << 8) | self.rows
        if address == REG_STATUS:
            return None, self.status & 0xFFFF
        if address in REGISTER_MASK:
            return None, self.values[address]
        return ERR_ARGUMENT, 0

    def config(self):
        return Config(
            first_lag=int(sign_extend(self.values[REG_LAG_FIRST], 10)),
            num_lags=self.values[REG_NUM_LAGS],
            pre=self.values[REG_PRE],
            shift=self.values[REG_SHIFT],
        )

    def search(self, half_frames, busy=False):
        """Error code of a SEARCH, or None when it is accepted (ACK)."""
        if busy:
            return ERR_BUSY
        error = search_error(self.config(), half_frames)
        if error is None:
            self.status &= ~STATUS_CLIPS
        return error

    def record_clips(self, result, halves=None):
        """Clip bits of a search after half-frames 1 to `halves` (all by default)."""
        self.status |= result.clip_status(halves)

    def core_reset(self):
        self.values = dict(REGISTER_RESET)
        self.status = 0


# ----------------------------------------------------------------------
# Sample and reference words
# ----------------------------------------------------------------------

def pack_sample(i, q):
    """48-bit beat from the I and Q of the four antennas."""
    word = 0
    for antenna in range(ANTENNAS):
        field_bits = (int(i[antenna]) & 0x3F) | ((int(q[antenna]) & 0x3F) << 6)
        word |= field_bits << (12 * antenna)
    return word


def unpack_samples(words):
    """I and Q arrays (beats, antennas) from 48-bit beats."""
    words = np.asarray(words, dtype=np.int64).reshape(-1)
    fields = (words[:, None] >> (12 * np.arange(ANTENNAS))) & 0xFFF
    return sign_extend(fields, SAMPLE_BITS), sign_extend(fields >> 6, SAMPLE_BITS)


def pack_reference_word(i, q):
    """256-bit word holding one tap of the 32 references."""
    word = 0
    for index in range(BINS):
        byte = (int(i[index]) & 0xF) | ((int(q[index]) & 0xF) << 4)
        word |= byte << (8 * index)
    return word


def unpack_reference_word(word):
    i = np.array([sign_extend(word >> (8 * j), REF_BITS) for j in range(BINS)])
    q = np.array([sign_extend(word >> (8 * j + 4), REF_BITS) for j in range(BINS)])
    return i, q


def pack_reference_table(i, q):
    """64 words of a reference macro from (taps, references) arrays."""
    return [pack_reference_word(i[k], q[k]) for k in range(TAPS)]


def unpack_reference_table(words):
    pairs = [unpack_reference_word(word) for word in words]
    return np.array([p[0] for p in pairs]), np.array([p[1] for p in pairs])


# ----------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------

@dataclass
class Capture:
    """Buffer contents after one half-frame, addressed by sample number."""
    words:   list
    origin:  int
    strobe:  int
    skipped: list
    used:    int
    frozen:  bool

    def block(self, start, length):
        """I and Q arrays (length, antennas) of samples start onwards."""
        first = start - self.origin
        if first < 0 or first + length > len(self.words):
            raise IndexError(f"samples {start} to {start + length - 1} were not recorded")
        return unpack_samples(self.words[first:first + length])


def capture(words, strobes, config):
    """Record one half-frame segment, or return None when no strobe was accepted.

    Beats after the freeze are ignored, as the block discards them.
    """
    recorded = []
    count = 0
    strobe_beat = None
    skipped = []
    for index, (word, strobe) in enumerate(zip(words, strobes)):
        if strobe and strobe_beat is None:
            if count >= config.strobe_lead:
                strobe_beat = index
            else:
                skipped.append(index)
        recorded.append(int(word))
        count += 1
        if strobe_beat is not None and index - strobe_beat == config.last_sample:
            break
    if strobe_beat is None:
        return None

    frozen = count - 1 - strobe_beat == config.last_sample
    kept = recorded[-BUFFER_DEPTH:]
    origin = (count - len(kept)) - strobe_beat
    return Capture(kept, origin, strobe_beat, skipped, count, frozen)


# ----------------------------------------------------------------------
# Correlation and energy
# ----------------------------------------------------------------------

def correlate(sample_i, sample_q, ref_i, ref_q):
    """Exact complex sums of samples (..., taps, antennas) against conjugate
    references (taps, refs), returned as arrays (..., refs, antennas)."""
    sample_i = np.asarray(sample_i, dtype=np.int64)
    sample_q = np.asarray(sample_q, dtype=np.int64)
    ref_i = np.asarray(ref_i, dtype=np.int64)
    ref_q = np.asarray(ref_q, dtype=np.int64)
    real = (np.einsum("...ka,kb->...ba", sample_i, ref_i)
            + np.einsum("...ka,kb->...ba", sample_q, ref_q))
    imag = (np.einsum("...ka,kb->...ba", sample_q, ref_i)
            - np.einsum("...ka,kb->...ba", sample_i, ref_q))
    return real, imag


def raw_energy(real, imag, shift):
    """Energy of complex sums before saturation: >> 5 (arithmetic), square, add, >> SHIFT."""
    real = np.right_shift(np.asarray(real, dtype=np.int64), 5)
    imag = np.right_shift(np.asarray(imag, dtype=np.int64), 5)
    return (real * real + imag * imag) >> shift


def energy(real, imag, shift):
    return saturate(raw_energy(real, imag, shift))


def lag_samples(block, config):
    """Samples of every lag as (lags, taps, antennas) from a capture."""
    length = config.num_lags + TAPS - 1
    i, q = block.block(config.first_lag, length)
    index = np.arange(config.num_lags)[:, None] + np.arange(TAPS)[None, :]
    return i[index], q[index]


def window_sums(block, ref_i, ref_q, config):
    """Complex sums (roots, lags, bins, antennas) of one window."""
    sample_i, sample_q = lag_samples(block, config)
    sums = [correlate(sample_i, sample_q, ref_i[root], ref_q[root]) for root in range(ROOTS)]
    return np.stack([s[0] for s in sums]), np.stack([s[1] for s in sums])


def window_raw_energies(block, ref_i, ref_q, config):
    real, imag = window_sums(block, ref_i, ref_q, config)
    return raw_energy(real, imag, config.shift)


def window_energies(block, ref_i, ref_q, config):
    return saturate(window_raw_energies(block, ref_i, ref_q, config))


# ----------------------------------------------------------------------
# Energy map
# ----------------------------------------------------------------------

def accumulate_clipped(energy_map, energies, first):
    """Add one window's energies (roots, lags, bins, antennas) into the map.

    The adds saturate one at a time, antenna 0 to 3. The first half-frame
    starts from zero. Returns the map and the entries at which an add
    exceeded 65,535.
    """
    shape = energies.shape[:3]
    result = np.zeros(shape, dtype=np.int64) if first else np.array(energy_map, dtype=np.int64)
    clipped = np.zeros(shape, dtype=bool)
    for antenna in range(ANTENNAS):
        total = result + energies[..., antenna]
        clipped |= total > ENERGY_MAX
        result = saturate(total)
    return result, clipped


def accumulate(energy_map, energies, first):
    return accumulate_clipped(energy_map, energies, first)[0]


def map_words(energy_map, root):
    """256-bit map SRAM words of one root, word 2l + (b >> 4), for lags 0 to L - 1."""
    words = []
    for lag in range(energy_map.shape[1]):
        for half in range(2):
            word = 0
            for index in range(16):
                word |= int(energy_map[root, lag, 16 * half + index]) << (16 * index)
            words.append(word)
    return words


# ----------------------------------------------------------------------
# Doppler combining and sort
# ----------------------------------------------------------------------

@dataclass(frozen=True)
class Candidate:
    energy: int
    bin:    int
    lag:    int
    root:   int

    def beat(self):
        return (self.energy & COMBINED_MAX) | (self.bin << 18) | (self.lag << 23) | (self.root << 30)

    @staticmethod
    def from_beat(beat):
        return Candidate(beat & COMBINED_MAX, (beat >> 18) & 0x1F, (beat >> 23) & 0x7F,
                         (beat >> 30) & 0x3)


def combine(energy_map):
    """D(l, b) = M(l, b-1) + M(l, b) + M(l, b+1), leaving out bins outside 0 to 31."""
    energy_map = np.asarray(energy_map, dtype=np.int64)
    combined = energy_map.copy()
    combined[..., 1:] += energy_map[..., :-1]
    combined[..., :-1] += energy_map[..., 1:]
    return combined


def rank(combined):
    """Every entry as (root, lag, bin) in candidate order: larger D, then lower
    lag, bin and root."""
    roots, lags, bins = np.indices(combined.shape)
    order = np.lexsort((roots.ravel(), bins.ravel(), lags.ravel(), -combined.ravel()))
    return roots.ravel()[order], lags.ravel()[order], bins.ravel()[order]


def top_candidates(combined, count=CANDIDATE_COUNT):
    roots, lags, bins = rank(combined)
    return [Candidate(int(combined[r, l, b]), int(b), int(l), int(r))
            for r, l, b in zip(roots[:count], lags[:count], bins[:count])]


# ----------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------

@dataclass
class SearchResult:
    """Per half-frame captures, energies, maps and clip masks, then the sort.

    energy_clips holds the energies (roots, lags, bins, antennas) over
    65,535 before saturation, and map_clips the entries (roots, lags, bins)
    at which an add saturated.
    """
    captures:     list
    energies:     list
    maps:         list
    combined:     np.ndarray
    candidates:   list
    energy_clips: list = field(default_factory=list)
    map_clips:    list = field(default_factory=list)

    @property
    def energy_map(self):
        return self.maps[-1]

    def clip_status(self, halves=None):
        """STATUS clip bits after half-frames 1 to `halves` (all by default)."""
        halves = len(self.maps) if halves is None else halves
        status = 0
        if any(clips.any() for clips in self.energy_clips[:halves]):
            status |= STATUS_ENERGY_CLIPPED
        if any(clips.any() for clips in self.map_clips[:halves]):
            status |= STATUS_MAP_CLIPPED
        return status


def run_search(segments, ref_i, ref_q, config):
    """Run every half-frame segment, given as (words, strobes), and sort.

    ref_i and ref_q hold the PSS macros as (roots, taps, bins).
    """
    captures, energies, maps, energy_clips, map_clips = [], [], [], [], []
    energy_map = None
    for half, (words, strobes) in enumerate(segments):
        block = capture(words, strobes, config)
        if block is None or not block.frozen:
            raise ValueError(f"half-frame {half + 1}: window incomplete")
        raw = window_raw_energies(block, ref_i, ref_q, config)
        window = saturate(raw)
        energy_map, clipped = accumulate_clipped(energy_map, window, first=half == 0)
        captures.append(block)
        energies.append(window)
        maps.append(energy_map)
        energy_clips.append(raw > ENERGY_MAX)
        map_clips.append(clipped)
    combined = combine(energy_map)
    return SearchResult(captures, energies, maps, combined, top_candidates(combined),
                        energy_clips, map_clips)


# ----------------------------------------------------------------------
# Ambiguity check
# ----------------------------------------------------------------------

@dataclass(frozen=True)
class AmbiguityResult:
    metric0:  int
    metric1:  int
    choice:   int
    invalid0: int
    invalid1: int

    def beat(self):
        return (self.metric0 | (self.metric1 << 16) | (self.choice << 32)
                | (self.invalid0 << 33) | (self.invalid1 << 34))

    @staticmethod
    def from_beat(beat):
        return AmbiguityResult(beat & 0xFFFF, (beat >> 16) & 0xFFFF, (beat >> 32) & 1,
                               (beat >> 33) & 1, (beat >> 34) & 1)


def offset_valid(offset, config):
    return config.first_sample <= offset and offset + TAPS - 1 <= config.last_sample


def sequence_energy(block, ref_i, ref_q, offset, shift):
    """Antenna energies of one sequence, added saturating antenna 0 to 3."""
    sample_i, sample_q = block.block(offset, TAPS)
    real, imag = correlate(sample_i, sample_q, ref_i[:, None], ref_q[:, None])
    per_antenna = energy(real[0], imag[0], shift)
    total = 0
    for antenna in range(ANTENNAS):
        total = int(saturate(total + per_antenna[antenna]))
    return total


def run_ambiguity(block, ref_i, ref_q, offsets, config):
    """AMB_RESULT of the eight candidates.

    block is the capture of the last half-frame, ref_i and ref_q the
    ambiguity macro as (taps, sequences), offsets the 32 signed offsets.
    config is the last search's, with the SHIFT copied by the check.
    """
    results = []
    for candidate in range(CANDIDATE_COUNT):
        metrics, flags = [], []
        for pair in range(2):
            metric, invalid = 0, 0
            for symbol in range(2):
                sequence = 4 * candidate + 2 * pair + symbol
                offset = int(offsets[sequence])
                if not offset_valid(offset, config):
                    invalid = 1
                    continue
                value = sequence_energy(block, ref_i[:, sequence], ref_q[:, sequence],
                                        offset, config.shift)
                metric = int(saturate(metric + value))
            metrics.append(metric)
            flags.append(invalid)
        results.append(AmbiguityResult(metrics[0], metrics[1], int(metrics[1] > metrics[0]),
                                       flags[0], flags[1]))
    return results


# ----------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------

def header(opcode, tag, argument=0):
    return ((opcode & 0xFF) << 56) | ((tag & 0xFF) << 48) | (argument & 0xFFFFFFFFFFFF)


def split_header(beat):
    """(opcode, tag, argument) of a header beat."""
    return (beat >> 56) & 0xFF, (beat >> 48) & 0xFF, beat & 0xFFFFFFFFFFFF


# Commands, each a list of 64-bit beats with tlast on the last one

def cfg_write(tag, address, value):
    return [header(CFG_WRITE, tag, ((address & 0xFF) << 32) | (value & 0xFFFFFFFF))]


def cfg_read(tag, address):
    return [header(CFG_READ, tag, (address & 0xFF) << 32)]


def ref_load(tag, macro, first_word, words):
    """Header and four beats per 256-bit word, least significant beat first."""
    beats = [header(REF_LOAD, tag, ((macro & 0x3) << 40) | ((first_word & 0x3F) << 32))]
    for word in words:
        beats.extend((word >> (64 * part)) & 0xFFFFFFFFFFFFFFFF for part in range(4))
    return beats


def search(tag, half_frames):
    return [header(SEARCH, tag, (half_frames & 0xF) << 32)]


def offset_beats(offsets):
    beats = []
    for index in range(8):
        beat = 0
        for m in range(4):
            beat |= (int(offsets[4 * index + m]) & 0xFFFF) << (16 * m)
        beats.append(beat)
    return beats


def split_offsets(beats):
    return [int(sign_extend(beats[e // 4] >> (16 * (e % 4)), 16)) for e in range(SEQUENCES)]


def ambiguity(tag, offsets):
    return [header(AMBIGUITY, tag)] + offset_beats(offsets)


def cand_read(tag):
    return [header(CAND_READ, tag)]


def configure(tag, config):
    """CFG_WRITE commands that program a configuration."""
    return [cfg_write(tag, REG_LAG_FIRST, config.first_lag & 0x3FF),
            cfg_write(tag, REG_NUM_LAGS, config.num_lags),
            cfg_write(tag, REG_PRE, config.pre),
            cfg_write(tag, REG_SHIFT, config.shift)]


# Reports

@dataclass
class Report:
    opcode:   int
    tag:      int
    argument: int
    payload:  list = field(default_factory=list)

    @property
    def error_code(self):
        return (self.argument >> 40) & 0xFF

    @property
    def half_frame(self):
        """Half-frame number of WINDOW_DONE, or H of SEARCH_DONE."""
        return (self.argument >> 32) & 0xF

    @property
    def command(self):
        """Opcode of the answered command (ACK and ERROR)."""
        return (self.argument >> 32) & 0xFF

    @property
    def address(self):
        return (self.argument >> 32) & 0xFF

    @property
    def value(self):
        return self.argument & 0xFFFFFFFF

    @property
    def candidates(self):
        return [Candidate.from_beat(beat) for beat in self.payload]

    @property
    def results(self):
        return [AmbiguityResult.from_beat(beat) for beat in self.payload]

    def beats(self):
        return [header(self.opcode, self.tag, self.argument)] + list(self.payload)


def decode_reports(beats):
    """Split a stream of report beats into Reports; raises on a malformed packet."""
    reports = []
    index = 0
    while index < len(beats):
        opcode, tag, argument = split_header(beats[index])
        if opcode not in REPORT_BEATS:
            raise ValueError(f"beat {index}: unknown report opcode {opcode:#04x}")
        length = REPORT_BEATS[opcode]
        if index + length > len(beats):
            raise ValueError(f"beat {index}: report {opcode:#04x} is cut short")
        reports.append(Report(opcode, tag, argument, list(beats[index + 1:index + length])))
        index += length
    return reports


def ack(tag, command):
    return Report(ACK, tag, (command & 0xFF) << 32)


def cfg_data(tag, address, value):
    return Report(CFG_DATA, tag, ((address & 0xFF) << 32) | (value & 0xFFFFFFFF))


def window_done(tag, half_frame):
    return Report(WINDOW_DONE, tag, (half_frame & 0xF) << 32)


def search_done(tag, half_frames):
    return Report(SEARCH_DONE, tag, (half_frames & 0xF) << 32)


def candidate_list(tag, candidates):
    return Report(CANDIDATES, tag, 0, [c.beat() for c in candidates])


def amb_result(tag, results):
    return Report(AMB_RESULT, tag, 0, [r.beat() for r in results])


def error(tag, code, command):
    return Report(ERROR, tag, ((code & 0xFF) << 40) | ((command & 0xFF) << 32))


def abort():
    return Report(ABORT, 0, 0)
