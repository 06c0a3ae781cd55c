import os
import re
import subprocess
import sys

import klayout.db as db

LEVELS = ["channelizer", "detector", "cca_top"]
PARTITIONS = {"channelizer": 4, "detector": 1}
CORNERS = {"ss": "0.63", "tt": "0.70", "ff": "0.77"}
MODES = ["func", "bist", "shift"]
SHARED_SDC = ["margins.sdc", "sram_derates.sdc", "cca_top_crossings.sdc"] + [f"{level}_ports.sdc" for level in LEVELS]
DOCUMENTS = ["specification.rst", "interface.rst", "integration.rst", "bist_map.rst"]

faults = []


def fault(message):
    faults.append(message)
    print(f"handoff: {message}")


def read_text(path, pattern):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fault(f"{path} is missing or empty")
        return None
    with open(path, errors="replace") as handle:
        text = handle.read()
    if pattern and not re.search(pattern, text, re.M):
        fault(f"{path} holds no line matching {pattern!r}")
    return text


# LAYOUT
# The partitions' cells in the top's GDS must hold what their own GDS holds,
# instance for instance and shape for shape, and be placed as often as the
# top instantiates them.
def cell_contents(layout, cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return cell.child_instances(), shapes


def check_gds(handoff, partition_gds):
    path = os.path.join(handoff, "gds", "cca_top.gds")
    if not os.path.isfile(path):
        fault(f"{path} is missing")
        return
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["cca_top"]:
        fault(f"{path}: top cells {tops}, expected cca_top alone")
        return
    top = layout.top_cell()
    for name, count in PARTITIONS.items():
        cell = layout.cell(name)
        if cell is None:
            fault(f"{path}: no cell {name}")
            continue
        placed = sum(1 for inst in top.each_inst() if inst.cell.name == name)
        if placed != count:
            fault(f"{path}: {placed} instances of {name}, expected {count}")
        own = db.Layout()
        own.read(partition_gds[name])
        if own.top_cell().name != name:
            fault(f"{partition_gds[name]}: top cell {own.top_cell().name}, expected {name}")
            continue
        merged = cell_contents(layout, cell)
        alone = cell_contents(own, own.top_cell())
        if merged != alone or merged[0] == 0:
            fault(f"{path}: {name} holds {merged[0]} instances and {merged[1]} shapes, "
                  f"its own GDS {alone[0]} and {alone[1]}")
        print(f"handoff: {name} in the top's GDS, {placed} placed, {merged[0]} instances and {merged[1]} shapes as in its own GDS")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: checks/handoff_manifest.py HANDOFF PARTITION=GDS...")
    handoff = sys.argv[1]
    partition_gds = dict(argument.split("=", 1) for argument in sys.argv[2:])
    if sorted(partition_gds) != sorted(PARTITIONS):
        sys.exit(f"handoff: the GDS of {', '.join(PARTITIONS)} must be given")

    check_gds(handoff, partition_gds)

    # VIEWS
    for name in LEVELS:
        read_text(os.path.join(handoff, "lef", f"{name}.lef"), rf"^MACRO {name}$")
        for corner, voltage in CORNERS.items():
            read_text(os.path.join(handoff, "lib", f"{name}_{corner}.lib"), rf"^\s*nom_voltage : {voltage}")
    for level in LEVELS:
        read_text(os.path.join(handoff, "netlist", f"{level}.v"), rf"^module {level} ")
        for corner in CORNERS:
            read_text(os.path.join(handoff, "spef", f"{level}_{corner}.spef"), rf'^\*DESIGN "{level}"')
        for mode in MODES:
            read_text(os.path.join(handoff, "constraints", f"{level}_{mode}.sdc"), r"^create_clock ")
    for name in SHARED_SDC:
        read_text(os.path.join(handoff, "constraints", name), None)
    for name in ["channelizer", "detector"]:
        read_text(os.path.join(handoff, "constraints", f"{name}_ports.sdc"), r"_budget \[expr")
    for name in DOCUMENTS:
        read_text(os.path.join(handoff, "doc", name), None)

    # RESOLVED CONSTRAINTS
    # One file a level, mode and corner, as the timer resolved them, and the
    # table of their read-back slack against sign-off's.
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                read_text(os.path.join(handoff, "constraints_resolved", f"{level}_{mode}_{corner.upper()}.sdc"),
                          r"^create_clock ")
    read_text(os.path.join(handoff, "constraints_resolved", "read_back.txt"), r"^# sign-off and read-back slack")

    # MANIFEST
    files = []
    for folder, _, names in os.walk(handoff):
        for name in names:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, handoff)
            if relative != "manifest.txt":
                files.append((relative, os.path.getsize(path)))
    commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"],
                            capture_output=True, text=True).stdout.strip() or "unknown"
    with open(os.path.join(handoff, "manifest.txt"), "w") as manifest:
        manifest.write(f"# commit {commit}, size in bytes and path\n")
        for relative, size in sorted(files):
            manifest.write(f"{size:>12}  {relative}\n")
    print(f"handoff: {len(files)} files in {os.path.join(handoff, 'manifest.txt')}")

    if faults:
        sys.exit(f"handoff: {len(faults)} faults")


if __name__ == "__main__":
    main()
