from math import ceil

TOKENS = 16
ADDRESS_MASK = 0xFFFF


def words_per_step(lanes):
    return ceil(lanes / 4)


def pack(values, bits):
    word = 0
    for position, value in enumerate(values):
        word |= value << (bits * position)
    return word


def partial_address(base, token, group, word, groups, words):
    return (base + (token * groups + group) * words + word) & ADDRESS_MASK


def result_address(base, pair, group, word, groups, words):
    return (base + (pair * groups + group) * words + word) & ADDRESS_MASK


def lane_slots(lanes, word):
    # (slot m, lane l) of the lanes present in word b
    return [(m, 4 * word + m) for m in range(4) if 4 * word + m < lanes]


def stream0_words(dy, width):
    words = []
    for pair in range(width // 2):
        for token_group in range(4):
            values = []
            for m in range(4):
                token = 4 * token_group + m
                values += [dy[token][2 * pair], dy[token][2 * pair + 1]]
            words.append(pack(values, 16))
    return words


def stream1_words(down, lanes, width, features, pass_index):
    words = []
    for pair in range(width // 2):
        for word in range(words_per_step(lanes)):
            values = [0] * 8
            for m, lane in lane_slots(lanes, word):
                feature = lanes * pass_index + lane
                if feature < features:
                    values[2 * m] = down[feature][2 * pair]
                    values[2 * m + 1] = down[feature][2 * pair + 1]
            words.append(pack(values, 16))
    return words


def stream2_words(gate, up, lanes, width, features, pass_index):
    words = []
    groups = ceil(width / lanes)
    for group in range(groups):
        for feature in range(lanes * pass_index, min(lanes * (pass_index + 1), features)):
            for word in range(words_per_step(lanes)):
                values = [0] * 8
                for m, lane in lane_slots(lanes, word):
                    column = lanes * group + lane
                    if column < width:
                        values[2 * m] = gate[column][feature]
                        values[2 * m + 1] = up[column][feature]
                words.append(pack(values, 16))
    return words


def stream3_words(g, u, lanes, features, pass_index):
    words = []
    for token in range(TOKENS):
        for word in range(words_per_step(lanes)):
            values = [0] * 8
            for m, lane in lane_slots(lanes, word):
                feature = lanes * pass_index + lane
                if feature < features:
                    values[m] = g[token][feature]
                    values[4 + m] = u[token][feature]
            words.append(pack(values, 16))
    return words


def partial_words(values, lanes, width, padding=0):
    # values[t][i] in FP32, one word per (token, group, word) in address order
    words = []
    for token in range(TOKENS):
        for group in range(ceil(width / lanes)):
            for word in range(words_per_step(lanes)):
                slots = [padding] * 4
                for m, lane in lane_slots(lanes, word):
                    column = lanes * group + lane
                    if column < width:
                        slots[m] = values[token][column]
                words.append(pack(slots, 32))
    return words


def result_words(values, lanes, width):
    # values[t][i] in BF16, one word per (token pair, group, word) in address order
    words = []
    for pair in range(TOKENS // 2):
        for group in range(ceil(width / lanes)):
            for word in range(words_per_step(lanes)):
                slots = [0] * 8
                for m, lane in lane_slots(lanes, word):
                    column = lanes * group + lane
                    if column < width:
                        slots[m] = values[2 * pair][column]
                        slots[4 + m] = values[2 * pair + 1][column]
                words.append(pack(slots, 16))
    return words
