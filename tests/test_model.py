import math
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import pdr_model as model  # noqa: E402


def config(**values):
    base = {"passes": 1, "background": 0, "penalty": 0, "limit": 0, "init_refl": 0, "template": [0] * 8}
    base.update(values)
    return base


def registers(passes, background, penalty, limit, init_refl, template):
    low = sum(template[j] << 8 * j for j in range(4))
    high = sum(template[4 + j] << 8 * j for j in range(4))
    return [passes, background, penalty, limit, init_refl, low, high]


def beats(count, last_at=None, value=0):
    return [(value + n, n == last_at) for n in range(count)]


# log table

def test_log_table_matches_its_formula():
    assert len(model.LOG_TABLE) == 64
    for i, entry in enumerate(model.LOG_TABLE):
        assert entry == math.floor(32 * math.log2(1 + i / 8) + 0.5)
        assert entry < 128


# weights

def test_weight_of_one_tap():
    # 64 x 128 = 8192, >> 8 gives 32, >> 9 gives 16
    assert model.weights(64, [128] + [0] * 7, 0) == [74] + [0] * 7
    assert model.weights(64, [128] * 8, 1) == [51] * 8


def test_weight_index_clamp():
    # 65535 x 255 >> 8 is 65,280, far above 63
    assert model.weights(65535, [255] * 8, 0) == [101] * 8
    # 65535 x 255 >> 23 is 1
    assert model.weights(65535, [255] * 8, 15) == [5] * 8


# candidates

def test_first_pass_candidates_spread():
    assert model.candidates(0, True, 9) == [0, 3, 6, 9, 12, 15, 18, 21, 24]
    assert model.candidates(0, True, 7) == [0, 4, 8, 12, 16, 20, 24]
    assert model.candidates(0, True, 10) == [0, 2, 5, 8, 10, 13, 16, 18, 21, 24]
    assert model.candidates(6144, True, 13) == list(range(0, 25, 2))


def test_later_candidates_centred_and_clamped():
    assert model.candidates(10 * 256, False, 9) == list(range(6, 15))
    assert model.candidates(1 * 256, False, 9) == list(range(0, 9))
    assert model.candidates(24 * 256, False, 9) == list(range(16, 25))
    assert model.candidates(24 * 256, False, 13) == list(range(12, 25))


# penalty

def test_penalty_value():
    # e = 3072 - 2560 = 512, q = 32, 16 x 1024 >> 10 = 16
    assert model.penalty(12, 2560, 0, 16) == 16
    # t = z - u, so a dual of 512 shifts the centre by two bins
    assert model.penalty(12, 2560, 512, 16) == 64


def test_penalty_floor_for_negative_error():
    # e = -513, q = -33 by floor (truncation would give -32 and 255)
    assert model.penalty(0, 513, 0, 255) == 271


def test_penalty_error_clamp():
    assert model.penalty(0, 0, -32768, 255) == 260610
    assert model.penalty(24, 0, 32767, 255) == 260610


# depth step

def hand_histogram(peaks):
    histogram = [0] * 32
    for k, value in peaks.items():
        histogram[k] = value
    return histogram


def test_depth_step_of_one_pixel():
    # w = [74, 0, ...], candidates 6 to 14, pen = 4 (pos - 10)^2
    # pos 8: 740 - 16, pos 12: 888 - 16, so pos 12 wins
    settings = config(penalty=16, template=[128] + [0] * 7)
    histogram = hand_histogram({8: 10, 12: 12})
    depth, refl = model.depth_step(settings, histogram, (2560, 64, 2560, 0), False, 9)
    assert depth == 3072
    assert refl == (3 * 64 + 32 * 12) >> 2


def test_equal_scores_take_lowest_candidate():
    settings = config(penalty=16, template=[128] + [0] * 7)
    histogram = hand_histogram({8: 10, 12: 10})
    depth, refl = model.depth_step(settings, histogram, (2560, 64, 2560, 0), False, 9)
    assert depth == 2048
    assert refl == (3 * 64 + 32 * 20) >> 2


