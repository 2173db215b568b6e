#!/usr/bin/env python3
import os, sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import faults

# line, expected line or None when the operator does not apply
CASES = [
    ("    assign first = {pick[0], pick[1]};\n", "    assign first = {pick[1], pick[0]};\n"),
    ("        value <= tracks[PW*one +: PW] | tracks[PW*two +: PW];\n",
     "        value <= tracks[PW*two +: PW] | tracks[PW*one +: PW];\n"),
    ("    a[i] <= b[3:0] | c[j];\n", "    a[j] <= b[3:0] | c[i];\n"),
    ("    x <= y[PW*k +: PW] & z[k];\n", None),
    ("    s = s | {key[8*i +: 8], rank[RW*i +: RW]};\n", None),
    ("    o[u*NS +: NS] = {m[u*MW +: MW], p[u*MW +: MW], q[v*MW +: MW]};\n",
     "    o[u*NS +: NS] = {m[v*MW +: MW], p[u*MW +: MW], q[u*MW +: MW]};\n"),
    ("    x <= y[3:0];\n", None),
    ("    a[1] <= b[1];\n", None),
    ("    x <= y;\n", None),
]

misses = 0
for line, wanted in CASES:
    got = faults.OPERATORS["swap_indices"](line)
    if got != wanted:
        print(f"MISS swap_indices({line.strip()!r}) gave {got!r}, expected {wanted!r}")
        misses += 1
if "swap_indices" not in faults.RTL_OPERATORS:
    print("MISS swap_indices is not among the RTL operators")
    misses += 1
print(f"{len(CASES) - misses} passed, {misses} failed")
sys.exit(1 if misses else 0)
