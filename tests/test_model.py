# Reference model checks

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import scenes  # noqa: E402
import sgm_model as model  # noqa: E402

CASES_DIR = ROOT / "tests" / "cases"


def peak(position, low=0, high=50):
    costs = [high] * model.DISPARITIES
    costs[position] = low
    return costs


def except_at(default, values):
    costs = [default] * model.DISPARITIES
    for d, value in values.items():
        costs[d] = value
    return costs


def random_volume(generator, config, choices=None):
    def pixel():
        if choices is None:
            return [generator.randrange(model.COST_MAX + 1) for _ in range(model.DISPARITIES)]
        return [generator.choice(choices) for _ in range(model.DISPARITIES)]

    return [
        [[pixel() for _ in range(config.width)] for _ in range(config.height)]
        for _ in range(model.STRIPES)
    ]


def rows_of(volume, first, last):
    return [stripe[first:last + 1] for stripe in volume]


def frame_results(volume, config, first=0, last=None):
    last = config.height - 1 if last is None else last
    part = model.Config(config.width, last - first + 1, config.p1, config.p2)
    return model.aggregate_frame(rows_of(volume, first, last), part)[0]


def results_before(config, row, column, stripe):
    return (row * config.width + column) * model.STRIPES + stripe


# hand-worked rows

def test_left_path_row_by_hand():
    print("checking a 3-column row worked out by hand (P1=10, P2=120)")
    config = model.Config(3, 1, 10, 120)
    volume = [
        [[peak(20), peak(21), peak(22)]],
        [[peak(63, high=127), peak(63, high=127), peak(63, high=127)]],
    ]
    results, costs, winners = model.aggregate_frame(volume, config)
    left = costs[0][model.LEFT][0]

    print("  column 0 has no predecessor, so L equals C")
    assert left[0] == peak(20)

    print("  column 1 uses g=0: 20 -> 0, 19 and 21 -> P1, the rest min(50, P2)")
    assert left[1] == except_at(100, {19: 60, 20: 50, 21: 10})
    assert winners[0][model.LEFT][0][1] == 21

    print("  column 2 uses g=+1, and d=0 sees only d-g+1=0 and M+P2")
    assert left[2] == except_at(140, {0: 150, 19: 110, 20: 100, 21: 60, 22: 0, 23: 60})

    print("  stripe 1 keeps its minimum at d=63 and saturates the confidence")
    assert costs[1][model.LEFT][0][2] == except_at(247, {62: 137, 63: 0})

    print("  results: D and a confidence that skips the winner's neighbours")
    decoded = [model.decode_result(result) for result in results]
    assert decoded == [(20, 200), (63, 255), (21, 200), (63, 255), (22, 250), (63, 255)]
    assert [(result.stripe, result.row_end) for result in results] == [(0, 0), (1, 0), (0, 0), (1, 0), (0, 1), (1, 1)]


def test_top_paths_by_hand():
    print("checking the three top paths on a 3x3 frame whose disparity is 20 + row")
    config = model.Config(3, 3, 10, 120)
    stripe = [[peak(20 + row) for _ in range(3)] for row in range(3)]
    volume = [stripe, stripe]
    _, costs, winners = model.aggregate_frame(volume, config)
    costs = costs[0]

    print("  row 0 has no top predecessors")
    for path in (model.TOP_LEFT, model.TOP, model.TOP_RIGHT):
        assert costs[path][0] == [peak(20)] * 3

    print("  column 0 has no top-left and column 2 no top-right predecessor")
    for row in range(3):
        assert costs[model.TOP_LEFT][row][0] == peak(20 + row)
        assert costs[model.TOP_RIGHT][row][2] == peak(20 + row)

    print("  row 1 steps with g=0, because row 0 has no gradient")
    assert costs[model.TOP][1][1] == except_at(100, {19: 60, 20: 50, 21: 10})

    print("  row 2 steps with g=+1 on every path whose q and q-r exist")
    stepped = except_at(140, {0: 150, 19: 110, 20: 100, 21: 60, 22: 0, 23: 60})
    assert costs[model.TOP][2][1] == stepped
    assert costs[model.TOP_LEFT][2][2] == stepped
    assert costs[model.TOP_RIGHT][2][0] == stepped
    assert winners[0][model.TOP][2][1] == 22

    print("  top-left at column 1 of row 2 has q at column 0 without q-r, so g=0")
    assert costs[model.TOP_LEFT][2][1] == except_at(100, {20: 60, 21: 50, 22: 10})


