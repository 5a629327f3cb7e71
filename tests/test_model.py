# ----------------------------------------------------------------------
# test_model.py    Unit tests of the cse_top reference model
# ----------------------------------------------------------------------

import os
import sys
from pathlib import Path

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

import numpy as np                                           # noqa: E402
import pytest                                                # noqa: E402

MODEL_DIR = Path(__file__).resolve().parent.parent / "model"
sys.path.insert(0, str(MODEL_DIR))

import cse_model as model                                    # noqa: E402
import gen_cases                                             # noqa: E402

CASE_NAMES = ["workload", "accumulate", "ties", "first_frame", "strobe", "ambiguity", "small",
              "clip", "clip_shift", "energy_clip", "map_clip", "last_pass", "edge"]


def counting_stream(count, strobes):
    """Beats whose antenna 0 I field counts the beat, for locating samples."""
    words = [model.pack_sample([(n % 64) - 32, 0, 0, 0], [0, 0, 0, 0]) for n in range(count)]
    flags = [1 if n in strobes else 0 for n in range(count)]
    return words, flags


# ----------------------------------------------------------------------
# Sample and reference words
# ----------------------------------------------------------------------

def test_sample_fields():
    word = model.pack_sample([1, -1, -32, 31], [-2, 0, 5, -32])
    assert word == 0x81F_160_03F_F81
    i, q = model.unpack_samples([word])
    assert i.tolist() == [[1, -1, -32, 31]]
    assert q.tolist() == [[-2, 0, 5, -32]]


def test_reference_fields():
    i = np.zeros(32, dtype=int)
    q = np.zeros(32, dtype=int)
    i[0], q[0] = -8, 7
    i[31], q[31] = 3, -1
    word = model.pack_reference_word(i, q)
    assert word & 0xFF == 0x78
    assert word >> 248 == 0xF3
    back_i, back_q = model.unpack_reference_word(word)
    assert back_i.tolist() == i.tolist() and back_q.tolist() == q.tolist()


# ----------------------------------------------------------------------
# Capture and span
# ----------------------------------------------------------------------

def test_span():
    assert model.Config(-64, 128, 137).span == 328
    assert model.Config(-100, 10, 0).span == 101
    assert model.Config(10, 4, 0).span == 77
    assert model.Config(10, 4, 10).span == 77
    assert model.Config(10, 4, 20).span == 87
    assert model.Config(10, 4, 30).span == 97


def test_span_check():
    assert model.search_error(model.Config(-64, 128, 321), 1) is None
    assert model.Config(-64, 128, 321).span == 512
    assert model.search_error(model.Config(-64, 128, 322), 1) == model.ERR_ARGUMENT
    assert model.search_error(model.Config(0, 0, 0), 1) == model.ERR_ARGUMENT
    assert model.search_error(model.Config(0, 129, 0), 1) == model.ERR_ARGUMENT
    assert model.search_error(model.Config(0, 4, 0), 0) == model.ERR_ARGUMENT
    assert model.search_error(model.Config(0, 4, 0), 16) == model.ERR_ARGUMENT
    assert model.search_error(model.Config(0, 4, 0), 15) is None


def test_strobe_needs_lead():
    config = model.Config(first_lag=-5, num_lags=1, pre=5)
    assert config.strobe_lead == 10
    words, flags = counting_stream(80, {3, 9, 10, 40})
    block = model.capture(words, flags, config)
    assert block.strobe == 10
    assert block.skipped == [3, 9]
    assert block.used == 10 + 1 + 58
    assert block.frozen
    i, _ = block.block(-10, 1)
    assert i[0, 0] == 0 - 32
    i, _ = block.block(58, 1)
    assert i[0, 0] == (68 % 64) - 32


def test_strobe_without_lead():
    config = model.Config(first_lag=4, num_lags=2, pre=1)
    assert config.strobe_lead == 0
    words, flags = counting_stream(100, {0, 30})
    block = model.capture(words, flags, config)
    assert block.strobe == 0 and block.skipped == []
    assert block.used == 4 + 2 + 62 + 1


