# Hold buffer census of a database

import os
import sys
from collections import Counter

import odb

if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
    sys.exit("hold_cells: give one database file (openroad -python -exit -no_init scripts/hold_cells.py X.odb)")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
chip = db.getChip()
if chip is None:
    sys.exit(f"hold_cells: {sys.argv[1]} holds no design")

# Count hold buffers by master, and every delay cell
hold_named = Counter()
delay_cells = Counter()
for inst in chip.getBlock().getInsts():
    master = inst.getMaster().getName()
    if inst.getName().startswith("hold"):
        hold_named[master] += 1
    if any(tag in master for tag in ("dlygate", "dlymetal", "clkdlybuf")):
        delay_cells[master] += 1
print(sys.argv[1])
print("instances named hold*:", sum(hold_named.values()), dict(hold_named))
print("instances of delay cells:", sum(delay_cells.values()), dict(delay_cells))
