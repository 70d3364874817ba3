import collections
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells, expected one")
    return layout, tops[0]


def shape_key(shape, trans):
    if shape.is_text():
        text = shape.text.transformed(trans)
        return ("text", text.string, text.x, text.y)
    if shape.is_box() or shape.is_path() or shape.is_polygon() or shape.is_simple_polygon():
        return ("polygon", shape.polygon.transformed(trans))
    return None


def instance_keys(cell):
    layout = cell.layout()
    keys = collections.Counter()
    for inst in cell.each_inst():
        name = layout.cell(inst.cell_index).name
        if inst.is_regular_array():
            for a in range(inst.na):
                for b in range(inst.nb):
                    trans = db.ICplxTrans(inst.a * a + inst.b * b) * inst.cplx_trans
                    keys[(name, str(trans))] += 1
        else:
            keys[(name, str(inst.cplx_trans))] += 1
    return keys


def top_shapes(layout, cell):
    shapes = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            key = shape_key(shape, db.ICplxTrans())
            if key is not None:
                shapes[(info.layer, info.datatype)][key] += 1
    return shapes


def instance_shapes(layout, cell_name, trans_text, count, into):
    cell = layout.cell(cell_name)
    trans = db.ICplxTrans.from_s(trans_text)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        iterator = cell.begin_shapes_rec(index)
        while not iterator.at_end():
            key = shape_key(iterator.shape(), trans * iterator.trans())
            if key is not None:
                into[(info.layer, info.datatype)][key] += count
            iterator.next()


def area(key, dbu):
    return key[1].area() * dbu * dbu if key[0] == "polygon" else 0.0


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layer_diff.py BEFORE.gds AFTER.gds")
    before_path, after_path = sys.argv[1:]
    before, before_top = read(before_path)
    after, after_top = read(after_path)
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit(f"database units differ: {before.dbu} and {after.dbu}")
    dbu = before.dbu

    # top cell shapes
    # Shapes are compared flat at the top cell: its own, and those of every
    # placement (vias and standard cells) that the other file lacks. Areas
    # are summed shape by shape, unmerged, in square microns.
    removed_shapes = collections.defaultdict(collections.Counter)
    added_shapes = collections.defaultdict(collections.Counter)
    old = top_shapes(before, before_top)
    new = top_shapes(after, after_top)
    for layer in set(old) | set(new):
        removed_shapes[layer].update(old[layer] - new[layer])
        added_shapes[layer].update(new[layer] - old[layer])

    # placements that differ
    old_instances = instance_keys(before_top)
    new_instances = instance_keys(after_top)
    removed_instances = old_instances - new_instances
    added_instances = new_instances - old_instances
    for (name, trans), count in removed_instances.items():
        instance_shapes(before, name, trans, count, removed_shapes)
    for (name, trans), count in added_instances.items():
        instance_shapes(after, name, trans, count, added_shapes)

    # cells of the same name with other contents
    changed_cells = []
    for cell in before.each_cell():
        if cell.cell_index() == before_top.cell_index():
            continue
        other = after.cell(cell.name)
        if other is None:
            continue
        for index in before.layer_indexes():
            info = before.get_info(index)
            other_index = after.find_layer(info.layer, info.datatype)
            mine = collections.Counter(shape_key(s, db.ICplxTrans()) for s in cell.shapes(index).each())
            theirs = collections.Counter()
            if other_index is not None:
                theirs = collections.Counter(shape_key(s, db.ICplxTrans()) for s in other.shapes(other_index).each())
            if mine != theirs:
                changed_cells.append(cell.name)
                break

    print(f"before {before_path}: top {before_top.name}, {len(before.layer_indexes())} layers, "
          f"{sum(old_instances.values())} placements")
    print(f"after  {after_path}: top {after_top.name}, {len(after.layer_indexes())} layers, "
          f"{sum(new_instances.values())} placements")
    print(f"placements removed {sum(removed_instances.values())}, added {sum(added_instances.values())}")
    before_layers = {(before.get_info(i).layer, before.get_info(i).datatype) for i in before.layer_indexes()}
    after_layers = {(after.get_info(i).layer, after.get_info(i).datatype) for i in after.layer_indexes()}
    print("layer/datatype  removed  removed_um2    added    added_um2  note")
    changed = 0
    for layer in sorted(before_layers | after_layers | set(removed_shapes) | set(added_shapes)):
        removed = removed_shapes[layer]
        added = added_shapes[layer]
        note = ""
        if layer not in after_layers:
            note = "only before"
        elif layer not in before_layers:
            note = "only after"
        if not removed and not added and not note:
            continue
        changed += 1
        removed_area = sum(area(key, dbu) * count for key, count in removed.items())
        added_area = sum(area(key, dbu) * count for key, count in added.items())
        print(f"{layer[0]:>5}/{layer[1]:<8} {sum(removed.values()):>8} {removed_area:>12.4f} "
              f"{sum(added.values()):>8} {added_area:>12.4f}  {note}")
    print(f"{changed} layers changed")
    for name in changed_cells:
        print(f"cell {name} differs in content")
    return 0


if __name__ == "__main__":
    sys.exit(main())
