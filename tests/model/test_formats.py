from math import ceil

import pytest

from ledger_model import formats
from ledger_model.job import Job, stream_words

LANE_COUNTS = [3, 4, 5, 6]


def value(word, position, bits=16):
    return word >> (bits * position) & ((1 << bits) - 1)


def tagged_job(lanes, width, features):
    # every value is distinct and not zero, so a misplaced or missing one shows
    return Job(
        lanes=lanes, width=width, features=features, psum_base=0, out_base=0,
        dy=[[0x1000 | t << 8 | o for o in range(width)] for t in range(16)],
        down=[[0x8000 | j << 8 | o for o in range(width)] for j in range(features)],
        gate=[[0x2000 | i << 5 | j for j in range(features)] for i in range(width)],
        up=[[0xA000 | i << 5 | j for j in range(features)] for i in range(width)],
        g=[[0x4000 | t << 5 | j for j in range(features)] for t in range(16)],
        u=[[0xC000 | t << 5 | j for j in range(features)] for t in range(16)],
        table=[0] * 256, partial=[[0] * width for _ in range(16)],
    )


@pytest.mark.parametrize("lanes", LANE_COUNTS)
@pytest.mark.parametrize("width, extra", [(64, 0), (72, 1), (64, 2)])
def test_stream_words(lanes, width, extra):
    features = 2 * lanes + extra
    job = tagged_job(lanes, width, features)
    streams = stream_words(job)
    passes, groups, words = ceil(features / lanes), ceil(width / lanes), ceil(lanes / 4)
    assert [len(stream) for stream in streams] == [2 * width * passes, width // 2 * words * passes,
                                                   groups * words * features, 16 * words * passes]

    # stream 0: pairs, then token groups of four
    dy_words = iter(streams[0])
    for _ in range(passes):
        for k in range(width // 2):
            for n in range(4):
                word = next(dy_words)
                for m in range(4):
                    assert value(word, 2 * m) == job.dy[4 * n + m][2 * k]
                    assert value(word, 2 * m + 1) == job.dy[4 * n + m][2 * k + 1]

    # stream 1: pairs, then words of four lanes
    down_words = iter(streams[1])
    for p in range(passes):
        for k in range(width // 2):
            for b in range(words):
                word = next(down_words)
                for m in range(4):
                    lane, feature = 4 * b + m, lanes * p + 4 * b + m
                    present = lane < lanes and feature < features
                    assert value(word, 2 * m) == (job.down[feature][2 * k] if present else 0)
                    assert value(word, 2 * m + 1) == (job.down[feature][2 * k + 1] if present else 0)

    # stream 2: column groups, then the features of the pass, then words
    weight_words = iter(streams[2])
    for p in range(passes):
        for q in range(groups):
            for feature in range(lanes * p, min(lanes * p + lanes, features)):
                for b in range(words):
                    word = next(weight_words)
                    for m in range(4):
                        lane, column = 4 * b + m, lanes * q + 4 * b + m
                        present = lane < lanes and column < width
                        assert value(word, 2 * m) == (job.gate[column][feature] if present else 0)
                        assert value(word, 2 * m + 1) == (job.up[column][feature] if present else 0)

    # stream 3: tokens, then words, g in the low half and u in the high half
    pre_words = iter(streams[3])
    for p in range(passes):
        for t in range(16):
            for b in range(words):
                word = next(pre_words)
                for m in range(4):
                    lane, feature = 4 * b + m, lanes * p + 4 * b + m
                    present = lane < lanes and feature < features
                    assert value(word, m) == (job.g[t][feature] if present else 0)
                    assert value(word, 4 + m) == (job.u[t][feature] if present else 0)


@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_partial_and_result_words(lanes):
    width = 64
    groups, words = ceil(width / lanes), ceil(lanes / 4)
    partials = [[0x10000 * t + i + 1 for i in range(width)] for t in range(16)]
    results = [[0x100 * t + i + 1 for i in range(width)] for t in range(16)]

    packed = formats.partial_words(partials, lanes, width, padding=0xFFFFFFFF)
    assert len(packed) == 16 * groups * words
    for t in range(16):
        for q in range(groups):
            for b in range(words):
                word = packed[(t * groups + q) * words + b]
                for m in range(4):
                    lane, column = 4 * b + m, lanes * q + 4 * b + m
                    expected = partials[t][column] if lane < lanes and column < width else 0xFFFFFFFF
                    assert value(word, m, 32) == expected

    packed = formats.result_words(results, lanes, width)
    assert len(packed) == 8 * groups * words
    for r in range(8):
        for q in range(groups):
            for b in range(words):
                word = packed[(r * groups + q) * words + b]
                for m in range(4):
                    lane, column = 4 * b + m, lanes * q + 4 * b + m
                    present = lane < lanes and column < width
                    assert value(word, m) == (results[2 * r][column] if present else 0)
                    assert value(word, 4 + m) == (results[2 * r + 1][column] if present else 0)


def test_addresses_wrap():
    assert formats.partial_address(0xFFF0, 0, 0, 0, 16, 1) == 0xFFF0
    assert formats.partial_address(0xFFF0, 1, 0, 0, 16, 1) == 0x0000
    assert formats.partial_address(0x0100, 2, 3, 1, 13, 2) == 0x0100 + (2 * 13 + 3) * 2 + 1
    assert formats.result_address(0xFFFF, 7, 10, 1, 11, 2) == (0xFFFF + (7 * 11 + 10) * 2 + 1) & 0xFFFF
