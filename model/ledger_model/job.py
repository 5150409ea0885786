from dataclasses import dataclass, field
from math import ceil

from . import formats, numeric
from .derivative import derive
from .formats import TOKENS


@dataclass
class Job:
    lanes: int
    width: int
    features: int
    psum_base: int
    out_base: int
    dy: list          # dy[t][o], BF16
    down: list        # Wd[j][o], BF16
    gate: list        # Wg[i][j], BF16
    up: list          # Wu[i][j], BF16
    g: list           # g[t][j], BF16
    u: list           # u[t][j], BF16
    table: list       # TABLE[0..255]
    partial: list     # dx[t][i] before the job, FP32
    padding: int = 0  # FP32 value of absent lanes in the initial partial words

    @property
    def passes(self):
        return ceil(self.features / self.lanes)

    @property
    def groups(self):
        return ceil(self.width / self.lanes)

    @property
    def words_per_step(self):
        return formats.words_per_step(self.lanes)

    def pass_features(self, pass_index):
        return range(self.lanes * pass_index, min(self.lanes * (pass_index + 1), self.features))


@dataclass
class Outcome:
    dh: list = field(default_factory=list)
    dg: list = field(default_factory=list)
    du: list = field(default_factory=list)
    sums: list = field(default_factory=list)     # FP32 dx after each pass
    writes: list = field(default_factory=list)   # (pass, address, data) in expected order


def check(job):
    if job.lanes not in range(3, 7):
        raise ValueError(f"LANES {job.lanes} outside 3 to 6")
    if job.width % 8 or not 64 <= job.width <= 16384:
        raise ValueError(f"width {job.width} is not a multiple of 8 from 64 to 16384")
    if not 1 <= job.features <= 65535:
        raise ValueError(f"feature count {job.features} outside 1 to 65535")


def hidden_gradient(dy_row, down_row):
    total = numeric.FP32_NEGATIVE_ZERO
    for gradient, weight in zip(dy_row, down_row):
        total = numeric.add_fp32(total, numeric.mul_bf16_to_fp32(gradient, weight))
    return numeric.fp32_to_bf16(total)


def sweep(start, dg_row, du_row, gate_row, up_row, features):
    total = start
    for feature in features:
        total = numeric.add_fp32(total, numeric.mul_bf16_to_fp32(dg_row[feature], gate_row[feature]))
        total = numeric.add_fp32(total, numeric.mul_bf16_to_fp32(du_row[feature], up_row[feature]))
    return total


def initial_words(job):
    words = formats.partial_words(job.partial, job.lanes, job.width, job.padding)
    return [(address, word) for address, word in zip(partial_addresses(job), words)]


def partial_addresses(job):
    return [formats.partial_address(job.psum_base, token, group, word, job.groups, job.words_per_step)
            for token in range(TOKENS)
            for group in range(job.groups)
            for word in range(job.words_per_step)]


def result_addresses(job):
    return [formats.result_address(job.out_base, pair, group, word, job.groups, job.words_per_step)
            for pair in range(TOKENS // 2)
            for group in range(job.groups)
            for word in range(job.words_per_step)]


def run(job):
    check(job)
    outcome = Outcome()
    features = range(job.features)

    # down reduction and derivative
    outcome.dh = [[hidden_gradient(job.dy[token], job.down[feature]) for feature in features]
                  for token in range(TOKENS)]
    outcome.dg = [[0] * job.features for _ in range(TOKENS)]
    outcome.du = [[0] * job.features for _ in range(TOKENS)]
    for token in range(TOKENS):
        for feature in features:
            steps = derive(job.g[token][feature], job.u[token][feature],
                               outcome.dh[token][feature], job.table)
            outcome.dg[token][feature] = steps.dg
            outcome.du[token][feature] = steps.du

    # column sweeps, pass by pass
    sums = [row[:job.width] for row in job.partial]
    for pass_index in range(job.passes):
        present = job.pass_features(pass_index)
        sums = [[sweep(sums[token][column], outcome.dg[token], outcome.du[token],
                       job.gate[column], job.up[column], present)
                 for column in range(job.width)]
                for token in range(TOKENS)]
        outcome.sums.append(sums)
        if pass_index < job.passes - 1:
            addresses = partial_addresses(job)
            words = formats.partial_words(sums, job.lanes, job.width)
        else:
            addresses = result_addresses(job)
            results = [[numeric.fp32_to_bf16(value) for value in row] for row in sums]
            words = formats.result_words(results, job.lanes, job.width)
        outcome.writes += [(pass_index, address, word) for address, word in zip(addresses, words)]
    return outcome


def stream_words(job):
    streams = [[], [], [], []]
    for pass_index in range(job.passes):
        streams[0] += formats.stream0_words(job.dy, job.width)
        streams[1] += formats.stream1_words(job.down, job.lanes, job.width, job.features, pass_index)
        streams[2] += formats.stream2_words(job.gate, job.up, job.lanes, job.width, job.features, pass_index)
        streams[3] += formats.stream3_words(job.g, job.u, job.lanes, job.features, pass_index)
    return streams