def test_freeze_at_strobe():
    config = model.Config(first_lag=-100, num_lags=8, pre=0)
    assert config.last_sample == 0
    words, flags = counting_stream(150, {120})
    block = model.capture(words, flags, config)
    assert block.strobe == 120 and block.used == 121 and block.frozen


def test_no_strobe_and_unfinished_window():
    config = model.Config(first_lag=0, num_lags=4, pre=0)
    words, flags = counting_stream(20, set())
    assert model.capture(words, flags, config) is None
    words, flags = counting_stream(20, {5})
    assert not model.capture(words, flags, config).frozen


def test_buffer_keeps_last_512():
    config = model.Config(first_lag=-8, num_lags=1, pre=0)
    words, flags = counting_stream(700, {600})
    block = model.capture(words, flags, config)
    assert block.used == 656 and len(block.words) == 512
    assert block.origin == 144 - 600
    i, _ = block.block(-8, 1)
    assert i[0, 0] == (592 % 64) - 32
    block.block(-456, 1)
    with pytest.raises(IndexError):
        block.block(-457, 1)


# ----------------------------------------------------------------------
# Correlation and energy
# ----------------------------------------------------------------------

def test_single_tap_product():
    sample_i = np.zeros((64, 4), dtype=int)
    sample_q = np.zeros((64, 4), dtype=int)
    ref_i = np.zeros((64, 1), dtype=int)
    ref_q = np.zeros((64, 1), dtype=int)
    sample_i[0, 0], sample_q[0, 0] = 3, 4
    ref_i[0, 0], ref_q[0, 0] = 1, -2
    real, imag = model.correlate(sample_i, sample_q, ref_i, ref_q)
    assert (real[0, 0], imag[0, 0]) == (-5, 10)
    assert real[0, 1:].tolist() == [0, 0, 0]


def test_sum_extremes_fit_17_bits():
    sample = np.full((64, 4), -32)
    real, imag = model.correlate(sample, sample, np.full((64, 1), -8), np.full((64, 1), -8))
    assert real[0, 0] == 32768 and imag[0, 0] == 0
    real, imag = model.correlate(sample, sample, np.full((64, 1), 7), np.full((64, 1), -8))
    assert real[0, 0] == 64 * (-224 + 256) and imag[0, 0] == 64 * (-224 - 256)
    assert -(1 << 16) <= imag[0, 0] < (1 << 16)


def test_energy_steps():
    assert model.energy(-1, 0, 0) == 1
    assert model.energy(31, -32, 0) == 1
    assert model.energy(-33, 64, 0) == 4 + 4
    assert model.energy(3200, 0, 2) == 2500
    assert model.energy(32768, 0, 4) == 65535
    assert model.energy(32768, 0, 5) == 32768
    assert model.energy(32768, 32768, 0) == 65535
    assert model.energy(32 * 181, 32 * 1, 0) == 32762
    assert model.energy(32 * 181 + 31, 32 * 1 + 31, 1) == 16381


def test_energy_clip_threshold():
    # 659^2 + 300^2 = 524281 lands on 65535 exactly at SHIFT 3, and -9592 >> 5 is -300
    assert model.raw_energy(21112, -9592, 3) == 65535
    assert model.raw_energy(21112, -9592, 2) == 131070
    assert model.raw_energy(32 * 256, 0, 0) == 65536
    assert model.raw_energy(32 * 256 - 1, 0, 0) == 255 * 255
    assert model.raw_energy(-32 * 256, 0, 0) == 65536
    assert model.raw_energy(-32 * 256 + 1, 0, 0) == 65536
    assert model.raw_energy(-32 * 256 + 1, 0, 1) == 32768


