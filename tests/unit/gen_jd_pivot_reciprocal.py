import argparse
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import jd_model  # noqa: E402


def check_seed_table(rtl):
    text = pathlib.Path(rtl).read_text()
    entries = {int(index): int(value) for index, value in re.findall(r"6'd(\d+):\s+seed = 15'd(\d+);", text)}
    default = re.search(r"default: seed = 15'd(\d+);", text)
    table = jd_model.seed_table()
    last = len(table) - 1
    if default is None or last in entries:
        sys.exit("seed table: expected entries 0 to 62 and a default for entry 63")
    entries[last] = int(default.group(1))
    wrong = [index for index in range(len(table)) if entries.get(index) != table[index]]
    if wrong or len(entries) != len(table):
        sys.exit(f"seed table differs from the model at entries {wrong}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / "jd_pivot_reciprocal.sv"))
    args = parser.parse_args()
    check_seed_table(args.rtl)
    rng = random.Random(args.seed)
    lines = []
    for pivot in range(-32768, 32768):
        while rng.random() < 0.02:
            # a bubble with a random pivot that must give no result
            lines.append(f"{(rng.getrandbits(16) << 21):010x}")
        y1, shift, raised = jd_model.reciprocal(pivot)
        word = (1 << 37) | ((pivot & 0xFFFF) << 21) | (y1 << 6) | (shift << 1) | int(raised)
        lines.append(f"{word:010x}")
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} vectors, 65536 pivots")


if __name__ == "__main__":
    main()
