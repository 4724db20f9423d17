"""Layer-by-layer comparison of two merged GDS files of one top cell, for a metal-only change."""

import argparse
import csv
import os
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

ALLOWED = ("Metal1", "Via1", "Metal2", "Via2", "Metal3")


def kit_layers(properties):
    """Kit name of each (layer, datatype) in the layer properties, and the layer numbers of the allowed metals."""
    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").split("@")[0].strip()
        try:
            layer, datatype = (int(field) for field in source.split("/"))
        except ValueError:
            continue
        names.setdefault((layer, datatype), name)
    numbers = {}
    for (layer, datatype), name in names.items():
        if name.endswith(".drawing") and name[: -len(".drawing")] in ALLOWED:
            numbers[name[: -len(".drawing")]] = layer
    missing = [name for name in ALLOWED if name not in numbers]
    if missing:
        raise LookupError("no drawing layer for " + ", ".join(missing))
    return names, set(numbers.values())


class Design:
    """One GDS file, read whole, with the cells under its top cell and their placed shape counts."""

    def __init__(self, path, top_name):
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        top = self.layout.cell(top_name)
        if top is None:
            raise LookupError(f"no cell {top_name} in {path}")
        self.top = top.name
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[index] = (info.layer, info.datatype)
        self.cells = {cell.name: cell for cell in self.layout.each_cell()}
        self.names = {cell.cell_index(): cell.name for cell in self.cells.values()}
        self.under_top = {self.layout.cell(index).name for index in top.called_cells()} | {self.top}

        # Placed shapes per layer of every cell, summed bottom-up over its instances
        self.placed = {}
        for index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(index)
            counts = Counter()
            for layer_index, layer in self.layers.items():
                size = cell.shapes(layer_index).size()
                if size:
                    counts[layer] += size
            for child, number in Counter(
                (self.names[instance.cell_index], instance.size()) for instance in cell.each_inst()
            ).items():
                name, placements = child
                for layer, size in self.placed[name].items():
                    counts[layer] += size * placements * number
            self.placed[cell.name] = counts

    def shapes(self, name):
        """Shapes of a cell's own, per layer, as a multiset of their geometry (net properties left out)."""
        cell = self.cells[name]
        result = {}
        for layer_index, layer in self.layers.items():
            shapes = cell.shapes(layer_index)
            if shapes.is_empty():
                continue
            result.setdefault(layer, Counter()).update(geometry(shape) for shape in shapes.each())
        return result

    def instances(self, name):
        """Instances of a cell as a multiset of (cell, transformation, array), each with its placement count."""
        result = Counter()
        for instance in self.cells[name].each_inst():
            trans = instance.cplx_trans.to_s() if instance.is_complex() else instance.trans.to_s()
            array = None
            if instance.is_regular_array():
                array = (instance.a.to_s(), instance.b.to_s(), instance.na, instance.nb)
            result[(self.names[instance.cell_index], trans, array)] += 1
        return result


def geometry(shape):
    if shape.is_box():
        return ("box", shape.box)
    if shape.is_path():
        return ("path", shape.path)
    if shape.is_polygon() or shape.is_simple_polygon():
        return ("polygon", shape.polygon)
    if shape.is_text():
        return ("text", shape.text)
    return ("other", shape.to_s().split(" props=")[0])


def compare(old, new):
    """Placed shapes only in old and only in new, per layer, for the hierarchy under the top.

    A placed shape is matched when the whole instance path down to it exists in both files and the
    shape itself is in both definitions of its cell. Every other placed shape counts on its own
    side, so an instance moved, added or removed counts all the shapes of its cell."""
    only_old = Counter()
    only_new = Counter()
    changed_cells = []
    instance_changes = []
    common = defaultdict(int)
    common[old.top] = 1

    order = [old.layout.cell(index).name for index in old.layout.each_cell_top_down()]
    order += [name for name in new.cells if name not in old.cells]
    for name in order:
        if name not in old.cells or name not in new.cells:
            changed_cells.append((name, "old only" if name in old.cells else "new only"))
            continue
        weight = common[name]
        differs = False

        old_shapes, new_shapes = old.shapes(name), new.shapes(name)
        for layer in set(old_shapes) | set(new_shapes):
            before = old_shapes.get(layer, Counter())
            after = new_shapes.get(layer, Counter())
            removed = sum((before - after).values())
            added = sum((after - before).values())
            if removed or added:
                differs = True
                only_old[layer] += removed * weight
                only_new[layer] += added * weight

        old_instances, new_instances = old.instances(name), new.instances(name)
        for key, number in (old_instances & new_instances).items():
            child, _, array = key
            common[child] += weight * number * (array[2] * array[3] if array else 1)
        for side, design, unmatched, total in (
            ("old", old, old_instances - new_instances, only_old),
            ("new", new, new_instances - old_instances, only_new),
        ):
            for key, number in unmatched.items():
                differs = True
                child, trans, array = key
                placements = number * (array[2] * array[3] if array else 1)
                for layer, size in design.placed[child].items():
                    total[layer] += size * placements * weight
                if weight:
                    instance_changes.append((side, name, child, trans, number))
        if differs:
            changed_cells.append((name, "definition"))
    return only_old, only_new, changed_cells, instance_changes


