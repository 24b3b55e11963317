# Reference model tests

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mctf_model as model

KERNEL = (1, 4, 6, 4, 1)


# Direct double sums, kept apart from the model

def direct_reduce(plane):
    height, width = len(plane), len(plane[0])
    result = []
    for i in range(height // 2):
        row = []
        for j in range(width // 2):
            total = 0
            for a in range(5):
                for b in range(5):
                    y = model.reflect(2 * i + a - 2, height)
                    x = model.reflect(2 * j + b - 2, width)
                    total += KERNEL[a] * KERNEL[b] * plane[y][x]
            row.append((total + 128) >> 8)
        result.append(row)
    return result


def direct_expand(plane):
    height, width = len(plane), len(plane[0])
    result = []
    for r in range(2 * height):
        row = []
        for c in range(2 * width):
            total = 0
            for p in range(-2, height + 2):
                for q in range(-2, width + 2):
                    a = r - 2 * p + 2
                    b = c - 2 * q + 2
                    if 0 <= a <= 4 and 0 <= b <= 4:
                        total += KERNEL[a] * KERNEL[b] * plane[model.reflect(p, height)][model.reflect(q, width)]
            row.append((total + 32) >> 6)
        result.append(row)
    return result


def random_plane(rng, width, height, low, high):
    return [[rng.randint(low, high) for _ in range(width)] for _ in range(height)]


def zeros(width, height):
    return [[0] * width for _ in range(height)]


# REDUCE

def test_reduce_matches_direct_sum():
    rng = random.Random(11)
    for width, height in ((32, 32), (16, 32), (8, 16)):
        plane = random_plane(rng, width, height, 0, 1023)
        assert model.reduce_plane(plane) == direct_reduce(plane)


def test_reduce_rounds_half_up():
    # Weights 36, 24, 16 and 16 make a sum of exactly 128 at output (1, 1)
    plane = zeros(8, 8)
    plane[2][2] = 2
    plane[2][3] = 1
    plane[3][3] = 1
    plane[1][3] = 1
    assert model.reduce_plane(plane)[1][1] == 1

    plane[2][2] = 0
    plane[2][1] = 2
    assert model.reduce_plane(plane)[1][1] == 0


def test_reduce_reflects_without_repeating_the_edge():
    # Whole-sample symmetric extension: column -1 is column 1, never column 0
    plane = zeros(8, 8)
    for row in plane:
        row[1] = 256
    assert model.reduce_plane(plane)[0][0] == (2 * 4 * 16 * 256 + 128) >> 8


# EXPAND

def test_expand_matches_direct_sum():
    rng = random.Random(12)
    for width, height in ((8, 8), (4, 8), (16, 16)):
        plane = random_plane(rng, width, height, -2048, 2047)
        assert model.expand_plane(plane) == direct_expand(plane)


def test_expand_rounds_half_up_for_negative_values():
    # An odd-odd output sees the single sample with weight 16: sum 16 x value
    cases = {2: 1, -2: 0, -6: -1, -7: -2, 6: 2}
    for value, expected in cases.items():
        plane = zeros(4, 4)
        plane[1][1] = value
        assert model.expand_plane(plane)[3][3] == expected, value


# Pyramid and chroma components

def tile_planes(rng):
    luma = random_plane(rng, 32, 32, 0, 1023)
    chroma = random_plane(rng, 32, 32, 0, 1023)
    return luma, chroma


def test_chroma_components_do_not_leak():
    cb, cr = 1000, 3
    chroma = [[cb if x % 2 == 0 else cr for x in range(32)] for _ in range(32)]
    luma = zeros(32, 32)
    pyramid = model.Pyramid(luma, chroma)
    for level in (1, 2):
        for row in pyramid.gaussian[level][1]:
            assert row[0::2] == [cb] * (len(row) // 2)
            assert row[1::2] == [cr] * (len(row) // 2)
    for level in (0, 1):
        assert all(value == 0 for row in pyramid.band[level][1] for value in row)


def test_chroma_pyramid_filters_each_component_alone():
    rng = random.Random(13)
    luma, chroma = tile_planes(rng)
    pyramid = model.Pyramid(luma, chroma)
    components = model.split_components(chroma)
    for component in range(2):
        level1 = direct_reduce(components[component])
        level2 = direct_reduce(level1)
        assert model.split_components(pyramid.gaussian[1][1])[component] == level1
        assert model.split_components(pyramid.gaussian[2][1])[component] == level2
        band1 = [[a - b for a, b in zip(ra, rb)] for ra, rb in zip(level1, direct_expand(level2))]
        assert model.split_components(pyramid.band[1][1])[component] == band1


def test_bypass_round_trip_is_exact():
    rng = random.Random(14)
    for trial in range(4):
        luma, chroma = tile_planes(rng)
        if trial == 1:
            luma = [[1023 if (x // 4 + y // 4) % 2 else 0 for x in range(32)] for y in range(32)]
            chroma = [[0 if x % 2 else 1023 for x in range(32)] for y in range(32)]
        pyramid = model.Pyramid(luma, chroma)
        out_luma, out_chroma = model.synthesize_tile(pyramid.band)
        assert out_luma == luma
        assert out_chroma == chroma


# Synthesis saturation and clamping

def direct_synthesis(new0, new1, new2, saturate):
    level1 = [[a + b for a, b in zip(ra, rb)] for ra, rb in zip(new1, direct_expand(new2))]
    if saturate:
        level1 = [[min(2047, max(-2048, value)) for value in row] for row in level1]
    level0 = [[a + b for a, b in zip(ra, rb)] for ra, rb in zip(new0, direct_expand(level1))]
    return [[min(1023, max(0, value)) for value in row] for row in level0]


def test_synthesis_saturates_level_one_and_clamps_output():
    rng = random.Random(20)
    for sign in (1, -1):
        new2 = zeros(8, 8)
        new1 = zeros(16, 16)
        new2[2][2] = 2047 * sign
        new1[4][4] = 2047 * sign
        new0 = [[rng.randint(-600, 600) - 1100 * sign for _ in range(32)] for _ in range(32)]
        expected = direct_synthesis(new0, new1, new2, True)
        assert expected != direct_synthesis(new0, new1, new2, False)
        assert model.synthesize_plane(new0, new1, new2) == expected
    new0 = random_plane(rng, 32, 32, -2048, 2047)
    out = model.synthesize_plane(new0, zeros(16, 16), zeros(8, 8))
    assert out == [[min(1023, max(0, value)) for value in row] for row in new0]


# Interpolation

def test_interpolation_weights_and_rounding():
    region = [[0, 1], [0, 0]]
    assert model.interpolate_plane(region, 1, 1, 2, 0) == [[1]]
    region = [[0, -1], [0, 0]]
    assert model.interpolate_plane(region, 1, 1, 2, 0) == [[0]]
    region = [[0, 0], [-3, 0]]
    # (12 x -3 + 8) >> 4 = -28 >> 4 = -2
    assert model.interpolate_plane(region, 1, 1, 0, 3) == [[-2]]
    region = [[16, 32], [48, 64]]
    # Weights 9, 3, 3, 1 at fraction (1, 1)
    assert model.interpolate_plane(region, 1, 1, 1, 1) == [[(9 * 16 + 3 * 32 + 3 * 48 + 64 + 8) >> 4]]


def test_quarter_positions_round_half_up():
    assert model.quarter_position(1, 0, 2, 1) == (1, 0)
    assert model.quarter_position(-1, 0, 2, 1) == (0, 0)
    assert model.quarter_position(-3, -3, 2, 0) == (-3, -3)
    assert model.quarter_position(-5, 3, 1, 0) == (-10, 6)
    assert model.quarter_position(-5, 3, 1, 1) == (-5, 6)
    assert model.quarter_position(-5, 3, 0, 1) == (-10, 12)
    assert model.quarter_position(7, -7, 0, 0) == (28, -28)


# Blend

def test_blend_index_rounds_half_up():
    gate = [0] * 32
    gate[1] = 128
    # |d| x 32 + 32 = 64, so index 1 and weight 128
    assert model.blend_sample(101, 100, 32, gate) == 101
    assert model.blend_sample(99, 100, 32, gate) == 100
    gate[1] = 0
    gate[0] = 255
    assert model.blend_sample(101, 100, 31, gate) == 101


def test_blend_weight_product_rounds_half_up():
    gate = [128] * 32
    assert model.blend_sample(1, 0, 0, gate) == 1
    assert model.blend_sample(-1, 0, 0, gate) == 0
    assert model.blend_sample(-3, 0, 0, gate) == -1
    gate = [64] * 32
    # (64 x -6 + 128) >> 8 = -256 >> 8 = -1
    assert model.blend_sample(-6, 0, 0, gate) == -1


def test_blend_index_limit_and_table_lookup():
    gate = list(range(32))
    assert model.blend_sample(1023, -2048, 255, gate) == -2048 + ((31 * 3071 + 128) >> 8)
    gate = [0] * 32
    gate[5] = 200
    # |d| = 10, n = 32: (320 + 32) >> 6 = 5
    assert model.blend_sample(10, 0, 32, gate) == (200 * 10 + 128) >> 8


def test_blend_saturates_beyond_twelve_bits():
    gate = [255] * 32
    assert model.blend_sample(3000, 2047, 255, gate) == 2047
    assert model.blend_sample(-3000, -2048, 255, gate) == -2048


def test_blend_stays_between_prediction_and_input():
    rng = random.Random(15)
    for _ in range(2000):
        current = rng.randint(-1023, 1023)
        prediction = rng.randint(-2048, 2047)
        gate = [rng.randint(0, 255) for _ in range(32)]
        out = model.blend_sample(current, prediction, rng.randint(0, 255), gate)
        assert min(current, prediction) <= out <= max(current, prediction)


# Motion search

def test_tie_rule_order():
    candidates = [(10, 1, 0), (10, 0, -1), (10, -1, 0), (10, 0, 1), (12, 0, 0)]
    assert model.select_candidate(candidates) == (10, 0, -1)
    candidates = [(10, 1, 0), (10, -1, 0), (10, 1, 1)]
    assert model.select_candidate(candidates) == (10, -1, 0)
    candidates = [(10, 2, 0), (10, 1, -1), (9, 3, 3)]
    assert model.select_candidate(candidates) == (9, 3, 3)
    candidates = [(10, 2, 0), (10, 1, -1), (10, 0, 2)]
    assert model.select_candidate(candidates) == (10, 1, -1)


def test_refine_tie_cases():
    block = [[5]]
    assert model.refine_search(block, [[9, 5, 9], [5, 9, 5], [9, 5, 9]])[1:] == (0, -1)
    assert model.refine_search(block, [[9, 9, 9], [5, 9, 5], [9, 9, 9]])[1:] == (-1, 0)
    assert model.refine_search(block, [[5, 9, 5], [9, 9, 9], [5, 9, 5]])[1:] == (-1, -1)
    assert model.refine_search(block, [[5, 5, 5], [5, 5, 5], [5, 5, 5]])[1:] == (0, 0)


def test_coarse_search_finds_shift_at_every_size():
    rng = random.Random(16)
    for sad_elems in (8, 16, 24):
        window = random_plane(rng, sad_elems + 7, 14, 0, 1023)
        half = sad_elems // 2
        for dx, dy in ((-half, -3), (half - 1, 3), (0, 0), (1, -2)):
            block = [row[dx + half:dx + half + 8] for row in window[dy + 3:dy + 11]]
            assert model.coarse_search(block, window, sad_elems) == (0, dx, dy)


def test_w2_window_follows_sad_elems():
    tile = model.Tile(0, model.Configuration(), 3, 1, 0, 0)
    for sad_elems in (8, 16, 24):
        assert tile.w2_rectangle(sad_elems) == (2, 24 - sad_elems // 2, 5, sad_elems + 7, 14)
        # W2 must fit in u_lvl2 between word 60 and the L2 luma region at word 147
        words = model.pack_history_words([0] * (sad_elems + 7) * 14, 64)
        assert len(words) <= 147 - 60


# Noise history with the tile's own levels planted where each search must find them
def planted_history(rng, sad_elems, tile, pyramid, coarse, step):
    block = model.BlockModel(sad_elems)
    for level in range(3):
        width, height = 256 >> level, 64 >> level
        low, high = (0, 1023) if level == 2 else (-2048, 2047)
        noise = [rng.randint(low, high) for _ in range(width * height)]
        block.history.write(1, (level, 0, 0, width, height), noise, 8, 2)

    vector = coarse
    planted = pyramid.gaussian[2][0]
    for level in (2, 1, 0):
        if level < 2:
            vector = (2 * vector[0] + step[0], 2 * vector[1] + step[1])
            planted = pyramid.band[level][0]
        size = 32 >> level
        rectangle = (level, size * tile.tx + vector[0], size * tile.ty + vector[1], size, size)
        block.history.write(1, rectangle, model.flatten(planted), 8, 2)
    return block, vector


def test_vector_range_follows_sad_elems():
    rng = random.Random(21)
    for sad_elems in (8, 16, 24):
        horizontal, vertical = model.vector_range(sad_elems)
        assert horizontal == (-2 * sad_elems - 3, 2 * sad_elems - 1)
        assert vertical == (-15, 15)

        # Coarse vectors at the ends, then one refine step at each finer level
        half = sad_elems // 2
        cases = [
            (2, 0, (half - 1, 3), (1, 1), (horizontal[1], vertical[1])),
            (5, 1, (-half, -3), (-1, -1), (horizontal[0], vertical[0])),
            (6, 0, (-half, 0), (-1, 1), (horizontal[0], 3)),
        ]
        for tx, ty, coarse, step, expected in cases:
            tile = model.Tile(0, model.Configuration(), tx, ty, 0, 0)
            luma = random_plane(rng, 32, 32, 0, 1023)
            tile.beats = [value | (512 << 16) for row in luma for value in row]
            pyramid = model.Pyramid(luma, [[512] * 32 for _ in range(32)])
            block, planted = planted_history(rng, sad_elems, tile, pyramid, coarse, step)
            assert planted == expected

            block.process(tile, [])
            assert tile.vectors["v2"] == coarse, (sad_elems, tx, ty)
            assert tile.vectors["v0"] == expected, (sad_elems, tx, ty)
            rectangles = model.decode_header(tile.requests[model.KIND_W2])["rectangles"]
            assert rectangles == [tile.w2_rectangle(sad_elems)]


def test_coarse_search_tie_prefers_short_vector():
    block = [[100] * 8 for _ in range(8)]
    window = [[100] * 23 for _ in range(14)]
    assert model.coarse_search(block, window, 16) == (0, 0, 0)
    window = [[100 if x >= 10 else 0 for x in range(23)] for _ in range(14)]
    # Candidates from dx = 2 up match exactly; dy = 0 comes first by the tie rule
    assert model.coarse_search(block, window, 16) == (0, 2, 0)


# History link formats

def test_request_rectangles_of_a_known_tile():
    config = model.Configuration()
    tile = model.Tile(0, config, 3, 1, 1, 0)
    assert tile.tile_index == 11
    assert tile.w2_rectangle(16) == (2, 16, 5, 23, 14)
    assert tile.w2_rectangle(24) == (2, 12, 5, 31, 14)
    assert tile.region_rectangles(-5, 3) == [
        (2, 22, 8, 9, 9),
        (6, 11, 8, 5, 9),
        (1, 45, 17, 17, 17),
        (5, 22, 17, 9, 17),
        (4, 45, 35, 17, 33),
    ]


def test_header_bit_positions():
    word = model.header_word(1, model.KIND_W2, 11, 8, 2, [(2, -8, -3, 23, 14)])
    assert word & 1 == 1
    assert (word >> 1) & 7 == 0
    assert (word >> 4) & 15 == 1
    assert (word >> 8) & 0xFFFF == 11
    assert (word >> 24) & 0x7F == 8
    assert (word >> 32) & 0x7F == 2
    assert (word >> 39) & 0x1FF == 0
    assert (word >> 48) & 7 == 2
    assert (word >> 51) & 0x1FFF == 0x1FF8
    assert (word >> 64) & 0x1FFF == 0x1FFD
    assert (word >> 77) & 63 == 23
    assert (word >> 83) & 63 == 14
    assert word >> 89 == 0

    rectangles = [(2, 1, 2, 9, 9), (6, 3, 4, 5, 9), (1, 5, 6, 17, 17), (5, 7, 8, 9, 17), (4, 9, 10, 17, 33)]
    word = model.header_word(0, model.KIND_REGIONS, 300, 127, 127, rectangles)
    assert (word >> (48 + 41 * 4)) & 7 == 4
    assert (word >> (48 + 41 * 4 + 35)) & 63 == 33
    assert word >> 253 == 0
    assert model.decode_header(word)["rectangles"] == rectangles


def test_beats_hold_twenty_one_samples():
    samples = list(range(-10, 12)) + [2047, -2048]
    beats = model.pack_beats(samples)
    assert len(beats) == 2
    assert model.unpack_beat(beats[0]) == samples[:21]
    assert model.unpack_beat(beats[1]) == samples[21:] + [0] * 18
    assert all(beat >> 252 == 0 for beat in beats)
    assert (beats[0] >> 12) & 0xFFF == 0xFF7


def test_memory_word_packing():
    samples = list(range(64))
    words = model.pack_current_words(samples, 128)
    assert len(words) == 5
    assert words[0] & 0x3FF == 0
    assert (words[0] >> 10) & 0x3FF == 1
    # Sample 12 straddles words 0 and 1: bits 120 to 129
    assert ((words[0] >> 120) | ((words[1] & 3) << 8)) == 12
    assert len(model.pack_current_words(samples, 64)) == 10
    words = model.pack_history_words([-1] * 7, 64)
    assert words == [(1 << 60) - 1, (1 << 24) - 1]


def test_configuration_record_layout():
    config = model.Configuration()
    record = config.record()
    assert (record >> 305) & 1 == 1
    assert (record >> 304) & 1 == 0
    assert (record >> 306) & 0x7F == 2
    assert (record >> 313) & 0x7F == 8
    config.write(0x0B, 0x1A5)
    config.write(0x3F, 0x77)
    config.write(0x02, 2)
    config.write(0x10, 9)
    record = config.record()
    assert (record >> (256 + 8 * 3)) & 0xFF == 0xA5
    assert (record >> (8 * 31)) & 0xFF == 0x77
    assert (record >> 304) & 3 == 1
    assert record >> 320 == 0


# DMA frames

def test_frame_edge_clamping_per_component():
    frames = model.HistoryFrames()
    frames.allocate(8, 2)
    cb = frames.frames[1][(2, 1)]
    cr = frames.frames[1][(2, 2)]
    for y in range(len(cb)):
        for x in range(len(cb[0])):
            cb[y][x] = 100 + x + 40 * y
            cr[y][x] = -100 - x - 40 * y
    samples = frames.read(1, (6, -2, -1, 3, 2), 8, 2)
    # Columns -2, -1, 0 clamp to 0; rows -1, 0 clamp to 0
    assert samples == [100, -100] * 3 * 2
    samples = frames.read(1, (6, 31, 15, 2, 2), 8, 2)
    assert samples == [131 + 600, -131 - 600] * 4
    luma = frames.frames[0][(0, 0)]
    luma[63][255] = 7
    assert frames.read(0, (0, 250, 60, 10, 10), 8, 2)[-1] == 7


def test_write_back_lands_at_the_band_position():
    frames = model.HistoryFrames()
    rectangle = model.tile_band_rectangle(1, 1, 5, 1)
    assert rectangle == (5, 40, 16, 8, 16)
    samples = list(range(2 * 8 * 16))
    frames.write(0, rectangle, samples, 8, 2)
    assert frames.frames[0][(1, 1)][16][40] == 0
    assert frames.frames[0][(1, 2)][16][40] == 1
    assert frames.frames[0][(1, 2)][31][47] == 255


# Tile pipeline

def tile_beats(rng, frame_start):
    beats = []
    for n in range(1024):
        data = rng.randint(0, 1023) | (rng.randint(0, 1023) << 16)
        beats.append(("beat", 2 if (frame_start and n == 0) else 0, 1 if n == 1023 else 0, data))
    return beats


def test_positions_parity_and_discard_after_reset():
    rng = random.Random(17)
    program = tile_beats(rng, False)[:300]
    program += model.configuration_beats([(0x00, 9), (0x01, 2)])
    program += tile_beats(rng, False)[:200]
    for number in range(20):
        program += tile_beats(rng, number in (0, 18))
    segment = model.BlockModel().parse(program)[0]
    positions = [(tile.tx, tile.ty, tile.parity, tile.frame_start) for tile in segment.tiles]
    assert len(positions) == 20
    assert positions[0] == (0, 0, 0, 1)
    assert positions[9] == (0, 1, 0, 0)
    assert positions[17] == (8, 1, 0, 0)
    assert positions[18] == (0, 0, 1, 1)
    assert positions[19] == (1, 0, 1, 0)
    assert segment.tiles[17].tile_index == 17


def test_configuration_applies_from_the_next_tile():
    rng = random.Random(18)
    program = model.configuration_beats([(0x02, 0), (0x08, 20)])
    program += tile_beats(rng, True)
    program += model.configuration_beats([(0x08, 40)])
    program += tile_beats(rng, False)
    segment = model.BlockModel().parse(program)[0]
    assert [tile.config.inverse_noise[0] for tile in segment.tiles] == [20, 40]
    assert segment.tiles[0].config.bypass == 0


def test_request_order_at_full_rate():
    elements = [["tile", n, 1024, True] for n in range(4)]
    order = [(model.KIND_NAMES[kind], tile) for _, _, kind, tile in model.RequestTimeline(elements, 128).events]
    assert order == [
        ("W2", 0),
        ("W1", 0), ("W2", 1), ("W0", 0),
        ("regions", 0), ("W1", 1), ("W2", 2), ("W0", 1),
        ("regions", 1), ("W1", 2), ("W2", 3), ("W0", 2),
        ("regions", 2), ("W1", 3), ("W0", 3),
        ("regions", 3),
    ]


def test_request_order_refuses_a_close_arrival():
    elements = [["tile", 0, 1024, True], ("time", 1130), ["tile", 1, 1024, True]]
    try:
        model.RequestTimeline(elements, 128)
    except ValueError:
        return
    raise AssertionError("an arrival next to an advance was accepted")


def test_bypass_segment_returns_the_input():
    rng = random.Random(19)
    program = []
    for number in range(16):
        program += tile_beats(rng, number == 0)
    result = model.BlockModel().simulate(program)[0]
    sent = [item[3] for item in program]
    assert [word & 0xFFFFFFFF for word in result["out"]] == sent
    assert len(result["write_back"]) == 16 * (6 + 4 + 4 + 13 + 13 + 49 + 49)
    assert len(result["requests"]) == 16 * 4



# Chroma bypass (register 0x02 bit 2)

def test_chroma_bypass_register_bit():
    config = model.Configuration()
    assert config.chroma_bypass == 0
    config.write(0x02, 6)
    assert (config.bypass, config.history_valid, config.chroma_bypass) == (0, 1, 1)
    record = config.record()
    assert (record >> 320) & 1 == 1
    assert (record >> 304) & 3 == 1
    assert record >> 321 == 0
    assert config.copy().chroma_bypass == 1
    config.write(0x02, 2)
    assert config.chroma_bypass == 0
    assert config.record() >> 320 == 0


def filtered_program(rng, values, noise=24, weight=96):
    program = model.configuration_beats(
        [(0x08 + n, noise) for n in range(6)] + [(0x20 + n, weight + 4 * n) for n in range(32)])
    for number, value in enumerate(values):
        if value is not None:
            program += model.configuration_beats([(0x02, value)])
        program += tile_beats(rng, number == 0)
    return program


def simulate(values, seed=21):
    return model.BlockModel().simulate(filtered_program(random.Random(seed), values))[0]


def luma_of(words):
    return [word & 0x3FF for word in words]


def chroma_of(words):
    return [(word >> 16) & 0x3FF for word in words]


def test_chroma_bypass_passes_chroma_and_blends_luma():
    filtered = simulate([2, None])
    passed = simulate([6, None])
    sent = [beat & 0xFFFFFFFF for tile in passed["segment"].tiles for beat in tile.beats]
    assert chroma_of(passed["out"]) == chroma_of(sent)
    assert chroma_of(filtered["out"]) != chroma_of(sent)
    assert luma_of(passed["out"]) == luma_of(filtered["out"])
    assert luma_of(filtered["out"]) != luma_of(sent)
    assert passed["requests"] == filtered["requests"]

    # Write-back: luma bands as filtered, chroma bands the tile's current bands
    expected = []
    position = 0
    for tile in passed["segment"].tiles:
        luma = reshape_tile([beat & 0x3FF for beat in tile.beats])
        chroma = reshape_tile([(beat >> 16) & 0x3FF for beat in tile.beats])
        pyramid = model.Pyramid(luma, chroma)
        for level in (2, 1, 0):
            for chroma_band in (0, 1):
                beats = model.pack_beats(model.flatten(pyramid.band[level][chroma_band]))
                count = len(beats)
                expected.append(filtered["write_back"][position])
                if chroma_band:
                    expected += [(1 if n == count - 1 else 0, beat) for n, beat in enumerate(beats)]
                else:
                    expected += filtered["write_back"][position + 1:position + 1 + count]
                position += 1 + count
    assert position == len(filtered["write_back"])
    assert passed["write_back"] == expected
    assert passed["write_back"] != filtered["write_back"]


def reshape_tile(samples):
    return [samples[32 * row:32 * (row + 1)] for row in range(32)]


def test_chroma_bypass_without_filtering_changes_nothing():
    # History not valid, bypass set, and both
    for value in (0, 1, 3):
        plain = simulate([value, None], seed=22)
        marked = simulate([value | 4, None], seed=22)
        assert marked["out"] == plain["out"]
        assert marked["write_back"] == plain["write_back"]
        assert marked["requests"] == plain["requests"]
        sent = [beat & 0xFFFFFFFF for tile in marked["segment"].tiles for beat in tile.beats]
        assert [word & 0xFFFFFFFF for word in marked["out"]] == sent


def test_chroma_bypass_applies_from_the_next_tile():
    result = simulate([2, 6, 2, 6], seed=23)
    tiles = result["segment"].tiles
    assert [tile.config.chroma_bypass for tile in tiles] == [0, 1, 0, 1]
    for tile in tiles:
        same = chroma_of(tile.output) == chroma_of([beat & 0xFFFFFFFF for beat in tile.beats])
        assert same == bool(tile.config.chroma_bypass)


def test_chroma_bypass_returns_to_zero_at_reset():
    rng = random.Random(24)
    program = filtered_program(rng, [6])
    program.append(("reset", 1, model.RESET_AT_ONCE))
    program += model.configuration_beats([(0x02, 2)])
    program += tile_beats(rng, True)
    segments = model.BlockModel().parse(program)
    assert segments[0].tiles[0].config.chroma_bypass == 1
    assert segments[1].tiles[0].config.chroma_bypass == 0


if __name__ == "__main__":
    passed = 0
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("PASS", name)
                passed += 1
            except Exception as error:
                print("FAIL", name, repr(error))
                failed += 1
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)
