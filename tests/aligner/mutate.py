#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# Bad inputs for the aligner bench: each mutant edits one statement of a
# copy of the RTL, and its text must be found exactly once.

MUTANTS = {
    # a chain becomes a member without a sample, and a fresh set waits a cycle
    "join_term_stuck": (
        "    assign joining[c] = mask[c] && !member[c] && sample_valid[c] && join_open;",
        "    assign joining[c] = 1'b1 && join_open;"),
    "forward_ungated": (
        "  assign forward = release_set && accepting;",
        "  assign forward = release_set;"),
    "join_no_wait": (
        "  assign release_set = members_release && !(join_into_set && |joining);",
        "  assign release_set = members_release;"),
    "join_not_at_release": (
        "  assign join_open        = !members_hold || join_into_set || members_release;",
        "  assign join_open        = !members_hold || join_into_set;"),
    # a pause never makes the enabled chains members
    "pause_term_stuck": (
        "      member <= mask & (member | joining | {4{paused}});",
        "      member <= mask & (member | joining);"),
    "pause_limit_three": (
        "  localparam int unsigned PAUSE_CYCLES = 4;",
        "  localparam int unsigned PAUSE_CYCLES = 3;"),
    "pause_limit_five": (
        "  localparam int unsigned PAUSE_CYCLES = 4;",
        "  localparam int unsigned PAUSE_CYCLES = 5;"),
    "pause_limit_six": (
        "  localparam int unsigned PAUSE_CYCLES = 4;",
        "  localparam int unsigned PAUSE_CYCLES = 6;"),
    "pause_ignores_holding": (
        "  assign pause_cycle = (mask & sample_valid) == 4'b0000 && !members_hold;",
        "  assign pause_cycle = (mask & sample_valid) == 4'b0000;"),
    "pause_ignores_mask": (
        "  assign pause_cycle = (mask & sample_valid) == 4'b0000 && !members_hold;",
        "  assign pause_cycle = sample_valid == 4'b0000 && !members_hold;"),
}

parser = argparse.ArgumentParser(description="Apply one mutant to a copy of the input aligner's RTL.")
parser.add_argument("mutant", choices=sorted(MUTANTS))
parser.add_argument("folder", type=Path, help="folder that holds the copy")
arguments = parser.parse_args()

original, mutated = MUTANTS[arguments.mutant]
path = arguments.folder / "input_aligner.sv"
text = path.read_text()
if text.count(original) != 1:
    sys.exit(f"mutate: the text of {arguments.mutant} is not found once in {path}")
path.write_text(text.replace(original, mutated))
print(f"mutate: {arguments.mutant} applied to {path}")
