#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

# LIMITS
# The specification's kinds of spare cell, and the largest distance (um,
# east-west plus north-south) from any point of each level's core to the
# nearest free spare of each kind.
KINDS = ["nand2", "nor2", "inv", "aoi22", "oai22", "mux", "flop", "clock_gate", "tiehi", "tielo"]
TIES = {"tiehi", "tielo"}
REACH_UM = {"channelizer": 26.0, "detector": 22.0, "cca_top": 150.0}

# The core is sampled on this grid, which includes its edges. The level's
# logic cells are those of class CORE, without taps, fill or tie cells.
STEP_UM = 0.25

SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9_]+)_(\d+)$")


# LEF

def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# DEF

def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise ValueError("DEF section ends inside a statement")


def read_def(path):
    design = {"rows": [], "components": {}, "blockages": [], "nets": {}}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and words[1] == section:
                for statement in statements(body):
                    read_statement(design, section, statement)
                section = None
                continue
            body.append(line)
    if "dbu" not in design or not design["rows"] or not design["components"]:
        raise ValueError(f"{path}: no units, rows or components")
    return design


def read_statement(design, section, statement):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        x = y = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
        if x is None:
            raise ValueError(f"component {name} is not placed")
        design["components"][name] = (master, x, y, orient)
    elif section == "BLOCKAGES":
        if words[1] == "PLACEMENT":
            rect = words.index("RECT")
            design["blockages"].append(tuple(int(words[rect + k]) for k in (2, 3, 6, 7)))
    elif section == "NETS":
        pins = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][words[1]] = pins


# SPARES

def spare_kind(name):
    match = SPARE_NAME.match(name)
    return (int(match.group(1)), match.group(2)) if match else None


