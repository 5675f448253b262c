import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import jd_model  # noqa: E402

LATENCY = 5
WORD_MAX = 32767
WORD_MIN = -32768

# vector fields, most significant first
FIELDS = (
    ("reset", 1), ("valid", 1), ("scale", 1), ("conj", 1), ("subtract", 1), ("first", 1), ("last", 1),
    ("shift", 5), ("a", 32), ("b", 32), ("init_mode", 2), ("init", 32), ("tag", 16),
    ("expect_valid", 1), ("expect_result", 32), ("expect_saturated", 2),
)


def pack_pair(value):
    return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)


def initial_value(mode, init):
    if mode == 1:
        re = ((init & 0xFFFF) ^ 0x8000) - 0x8000
        im = (((init >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
        return re << 13, im << 13
    if mode == 2:
        return init & 0x3FFFFFFF, 0
    return 0, 0


class Lane:
    def __init__(self):
        self.accumulator = None

    def issue(self, op):
        pair_a = (op["a_re"], op["a_im"])
        pair_b = (op["b_re"], op["b_im"])
        if op["scale"]:
            product = jd_model.accumulate((0, 0), [(pair_a, pair_b)], conjugate=op["conj"], subtract=False)
            return jd_model.finish(product, op["shift"])
        base = initial_value(op["init_mode"], op["init"]) if op["first"] else self.accumulator
        if base is None:
            raise ValueError("sum continued without a first term")
        self.accumulator = jd_model.accumulate(base, [(pair_a, pair_b)], conjugate=op["conj"], subtract=op["subtract"])
        if op["last"]:
            return jd_model.finish(self.accumulator, op["shift"])
        return None


def random_word(rng, corner=0.2):
    if rng.random() < corner:
        return rng.choice((WORD_MIN, WORD_MAX, WORD_MIN + 1, -1, 0, 1))
    return rng.randint(WORD_MIN, WORD_MAX)


def make_op(rng, **fields):
    op = {
        "reset": 0, "valid": 1, "scale": 0, "conj": rng.randint(0, 1), "subtract": rng.randint(0, 1),
        "first": 0, "last": 0, "shift": rng.choice((0, 2, 13, 16, 18, rng.randint(0, 31))),
        "a_re": random_word(rng), "a_im": random_word(rng), "b_re": random_word(rng), "b_im": random_word(rng),
        "init_mode": rng.randint(0, 2), "init": rng.getrandbits(32), "tag": rng.getrandbits(16),
    }
    op.update(fields)
    return op


def bubble(rng):
    # idle cycles carry random fields that must have no effect
    return make_op(rng, valid=0, first=rng.randint(0, 1), last=rng.randint(0, 1), scale=rng.randint(0, 1))


def random_sum(rng, terms, **fields):
    ops = []
    for index in range(terms):
        ops.append(make_op(rng, first=int(index == 0), last=int(index == terms - 1), **fields))
    shift = rng.choice((0, 2, 13, 16, 18, rng.randint(0, 31)))
    for op in ops:
        op["shift"] = shift
    return ops


def scale_op(rng, **fields):
    op = make_op(rng, scale=1, b_re=rng.randint(0, 32767), b_im=0, shift=rng.randint(2, 16))
    op.update(fields)
    return op


def saturating_sum(rng, b):
    # about 2^31 a term, so a few hundred terms pass 2^39 and then come back
    a = (WORD_MIN, WORD_MIN)
    fixed = {"conj": 0, "a_re": a[0], "a_im": a[1], "b_re": b[0], "b_im": b[1]}
    ops = [make_op(rng, first=1, init_mode=2, init=0x3FFFFFFF, subtract=0, **fixed)]
    for _ in range(300):
        ops.append(make_op(rng, subtract=0, **fixed))
    for _ in range(5):
        ops.append(make_op(rng, subtract=1, **fixed))
    ops.append(make_op(rng, last=1, subtract=1, a_re=0, a_im=0, b_re=0, b_im=0))
    shift = rng.choice((0, 2, 13, 18, 31))
    for op in ops:
        op["shift"] = shift
    return ops


def tie_sums(rng):
    # init * 2^13 with an odd init is an exact tie at shift 14
    ops = []
    for value in (1, -1, 3, -3, 5, -5, 32767, -32767, -32768):
        init = (value & 0xFFFF) | (((-value) & 0xFFFF) << 16) if value != -32768 else 0x80008000
        ops.append(make_op(rng, first=1, last=1, init_mode=1, init=init, shift=14, a_re=0, a_im=0))
    for shift in range(1, 16):
        # scale ties: an odd value times 2^(shift-1)
        for value in (1, -1, 7, -7, -32767, 32767):
            ops.append(scale_op(rng, a_re=value, a_im=-value, b_re=1 << (shift - 1), shift=shift))
    return ops


def build(seed):
    rng = random.Random(seed)
    ops = []

    # corners first
    ops += tie_sums(rng)
    for b in ((WORD_MIN, WORD_MAX), (WORD_MAX, WORD_MIN), (WORD_MIN, WORD_MIN), (WORD_MAX, WORD_MAX)):
        ops += saturating_sum(rng, b)
    for shift in (0, 2, 13, 16, 18):
        ops += [op | {"shift": shift} for op in random_sum(rng, 6)]
    ops += random_sum(rng, 1)
    ops.append(make_op(rng, first=1, last=1, a_re=0, a_im=0, b_re=0, b_im=0))

    # back to back sums, scales inside running sums, bubbles
    for _ in range(400):
        choice = rng.random()
        if choice < 0.5:
            body = random_sum(rng, rng.randint(1, 40))
            mixed = []
            for op in body:
                mixed.append(op)
                while rng.random() < 0.15:
                    mixed.append(scale_op(rng) if rng.random() < 0.7 else bubble(rng))
            ops += mixed
        elif choice < 0.7:
            ops.append(scale_op(rng))
        elif choice < 0.8:
            ops.append(bubble(rng))
        elif choice < 0.9:
            # large values near the 16-bit output range
            ops += random_sum(rng, rng.randint(1, 8), shift=rng.choice((0, 2, 13)))
        else:
            # reset in the middle of a running sum
            ops += random_sum(rng, 6)[:4]
            ops.append(bubble(rng) | {"reset": 1})
    ops += [bubble(rng) for _ in range(LATENCY + 2)]
    return ops


def expect(ops):
    lane = Lane()
    for index, op in enumerate(ops):
        op["expect_valid"] = 0
        op["expect_result"] = 0
        op["expect_saturated"] = 0
        if op["reset"]:
            # results still in the pipeline are lost, and so is the sum
            for earlier in ops[max(0, index - LATENCY + 1):index]:
                earlier["expect_valid"] = 0
                earlier["expect_result"] = 0
                earlier["expect_saturated"] = 0
            lane.accumulator = None
            continue
        if not op["valid"]:
            continue
        outcome = lane.issue(op)
        if outcome is not None:
            value, clamped = outcome
            op["expect_valid"] = 1
            op["expect_result"] = pack_pair(value)
            op["expect_saturated"] = clamped


def encode(op):
    fields = dict(op)
    fields["a"] = pack_pair((op["a_re"], op["a_im"]))
    fields["b"] = pack_pair((op["b_re"], op["b_im"]))
    word = 0
    for name, width in FIELDS:
        word = (word << width) | (fields[name] & ((1 << width) - 1))
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    ops = build(args.seed)
    expect(ops)
    width = sum(width for _, width in FIELDS)
    digits = (width + 3) // 4
    with open(args.output, "w") as handle:
        for op in ops:
            handle.write(f"{encode(op):0{digits}x}\n")
    results = sum(op["expect_valid"] for op in ops)
    clamped = sum(op["expect_saturated"] for op in ops)
    print(f"{len(ops)} operations, {results} results, {clamped} clamped parts, {width}-bit vectors")


if __name__ == "__main__":
    main()
