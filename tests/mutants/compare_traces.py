#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_traces.py   output traces of two runs, sample by sample
# ------------------------------------------------------------------

import sys

if len(sys.argv) != 4:
    sys.exit("usage: compare_traces.py NAME GOLDEN MUTANT")

name, golden_path, mutant_path = sys.argv[1:]

try:
    golden = open(golden_path).read().splitlines()
    mutant = open(mutant_path).read().splitlines()
except OSError as error:
    print(f"{name:<18} error  {error}")
    sys.exit(1)

# A trace with no samples proves nothing, so it fails.
if not golden:
    print(f"{name:<18} error  no samples in {golden_path}")
    sys.exit(1)

for number, (left, right) in enumerate(zip(golden, mutant), start=1):
    if left != right:
        print(f"{name:<18} DIFFER at sample {number}")
        print(f"{'':<18} unmutated  {left}")
        print(f"{'':<18} mutant     {right}")
        sys.exit(1)

if len(golden) != len(mutant):
    print(f"{name:<18} DIFFER in length, {len(golden)} samples against {len(mutant)}")
    sys.exit(1)

print(f"{name:<18} equal  {len(golden):>9} samples")
