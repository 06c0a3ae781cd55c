#!/usr/bin/env python3
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF without the components whose names match a pattern.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("pattern", help="regular expression for whole component names")
    arguments = parser.parse_args()
    pattern = re.compile(arguments.pattern)

    removed = set()
    section = None
    lines = []
    with open(arguments.source) as handle:
        for line in handle:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            if section == "COMPONENTS" and words[:1] == ["-"] and pattern.fullmatch(words[1]):
                removed.add(words[1])
                continue
            if section == "NETS" and removed:
                line = re.sub(r"\( (\S+) \S+ \)", lambda match: "" if match.group(1) in removed else match.group(0), line)
            lines.append(line)
    if not removed:
        raise SystemExit(f"spare fault: no component matches {arguments.pattern}")

    count = re.compile(r"^COMPONENTS (\d+) ;")
    with open(arguments.target, "w") as handle:
        for line in lines:
            match = count.match(line)
            if match:
                line = f"COMPONENTS {int(match.group(1)) - len(removed)} ;\n"
            handle.write(line)
    print(f"spare fault: {len(removed)} components removed, {' '.join(sorted(removed)[:4])} ...")


if __name__ == "__main__":
    main()