def test_all_equal_scores_take_first_candidate():
    histogram = hand_histogram({20: 200})
    depth, refl = model.depth_step(config(), histogram, (12 * 256, 100, 0, 0), False, 9)
    assert depth == 8 * 256
    assert refl == 75


def test_first_pass_has_no_penalty():
    # with a penalty pos 0 would win by far, without it pos 24 wins
    settings = config(penalty=255, init_refl=65535, template=[255] * 8)
    histogram = hand_histogram({k: 3 for k in range(24, 32)})
    start = model.start_values(settings, (256, 1, 2, 3), True)
    assert start == (0, 65535, 0, 0)
    assert model.depth_step(settings, histogram, start, True, 9)[0] == 6144


def test_reflectivity_update_at_its_maximum():
    histogram = [255] * 32
    settings = config(template=[255] * 8)
    assert model.depth_step(settings, histogram, (0, 65535, 0, 0), True, 9)[1] == 65471


# smoothing step

def test_line_ends_are_mirrored():
    depths = [0, 2560] + [1024] * 29 + [0]
    result = model.smooth_line(depths, [0] * 32, 255)
    assert result[0] == (2560, -2560)
    assert result[31] == (1024, -1024)
    # inner pixels: means of 0 and 1024, and of 2560 and 1024
    assert result[1] == (512, 2048)
    assert result[2] == ((2560 + 1024) >> 1, 1024 - 1792)


def test_correction_clamp():
    result = model.smooth_line([0, 2560, 0] + [0] * 29, [0] * 32, 1)
    assert result[0] == (16, -16)
    assert result[1] == (2544, 16)
    assert result[2] == (16, -16)


def test_zero_limit_keeps_depth():
    result = model.smooth_line([0, 2560] * 16, [0] * 32, 0)
    assert result == [(d, 0) for d in [0, 2560] * 16]


def test_consensus_clamps():
    low = model.smooth_line([0] * 32, [-100] * 32, 255)
    assert low == [(0, -100)] * 32
    high = model.smooth_line([6144] * 32, [100] * 32, 255)
    assert high == [(6144, 100)] * 32


def test_sum_clamp_seen_by_neighbour():
    # x[0] = 6144 + 32767 clamps to 32767, so pixel 1 sees a mean of -1, not 3071
    duals = [32767, 0, -32768] + [0] * 29
    depths = [6144, 0, 0] + [0] * 29
    assert model.smooth_line(depths, duals, 255)[1] == (0, 0)


# lines and passes

def row_histograms():
    # the pulse starts in bin r mod 25 for every pixel of row r
    histograms = []
    for r in range(32):
        for c in range(32):
            histograms.append([50 if r % 25 <= k < r % 25 + 8 else 1 for k in range(32)])
    return histograms


def test_pass_lines():
    assert model.line_pixels(0, 3) == [3 * 32 + i for i in range(32)]
    assert model.line_pixels(1, 3) == [i * 32 + 3 for i in range(32)]


def test_first_pass_runs_along_rows():
    values = registers(1, 0, 0, 255, 65535, [255] * 8)
    states = [model.unpack_state(w) for w in model.run_patch(values, row_histograms(), 9)]
    assert all(z == d and u == 0 for d, a, z, u in states)


def test_second_pass_runs_along_columns():
    values = registers(2, 0, 0, 255, 65535, [255] * 8)
    states = [model.unpack_state(w) for w in model.run_patch(values, row_histograms(), 9)]
    assert any(u != 0 for d, a, z, u in states)
    row_zero = states[:32]
    assert len(set(row_zero)) == 1


def test_first_pass_uses_initial_reflectivity():
    # a0 = 0 gives zero weights, so every pixel takes candidate 0
    histograms = row_histograms()
    values = registers(1, 0, 0, 0, 0, [255] * 8)
    states = [model.unpack_state(w) for w in model.run_patch(values, histograms, 9)]
    for state, histogram in zip(states, histograms):
        assert state == (0, 8 * sum(histogram[:8]), 0, 0)