def test_gradient_clamp():
    print("checking that a winner jump of +5 or -7 gives a gradient of +2 or -2")
    config = model.Config(4, 1, 10, 120)
    row = [peak(10, high=127), peak(15, high=127), peak(8, high=127), peak(30, high=127)]
    volume = [[row], [row]]
    stream = model.run_stream(model.frame_beats(volume, config), config)
    pixels = [pixel for pixel in stream.pixels if pixel.stripe == 0]
    assert [pixel.winners[model.LEFT] for pixel in pixels] == [10, 15, 8, 30]
    assert [pixel.gradients[model.LEFT] for pixel in pixels] == [0, 0, 2, -2]
    assert stream.results == model.aggregate_frame(volume, config)[0]


# single rules

def test_absent_entries():
    print("checking that entries outside 0..63 are never candidates")
    zeros = [0] * model.DISPARITIES

    print("  g=+2: d=0 has no entry, d=1 only d-g+1=0")
    previous = except_at(100, {0: 0})
    result = model.path_step(zeros, previous, 2, 10, 120)
    assert result[:5] == [120, 10, 0, 10, 100]

    print("  g=-2: d=63 has no entry, d=62 only d-g-1=63")
    previous = except_at(100, {63: 0})
    result = model.path_step(zeros, previous, -2, 10, 120)
    assert result[-5:] == [100, 10, 0, 10, 120]

    print("  g=0: d=0 must not wrap to d-1=63, d=63 must not wrap to d+1=0")
    result = model.path_step(zeros, except_at(100, {63: 0}), 0, 10, 120)
    assert result[0] == 100
    result = model.path_step(zeros, except_at(100, {0: 0}), 0, 10, 120)
    assert result[63] == 100


def test_ties_go_to_lowest_disparity():
    print("checking ties in the path winner, the sum winner and a flat frame")
    assert model.minimum_and_winner([9, 4, 7, 4]) == (4, 1)

    paths = [except_at(30, {10: 5, 40: 5})] * 4
    disparity, confidence, _ = model.combine(paths)
    print(f"  equal sums at 10 and 40 give D={disparity}, confidence={confidence}")
    assert (disparity, confidence) == (10, 0)

    config = model.Config(4, 3, 10, 120)
    flat = [[[[77] * model.DISPARITIES for _ in range(4)] for _ in range(3)] for _ in range(2)]
    results, _, _ = model.aggregate_frame(flat, config)
    assert {model.decode_result(result) for result in results} == {(0, 0)}


def test_confidence_rules():
    print("checking the confidence: neighbours skipped, 8-bit saturation, both ends")
    paths = [except_at(100, {30: 0, 31: 1, 29: 1, 33: 20})] + [[0] * model.DISPARITIES] * 3
    assert model.combine(paths)[:2] == (30, 20)

    paths = [except_at(255, {0: 0})] * 4
    assert model.combine(paths)[:2] == (0, 255)

    paths = [except_at(100, {63: 3, 62: 3, 61: 4})] + [[0] * model.DISPARITIES] * 3
    assert model.combine(paths)[:2] == (62, 97)

    paths = [except_at(100, {63: 3, 61: 4})] + [[0] * model.DISPARITIES] * 3
    assert model.combine(paths)[:2] == (63, 1)


def test_no_saturation_bound():
    print("checking L <= 255 and S <= 1020 over random volumes with P2 = 128")
    generator = random.Random(7)
    largest_path = 0
    largest_sum = 0
    for trial in range(12):
        width = generator.choice((3, 5, 9))
        height = generator.choice((2, 4, 6))
        p1 = generator.choice((0, 1, 64, 127))
        config = model.Config(width, height, p1, 128)
        choices = None if trial % 3 == 0 else (0, 1, 126, 127, 127, 127)
        beats = model.stream_beats([random_volume(generator, config, choices)], config)
        stream = model.run_stream(beats, config)
        largest_path = max(largest_path, max(pixel.largest_path for pixel in stream.pixels))
        largest_sum = max(largest_sum, max(pixel.largest_sum for pixel in stream.pixels))
        print(f"  trial {trial}: W={width} H={height} P1={p1}, largest L so far {largest_path}, S {largest_sum}")
    assert largest_path == model.PATH_MAX
    assert largest_sum <= model.SUM_MAX


