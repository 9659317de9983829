#!/usr/bin/env python3
"""Layers on which a metal-only change differs from its start, by final DEF
and by GDS."""

import argparse
import collections
import re
import sys

import klayout.db as db

def via_layers(lefs, defs):
    """Via name -> its cut layer, from the LEF's VIA blocks and the DEFs' VIAS sections."""
    cuts = {}
    for path in lefs:
        text = open(path).read()
        for name, body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
            cut = re.search(r"LAYER (V\d+)", body)
            if cut:
                cuts[name] = cut[1]
    for path in defs:
        for name, statements in def_sections(path).get("VIAS", {}).items():
            cut = re.search(r"\b(V\d+)\b", " ".join(statements))
            if cut:
                cuts[name] = cut[1]
    return cuts


def def_sections(path):
    """Section name -> {item name: list of statements}."""
    sections = {}
    current = None
    item = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if current is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES"):
            current = sections.setdefault(words[0], {})
            item = None
            continue
        if current is not None and words[0] == "END":
            current = None
            continue
        if current is None:
            if words[0] in ("DIEAREA", "ROW", "TRACKS"):
                sections.setdefault(words[0], {}).setdefault(line.strip(), [])
            continue
        if words[0] == "-":
            item = words[1]
            current[item] = []
        if item is not None:
            current[item].append(line.strip())
    return sections


def routing_elements(statements, cuts):
    """(layer, element) pairs of a net's wires, vias and patches."""
    text = " ".join(statements)
    elements = []
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER) | NEW ", text)[1:]:
        words = part.split(" + ")[0].rstrip(" ;").split()
        if not words:
            continue
        layer = words[0]
        last = None
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                x, y = words[index + 1:index + 3]
                if last is not None:
                    x = last[0] if x == "*" else x
                    y = last[1] if y == "*" else y
                    elements.append((layer, ("wire", last, (x, y))))
                last = (x, y)
                index = end + 1
            elif word == "RECT":
                end = words.index(")", index)
                elements.append((layer, ("patch", last, tuple(words[index + 2:end]))))
                index = end + 1
            elif word in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
            elif word in ("TAPER", "VIRTUAL"):
                index += 1
            else:
                elements.append((cuts.get(word, word), ("via", word, last)))
                index += 1
    return elements


def compare_def(before_path, after_path, cuts):
    before = def_sections(before_path)
    after = def_sections(after_path)
    unchanged = []
    for section in ("DIEAREA", "ROW", "TRACKS", "COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "BLOCKAGES"):
        if before.get(section, {}) == after.get(section, {}):
            unchanged.append(section)
        else:
            print(f"DEF {section}: differs")
    print("DEF unchanged: " + ", ".join(unchanged))

    nets_before = before.get("NETS", {})
    nets_after = after.get("NETS", {})
    layers = collections.defaultdict(lambda: [0, 0])
    changed = []
    for name in sorted(set(nets_before) | set(nets_after)):
        old = nets_before.get(name, [])
        new = nets_after.get(name, [])
        if old == new:
            continue
        changed.append(name)
        old_elements = collections.Counter(routing_elements(old, cuts))
        new_elements = collections.Counter(routing_elements(new, cuts))
        for (layer, _), count in (old_elements - new_elements).items():
            layers[layer][0] += count
        for (layer, _), count in (new_elements - old_elements).items():
            layers[layer][1] += count
    print(f"DEF nets changed: {len(changed)}")
    for name in changed:
        print(f"  {name}")
    print("DEF layer  removed  added")
    for layer in sorted(layers, key=layer_order):
        print(f"  {layer:<7} {layers[layer][0]:>7}  {layers[layer][1]:>5}")
    return {layer for layer, counts in layers.items() if any(counts)}


def layer_order(name):
    match = re.fullmatch(r"([MV])(\d+)", name)
    return (int(match[2]) + (0.5 if match[1] == "V" else 0), name) if match else (99, name)


def gds_shapes(layout, cell):
    """(layer, datatype) -> Counter of the cell's own shapes, as text."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counter = collections.Counter(str(shape) for shape in cell.shapes(index).each())
        if counter:
            shapes[(info.layer, info.datatype)] = counter
    return shapes


def compare_gds(before_path, after_path, names):
    before = db.Layout()
    before.read(before_path)
    after = db.Layout()
    after.read(after_path)
    if before.top_cell().name != after.top_cell().name:
        sys.exit(f"top cells differ: {before.top_cell().name} and {after.top_cell().name}")

    cells_before = {cell.name: cell for cell in before.each_cell()}
    cells_after = {cell.name: cell for cell in after.each_cell()}
    if set(cells_before) != set(cells_after):
        print(f"GDS cells only before: {sorted(set(cells_before) - set(cells_after))[:10]}")
        print(f"GDS cells only after: {sorted(set(cells_after) - set(cells_before))[:10]}")

    # A placed via cell counts on its cut and on both its metals
    def cell_layers(layout, cell):
        keys = []
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                keys.append((info.layer, info.datatype))
        return keys

    layers = collections.defaultdict(lambda: [0, 0])
    placed = collections.defaultdict(lambda: [0, 0])
    for name in sorted(set(cells_before) & set(cells_after)):
        old = gds_shapes(before, cells_before[name])
        new = gds_shapes(after, cells_after[name])
        for key in set(old) | set(new):
            removed = sum((old.get(key, collections.Counter()) - new.get(key, collections.Counter())).values())
            added = sum((new.get(key, collections.Counter()) - old.get(key, collections.Counter())).values())
            if removed or added:
                layers[key][0] += removed
                layers[key][1] += added
        old_instances = collections.Counter(
            (before.cell(inst.cell_index).name, str(inst.trans)) for inst in cells_before[name].each_inst())
        new_instances = collections.Counter(
            (after.cell(inst.cell_index).name, str(inst.trans)) for inst in cells_after[name].each_inst())
        for side, difference in ((0, old_instances - new_instances), (1, new_instances - old_instances)):
            for (child, _), count in difference.items():
                placed[child][side] += count
                layout = before if side == 0 else after
                for key in cell_layers(layout, layout.cell(child)):
                    layers[key][side] += count

    print("GDS placements changed: " + (", ".join(
        f"{child} -{counts[0]} +{counts[1]}" for child, counts in sorted(placed.items())) or "none"))
    print("GDS layer            removed  added")
    for key in sorted(layers, key=lambda key: layer_order(names.get(key, ""))):
        label = f"{names.get(key, '?')} {key[0]}/{key[1]}"
        print(f"  {label:<18} {layers[key][0]:>7}  {layers[key][1]:>5}")
    return {names.get(key, f"{key[0]}/{key[1]}") for key, counts in layers.items() if any(counts)}


def gds_names(lyt):
    """(layer, datatype) -> name, from the layer map of the technology file."""
    names = {}
    text = open(lyt).read()
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def-before", required=True)
    parser.add_argument("--def-after", required=True)
    parser.add_argument("--gds-before", required=True)
    parser.add_argument("--gds-after", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for the vias' cut layers")
    parser.add_argument("--lyt", required=True, help="KLayout technology file, for the GDS layer names")
    args = parser.parse_args()

    cuts = via_layers(args.lef, [args.def_before, args.def_after])
    def_layers = compare_def(args.def_before, args.def_after, cuts)
    gds_layers = compare_gds(args.gds_before, args.gds_after, gds_names(args.lyt))
    print("masks changed (DEF): " + ", ".join(sorted(def_layers, key=layer_order)))
    print("masks changed (GDS): " + ", ".join(sorted(gds_layers, key=layer_order)))


if __name__ == "__main__":
    main()
