import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import jd_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def read_hex(path):
    lines = path.read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


# OPERATORS

def test_operators():
    assert [model.rnd(v, 1) for v in (3, -3, 5, -5, 4, -4)] == [2, -2, 3, -3, 2, -2]
    assert model.rnd(7, 0) == 7
    assert model.shift(-6, -2) == -2
    assert model.shift(-3, 4) == -48
    assert model.sat(40000, 16) == 32767
    assert model.sat(-40000, 16) == -32768
    assert model.clamp16(-32769) == (-32768, 1)


def test_lane_saturates_every_term():
    high = (1 << 39) - 1
    full = (32767, 0)
    acc = model.accumulate((high - 5, 0), [(full, full)], subtract=False)
    assert acc == (high, 0)
    acc = model.accumulate(acc, [((1, 0), (1, 0))])
    assert acc == (high - 1, 0)
    assert model.accumulate((-high, 0), [(full, full)]) == (-high - 1, 0)
    assert model.lane_accumulate((0, 0), [((3, 4), (5, -6))], 1, conjugate=True, subtract=False) == ((-5, -19), 0)
    assert model.lane_scale((-32768, 5), 32767, 2) == ((-32768, 32767), 2)


# PIVOT RECIPROCAL

def test_reciprocal():
    worst = 0.0
    worst_pivot = 0
    for pivot in range(1, 32768):
        y1, sh, raised = model.reciprocal(pivot)
        assert not raised
        assert 2 <= sh <= 16
        assert 0 < y1 <= 32767
        error = abs(y1 * pivot / 2 ** (sh + 13) - 1)
        if error > worst:
            worst = error
            worst_pivot = pivot
    print(f"reciprocal worst relative error {worst:.3e} at D = {worst_pivot}")
    assert worst < 1.5e-4
    assert model.reciprocal(0) == model.reciprocal(1)[:2] + (True,)
    assert model.reciprocal(-1)[2]


# FACTOR BANKS

def test_bank_highest_k16():
    highest = model.bank_highest(16)
    assert highest == [1004, 1008, 995, 998, 1001], f"bank highest words {highest}"


def test_bank_layout_never_overlaps():
    for K in range(1, 17):
        rows = model.SYMBOLS * K
        owner = {}
        next_word = [model.ROW_BASE] * model.BANKS
        ring_free = {}
        for i in range(rows):
            bank = i % model.BANKS
            q = i // model.BANKS
            start = model.colstart(i, K)
            length = i - start
            slot = (bank, q % model.RING_SLOTS)
            assert ring_free.get(slot, -1) < start, f"K = {K}: ring slot of row {i} still live"
            ring_free[slot] = i
            words = [model.RECIPROCAL_BASE + q] + [next_word[bank] + m // 2 for m in range(length)]
            for word in set(words):
                assert word < 1024 and owner.setdefault((bank, word), i) == i, f"K = {K}: word {word} of bank {bank}"
            next_word[bank] += (length + 1) // 2
        assert max(word for _, word in owner) == max(model.bank_highest(K))


# PACKET

def test_packet_round_trip():
    case = gen_cases.make_case(5, 7)
    words = model.packet_words(case["taps"], case["variances"], case["e1"], case["e2"])
    assert len(words) == 38 * 5 + 4
    noisy = [word | 0xF000F000_F000F000 if n < 16 * 5 else word for n, word in enumerate(words)]
    noisy[15] |= 0x0ABC0DEF << 32
    parsed = model.parse_packet(noisy, 5)
    assert parsed == (case["taps"], case["variances"], case["e1"], case["e2"])


# FLOATING-POINT CROSS-CHECK

def test_float_mmse():
    for name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
        os.environ.setdefault(name, "1")
    import numpy

    K = 16
    rows = model.SYMBOLS * K
    case = gen_cases.make_case(K, 101)
    result = model.solve_timeslot(case["taps"], case["variances"], case["user_map"], K, case["out_shift"], case["e1"], case["e2"])

    system = numpy.zeros((gen_cases.CHIPS, rows), complex)
    for i in range(rows):
        s, a = divmod(i, K)
        system[16 * s:16 * s + model.TAPS, i] = [complex(*tap) for tap in case["taps"][a]]
    loading = [case["variances"][case["user_map"][i % K]] for i in range(rows)]
    gram = system.conj().T @ system + numpy.diag(loading)
    vectors = numpy.array([[complex(*value) for value in case[name]] for name in ("e1", "e2")]).T
    expected = numpy.linalg.solve(gram, vectors) * 2.0 ** (13 + case["out_shift"])
    soft = numpy.array([complex(*value) for value in result["soft"]]).reshape(2, rows).T

    error = numpy.linalg.norm(soft - expected) / numpy.linalg.norm(expected)
    print(f"K = 16 soft symbols against floating-point MMSE: relative error {error:.2e}, condition {numpy.linalg.cond(gram):.1f}")
    assert result["raised"] == 0 and result["saturations"] == 0
    assert error < 1e-2


# GENERATED CASES

def test_cases_match_model():
    names = [line.split()[0] for line in (CASES / "index.txt").read_text().splitlines() if line.strip()]
    assert len(names) == 15
    for name in names:
        meta = read_hex(CASES / f"{name}.meta.hex")
        K, out_shift, map0, map1, packet_count, output_count = meta[:6]
        words = read_hex(CASES / f"{name}.in.hex")
        assert len(words) == packet_count == 38 * K + 4
        user_map = [((map0 if c < 8 else map1) >> (4 * (c % 8))) & 7 for c in range(K)]
        taps, variances, e1, e2 = model.parse_packet(words, K)
        result = model.solve_timeslot(taps, variances, user_map, K, out_shift, e1, e2)
        soft = [model.pack_complex(value, 16) for value in result["soft"]]
        assert read_hex(CASES / f"{name}.out.hex") == soft and output_count == 44 * K, name
        figures = [result["exponent"], result["raised"], result["saturations"], *result["bank_highest"]]
        assert meta[6:] == figures, name


def main():
    failed = []
    for name, test in list(globals().items()):
        if not name.startswith("test_"):
            continue
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failed.append(name)
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