def test_rejects_bad_input():
    print("checking that configurations, costs and beats out of range are refused")
    for width, height, p1, p2 in ((2, 1, 10, 120), (129, 1, 10, 120), (3, 0, 10, 120),
                                  (3, 4096, 10, 120), (3, 1, 120, 120), (3, 1, 10, 129)):
        with pytest.raises(model.ModelError):
            model.Config(width, height, p1, p2)

    config = model.Config(3, 1, 10, 120)
    volume = random_volume(random.Random(1), config)
    volume[1][0][2][17] = 128
    with pytest.raises(model.ModelError):
        model.aggregate_frame(volume, config)
    with pytest.raises(model.ModelError):
        model.frame_beats(volume, config)
    with pytest.raises(model.ModelError):
        model.run_stream([model.Beat(1 << 56, 0, 0)], config)
    with pytest.raises(model.ModelError):
        model.path_step([127] * 64, except_at(255, {0: 0}), 0, 10, 129)


# stream level

def test_packing():
    print("checking cost packing and the beat and result words")
    costs = [(7 * d + 3) % 128 for d in range(model.DISPARITIES)]
    words = model.pack_costs(costs)
    assert [cost for word in words for cost in model.unpack_costs(word)] == costs
    assert words[0] & 0x7F == costs[0] and (words[0] >> 49) == costs[7]

    beat = model.Beat(words[5], 1, 1)
    assert model.beat_word(beat) >> 56 == 3
    assert model.beat_from_word(model.beat_word(beat)) == beat

    result = model.Result(model.encode_result(45, 200), 1, 0)
    assert model.result_word(result) == 0x1C82D
    assert model.result_from_word(0x1C82D) == result


@pytest.mark.parametrize("width,height,frames", [(3, 1, 3), (3, 4, 2), (5, 3, 2), (128, 2, 1)])
def test_stream_matches_frame(width, height, frames):
    print(f"checking the beat-level model against the frame recursion, W={width} H={height} x{frames}")
    generator = random.Random(width * 100 + height)
    config = model.Config(width, height, 7, 90)
    volumes = [random_volume(generator, config, (0, 5, 30, 90, 127)) for _ in range(frames)]
    stream = model.run_stream(model.stream_beats(volumes, config), config)
    expected = [result for volume in volumes for result in frame_results(volume, config)]
    assert stream.results == expected
    assert not stream.tag_error and not stream.discarding and stream.void_pixels == []
    assert (stream.frame, stream.row, stream.column, stream.chunk) == (frames, 0, 0, 0)


TAG_CONFIG = model.Config(3, 3, 10, 120)


def tag_volumes():
    generator = random.Random(3)
    return [random_volume(generator, TAG_CONFIG, (0, 10, 40, 127)) for _ in range(2)]


def test_tag_error_mid_pixel():
    print("checking a beat dropped inside stripe 0, column 1, row 1")
    volumes = tag_volumes()
    beats = model.stream_beats(volumes, TAG_CONFIG)
    del beats[model.beat_index(TAG_CONFIG, 0, 1, 0, 1, 3)]
    stream = model.run_stream(beats, TAG_CONFIG)

    print("  complete pixels kept, row 2 without top predecessors, next frame normal")
    expected = frame_results(volumes[0], TAG_CONFIG, 0, 1)[:results_before(TAG_CONFIG, 1, 1, 0)]
    expected += frame_results(volumes[0], TAG_CONFIG, 2, 2)
    expected += frame_results(volumes[1], TAG_CONFIG)
    assert stream.tag_error
    assert stream.void_pixels == [model.PixelPosition(0, 1, 0, 1)]
    assert stream.results == expected


def test_tag_error_on_row_end():
    print("checking a beat dropped in the last pixel of stripe 1, so the mismatch is the row end")
    volumes = tag_volumes()
    beats = model.stream_beats(volumes, TAG_CONFIG)
    del beats[model.beat_index(TAG_CONFIG, 0, 0, 1, 2, 3)]
    stream = model.run_stream(beats, TAG_CONFIG)

    expected = frame_results(volumes[0], TAG_CONFIG, 0, 0)[:-1]
    expected += frame_results(volumes[0], TAG_CONFIG, 1, 2)
    expected += frame_results(volumes[1], TAG_CONFIG)
    assert stream.tag_error
    assert stream.void_pixels == [model.PixelPosition(0, 0, 1, 2)]
    assert stream.results == expected


