# Copy of a placed database with one bank macro spoiled, for the checks' own tests
#   turn:    bank 0 mirrored (MX)
#   overlap: bank 1 moved onto bank 0
#   shift:   bank 0 moved 45 um east, away from its power grid
import sys

import odb

source, target, fault = sys.argv[1], sys.argv[2], sys.argv[3] if len(sys.argv) > 3 else "turn"
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
banks = sorted(
    (inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_128x64"),
    key=lambda inst: inst.getName(),
)
if len(banks) < 2:
    sys.exit("no bank macros found")
first, second = banks[0], banks[1]
if fault == "turn":
    first.setPlacementStatus("PLACED")
    first.setOrient("MX")
    first.setPlacementStatus("FIRM")
elif fault == "overlap":
    second.setPlacementStatus("PLACED")
    x, y = first.getLocation()
    second.setLocation(x + 2000, y)
    second.setPlacementStatus("FIRM")
elif fault == "shift":
    first.setPlacementStatus("PLACED")
    x, y = first.getLocation()
    first.setLocation(x + 45000, y)
    first.setPlacementStatus("FIRM")
else:
    sys.exit(f"unknown fault {fault}")
print(f"{fault}: {first.getName()} {first.getOrient()} {first.getLocation()}, {second.getName()} {second.getLocation()}")
odb.write_db(database, target)
