# usage: openroad -python -no_init -exit scripts/ndr_spacing.py ROUTED.odb NETS.txt
import collections
import math
import sys

import odb

# The ECO route holds the clock nets as special wiring, so the router keeps
# the nets that it routes at the LEF's spacing from them, not at their
# non-default rule's. Each routing-layer shape of the listed nets is measured
# against the shapes of every net with a rule, on the same layer.
if len(sys.argv) != 3:
    sys.exit("usage: ndr_spacing.py ROUTED.odb NETS.txt")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
chip = database.getChip()
if chip is None:
    sys.exit(f"FAIL ndr-spacing: {sys.argv[1]} holds no design")
block = chip.getBlock()
tech = database.getTech()
units = block.getDbUnitsPerMicron()
with open(sys.argv[2]) as listing:
    routed_names = list(dict.fromkeys(line.strip() for line in listing if line.strip()))
if not routed_names:
    print(f"ndr-spacing: {sys.argv[2]} lists no routed net, the round routed nothing")
    sys.exit(0)


def routing_shapes(net):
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


routed = {}
for name in routed_names:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"FAIL ndr-spacing: routed net {name} is not in {sys.argv[1]}")
    routed[name] = routing_shapes(net)
    if not routed[name] and len(net.getITerms()) + len(net.getBTerms()) > 1 and net.getSigType() == "SIGNAL":
        sys.exit(f"FAIL ndr-spacing: routed net {name} has no wire")
routed_count = sum(len(shapes) for shapes in routed.values())
if routed_count == 0:
    sys.exit("FAIL ndr-spacing: no routing-layer shape on the routed nets")
rule_nets = [net for net in block.getNets() if net.getNonDefaultRule() is not None]
if not rule_nets:
    sys.exit("FAIL ndr-spacing: no net carries a non-default rule")

# rule shapes by layer, in bins of BIN_UM
# A bin is wider than any rule's spacing, so every shape nearer than that
# lies in the bins that a routed shape, grown by the spacing, touches.
BIN_UM = 2.0
bin_size = int(BIN_UM * units)
bins = collections.defaultdict(list)
widest = 0
for net in rule_nets:
    rule = net.getNonDefaultRule()
    shapes = routing_shapes(net)
    if not shapes:
        sys.exit(f"FAIL ndr-spacing: rule net {net.getName()} has no wire")
    for shape in shapes:
        layer_rule = rule.getLayerRule(tech.findLayer(shape[0]))
        if layer_rule is None:
            sys.exit(f"FAIL ndr-spacing: rule {rule.getName()} of {net.getName()} has no entry for {shape[0]}")
        spacing = layer_rule.getSpacing()
        widest = max(widest, spacing)
        for i in range(shape[1] // bin_size, shape[3] // bin_size + 1):
            for j in range(shape[2] // bin_size, shape[4] // bin_size + 1):
                bins[(shape[0], i, j)].append((shape, spacing, net.getName(), rule.getName()))
if widest > bin_size:
    sys.exit(f"FAIL ndr-spacing: a rule spacing of {widest / units:.3f} um is wider than the bins of {BIN_UM} um")
print(f"routed nets {len(routed)}, routing-layer shapes {routed_count}; nets with a non-default rule {len(rule_nets)}")

under = 0
closest = None
for name, shapes in routed.items():
    for a in shapes:
        seen = set()
        for i in range((a[1] - widest) // bin_size, (a[3] + widest) // bin_size + 1):
            for j in range((a[2] - widest) // bin_size, (a[4] + widest) // bin_size + 1):
                for b, spacing, rule_net, rule_name in bins.get((a[0], i, j), ()):
                    if rule_net == name or (b, rule_net) in seen:
                        continue
                    seen.add((b, rule_net))
                    gap = distance(a, b)
                    margin = gap - spacing
                    if closest is None or margin < closest[0]:
                        closest = (margin, rule_net, name, a[0], gap, spacing)
                    if margin < 0:
                        under += 1
                        print(f"under rule: {name} {a[0]} {a[1:]} at {gap:.0f} from {rule_net} {b[1:]}, "
                              f"rule {rule_name} {spacing}")
if closest is None:
    print(f"closest: no routed shape within {widest / units * 1000:.0f} nm of a rule net's shape on its layer")
else:
    margin, rule_net, name, layer, gap, spacing = closest
    print(f"closest: {name} to {rule_net} on {layer}, {gap / units * 1000:.0f} nm "
          f"against a rule spacing of {spacing / units * 1000:.0f} nm")
if under:
    print(f"FAIL ndr-spacing: {under} routed shapes lie under a non-default rule's spacing")
    sys.exit(1)
print("PASS ndr-spacing: no routed shape lies under a non-default rule's spacing")
