import random
from functools import reduce
from math import ceil

import pytest

from ledger_model import job as model
from ledger_model.derivative import derive, standard_table
from ledger_model.numeric import add_fp32, fp32_to_bf16, mul_bf16_to_fp32

FP32_NEGATIVE_ZERO = 0x80000000
BF16_ONE = 0x3F80


def random_bf16(rng, low, high, sign=None):
    sign = rng.getrandbits(1) if sign is None else sign
    return sign << 15 | (rng.randint(low, high) + 127) << 7 | rng.getrandbits(7)


def random_job(lanes, width, features, seed, psum_base=0x0100, out_base=0x0800, padding=0):
    rng = random.Random(seed)
    return model.Job(
        lanes=lanes, width=width, features=features, psum_base=psum_base, out_base=out_base,
        dy=[[random_bf16(rng, -3, 0) for _ in range(width)] for _ in range(16)],
        down=[[random_bf16(rng, -5, -2) for _ in range(width)] for _ in range(features)],
        gate=[[random_bf16(rng, -5, -2) for _ in range(features)] for _ in range(width)],
        up=[[random_bf16(rng, -5, -2) for _ in range(features)] for _ in range(width)],
        g=[[random_bf16(rng, -6, 2) for _ in range(features)] for _ in range(16)],
        u=[[random_bf16(rng, -2, 1) for _ in range(features)] for _ in range(16)],
        table=standard_table(),
        partial=[[random_bf16(rng, -3, 1) << 16 | rng.getrandbits(16) for _ in range(width)] for _ in range(16)],
        padding=padding,
    )


def reference_sums(job):
    # direct evaluation of every sum, pass by pass
    features = range(job.features)
    dh = [[fp32_to_bf16(reduce(add_fp32, map(mul_bf16_to_fp32, job.dy[t], job.down[j]), FP32_NEGATIVE_ZERO))
           for j in features] for t in range(16)]
    steps = [[derive(job.g[t][j], job.u[t][j], dh[t][j], job.table) for j in features] for t in range(16)]
    sums = [row[:] for row in job.partial]
    history = []
    for p in range(ceil(job.features / job.lanes)):
        for t in range(16):
            for i in range(job.width):
                for j in range(job.lanes * p, min(job.lanes * p + job.lanes, job.features)):
                    sums[t][i] = add_fp32(sums[t][i], mul_bf16_to_fp32(steps[t][j].dg, job.gate[i][j]))
                    sums[t][i] = add_fp32(sums[t][i], mul_bf16_to_fp32(steps[t][j].du, job.up[i][j]))
        history.append([row[:] for row in sums])
    return dh, history


def expected_writes(job, history):
    groups, words = ceil(job.width / job.lanes), ceil(job.lanes / 4)
    writes = []
    for p, sums in enumerate(history):
        last = p == len(history) - 1
        for r in range(8 if last else 16):
            for q in range(groups):
                for b in range(words):
                    data = 0
                    for m in range(4):
                        lane, column = 4 * b + m, job.lanes * q + 4 * b + m
                        if lane >= job.lanes or column >= job.width:
                            continue
                        if last:
                            data |= fp32_to_bf16(sums[2 * r][column]) << (16 * m)
                            data |= fp32_to_bf16(sums[2 * r + 1][column]) << (16 * (4 + m))
                        else:
                            data |= sums[r][column] << (32 * m)
                    base = job.out_base if last else job.psum_base
                    writes.append((p, (base + (r * groups + q) * words + b) & 0xFFFF, data))
    return writes


@pytest.mark.parametrize("lanes", [3, 4, 5, 6])
@pytest.mark.parametrize("width, features", [(64, "L+1"), (72, "2L+1"), (64, "L")])
def test_job_writes(lanes, width, features):
    features = {"L": lanes, "L+1": lanes + 1, "2L+1": 2 * lanes + 1}[features]
    job = random_job(lanes, width, features, f"job {lanes} {width} {features}",
                     psum_base=0xFFC0, padding=0xFFFFFFFF)
    outcome = model.run(job)
    dh, history = reference_sums(job)
    assert outcome.dh == dh
    assert outcome.sums == history
    assert outcome.writes == expected_writes(job, history)


def test_single_pass_writes_results_only():
    job = random_job(4, 64, 3, "single pass")
    outcome = model.run(job)
    assert len(outcome.writes) == 8 * 16
    assert {address for _, address, _ in outcome.writes} == set(range(0x0800, 0x0880))


def test_down_reduction_starts_from_negative_zero():
    assert model.hidden_gradient([0x8000] * 8, [BF16_ONE] * 8) == 0x8000
    assert model.hidden_gradient([0x0000], [0xBF80]) == 0x8000
    assert model.hidden_gradient([0x0000, 0x3F80], [0x3F80, 0xBF80]) == 0xBF80


def test_down_reduction_order():
    assert model.hidden_gradient([0x4B80, BF16_ONE, 0xCB80], [BF16_ONE] * 3) == 0x0000
    assert model.hidden_gradient([0x4B80, 0xCB80, BF16_ONE], [BF16_ONE] * 3) == BF16_ONE


def test_sweep_adds_gate_before_up():
    start = 0x4B800000
    assert model.sweep(start, [BF16_ONE], [BF16_ONE], [BF16_ONE], [0xCB80], [0]) == 0x00000000
    assert model.sweep(start, [BF16_ONE], [BF16_ONE], [0xCB80], [BF16_ONE], [0]) == 0x3F800000


@pytest.mark.parametrize("lanes", [3, 4, 5, 6])
def test_skipped_term_leaves_negative_zero(lanes):
    job = random_job(lanes, 64, lanes + 1, f"skip {lanes}")

    # positive dg and du for token 0 and -0 weights in column 0 give -0 products only
    job.dy[0] = [BF16_ONE] + [0] * 63
    for j in range(job.features):
        job.down[j][0] &= 0x7FFF
        job.g[0][j] = 0x4100
        job.u[0][j] &= 0x7FFF
    job.gate[0] = [0x8000] * job.features
    job.up[0] = [0x8000] * job.features
    job.partial[0][0] = FP32_NEGATIVE_ZERO

    outcome = model.run(job)
    assert [sums[0][0] for sums in outcome.sums] == [FP32_NEGATIVE_ZERO] * 2
    last = [data for p, address, data in outcome.writes if p == 1 and address == job.out_base]
    assert last[0] & 0xFFFF == 0x8000


@pytest.mark.parametrize("lanes, width, features", [(7, 64, 1), (2, 64, 1), (4, 60, 1), (4, 16392, 1),
                                                    (4, 56, 1), (4, 64, 0), (4, 64, 65536)])
def test_illegal_configuration_is_rejected(lanes, width, features):
    job = random_job(4, 64, 1, "illegal")
    job.lanes, job.width, job.features = lanes, width, features
    with pytest.raises(ValueError):
        model.run(job)