def judge_level(level, path, masters, limit, taken_max):
    design = read_def(path)
    dbu = design["dbu"]
    failures = []

    # A spare is free while every input sits on a net driven by a tie cell
    # of its own cluster and no output drives anything. A spare that a
    # change has taken is listed, and no longer counts towards the reach.
    pin_nets = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pin_nets[(instance, pin)] = net
            if instance in design["components"]:
                master = masters.get(design["components"][instance][0])
                if master and master["pins"].get(pin) == "OUTPUT":
                    drivers.setdefault(net, []).append(instance)

    spares = {}
    taken = []
    cells = 0
    macros = []
    for name, (master_name, x, y, orient) in design["components"].items():
        master = masters.get(master_name)
        if master is None:
            raise ValueError(f"{path}: no LEF for {master_name}")
        width, height = master["size"]
        if master["class"] == "BLOCK":
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x, y, x + round(width * dbu), y + round(height * dbu)))
            continue
        kind = spare_kind(name)
        if kind is None:
            if master["class"] == "CORE":
                cells += 1
            continue
        cluster, kind_name = kind
        free = True
        for pin, direction in master["pins"].items():
            net = pin_nets.get((name, pin))
            if direction == "INPUT":
                source = drivers.get(net, [])
                if len(source) != 1 or spare_kind(source[0]) is None or spare_kind(source[0])[0] != cluster \
                        or spare_kind(source[0])[1] not in TIES:
                    free = False
            elif direction == "OUTPUT" and net is not None and kind_name not in TIES:
                if len(design["nets"][net]) > 1:
                    free = False
        centre = (x + width * dbu / 2, y + height * dbu / 2)
        spares.setdefault(kind_name, []).append((name, master_name, width * height, centre, free))
        if not free:
            taken.append(name)

    # Core points: the rows' extent, sampled on the grid, less every macro
    # and every placement blockage, which at the top holds the keep-out and
    # its halo.
    heights = sorted({row[1] for row in design["rows"]})
    x0 = min(row[0] for row in design["rows"])
    y0 = heights[0]
    x1 = max(row[0] + row[2] for row in design["rows"])
    y1 = heights[-1] + min(b - a for a, b in zip(heights, heights[1:]))
    step = STEP_UM * dbu
    xs = numpy.linspace(x0, x1, int(round((x1 - x0) / step)) + 1)
    ys = numpy.linspace(y0, y1, int(round((y1 - y0) / step)) + 1)
    px, py = numpy.meshgrid(xs, ys)
    px = px.ravel()
    py = py.ravel()
    inside = numpy.zeros(px.shape, dtype=bool)
    for bx0, by0, bx1, by1 in macros + design["blockages"]:
        inside |= (px >= bx0) & (px <= bx1) & (py >= by0) & (py <= by1)
    px = px[~inside]
    py = py[~inside]

    clusters = len({spare_kind(entry[0])[0] for entries in spares.values() for entry in entries})
    total = sum(len(entries) for entries in spares.values())
    area = sum(entry[2] for entries in spares.values() for entry in entries)
    print(f"spares {level}: {total} cells in {clusters} clusters, {area:.1f} um2, "
          f"{100.0 * total / max(cells, 1):.2f}% of the level's {cells} logic cells; "
          f"{len(px)} core points every {STEP_UM} um")
    print(f"  {'kind':<11} {'cells':>5} {'free':>5} {'um2':>7}  {'master':<22} {'reach um':>8}  farthest point")
    for kind in KINDS + sorted(set(spares) - set(KINDS)):
        entries = spares.get(kind, [])
        free = [entry for entry in entries if entry[4]]
        if kind not in KINDS:
            failures.append(f"{kind}: not a kind of the specification")
        if not free:
            print(f"  {kind:<11} {len(entries):>5} {0:>5} {'':>7}  {'':<22} {'none':>8}")
            failures.append(f"{kind}: no free spare")
            continue
        centres = numpy.array([entry[3] for entry in free])
        reach = numpy.full(px.shape, numpy.inf)
        for cx, cy in centres:
            reach = numpy.minimum(reach, numpy.abs(px - cx) + numpy.abs(py - cy))
        worst = int(numpy.argmax(reach))
        figure = reach[worst] / dbu
        masters_used = ",".join(sorted({entry[1] for entry in entries}))
        print(f"  {kind:<11} {len(entries):>5} {len(free):>5} {sum(e[2] for e in entries):>7.2f}  "
              f"{masters_used:<22} {figure:>8.1f}  ({px[worst] / dbu:.1f}, {py[worst] / dbu:.1f})")
        if figure > limit:
            failures.append(f"{kind}: {figure:.1f} um from ({px[worst] / dbu:.1f}, {py[worst] / dbu:.1f}) "
                            f"to the nearest, {limit:.0f} um at most")
    if taken:
        print(f"  taken by a change: {len(taken)}, {' '.join(sorted(taken)[:8])}{' ...' if len(taken) > 8 else ''}")
    if taken_max is not None and len(taken) > taken_max:
        failures.append(f"{len(taken)} spares taken, {taken_max} at most")
    for failure in failures:
        print(f"FAIL {level}: {failure}")
    print(f"spares {level}: {'passed' if not failures else f'{len(failures)} failed'}, reach {limit:.0f} um at most")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Count each level's spare cells by kind and measure their reach.")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="defs", nargs="+", required=True, metavar="LEVEL=DEF")
    # A metal-only change's database is judged against its own reach and
    # against the spares that the change planned to take.
    parser.add_argument("--reach", nargs="+", default=[], metavar="LEVEL=UM")
    parser.add_argument("--taken-max", nargs="+", default=[], metavar="LEVEL=COUNT")
    arguments = parser.parse_args()
    limits = dict(REACH_UM)
    taken_max = {}
    try:
        for item in arguments.reach:
            level, _, value = item.partition("=")
            limits[level] = float(value)
        for item in arguments.taken_max:
            level, _, value = item.partition("=")
            taken_max[level] = int(value)
    except ValueError:
        sys.exit("spares: --reach takes LEVEL=UM and --taken-max LEVEL=COUNT")
    try:
        masters = read_lefs(arguments.lef)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"spares: {error}")
    passed = True
    for item in arguments.defs:
        level, _, path = item.partition("=")
        if level not in REACH_UM or not path:
            sys.exit(f"spares: '{item}' is not LEVEL=DEF for a level of the design")
        try:
            passed &= judge_level(level, path, masters, limits[level], taken_max.get(level))
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"FAIL {level}: {error}")
            passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