def test_tag_error_early_row_end():
    print("checking a row end flag on stripe 0 in mid-row, discarded through the stripe 1 row end")
    volumes = tag_volumes()
    beats = model.stream_beats(volumes, TAG_CONFIG)
    index = model.beat_index(TAG_CONFIG, 0, 1, 0, 0, 2)
    beats[index] = beats[index]._replace(row_end=1)
    stream = model.run_stream(beats, TAG_CONFIG)

    expected = frame_results(volumes[0], TAG_CONFIG, 0, 0)
    expected += frame_results(volumes[0], TAG_CONFIG, 2, 2)
    expected += frame_results(volumes[1], TAG_CONFIG)
    assert stream.void_pixels == [model.PixelPosition(0, 1, 0, 0)]
    assert stream.results == expected


def test_tag_error_wrong_stripe():
    print("checking a wrong stripe tag on chunk 0 of a pixel")
    volumes = tag_volumes()
    beats = model.stream_beats(volumes, TAG_CONFIG)
    index = model.beat_index(TAG_CONFIG, 0, 1, 0, 2, 0)
    beats[index] = beats[index]._replace(stripe=1)
    stream = model.run_stream(beats, TAG_CONFIG)

    expected = frame_results(volumes[0], TAG_CONFIG, 0, 1)[:results_before(TAG_CONFIG, 1, 2, 0)]
    expected += frame_results(volumes[0], TAG_CONFIG, 2, 2)
    expected += frame_results(volumes[1], TAG_CONFIG)
    assert stream.void_pixels == [model.PixelPosition(0, 1, 0, 2)]
    assert stream.results == expected


def test_tag_error_twice():
    print("checking a stripe 1 row end in the place of stripe 0's, which realigns too early")
    volumes = tag_volumes()
    beats = model.stream_beats(volumes, TAG_CONFIG)
    index = model.beat_index(TAG_CONFIG, 0, 1, 0, 2, 7)
    beats[index] = beats[index]._replace(stripe=1)
    stream = model.run_stream(beats, TAG_CONFIG)

    print("  the real stripe 1 pixel then breaks row 2, and the model's frame count runs one row ahead")
    expected = frame_results(volumes[0], TAG_CONFIG, 0, 1)[:results_before(TAG_CONFIG, 1, 2, 0)]
    shifted = [volumes[0][stripe][2:] + volumes[1][stripe][:2] for stripe in range(model.STRIPES)]
    expected += model.aggregate_frame(shifted, TAG_CONFIG)[0]
    expected += frame_results(volumes[1], TAG_CONFIG, 2, 2)
    assert stream.void_pixels == [model.PixelPosition(0, 1, 0, 2), model.PixelPosition(0, 2, 0, 0)]
    assert stream.results == expected
    assert (stream.frame, stream.row) == (2, 1)


def test_tag_error_last_row():
    print("checking a beat dropped in the last row, which realigns to row 0 of the next frame")
    volumes = tag_volumes()
    beats = model.stream_beats(volumes, TAG_CONFIG)
    del beats[model.beat_index(TAG_CONFIG, 0, 2, 0, 1, 5)]
    stream = model.run_stream(beats, TAG_CONFIG)

    expected = frame_results(volumes[0], TAG_CONFIG)[:results_before(TAG_CONFIG, 2, 1, 0)]
    expected += frame_results(volumes[1], TAG_CONFIG)
    assert stream.tag_error
    assert stream.results == expected
    assert (stream.frame, stream.row) == (2, 0)


def test_complete_pixel_with_repeated_beat():
    print("checking that a pixel completed before the mismatch is output, even with a repeated beat")
    volumes = tag_volumes()
    beats = model.stream_beats(volumes, TAG_CONFIG)
    index = model.beat_index(TAG_CONFIG, 0, 1, 1, 0, 4)
    beats.insert(index, beats[index])
    stream = model.run_stream(beats, TAG_CONFIG)

    received = beats[index - 4:index + 4]
    volumes[0][1][1][0] = [cost for beat in received for cost in model.unpack_costs(beat.data)]
    expected = frame_results(volumes[0], TAG_CONFIG, 0, 1)[:results_before(TAG_CONFIG, 1, 1, 0)]
    expected += frame_results(volumes[0], TAG_CONFIG, 2, 2)
    expected += frame_results(volumes[1], TAG_CONFIG)
    assert stream.void_pixels == [model.PixelPosition(0, 1, 0, 1)]
    assert stream.results == expected