def test_window_against_loops():
    rng = np.random.default_rng(5)
    config = model.Config(first_lag=-3, num_lags=3, pre=2, shift=1)
    count = 2 + 1 + config.last_sample + 3
    sample_i = rng.integers(-32, 32, (count, 4))
    sample_q = rng.integers(-32, 32, (count, 4))
    words = [model.pack_sample(sample_i[n], sample_q[n]) for n in range(count)]
    flags = [0] * count
    flags[5] = 1
    ref_i = rng.integers(-8, 8, (3, 64, 32))
    ref_q = rng.integers(-8, 8, (3, 64, 32))
    energies = model.window_energies(model.capture(words, flags, config), ref_i, ref_q, config)
    for root, lag, bin_index, antenna in [(0, 0, 0, 0), (2, 2, 31, 3), (1, 1, 17, 2)]:
        real = imag = 0
        for k in range(64):
            n = 5 + config.first_lag + lag + k
            xi, xq = sample_i[n, antenna], sample_q[n, antenna]
            pi, pq = ref_i[root, k, bin_index], ref_q[root, k, bin_index]
            real += xi * pi + xq * pq
            imag += xq * pi - xi * pq
        expected = min(65535, ((real >> 5) ** 2 + (imag >> 5) ** 2) >> 1)
        assert energies[root, lag, bin_index, antenna] == expected


# ----------------------------------------------------------------------
# Map, combining and sort
# ----------------------------------------------------------------------

def test_accumulate_saturates_in_order():
    window = np.zeros((3, 1, 32, 4), dtype=np.int64)
    window[0, 0, 0] = [60000, 10000, 0, 5]
    window[1, 0, 3] = [1, 2, 3, 4]
    stale = np.full((3, 1, 32), 777)
    first = model.accumulate(stale, window, first=True)
    assert first[0, 0, 0] == 65535
    assert first[1, 0, 3] == 10
    assert first[2, 0, 9] == 0
    second = model.accumulate(first, window, first=False)
    assert second[1, 0, 3] == 20 and second[0, 0, 0] == 65535


def test_accumulate_clips_only_above_65535():
    window = np.zeros((3, 1, 32, 4), dtype=np.int64)
    window[0, 0, 0] = [65535, 0, 0, 0]
    window[0, 0, 1] = [30000, 35535, 0, 0]
    window[0, 0, 2] = [30000, 35536, 0, 0]
    window[1, 0, 0] = [65535, 0, 0, 1]
    window[2, 0, 5] = [16384, 16384, 16384, 16383]
    first, clipped = model.accumulate_clipped(None, window, first=True)
    assert first[0, 0, :3].tolist() == [65535, 65535, 65535]
    assert first[2, 0, 5] == 65535
    assert [tuple(e) for e in np.argwhere(clipped)] == [(0, 0, 2), (1, 0, 0)]

    # A saturated entry clips again only when something is added to it
    nothing = np.zeros_like(window)
    _, clipped = model.accumulate_clipped(first, nothing, first=False)
    assert not clipped.any()
    one = np.zeros_like(window)
    one[2, 0, 5, 3] = 1
    _, clipped = model.accumulate_clipped(first, one, first=False)
    assert [tuple(e) for e in np.argwhere(clipped)] == [(2, 0, 5)]


def test_search_clips_by_half_frame():
    # Every sample I = 20 and references of 7 on one bin of root 0: each
    # antenna sums 64 x 140 = 8960, or (8960 >> 5)^2 = 78,400 before SHIFT
    config = model.Config(first_lag=0, num_lags=1, pre=0, shift=1)
    words = [model.pack_sample([20] * 4, [0] * 4)] * 64
    flags = [1] + [0] * 63
    ref_i = np.zeros((3, 64, 32), dtype=np.int64)
    ref_q = np.zeros_like(ref_i)
    ref_i[0, :, 3] = 7
    result = model.run_search([(words, flags)] * 2, ref_i, ref_q, config)
    assert int(result.energies[0][0, 0, 3, 0]) == 39200
    assert [result.clip_status(h) for h in (0, 1, 2)] == [0, model.STATUS_MAP_CLIPPED,
                                                          model.STATUS_MAP_CLIPPED]
    assert [tuple(e) for e in np.argwhere(result.map_clips[0])] == [(0, 0, 3)]

    config = model.Config(first_lag=0, num_lags=1, pre=0, shift=0)
    result = model.run_search([(words, flags)], ref_i, ref_q, config)
    assert result.clip_status() == model.STATUS_CLIPS
    assert int(result.energy_clips[0].sum()) == 4


