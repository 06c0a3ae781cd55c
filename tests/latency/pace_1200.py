"""Write a copy of the top bench whose 320 Msps case is paced at 1.2 GHz.

usage: pace_1200.py BENCH OUT [--lag CHAIN CYCLES]

The bench spaces 320 Msps samples by 1062.5 / 320 cycles. The copy spaces
them by 1200 / 320 = 15 / 4 cycles, evenly spread. With --lag, one chain
runs the given number of cycles late through the whole case.
"""
import argparse
import sys

PACE_1062 = "return ((index + 1) * 425) / 128 - (index * 425) / 128;"
PACE_1200 = "return ((index + 1) * 15) / 4 - (index * 15) / 4;"
MEASURE = """    measuring = 1'b1;
    run_stream("msps320", PACE_320_MSPS, 1'b1);"""


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"pace_1200: {what} found {count} times in the bench, expected once")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("bench")
    parser.add_argument("out")
    parser.add_argument("--lag", nargs=2, type=int, metavar=("CHAIN", "CYCLES"))
    args = parser.parse_args()
    with open(args.bench) as source:
        text = source.read()
    text = replace_once(text, PACE_1062, PACE_1200, "the 320 Msps interval")
    if args.lag:
        chain, cycles = args.lag
        lagged = MEASURE.replace("    run_stream", f"    chain_delay[{chain}] = {cycles};\n    run_stream")
        text = replace_once(text, MEASURE, lagged, "the 320 Msps case")
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
