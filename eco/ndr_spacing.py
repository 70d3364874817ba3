# Spacing between the change's routed nets and the clock nets that carry a
# non-default rule, against that rule's spacing on each layer.
#
# The change's route (eco/route.tcl) holds every other net as special
# wiring, so the router keeps the patch nets at the LEF's spacing from the
# held shapes, not at a clock net's non-default spacing. This check reads
# the change's final database, takes every routing-layer shape of the nets
# listed in the patch net list (wire segments and the routing-layer boxes
# of their vias) and of each net with a non-default rule, and fails when a
# patch shape lies closer to a rule net's shape on the same layer than the
# rule's spacing there. It fails as well when a listed net is missing or
# unrouted, or when no net carries a rule.
#
# openroad -python -no_init -exit eco/ndr_spacing.py FINAL.odb PATCH_NETS.txt
import math
import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: ndr_spacing.py FINAL.odb PATCH_NETS.txt")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
chip = database.getChip()
if chip is None:
    sys.exit(f"FAIL eco-ndr: {sys.argv[1]} holds no design")
block = chip.getBlock()
tech = database.getTech()
with open(sys.argv[2]) as listing:
    patch_names = list(dict.fromkeys(line.strip() for line in listing if line.strip()))
if not patch_names:
    sys.exit(f"FAIL eco-ndr: {sys.argv[2]} lists no net")


def routing_shapes(net):
    """Every routing-layer rectangle of a net's wire: (layer, x0, y0, x1, y1)."""
    wire = net.getWire()
    shapes = []
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = item.point.getX(), item.point.getY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        shapes.append((layer.getName(), x + box.xMin(), y + box.yMin(),
                                       x + box.xMax(), y + box.yMax()))
            else:
                layer = shape.getTechLayer()
                if layer.getType() == "ROUTING":
                    shapes.append((layer.getName(), shape.xMin(), shape.yMin(),
                                   shape.xMax(), shape.yMax()))
    return shapes


def distance(a, b):
    dx = max(0, a[1] - b[3], b[1] - a[3])
    dy = max(0, a[2] - b[4], b[2] - a[4])
    return math.hypot(dx, dy)


patch = {}
for name in patch_names:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"FAIL eco-ndr: patch net {name} is not in {sys.argv[1]}")
    patch[name] = routing_shapes(net)
    # a tie net of the patch may carry no wire; a signal net without one is a failure
    if not patch[name] and len(net.getITerms()) > 1 and net.getSigType() == "SIGNAL":
        sys.exit(f"FAIL eco-ndr: patch net {name} has no routed wire")
patch_count = sum(len(shapes) for shapes in patch.values())
if patch_count == 0:
    sys.exit("FAIL eco-ndr: no routing-layer shape on the patch nets")
rule_nets = [net for net in block.getNets() if net.getNonDefaultRule() is not None]
if not rule_nets:
    sys.exit("FAIL eco-ndr: no net carries a non-default rule")
print(f"patch nets {len(patch)}, routing-layer shapes {patch_count}; "
      f"nets with a non-default rule {len(rule_nets)}")

under = 0
closest = None
for net in rule_nets:
    rule = net.getNonDefaultRule()
    shapes = routing_shapes(net)
    if not shapes:
        sys.exit(f"FAIL eco-ndr: rule net {net.getName()} has no routed wire")
    spacing = {}
    for layer_name in {shape[0] for shape in shapes}:
        layer_rule = rule.getLayerRule(tech.findLayer(layer_name))
        if layer_rule is None:
            sys.exit(f"FAIL eco-ndr: rule {rule.getName()} of {net.getName()} has no entry for {layer_name}")
        spacing[layer_name] = layer_rule.getSpacing()
    for patch_name, patch_shapes in patch.items():
        for a in patch_shapes:
            if a[0] not in spacing:
                continue
            for b in shapes:
                if a[0] != b[0]:
                    continue
                gap = distance(a, b)
                margin = gap - spacing[a[0]]
                if closest is None or margin < closest[0]:
                    closest = (margin, net.getName(), patch_name, a[0], gap, spacing[a[0]])
                if margin < 0:
                    under += 1
                    print(f"under rule: {patch_name} {a[0]} {a[1:]} at {gap:.0f} from "
                          f"{net.getName()} {b[1:]}, rule {rule.getName()} {spacing[a[0]]}")
units = block.getDbUnitsPerMicron()
if closest is None:
    print("no patch shape shares a layer with a rule net's shape")
else:
    margin, rule_net, patch_name, layer, gap, rule_spacing = closest
    print(f"closest: {patch_name} to {rule_net} on {layer}, {gap / units * 1000:.0f} nm "
          f"against a rule spacing of {rule_spacing / units * 1000:.0f} nm")
if under:
    print(f"FAIL eco-ndr: {under} patch shapes lie under a non-default rule's spacing")
    sys.exit(1)
print("PASS eco-ndr: no patch shape lies under a non-default rule's spacing")
