"""Split a sign-off power run of one level by kind of cell.

usage: power_split.py RUN_DIR CLOCK_CELLS LIMITS_TOML [PARTITION=RUN_DIR ...]

RUN_DIR is a sign-off output folder with report.json and
power/instances.tsv; CLOCK_CELLS is the list of clock-tree cells that
flow/clock_report.tcl writes beside its report; LIMITS_TOML gives the
power added to each SRAM ([power] macro_mw). PARTITION names the cell of
a hardened partition, which is counted apart at the power of its own run
in RUN_DIR, as the level's run counts it, or at no power with NAME=none,
for a level's run that was made without the partitions' runs.

Classes: SRAMs (their Liberty power and the added power), partitions,
registers (flops and latches, scan lockups included), clock tree (the
buffers, inverters and clock gates of clk and pclk), hold buffers (cells
named hold<n>) and other logic. The classes must add up to the run's
power_mw within 0.01 mW, or the split fails.
"""
import csv
import json
import re
import sys
import tomllib

SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DLL|DHL|DFFH|DFFL|ASYNC)")


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    run, clock_cells, limits = sys.argv[1:4]
    def run_power(folder):
        with open(f"{folder}/report.json") as handle:
            return json.load(handle)["figures"]["power_mw"]

    power_mw = run_power(run)
    partitions = {}
    for argument in sys.argv[4:]:
        name, _, folder = argument.partition("=")
        if not folder:
            raise SystemExit(f"FAIL power split: give a partition as NAME=RUN_DIR, not {argument}")
        partitions[name] = 0.0 if folder == "none" else run_power(folder)
    with open(clock_cells) as handle:
        clock = {line.strip().replace("\\", "") for line in handle if line.strip()}
    if not clock:
        raise SystemExit(f"FAIL power split: no clock-tree cells in {clock_cells}")
    with open(limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    classes = {name: 0.0 for name in
               ("SRAMs", "partitions", "registers", "clock tree", "hold buffers", "other logic")}
    counts = dict.fromkeys(classes, 0)
    seen_clock = set()
    with open(f"{run}/power/instances.tsv") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"FAIL power split: unexpected columns {rows.fieldnames}")
        for row in rows:
            name, cell = row["instance"], row["cell"]
            try:
                mw = float(row["total_w"]) * 1000.0
            except ValueError:
                raise SystemExit(f"FAIL power split: unparsed power in {row}")
            if cell.startswith("fake"):
                kind = "SRAMs"
                mw += macro_mw.get(cell, 0.0)
            elif cell in partitions:
                kind = "partitions"
                mw += partitions[cell]
            elif name in clock:
                kind = "clock tree"
                seen_clock.add(name)
            elif re.fullmatch(r"hold\d+", name):
                kind = "hold buffers"
            elif SEQUENTIAL.match(cell):
                kind = "registers"
            else:
                kind = "other logic"
            classes[kind] += mw
            counts[kind] += 1
    missing = clock - seen_clock
    if missing:
        raise SystemExit(f"FAIL power split: {len(missing)} clock-tree cells not in the run, such as {sorted(missing)[0]}")
    if counts["partitions"] == 0 and partitions:
        raise SystemExit("FAIL power split: no partition instance in the run")

    total = sum(classes.values())
    if abs(total - power_mw) > 0.01:
        raise SystemExit(f"FAIL power split: classes add to {total:.3f} mW, the run reads {power_mw:.3f} mW")
    for kind, mw in classes.items():
        if kind == "partitions" and not partitions:
            continue
        print(f"power {kind}: {mw:.3f} mW, {counts[kind]} instances")
    own = total - classes["SRAMs"] - classes["partitions"]
    print(f"power without SRAMs and partitions: {own:.3f} mW")
    print(f"power total: {total:.3f} mW (run {power_mw:.3f} mW)")


if __name__ == "__main__":
    main()