def test_state_word_packing():
    word = model.pack_state((6144, 65471, 6144, -1))
    assert word == 0xFFFF_1800_FFBF_1800
    assert model.unpack_state(word) == (6144, 65471, 6144, -1)


# stream rules

def test_stream_complete_patch():
    patches, errors = model.split_stream(beats(1024, last_at=1023))
    assert len(patches) == 1 and errors == 0
    assert patches[0] == list(range(1024))


def test_stream_early_last_restarts():
    stream = beats(500, last_at=499, value=5000) + beats(1024, last_at=1023)
    patches, errors = model.split_stream(stream)
    assert errors == 1
    assert patches == [list(range(1024))]


def test_stream_missing_last_discards_to_next_last():
    stream = beats(1024, value=5000) + beats(1030, last_at=1029, value=9000) + beats(1024, last_at=1023)
    patches, errors = model.split_stream(stream)
    assert errors == 1
    assert patches == [list(range(1024))]


def test_stream_errors_add_up():
    stream = beats(1, last_at=0) + beats(1024, last_at=1023) + beats(1025, last_at=1024) + beats(1024, last_at=1023)
    patches, errors = model.split_stream(stream)
    assert errors == 2
    assert len(patches) == 2


# committed vectors

CASES = sorted(path for path in (ROOT / "tests" / "cases").iterdir() if path.is_dir())


@pytest.mark.parametrize("case", CASES, ids=[path.name for path in CASES])
def test_committed_vectors_match_model(case):
    for name in ("config.hex", "hist.hex", "result.hex"):
        assert (case / name).read_text().startswith("// generated by model/gen_cases.py\n")
    values = model.read_hex(case / "config.hex")
    words = model.read_hex(case / "hist.hex")
    expected = model.read_hex(case / "result.hex")
    assert len(values) == 8
    assert len(words) == len(expected) == 1024 * values[7]

    count = model.read_num_candidates(ROOT)
    results = []
    for patch in range(values[7]):
        histograms = [model.unpack_histogram(w) for w in words[patch * 1024:(patch + 1) * 1024]]
        results += model.run_patch(values, histograms, count)
    assert results == expected

    # no pass can move the dual beyond the correction limit
    limit = values[3]
    assert all(abs(model.unpack_state(w)[3]) <= 16 * limit for w in results)


def case_results(case, table=model.LOG_TABLE):
    values = model.read_hex(case / "config.hex")
    words = model.read_hex(case / "hist.hex")
    count = model.read_num_candidates(ROOT)
    results = []
    for patch in range(values[7]):
        histograms = [model.unpack_histogram(w) for w in words[patch * 1024:(patch + 1) * 1024]]
        results += model.run_patch(values, histograms, count, table=table)
    return results


def test_committed_vectors_show_every_log_table_entry():
    # each entry of the log table moved by +1 or -1 (as a 7-bit value) must
    # change a result word of some case, or the bench, which compares the
    # design's result beats with these words, would pass with that entry
    # wrong; smoke, whose second patch is made to show entries 1 to 63, is
    # tried first, then the others from the smallest
    size = {case: len(model.read_hex(case / "hist.hex")) * model.read_hex(case / "config.hex")[0] for case in CASES}
    cases = sorted(CASES, key=lambda case: (case.name != "smoke", size[case]))
    expected = {case: model.read_hex(case / "result.hex") for case in cases}
    unseen = []
    for entry in range(64):
        for step in (1, -1):
            table = list(model.LOG_TABLE)
            table[entry] = (table[entry] + step) % 128
            if all(case_results(case, tuple(table)) == expected[case] for case in cases):
                unseen.append(f"{entry}{step:+d}")
    assert not unseen, f"{len(unseen)} moved entries change no result word: {', '.join(unseen)}"
