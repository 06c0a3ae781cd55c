#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# Bad inputs for the products bench: each mutant edits one statement of a
# copy of the RTL, and its text must be found exactly once. The sums are
# mutated in their first difference, ((high << 8) + low - (high << 8)),
# whose low bits still carry into the rounded bits.

ROTATOR_SUM = """  assign sum_re = (33'(partial_re_re_high) <<< 8) + 33'(partial_re_re_low)
                - (33'(partial_im_im_high) <<< 8) - 33'(partial_im_im_low) + 33'sd8192;"""
TWIDDLE_SUM = """  assign sum_re = (35'(partial_re_re_high) <<< 8) + 35'(partial_re_re_low)
                - (35'(partial_im_im_high) <<< 8) - 35'(partial_im_im_low) + 35'sd8192;"""

MUTANTS = {
    "rotator_sum_bit7": ("halfbin_rotator.sv", ROTATOR_SUM,
        """  assign sum_re = (((33'(partial_re_re_high) <<< 8) + 33'(partial_re_re_low)
                - (33'(partial_im_im_high) <<< 8)) ^ 33'd128) - 33'(partial_im_im_low) + 33'sd8192;"""),
    "twiddle_sum_bit9": ("fft_twiddle.sv", TWIDDLE_SUM,
        """  assign sum_re = (((35'(partial_re_re_high) <<< 8) + 35'(partial_re_re_low)
                - (35'(partial_im_im_high) <<< 8)) | 35'd512) - 35'(partial_im_im_low) + 35'sd8192;"""),
    "rotator_result_gate": ("halfbin_rotator.sv",
        """    .enable      (valid_pipe[1] || gate_open),""",
        """    .enable      (1'b1),"""),
}

parser = argparse.ArgumentParser(description="Apply one mutant to a copy of the rotator or twiddle RTL.")
parser.add_argument("mutant", choices=sorted(MUTANTS))
parser.add_argument("folder", type=Path, help="folder that holds the copy")
arguments = parser.parse_args()

name, original, mutated = MUTANTS[arguments.mutant]
path = arguments.folder / name
text = path.read_text()
if text.count(original) != 1:
    sys.exit(f"mutate: the text of {arguments.mutant} is not found once in {path}")
path.write_text(text.replace(original, mutated))
print(f"mutate: {arguments.mutant} applied to {path}")
