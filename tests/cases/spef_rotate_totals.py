#!/usr/bin/env python3
# SPEF with net totals moved between nets

import sys

if len(sys.argv) != 3:
    sys.exit("usage: spef_rotate_totals.py IN.spef OUT.spef")

# Collect the totals in file order
with open(sys.argv[1]) as stream:
    totals = [line.split()[2] for line in stream if line.startswith("*D_NET ")]
if len(totals) < 2:
    sys.exit(f"spef_rotate_totals: {len(totals)} nets in {sys.argv[1]}")

# Give each net the total of the net half the file further on
shift = len(totals) // 2
index = 0
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as stream:
    for line in source:
        if line.startswith("*D_NET "):
            fields = line.split()
            fields[2] = totals[(index + shift) % len(totals)]
            line = " ".join(fields) + "\n"
            index += 1
        stream.write(line)
print(f"spef_rotate_totals: {len(totals)} totals moved by {shift} nets")
