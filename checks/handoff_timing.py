import hashlib
import json
import os
import re
import sys

LEVELS = ["channelizer", "detector", "cca_top"]
MODES = ["func", "bist", "shift"]
CORNERS = ["SS", "TT", "FF"]

# Sign-off's report gives slack in ns to six decimals, so 0.001 ps is one
# step of its rounding. The read-back session times the same netlist,
# Liberty and parasitics with the same timer, so anything wider is a
# difference in the constraints.
TOLERANCE_PS = 0.001

faults = []


def fault(message):
    faults.append(message)
    print(f"handoff timing: {message}")


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def signoff_figures(run, level):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        fault(f"{level}: no sign-off report at {path}")
        return None
    with open(path) as handle:
        report = json.load(handle)
    # A run on another layout or other constraints would compare nothing.
    # HANDOFF_DEFS names a level's DEF as its sign-off run read it, where
    # that is not build/LEVEL/final.def.
    defs = dict(item.split("=", 1) for item in os.environ.get("HANDOFF_DEFS", "").split())
    inputs = report.get("inputs", {})
    for name in [defs.get(level, f"build/{level}/final.def")] + [f"constraints/{level}_{mode}.sdc" for mode in MODES]:
        if name not in inputs:
            fault(f"{level}: {path} does not list {name} among its inputs")
        elif not os.path.isfile(name) or inputs[name] != digest(name):
            fault(f"{level}: {path} was run on another {name}")
    return report.get("figures", {})


def read_back_figures(log):
    if not os.path.isfile(log):
        return None
    with open(log, errors="replace") as handle:
        found = re.search(r"^read back \S+ \S+ \S+: setup WNS (-?[0-9.]+) ps, hold WNS (-?[0-9.]+) ps$",
                          handle.read(), re.M)
    return (float(found.group(1)), float(found.group(2))) if found else None


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: checks/handoff_timing.py RUNS LOGS TABLE  (RUNS with % for the level)")
    runs, logs, table = sys.argv[1:]
    rows = []
    for level in LEVELS:
        figures = signoff_figures(runs.replace("%", level), level)
        for mode in MODES:
            for corner in CORNERS:
                signoff = [None, None]
                if figures is not None:
                    for index, kind in enumerate(["setup", "hold"]):
                        value = figures.get(f"{kind}_slack_{mode}_{corner}_ns")
                        if isinstance(value, (int, float)):
                            signoff[index] = value * 1000
                        else:
                            fault(f"{level} {mode} {corner}: sign-off gives no {kind} slack")
                log = os.path.join(logs, f"{level}_{mode}_{corner}.log")
                read_back = read_back_figures(log)
                if read_back is None:
                    fault(f"{level} {mode} {corner}: no read-back figures in {log}")
                    read_back = (None, None)
                for kind, ours, theirs in zip(["setup", "hold"], read_back, signoff):
                    if ours is not None and theirs is not None and abs(ours - theirs) > TOLERANCE_PS:
                        fault(f"{level} {mode} {corner}: {kind} {ours:.3f} ps read back, {theirs:.3f} ps at sign-off")
                rows.append((level, mode, corner, *signoff, *read_back))

    def cell(value):
        return "missing" if value is None else f"{value:.3f}"

    with open(table, "w") as handle:
        handle.write(f"# sign-off and read-back slack in ps, tolerance {TOLERANCE_PS} ps\n")
        handle.write("# level mode corner signoff_setup signoff_hold read_back_setup read_back_hold\n")
        for row in rows:
            handle.write(" ".join(list(row[:3]) + [cell(value) for value in row[3:]]) + "\n")
    print(f"handoff timing: {len(rows)} sessions compared, table in {table}")
    if faults:
        sys.exit(f"handoff timing: {len(faults)} faults")


if __name__ == "__main__":
    main()
