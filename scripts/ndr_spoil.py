# usage: openroad -python -no_init -exit scripts/ndr_spoil.py ROUTED.odb SPOILED.odb SPACING_UM
import sys

import odb

# Every non-default rule of the copy asks for SPACING_UM on each layer.
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
spacing = int(round(float(sys.argv[3]) * block.getDbUnitsPerMicron()))
rules = {net.getNonDefaultRule() for net in block.getNets() if net.getNonDefaultRule() is not None}
if not rules:
    sys.exit("no non-default rule to spoil")
for rule in rules:
    for layer in database.getTech().getLayers():
        if layer.getType() == "ROUTING" and rule.getLayerRule(layer) is not None:
            rule.getLayerRule(layer).setSpacing(spacing)
odb.write_db(database, sys.argv[2])
print(f"{len(rules)} rules set to {spacing} units of spacing in {sys.argv[2]}")