def main():
    kit_tech = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--cell", default="pdc_top")
    parser.add_argument("--layer-properties", default=os.path.join(kit_tech, "sg13g2.lyp"))
    parser.add_argument("--report", help="per-layer table as CSV")
    arguments = parser.parse_args()

    try:
        names, allowed = kit_layers(arguments.layer_properties)
    except (OSError, ElementTree.ParseError, LookupError) as error:
        print(f"FAIL: cannot read the kit's layers from {arguments.layer_properties}: {error}")
        return 2
    designs = []
    for path in (arguments.old, arguments.new):
        if not os.path.isfile(path):
            print(f"FAIL: {path} not found")
            return 2
        try:
            designs.append(Design(path, arguments.cell))
        except (RuntimeError, LookupError) as error:
            print(f"FAIL: {error}")
            return 2
    old, new = designs
    if old.layout.dbu != new.layout.dbu:
        print(f"FAIL: database units differ, {old.layout.dbu} in old and {new.layout.dbu} in new")
        return 2

    only_old, only_new, changed_cells, instance_changes = compare(old, new)

    # Table
    layers = sorted(set(old.layers.values()) | set(new.layers.values()))
    rows = []
    for layer in layers:
        number = f"{layer[0]}/{layer[1]}"
        changed = bool(only_old[layer] or only_new[layer])
        rows.append({
            "layer": names.get(layer, ""),
            "number": number,
            "old": old.placed[old.top][layer],
            "new": new.placed[new.top][layer],
            "only_old": only_old[layer],
            "only_new": only_new[layer],
            "changed": "yes" if changed else "no",
            "allowed": "yes" if layer[0] in allowed else "no",
        })
    header = list(rows[0]) if rows else ["layer", "number", "old", "new", "only_old", "only_new", "changed", "allowed"]
    widths = {key: max([len(key)] + [len(str(row[key])) for row in rows]) for key in header}
    print(f"old {old.path}\nnew {new.path}\ntop cell {arguments.cell}, shapes counted as placed in it")
    print("  ".join(key.ljust(widths[key]) if key == "layer" else key.rjust(widths[key]) for key in header))
    for row in rows:
        print("  ".join(str(row[key]).ljust(widths[key]) if key == "layer" else str(row[key]).rjust(widths[key])
                        for key in header))
    if arguments.report:
        with open(arguments.report, "w", newline="") as report:
            writer = csv.DictWriter(report, fieldnames=header)
            writer.writeheader()
            writer.writerows(rows)

    # Where the differences are
    for name, kind in changed_cells:
        where = "" if name in old.under_top or name in new.under_top else f" (outside {arguments.cell})"
        print(f"cell {name}{where}: " + ("definition differs" if kind == "definition" else kind))
    for side, parent, child, trans, number in instance_changes[:20]:
        print(f"instance only in {side}: {child} at {trans} in {parent}" + (f" ({number} times)" if number > 1 else ""))
    if len(instance_changes) > 20:
        print(f"... {len(instance_changes) - 20} more instance differences")

    # A stray cell outside the top would be in the file but on no mask of the top, so it is no
    # metal-only change either.
    stray = [name for name, _ in changed_cells if name not in old.under_top and name not in new.under_top]
    label = {row["number"]: f"{row['layer']} {row['number']}".strip() for row in rows}
    changed = [label[row["number"]] for row in rows if row["changed"] == "yes"]
    outside = [label[row["number"]] for row in rows if row["changed"] == "yes" and row["allowed"] == "no"]
    print("changed layers: " + (", ".join(changed) if changed else "none"))
    if outside:
        print(f"FAIL: layers outside {', '.join(ALLOWED)} changed: " + ", ".join(outside))
    if stray:
        print(f"FAIL: cells outside {arguments.cell} differ: " + ", ".join(stray[:10]))
    if outside or stray:
        return 1
    print(f"PASS: {len(changed)} layers changed, none outside {', '.join(ALLOWED)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