def test_map_words():
    energy_map = np.zeros((3, 2, 32), dtype=np.int64)
    energy_map[1, 1, 17] = 0xBEEF
    words = model.map_words(energy_map, 1)
    assert len(words) == 4
    assert words[3] == 0xBEEF << 16 and words[0] == words[1] == words[2] == 0


def test_combine_edges_and_saturation():
    energy_map = np.zeros((1, 1, 32), dtype=np.int64)
    energy_map[0, 0, :3] = [10, 20, 30]
    energy_map[0, 0, 29:] = 65535
    combined = model.combine(energy_map)[0, 0]
    assert combined[:4].tolist() == [30, 60, 50, 30]
    assert combined[28:].tolist() == [65535, 131070, 196605, 131070]


def test_sort_tie_rules():
    combined = np.zeros((3, 4, 32), dtype=np.int64)
    combined[2, 3, 0] = 500
    combined[1, 1, 9] = 100
    combined[0, 1, 9] = 100
    combined[0, 1, 10] = 100
    combined[2, 0, 30] = 100
    combined[0, 2, 0] = 100
    combined[1, 3, 1] = 99
    got = [(c.energy, c.lag, c.bin, c.root) for c in model.top_candidates(combined)]
    assert got == [(500, 3, 0, 2), (100, 0, 30, 2), (100, 1, 9, 0), (100, 1, 9, 1),
                   (100, 1, 10, 0), (100, 2, 0, 0), (99, 3, 1, 1), (0, 0, 0, 0)]


def test_candidate_beat():
    candidate = model.Candidate(energy=196605, bin=31, lag=127, root=2)
    assert candidate.beat() == 196605 | (31 << 18) | (127 << 23) | (2 << 30)
    assert candidate.beat() >> 32 == 0
    assert model.Candidate.from_beat(candidate.beat()) == candidate


# ----------------------------------------------------------------------
# Ambiguity check
# ----------------------------------------------------------------------

def test_offset_validity():
    config = model.Config(first_lag=-8, num_lags=16, pre=140)
    assert config.first_sample == -148 and config.last_sample == 70
    assert model.offset_valid(-148, config) and not model.offset_valid(-149, config)
    assert model.offset_valid(7, config) and not model.offset_valid(8, config)
    early = model.Config(first_lag=-100, num_lags=4, pre=0)
    assert early.last_sample == 0
    assert model.offset_valid(-100, early) and model.offset_valid(-63, early)
    assert not model.offset_valid(-101, early) and not model.offset_valid(-62, early)


def test_ambiguity_metrics():
    config = model.Config(first_lag=0, num_lags=4, pre=20, shift=0)
    words = [model.pack_sample([20, 20, 20, 20], [0, 0, 0, 0])] * 100
    flags = [0] * 100
    flags[20] = 1
    block = model.capture(words, flags, config)
    ref_i = np.zeros((64, 32), dtype=int)
    ref_q = np.zeros((64, 32), dtype=int)

    # one tap of 20 * 7 gives (140 >> 5)^2 = 16 per antenna
    ref_i[0, :] = 7

    # 64 taps saturate every antenna energy
    ref_i[:, 4:8] = 7

    # 32 taps of 20 * 5 give 10,000 per antenna and 40,000 per sequence
    ref_i[:, 8:12] = 0
    ref_i[:32, 8:11] = 5

    offsets = [0] * 32
    offsets[4 * 1 + 3] = -21
    offsets[4 * 3 + 0] = 3
    offsets[4 * 3 + 3] = 4
    results = model.run_ambiguity(block, ref_i, ref_q, offsets, config)
    assert results[0] == model.AmbiguityResult(128, 128, 0, 0, 0)
    assert results[1] == model.AmbiguityResult(65535, 65535, 0, 0, 1)
    assert results[2] == model.AmbiguityResult(65535, 40000, 0, 0, 0)
    assert results[3] == model.AmbiguityResult(128, 64, 0, 0, 1)

    ref_i[0, 2] = 0
    results = model.run_ambiguity(block, ref_i, ref_q, offsets, config)
    assert (results[0].metric0, results[0].metric1, results[0].choice) == (128, 64, 0)
    ref_i[0, 0] = 0
    ref_i[0, 2] = 7
    results = model.run_ambiguity(block, ref_i, ref_q, offsets, config)
    assert (results[0].metric0, results[0].metric1, results[0].choice) == (64, 128, 1)