def test_tag_error_is_sticky_and_stream_may_stop():
    print("checking the sticky flag and a stream that stops inside a pixel or a discard")
    volumes = tag_volumes()
    beats = model.stream_beats(volumes, TAG_CONFIG)
    clean = model.run_stream(beats[:-3], TAG_CONFIG)
    assert not clean.tag_error
    assert len(clean.results) == 2 * 18 - 1 and clean.chunk == 5

    broken = list(beats)
    del broken[model.beat_index(TAG_CONFIG, 0, 0, 0, 0, 0)]
    stream = model.run_stream(broken[:20], TAG_CONFIG)
    assert stream.tag_error and stream.discarding and stream.results == []
    stream = model.run_stream(broken, TAG_CONFIG)
    assert stream.tag_error and not stream.discarding
    assert stream.results[-18:] == frame_results(volumes[1], TAG_CONFIG)


# committed vectors

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == scenes.HEADER, f"{path} does not start with the generator's comment"
    return [line.split("//")[0].strip() for line in lines[1:]]


@pytest.mark.parametrize("case", scenes.CASES, ids=lambda case: case.name)
def test_committed_case_is_current(case, tmp_path):
    print(f"regenerating {case.name} and comparing it with tests/cases/{case.name}")
    summary = scenes.write_case(case, tmp_path / case.name)
    for name in ("config.hex", "beats.hex", "results.hex"):
        committed = CASES_DIR / case.name / name
        assert committed.is_file(), f"{committed} is missing"
        assert committed.read_bytes() == (tmp_path / case.name / name).read_bytes(), f"{committed} is stale"

    print("  checking counts, line widths and the property the bench run relies on")
    config = [int(value, 16) for value in read_hex(CASES_DIR / case.name / "config.hex")]
    beats = read_hex(CASES_DIR / case.name / "beats.hex")
    results = read_hex(CASES_DIR / case.name / "results.hex")
    assert config == [case.config.width, case.config.height, case.config.p1, case.config.p2, len(beats), len(results)]
    assert all(len(line) == 15 for line in beats) and all(len(line) == 5 for line in results)
    assert (summary["tag_error"] == 1) == bool(case.drops)
    if not case.drops:
        print("  checking the vectors against the frame recursion")
        volumes = scenes.case_volumes(case)
        expected = [result for volume in volumes for result in frame_results(volume, case.config)]
        assert [model.result_word(result) for result in expected] == [int(line, 16) for line in results]
    if case.name == "gaps":
        assert summary["left_rising_pct"] >= 80
    if case.name == "config_b":
        assert (summary["max_path"], summary["max_sum"]) == (model.PATH_MAX, model.SUM_MAX)


def mismatching_beats(beats, config):
    stream = model.StreamModel(config)
    found = []
    for index, beat in enumerate(beats):
        voided = len(stream.void_pixels)
        stream.push(beat)
        if len(stream.void_pixels) > voided:
            found.append(index)
    return found, stream


def test_tag_error_last_row_case():
    case = next(case for case in scenes.CASES if case.name == "tag_error_last_row")
    config = case.config
    volumes = scenes.case_volumes(case)
    stream = model.run_stream(scenes.case_beats(case), config)

    print("checking that every frame of tag_error_last_row breaks in row H-1 and the stream ends on a frame start")
    assert [pixel.row for pixel in stream.void_pixels] == [config.height - 1] * len(volumes)
    assert [pixel.frame for pixel in stream.void_pixels] == list(range(len(volumes)))
    assert not stream.discarding
    assert (stream.frame, stream.row, stream.column, stream.stripe, stream.chunk) == (len(volumes), 0, 0, 0, 0)

    print("  results of each frame up to its cancelled pixel, then row 0 of the next frame")
    expected = []
    for volume, pixel in zip(volumes, stream.void_pixels):
        expected += frame_results(volume, config)[:results_before(config, pixel.row, pixel.column, pixel.stripe)]
    assert stream.results == expected


