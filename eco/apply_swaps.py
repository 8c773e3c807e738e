# Threshold-voltage swaps on the filled database

import os
import sys

import odb

database = os.environ["SWAP_ODB"]
swaps = os.environ["SWAP_LIST"]

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()

# Swap each cell to its twin of the same footprint
count = 0
for line in open(swaps):
    if not line.strip():
        continue
    name, master_name = line.split()
    inst = block.findInst(name)
    master = db.findMaster(master_name)
    if inst is None or master is None:
        print(f"apply_swaps: no cell {name} or no master {master_name}")
        sys.exit(1)
    old = inst.getMaster()
    if (old.getWidth(), old.getHeight()) != (master.getWidth(), master.getHeight()) or not inst.swapMaster(master):
        print(f"apply_swaps: {name} cannot take {master_name} in place of {old.getName()}")
        sys.exit(1)
    print(f"apply_swaps: {name} {old.getName()} -> {master_name}")
    count += 1

odb.write_db(db, database)
print(f"apply_swaps: {count} cells swapped in {database}")