def test_result_beat():
    result = model.AmbiguityResult(0x1234, 0xFFFF, 1, 0, 1)
    assert result.beat() == 0x1234 | (0xFFFF << 16) | (1 << 32) | (1 << 34)
    assert model.AmbiguityResult.from_beat(result.beat()) == result


# ----------------------------------------------------------------------
# Packets and registers
# ----------------------------------------------------------------------

def test_command_encodings():
    assert model.cfg_write(0x5A, model.REG_SHIFT, 3) == [0x015A_0004_0000_0003]
    assert model.cfg_read(0x01, model.REG_STATUS) == [0x0201_0007_0000_0000]
    assert model.search(0x22, 15) == [0x0422_000F_0000_0000]
    assert model.cand_read(0x7F) == [0x067F_0000_0000_0000]
    word = sum((k + 1) << (64 * k) for k in range(4))
    assert model.ref_load(0x10, 3, 63, [word]) == [0x0310_033F_0000_0000, 1, 2, 3, 4]
    offsets = list(range(32))
    offsets[1] = -1
    offsets[31] = -32768
    beats = model.ambiguity(0x33, offsets)
    assert beats[0] == 0x0533_0000_0000_0000 and len(beats) == 9
    assert beats[1] == 0x0003_0002_FFFF_0000
    assert beats[8] == 0x8000_001E_001D_001C
    assert model.split_offsets(beats[1:]) == offsets
    assert [b[0] for b in model.configure(1, model.Config(-64, 128, 137, 1))] == [
        0x0101_0001_0000_03C0, 0x0101_0002_0000_0080,
        0x0101_0003_0000_0089, 0x0101_0004_0000_0001]


def test_report_decoding():
    candidates = [model.Candidate(1000 - n, n, 2 * n, n % 3) for n in range(8)]
    results = [model.AmbiguityResult(n, 2 * n, 1, 0, n & 1) for n in range(8)]
    stream = (model.ack(7, model.SEARCH).beats()
              + [0x8107_0002_0000_0080]
              + model.window_done(7, 2).beats()
              + model.search_done(7, 2).beats()
              + model.candidate_list(8, candidates).beats()
              + model.amb_result(9, results).beats()
              + [0x8F0A_0506_0000_0000]
              + [0xFF00_0000_0000_0000])
    reports = model.decode_reports(stream)
    assert [r.opcode for r in reports] == [0x80, 0x81, 0x82, 0x83, 0x84, 0x85, 0x8F, 0xFF]
    assert reports[0].command == model.SEARCH and reports[0].tag == 7
    assert (reports[1].address, reports[1].value) == (model.REG_NUM_LAGS, 128)
    assert reports[2].half_frame == 2 and reports[3].half_frame == 2
    assert reports[4].candidates == candidates
    assert reports[5].results == results and reports[5].tag == 9
    assert (reports[6].error_code, reports[6].command) == (model.ERR_NOT_READY, model.CAND_READ)
    assert reports[7].beats() == model.abort().beats()
    with pytest.raises(ValueError):
        model.decode_reports([0x8400_0000_0000_0000, 0])
    with pytest.raises(ValueError):
        model.decode_reports([0x9000_0000_0000_0000])