def test_tag_error_close_case():
    case = next(case for case in scenes.CASES if case.name == "tag_error_close")
    config = case.config
    volumes = scenes.case_volumes(case)
    found, stream = mismatching_beats(scenes.case_beats(case), config)

    print(f"checking that tag_error_close mismatches on a stripe 1 row end and on the beat after it: beats {found}")
    assert len(found) == 4
    assert [second - first for first, second in zip(found[0::2], found[1::2])] == [1, 1]
    assert stream.void_pixels == [
        model.PixelPosition(0, 1, 1, 2),
        model.PixelPosition(0, 2, 0, 0),
        model.PixelPosition(0, 3, 1, 2),
        model.PixelPosition(1, 0, 0, 0),
    ]

    print("  frame 0 loses the last pixel of rows 1 and 3 and all of row 2, frame 1 loses row 0")
    expected = frame_results(volumes[0], config, 0, 1)[:-1]
    expected += frame_results(volumes[0], config, 3, 3)[:-1]
    expected += frame_results(volumes[1], config, 1, 3)
    assert stream.results == expected
    assert (stream.frame, stream.row, stream.discarding) == (len(volumes), 0, False)


def test_case_sizes_set_register_bits():
    print("checking that the cases set every bit of W and bits 0 to 5 of H, with two frames where H does")
    whole = [case for case in scenes.CASES if not case.drops]
    width_bits = 0
    for case in whole:
        width_bits |= case.config.width
    assert width_bits == 0xFF
    for bit in range(6):
        print(f"  H bit {bit}: " + ", ".join(case.name for case in whole if case.config.height >> bit & 1))
        assert any(case.config.height >> bit & 1 and len(case.scenes) >= 2 for case in whole)


def four_path_sums(volume, config):
    _, costs, _ = model.aggregate_frame(volume, config)
    sums = {}
    for stripe in range(model.STRIPES):
        for row in range(config.height):
            for column in range(config.width):
                paths = [costs[stripe][path][row][column] for path in model.PATHS]
                sums[stripe, row, column] = [sum(values[d] for values in paths) for d in range(model.DISPARITIES)]
    return sums


def runner_up_chunk(sums):
    best = min(sums)
    disparity = sums.index(best)
    if disparity % model.LANES != model.LANES - 1 or disparity == model.DISPARITIES - 1:
        return None
    if not 257 <= best <= 510 or min(sums[disparity + 2:disparity + 9]) != 511:
        return None
    rest = sums[:max(0, disparity - 1)] + sums[disparity + 9:]
    if rest and min(rest) < 512:
        return None
    return disparity // model.LANES + 1


def straddling_sides(sums):
    best = min(sums)
    disparity = sums.index(best)
    sides = set()
    for d, value in enumerate(sums):
        if value >> 9 and not best >> 9 and (value >> 8 & 1) == (best >> 8 & 1) and value & 0xFF <= best & 0xFF:
            sides.add("before" if d < disparity else "after")
    return best >> 8, disparity // model.LANES, sides


def test_sums_case_straddles_512():
    case = next(case for case in scenes.CASES if case.name == "sums")
    volumes = scenes.case_volumes(case)
    assert case.scenes == ("runner_up_511", "sums_across_512")

    print("checking frame 0: minimum on lane 7 of chunk c-1, runner-up 511 in chunk c, the rest 512 and up")
    found = {}
    for sums in four_path_sums(volumes[0], case.config).values():
        chunk = runner_up_chunk(sums)
        if chunk is not None:
            found[chunk] = found.get(chunk, 0) + 1
    print(f"  pixels per chunk c: {dict(sorted(found.items()))}")
    assert all(found.get(chunk, 0) >= 8 for chunk in range(1, model.CHUNKS))

    print("checking frame 1: sums of 512 and up with the minimum's bit 8 and a low byte not above its own")
    seen = {}
    for sums in four_path_sums(volumes[1], case.config).values():
        bit_8, chunk, sides = straddling_sides(sums)
        for side in sides:
            seen.setdefault((bit_8, side), set()).add(chunk)
    for key in sorted(seen):
        print(f"  minimum bit 8 = {key[0]}, such a sum {key[1]} it: minimum in chunks {sorted(seen[key])}")
    for bit_8 in (0, 1):
        for side in ("before", "after"):
            assert len(seen.get((bit_8, side), ())) >= 4


def test_no_unknown_cases():
    print("checking that tests/cases holds exactly the generated cases")
    present = sorted(path.name for path in CASES_DIR.iterdir() if path.is_dir())
    assert present == sorted(case.name for case in scenes.CASES)
