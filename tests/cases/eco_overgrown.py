# Writes a copy of the base layout with LSC_SHARE of its cell count added as
# unplaced buffers, for the ECO count's self-test.
import os
import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["LSC_DB"])
block = db.getChip().getBlock()
master = db.findMaster("sg13g2_buf_1")
cells = sum(1 for inst in block.getInsts() if not inst.getMaster().getName().startswith(("sg13g2_fill_", "sg13g2_decap_")))
extra = int(cells * float(os.environ["LSC_SHARE"])) + 1
for index in range(extra):
    odb.dbInst.create(block, master, f"eco_case_{index}")
odb.write_db(db, os.environ["LSC_BAD_DB"])
print(f"{extra} buffers added to {cells} cells")
