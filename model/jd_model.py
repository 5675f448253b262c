SPREAD = 16
SYMBOLS = 22
TAPS = 31
USERS = 8
BANKS = 5
RING_SLOTS = 7
RING_WORDS = 16
RECIPROCAL_BASE = 112
ROW_BASE = 183
STATUS_MAX = 65535

# OPERATORS


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high)


def rnd(value, amount):
    if amount == 0:
        return value
    half = 1 << (amount - 1)
    if value < 0:
        return -((-value + half) >> amount)
    return (value + half) >> amount


def shift(value, amount):
    if amount >= 0:
        return value << amount
    return rnd(value, -amount)


def clamp16(value):
    clamped = sat(value, 16)
    return clamped, int(clamped != value)


# MAC LANE

def accumulate(initial, terms, conjugate=False, subtract=True):
    """Terms are (a, b) pairs of complex tuples, each product a * b or conj(a) * b."""
    high = (1 << 39) - 1
    low = -(1 << 39)
    acc_re, acc_im = initial
    for (a_re, a_im), (b_re, b_im) in terms:
        if conjugate:
            p_re = a_re * b_re + a_im * b_im
            p_im = a_re * b_im - a_im * b_re
        else:
            p_re = a_re * b_re - a_im * b_im
            p_im = a_re * b_im + a_im * b_re
        if subtract:
            acc_re -= p_re
            acc_im -= p_im
        else:
            acc_re += p_re
            acc_im += p_im
        acc_re = low if acc_re < low else high if acc_re > high else acc_re
        acc_im = low if acc_im < low else high if acc_im > high else acc_im
    return acc_re, acc_im


def finish(acc, amount):
    re, clamped_re = clamp16(rnd(acc[0], amount))
    im, clamped_im = clamp16(rnd(acc[1], amount))
    return (re, im), clamped_re + clamped_im


def lane_accumulate(initial, terms, amount, conjugate=False, subtract=True):
    return finish(accumulate(initial, terms, conjugate, subtract), amount)


def lane_scale(value, y1, amount):
    return finish((value[0] * y1, value[1] * y1), amount)


# PIVOT RECIPROCAL