def test_registers():
    registers = model.Registers(rows=8)
    assert registers.read(model.REG_ID) == (None, 0xC5E0_0108)
    assert registers.read(model.REG_NUM_LAGS) == (None, 128)
    assert registers.write(model.REG_LAG_FIRST, 0xFFFF_FFC0) is None
    assert registers.read(model.REG_LAG_FIRST) == (None, 0x3C0)
    assert registers.write(model.REG_SHIFT, 0x13) is None
    assert registers.config() == model.Config(-64, 128, 0, 3)
    assert registers.write(model.REG_ID, 1) == model.ERR_ARGUMENT
    assert registers.write(model.REG_STATUS, 1) == model.ERR_ARGUMENT
    assert registers.write(0x05, 1) == model.ERR_ARGUMENT
    assert registers.read(0x06) == (model.ERR_ARGUMENT, 0)


def test_id_revision():
    assert model.REVISION == 1
    for rows in (4, 8, 16):
        _, value = model.Registers(rows=rows).read(model.REG_ID)
        assert value >> 12 == 0xC5E00 and (value >> 8) & 0xF == 1 and value & 0xFF == rows


def test_clip_bits_set_and_clear():
    _, result, _ = gen_cases.replay(gen_cases.CASES_DIR / "clip")
    registers = model.Registers(rows=8)
    for address, value in ((model.REG_LAG_FIRST, -4), (model.REG_NUM_LAGS, 8), (model.REG_PRE, 40)):
        registers.write(address, value & 0x3FF)

    def clips():
        return registers.read(model.REG_STATUS)[1] & model.STATUS_CLIPS

    assert registers.search(2) is None and clips() == 0
    registers.record_clips(result, 1)
    assert clips() == model.STATUS_CLIPS

    # Kept by writes and by refused searches, BUSY and ARGUMENT alike
    assert registers.write(model.REG_SHIFT, 4) is None
    assert registers.search(2, busy=True) == model.ERR_BUSY
    assert registers.search(0) == model.ERR_ARGUMENT
    registers.write(model.REG_NUM_LAGS, 0)
    assert registers.search(2) == model.ERR_ARGUMENT
    assert clips() == model.STATUS_CLIPS

    # Cleared by an accepted search, which then sets only its own
    registers.write(model.REG_NUM_LAGS, 8)
    assert registers.search(2) is None and clips() == 0
    _, quiet, _ = gen_cases.replay(gen_cases.CASES_DIR / "clip_shift")
    registers.record_clips(quiet)
    assert clips() == 0
    registers.record_clips(result)
    assert clips() == model.STATUS_CLIPS

    # Cleared by a core reset, with the registers
    registers.core_reset()
    assert clips() == 0 and registers.read(model.REG_NUM_LAGS) == (None, 128)


def test_clip_bits_of_the_cases():
    expected = {"accumulate": [0, 0x40, 0x40, 0x60], "clip": [0x60, 0x60], "clip_shift": [0, 0],
                "energy_clip": [0x20], "map_clip": [0, 0x40], "last_pass": [0x60], "edge": [0]}
    for name, trace in expected.items():
        case, _, _ = gen_cases.replay(gen_cases.CASES_DIR / name)
        assert case["clips"] == trace, name


# ----------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------

@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_replays(name):
    case, result, results = gen_cases.replay(gen_cases.CASES_DIR / name)
    assert result.candidates == case["candidates"]
    assert [result.clip_status(h) for h in range(1, len(result.maps) + 1)] == case["clips"]
    if case["ambiguity"]:
        assert results == case["amb_result"]
    else:
        assert all(r.beat() == 0 for r in case["amb_result"])


def test_cases_regenerate(tmp_path, monkeypatch):
    monkeypatch.setattr(gen_cases, "CASES_DIR", tmp_path)
    monkeypatch.setattr(sys, "argv", ["gen_cases.py"])
    gen_cases.main()
    for name in CASE_NAMES:
        for path in sorted((gen_cases.CASES_DIR / name).iterdir()):
            committed = Path(__file__).resolve().parent / "cases" / name / path.name
            assert path.read_bytes() == committed.read_bytes(), f"{name}/{path.name}"
