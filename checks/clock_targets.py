"""Clock-tree targets of the specification's section "Insertion delay and
skew", judged on the clock reports of the routed levels.

usage: clock_targets.py CHANNELIZER_RPT DETECTOR_RPT TOP_RPT

Every line that a target needs must be in the reports; a missing or
unparsed one fails the check.
"""
import re
import sys

REGISTERS = re.compile(
    r"^clock (\w+) registers: (\d+), arrival (-?[\d.]+) to (-?[\d.]+) ps, mean (-?[\d.]+) ps, skew ([\d.]+) ps$")
SRAMS = re.compile(
    r"^clock (\w+) SRAM pins: (\d+), arrival (-?[\d.]+) to (-?[\d.]+) ps, mean (-?[\d.]+) ps")
PIN = re.compile(r"^clock (\w+) partition pin (\S+)/clk: arrival (-?[\d.]+) ps$")


def read(path):
    figures = {"registers": {}, "srams": {}, "pins": {}}
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if m := REGISTERS.match(line):
                figures["registers"][m[1]] = dict(
                    early=float(m[3]), late=float(m[4]), mean=float(m[5]), skew=float(m[6]))
            elif m := SRAMS.match(line):
                figures["srams"][m[1]] = dict(early=float(m[3]), late=float(m[4]))
            elif m := PIN.match(line):
                figures["pins"][m[2]] = float(m[3])
            elif line.startswith("clock "):
                if not re.match(r"^clock (\w+: \d+ buffers|tree: )", line):
                    raise SystemExit(f"FAIL clock targets: unparsed line in {path}: {line}")
    return figures


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    channelizer, detector, top = (read(path) for path in sys.argv[1:])
    failed = 0

    def judge(name, value, limit, ok):
        nonlocal failed
        verdict = "PASS" if ok else "FAIL"
        failed += not ok
        print(f"{verdict} {name}: {value} (target {limit})")

    def registers(figures, clock, level):
        if clock not in figures["registers"]:
            raise SystemExit(f"FAIL clock targets: no {clock} registers in the {level} report")
        return figures["registers"][clock]

    for level, figures, insertion in (("channelizer", channelizer, 260.0), ("detector", detector, 200.0)):
        clk = registers(figures, "clk", level)
        judge(f"{level} clk insertion", f"{clk['mean']:.1f} ps", f"at most {insertion:.0f} ps",
              clk["mean"] <= insertion)
        judge(f"{level} clk skew", f"{clk['skew']:.1f} ps", "at most 26 ps", clk["skew"] <= 26.0)

    clk = registers(channelizer, "clk", "channelizer")
    if "clk" not in channelizer["srams"]:
        raise SystemExit("FAIL clock targets: no SRAM pins in the channelizer report")
    srams = channelizer["srams"]["clk"]
    lead_least = clk["mean"] - srams["late"]
    lead_most = clk["mean"] - srams["early"]
    judge("channelizer SRAM clock lead", f"{lead_least:.1f} to {lead_most:.1f} ps", "40 to 110 ps",
          lead_least >= 40.0 and lead_most <= 110.0)

    top_clk = registers(top, "clk", "top")
    top_pclk = registers(top, "pclk", "top")
    judge("top clk insertion, top registers", f"{top_clk['mean']:.1f} ps", "at most 450 ps",
          top_clk["mean"] <= 450.0)
    judge("top clk skew, top registers", f"{top_clk['skew']:.1f} ps", "at most 35 ps", top_clk["skew"] <= 35.0)
    expected = {f"u_channelizer{i}": channelizer for i in range(4)}
    expected["u_detector"] = detector
    for instance, figures in expected.items():
        if instance not in top["pins"]:
            raise SystemExit(f"FAIL clock targets: no clock pin of {instance} in the top report")
        total = top["pins"][instance] + registers(figures, "clk", instance)["mean"]
        judge(f"top clk insertion, {instance} registers", f"{total:.1f} ps", "at most 450 ps", total <= 450.0)
    offset = top_pclk["mean"] - top_clk["mean"]
    judge("top pclk mean against clk mean", f"{offset:+.1f} ps", "within 25 ps", abs(offset) <= 25.0)
    judge("top pclk skew", f"{top_pclk['skew']:.1f} ps", "at most 30 ps", top_pclk["skew"] <= 30.0)

    print(f"clock targets: {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