def seed_table():
    return [min(32767, ((1 << 30) // (16384 + 256 * idx + 128) + 1) // 2) for idx in range(64)]


SEED = seed_table()


def reciprocal(pivot):
    raised = pivot <= 0
    if raised:
        pivot = 1
    n = 15 - pivot.bit_length()
    normalized = pivot << n
    y0 = SEED[(normalized >> 8) & 63]
    errs = ((1 << 30) - normalized * y0) >> 14
    y1 = min(32767, (y0 * errs + (1 << 14)) >> 15)
    return y1, 16 - n, raised


# BAND SHAPE

def colstart(i, K):
    return max(0, (i // K - 1) * K)


def last_row(j, K):
    return min(SYMBOLS * K - 1, (j // K + 2) * K - 1)


def bank_highest(K):
    rows = SYMBOLS * K
    highest = [-1] * BANKS
    next_word = [ROW_BASE] * BANKS
    for i in range(rows):
        bank = i % BANKS
        q = i // BANKS
        length = i - colstart(i, K)
        words = (length + 1) // 2
        top = RECIPROCAL_BASE + q
        if words:
            top = max(top, RING_WORDS * (q % RING_SLOTS) + words - 1, next_word[bank] + words - 1)
        highest[bank] = max(highest[bank], top)
        next_word[bank] += words
    return highest


# GRAM FORMATION

def form_gram(taps, variances, user_map, K, counts):
    diagonal = []
    for a in range(K):
        acc = accumulate((variances[user_map[a]], 0), zip(taps[a], taps[a]), conjugate=True, subtract=False)
        diagonal.append(acc[0])
    exponent = max(0, max(diagonal).bit_length() - 14)

    t0 = [[None] * K for _ in range(K)]
    t1 = [[None] * K for _ in range(K)]
    for a in range(K):
        for b in range(a + 1):
            initial = (variances[user_map[a]] if a == b else 0, 0)
            t0[a][b], clamped = lane_accumulate(initial, zip(taps[a], taps[b]), exponent, conjugate=True, subtract=False)
            counts["t0"] += clamped
        for b in range(K):
            t1[a][b], clamped = lane_accumulate((0, 0), zip(taps[a][:15], taps[b][16:]), exponent, conjugate=True, subtract=False)
            counts["t1"] += clamped
    return exponent, t0, t1


def gram_entry(t0, t1, K, i, j):
    if i // K == j // K:
        return t0[i % K][j % K]
    return t1[i % K][j % K]


# FACTORIZATION

def factor(t0, t1, K, counts):
    rows = SYMBOLS * K
    start = [colstart(i, K) for i in range(rows)]
    upper = [[None] * (i - start[i] + 1) for i in range(rows)]
    lower = [[None] * (i - start[i]) for i in range(rows)]
    pivots = []
    reciprocals = []
    raised = 0
    for j in range(rows):
        last = last_row(j, K)

        # partial sums of column j
        for i in range(j, last + 1):
            entry = gram_entry(t0, t1, K, i, j)
            initial = (entry[0] << 13, entry[1] << 13)
            terms = zip(upper[j][start[i] - start[j]:j - start[j]], lower[i][:j - start[i]])
            upper[i][j - start[i]], clamped = lane_accumulate(initial, terms, 13, conjugate=True)
            counts["u"] += clamped

        # pivot
        pivot = upper[j][-1][0]
        y1, sh, flag = reciprocal(pivot)
        pivots.append(pivot)
        reciprocals.append((y1, sh))
        raised += flag

        # scale column j
        for i in range(j + 1, last + 1):
            lower[i][j - start[i]], clamped = lane_scale(upper[i][j - start[i]], y1, sh)
            counts["l"] += clamped
    return lower, pivots, reciprocals, raised


# SOLVES

def solve(lower, reciprocals, K, vector, counts):
    rows = SYMBOLS * K
    start = [colstart(i, K) for i in range(rows)]

    # forward
    z = []
    for i in range(rows):
        initial = (vector[i][0] << 13, vector[i][1] << 13)
        value, clamped = lane_accumulate(initial, zip(lower[i], z[start[i]:i]), 13)
        z.append(value)
        counts["z"] += clamped

    # diagonal
    y = []
    for i in range(rows):
        value, clamped = lane_scale(z[i], *reciprocals[i])
        y.append(value)
        counts["y"] += clamped

    # backward
    x = [None] * rows
    for i in range(rows - 1, -1, -1):
        initial = (y[i][0] << 13, y[i][1] << 13)
        terms = [(lower[k][i - start[k]], x[k]) for k in range(last_row(i, K), i, -1)]
        x[i], clamped = lane_accumulate(initial, terms, 13, conjugate=True)
        counts["x"] += clamped
    return z, y, x


# OUTPUT FORMATTING

def format_soft(value, out_shift, exponent):
    re, clamped_re = clamp16(shift(value[0], out_shift - exponent))
    im, clamped_im = clamp16(shift(value[1], out_shift - exponent))
    return (re, im), clamped_re + clamped_im


# TIMESLOT

def solve_timeslot(taps, variances, user_map, K, out_shift, e1, e2):
    counts = dict.fromkeys(("t0", "t1", "u", "l", "z", "y", "x", "soft"), 0)
    exponent, t0, t1 = form_gram(taps, variances, user_map, K, counts)
    lower, pivots, reciprocals, raised = factor(t0, t1, K, counts)
    halves = [solve(lower, reciprocals, K, vector, counts) for vector in (e1, e2)]

    soft = []
    for z, y, x in halves:
        for value in x:
            symbol, clamped = format_soft(value, out_shift, exponent)
            soft.append(symbol)
            counts["soft"] += clamped

    return {
        "soft": soft,
        "exponent": exponent,
        "raised": raised,
        "saturations": min(STATUS_MAX, sum(counts.values())),
        "saturation_counts": counts,
        "bank_highest": bank_highest(K),
        "t0": t0,
        "t1": t1,
        "lower": lower,
        "pivots": pivots,
        "reciprocals": reciprocals,
        "z": [half[0] for half in halves],
        "y": [half[1] for half in halves],
        "x": [half[2] for half in halves],
    }


# PACKET

def pack_complex(value, width):
    mask = (1 << width) - 1
    return (value[0] & mask) | ((value[1] & mask) << 16)


def unpack_complex(word, width):
    mask = (1 << width) - 1
    sign = 1 << (width - 1)
    re = word & mask
    im = (word >> 16) & mask
    return (re ^ sign) - sign, (im ^ sign) - sign


def packet_words(taps, variances, e1, e2):
    words = []
    for code in taps:
        padded = list(code) + [(0, 0)]
        for w in range(16):
            words.append(pack_complex(padded[2 * w], 12) | (pack_complex(padded[2 * w + 1], 12) << 32))
    for m in range(USERS // 2):
        words.append((variances[2 * m] & 0x3FFFFFFF) | ((variances[2 * m + 1] & 0x3FFFFFFF) << 32))
    for first, second in zip(e1, e2):
        words.append(pack_complex(first, 16) | (pack_complex(second, 16) << 32))
    return words


def parse_packet(words, K):
    if len(words) != 38 * K + 4:
        raise ValueError(f"packet of {len(words)} words, expected {38 * K + 4}")
    taps = []
    for c in range(K):
        code = []
        for w in range(16):
            word = words[16 * c + w]
            code.append(unpack_complex(word & 0xFFFFFFFF, 12))
            code.append(unpack_complex(word >> 32, 12))
        taps.append(code[:TAPS])
    variances = []
    for m in range(USERS // 2):
        word = words[16 * K + m]
        variances += [word & 0x3FFFFFFF, (word >> 32) & 0x3FFFFFFF]
    e1 = [unpack_complex(word & 0xFFFFFFFF, 16) for word in words[16 * K + 4:]]
    e2 = [unpack_complex(word >> 32, 16) for word in words[16 * K + 4:]]
    return taps, variances, e1, e2


def user_map_registers(user_map):
    full = list(user_map) + [c % USERS for c in range(len(user_map), 16)]
    registers = [0, 0]
    for c, user in enumerate(full):
        registers[c // 8] |= (user & 7) << (4 * (c % 8))
    return registers
