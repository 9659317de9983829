#!/usr/bin/env python3
"""Final floorplan and wiring rules of the routed top against its partitions."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

TECH_LEF = floorplan.PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
PASS_THROUGH_PORTS = re.compile(r"pt_")
REPEATER = re.compile(r"(BUF|INV|HB|CKINV)")
TOLERANCE = 0.001
PIN_MARGIN = 0.05
EDGE_DEPTH = 0.1
LISTED = 8
ROUNDING = 1e-6
# Layers of the interface nets and their repeaters up the strips
STRIP_LAYERS = ("M4", "M7")
REGION_CUT_DEPTH = 0.1
# The router needs room beside the nets for vias and pin access, so the nets
# in a strip may take at most this share of its open tracks.
TRACK_LIMIT = 80.0


class InputError(Exception):
    pass


# Technology

def read_tech(path):
    """Default width of each routing layer and the metal shapes of each fixed via, in microns."""
    widths = {}
    vias = {}
    layer = via = via_layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via and words[0] == "LAYER":
            via_layer = words[1]
        elif via and words[0] == "RECT" and re.fullmatch(r"M\d", via_layer or ""):
            vias[via].append((via_layer, tuple(float(v) for v in words[1:5])))
        elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
            via = via_layer = None
    if not widths or not vias:
        raise InputError(f"{path}: no routing layers or vias")
    return widths, vias


def read_def_vias(text, units):
    """Vias that the DEF defines by their rectangles."""
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if not section:
        return vias
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        rects = re.findall(r"\+ RECT (M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))
        if rects:
            vias[match.group(1)] = [(layer, tuple(int(v) / units for v in box)) for layer, *box in rects]
    return vias


def read_rules(text, units):
    """Wire width of each non-default rule on each layer."""
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if match:
                rules[match.group(1)] = {layer: int(width) / units for layer, width in
                                         re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", match.group(2))}
    return rules


# Routed nets

def wire_shapes(name, tokens, units, widths, rule, vias):
    """Rectangles (layer, box) of one net's routing, from the tokens after its first ROUTED."""
    shapes = []
    index = 0
    layer = None
    last = None
    taper = False

    def number(token, previous):
        if token == "*":
            if previous is None:
                raise InputError(f"net {name}: '*' with no point before it")
            return previous
        return int(token) / units

    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW", "+ROUTED", "+FIXED", "+COVER", "+NOSHIELD"):
            layer = tokens[index + 1]
            if layer not in widths:
                raise InputError(f"net {name}: layer {layer} unknown")
            last = None
            taper = False
            index += 2
        elif token == "TAPER":
            taper = True
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            taper = taper or token == "TAPERRULE"
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise InputError(f"net {name}: point {' '.join(values)}")
            x = number(values[0], last and last[0])
            y = number(values[1], last and last[1])
            width = widths[layer] if taper or layer not in rule else rule[layer]
            if last is not None:
                half = width / 2
                shapes.append((layer, (min(last[0], x) - half, min(last[1], y) - half,
                                       max(last[0], x) + half, max(last[1], y) + half)))
            last = (x, y)
            index = end + 1
        elif token == "RECT":
            if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise InputError(f"net {name}: RECT without a point")
            dx0, dy0, dx1, dy1 = (int(v) / units for v in tokens[index + 2:index + 6])
            shapes.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
            index += 7
        elif token == "VIRTUAL":
            end = tokens.index(")", index)
            last = None
            index = end + 1
        elif token in vias:
            if last is None:
                raise InputError(f"net {name}: via {token} without a point")
            for via_layer, (x0, y0, x1, y1) in vias[token]:
                shapes.append((via_layer, (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1)))
            index += 1
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
        else:
            raise InputError(f"net {name}: cannot read '{token}'")
    return shapes


def read_nets(text, units, widths, vias):
    rules = read_rules(text, units)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise InputError("no NETS section")
    nets = {}
    for statement in re.split(r";\s*\n", section.group(1)):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            if statement.strip():
                raise InputError(f"cannot read net statement '{statement.strip()[:60]}'")
            continue
        name = match.group(1).replace("\\", "")
        body = match.group(2)
        start = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", body)
        head = body[:start.start()] if start else body
        use = re.search(r"\+ USE (\S+)", head)
        ndr = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        connections = [(inst.replace("\\", ""), pin.replace("\\", ""))
                       for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        shapes = []
        if start:
            routing = body[start.end():]
            tokens = ["+" + start.group(1)] + routing.replace("(", " ( ").replace(")", " ) ").split()
            rule = rules.get(ndr.group(1), {}) if ndr else {}
            if ndr and ndr.group(1) not in rules:
                raise InputError(f"net {name}: rule {ndr.group(1)} undefined")
            shapes = wire_shapes(name, tokens, units, widths, rule, vias)
        nets[name] = {"use": use.group(1) if use else "SIGNAL", "connections": connections, "shapes": shapes}
    return nets


# Partitions in the top

def place_box(box, origin, size, orient):
    """A box in block coordinates moved to the top, for the four orientations that keep it upright."""
    x0, y0, x1, y1 = box
    width, height = size
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "FN", "FS", "S"):
        raise InputError(f"orientation {orient} not handled")
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def partitions_of(design, blocks):
    placed = {}
    for name, component in design["components"].items():
        block = blocks.get(component["master"])
        if block is None:
            continue
        if component["x"] is None:
            raise InputError(f"{name} is not placed")
        dx0, dy0, dx1, dy1 = block["die"]
        size = (dx1 - dx0, dy1 - dy0)
        origin = (component["x"], component["y"])
        pins = {}
        for pin_name, pin in block["pins"].items():
            if pin["box"] and not pin["special"]:
                pins[pin_name] = place_box(pin["box"], origin, size, component["orient"])
        placed[name] = {"master": component["master"], "size": size,
                        "box": place_box((0, 0) + size, origin, size, component["orient"]), "pins": pins}
    missing = set(blocks) - {p["master"] for p in placed.values()}
    if missing:
        raise InputError(f"no instance of {', '.join(sorted(missing))} in the top")
    return placed


def pass_through_nets(text, design, nets):
    """Nets of the pt_* ports, and of the repeater chains from each port to its register."""
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    ports = re.findall(r"^\s*- (\S+) \+ NET (\S+) \+ DIRECTION (\S+)", section, re.M)
    pins_of = {}
    for net, data in nets.items():
        for inst, pin in data["connections"]:
            pins_of.setdefault(inst, {})[pin] = net

    # Walk with the signal from an input port and against it from an output
    # port, so that side branches, such as a scan output that shares a
    # register's net, stay out.
    found = set()
    todo = [(net.replace("\\", ""), direction) for name, net, direction in ports if PASS_THROUGH_PORTS.match(name)]
    while todo:
        net, direction = todo.pop()
        if net in found or net not in nets:
            continue
        found.add(net)
        entry, leave = ("A", "Y") if direction == "INPUT" else ("Y", "A")
        for inst, pin in nets[net]["connections"]:
            component = design["components"].get(inst)
            if component and pin == entry and REPEATER.match(component["master"]):
                todo.append((pins_of[inst].get(leave), direction))
    return found


def inside(inner, outer, margin):
    return (inner[0] >= outer[0] - margin and inner[1] >= outer[1] - margin and
            inner[2] <= outer[2] + margin and inner[3] <= outer[3] + margin)


def check_over_partitions(report, nets, partitions, pass_through):
    offenders = {}
    for net, data in nets.items():
        if net in pass_through or data["use"] in ("POWER", "GROUND"):
            continue
        own_pins = {}
        for inst, pin in data["connections"]:
            if inst in partitions:
                box = partitions[inst]["pins"].get(pin)
                if box is None:
                    raise InputError(f"net {net}: {inst} has no pin {pin} in its DEF")
                own_pins.setdefault(inst, []).append(box)
        for layer, shape in data["shapes"]:
            for inst, part in partitions.items():
                outline = part["box"]
                clip = (max(shape[0], outline[0]), max(shape[1], outline[1]),
                        min(shape[2], outline[2]), min(shape[3], outline[3]))
                if clip[2] - clip[0] <= TOLERANCE or clip[3] - clip[1] <= TOLERANCE:
                    continue
                if any(inside(clip, pin, PIN_MARGIN) for pin in own_pins.get(inst, [])):
                    continue
                span = max(clip[2] - clip[0], clip[3] - clip[1])
                depth = min(clip[2] - outline[0], outline[2] - clip[0], clip[3] - outline[1], outline[3] - clip[1])
                entry = offenders.setdefault(net, {"over": set(), "layers": set(), "length": 0.0, "depth": 0.0,
                                                   "at": clip})
                entry["depth"] = max(entry["depth"], depth)
                entry["over"].add(inst)
                entry["layers"].add(layer)
                entry["length"] += span
                if span > max(entry["at"][2] - entry["at"][0], entry["at"][3] - entry["at"][1]):
                    entry["at"] = clip

    by_partition = {}
    for entry in offenders.values():
        for inst in entry["over"]:
            by_partition[inst] = by_partition.get(inst, 0) + 1
    detail = (f"{len(offenders)} nets of the top other than the pass-through have wires over a partition "
              f"({len(pass_through)} pass-through nets left out)")
    if offenders:
        edge = sum(1 for entry in offenders.values() if entry["depth"] <= EDGE_DEPTH)
        detail += ("; by partition " + ", ".join(f"{inst} {count}" for inst, count in sorted(by_partition.items()))
                   + f"; {edge} of them reach no more than {EDGE_DEPTH} um inside an outline")
    report.rule("top nets over partitions", not offenders, detail)
    for net, entry in sorted(offenders.items(), key=lambda item: -item[1]["length"])[:LISTED]:
        x0, y0, x1, y1 = entry["at"]
        print(f"      {net}: {entry['length']:.2f} um on {','.join(sorted(entry['layers']))} over "
              f"{','.join(sorted(entry['over']))}, longest piece ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f})")


# Strip tracks

def read_layer_rules(path):
    """Direction of each routing layer, and its spacing to wires wider than each width."""
    rules = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
        body = re.sub(r'"[^"]*"', "", match.group(2))
        if "TYPE ROUTING" not in body:
            continue
        direction = re.search(r"DIRECTION (\S+) ;", body)
        spacing = [(0.0, float(value)) for value in re.findall(r"^\s*SPACING ([\d.]+) ;", body, re.M)]

        # A strap runs beside the signal wires for its whole length, so the
        # column of the longest parallel run applies.
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body)
        if table:
            for row in re.findall(r"WIDTH ([\d.\s]+)", table.group(1)):
                values = [float(value) for value in row.split()]
                spacing.append((values[0], values[-1]))
        if not direction or not spacing:
            raise InputError(f"{path}: layer {match.group(1)} has no direction or spacing")
        rules[match.group(1)] = {"direction": direction.group(1), "spacing": spacing}
    if not rules:
        raise InputError(f"{path}: no routing layers")
    return rules


def spacing_to(rule, width):
    return max(spacing for threshold, spacing in rule["spacing"] if width >= threshold)


def read_tracks(text, units):
    """Track positions of each layer, keyed by axis and layer; X tracks carry vertical wires."""
    tracks = {}
    pattern = r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER ([^;]+);"
    for axis, start, count, step, layers in re.findall(pattern, text, re.M):
        for layer in layers.split():
            positions = tracks.setdefault((axis, layer), set())
            positions.update((int(start) + index * int(step)) / units for index in range(int(count)))
    return tracks


def read_special_wires(text, units):
    """Wires of the supply nets as (layer, box) in microns; vias are left out."""
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise InputError("no SPECIALNETS section")
    wires = []
    for statement in section.group(1).split(";"):
        if re.search(r"\+ (RECT|POLYGON|SHIELD)\b", statement):
            raise InputError("special wiring with RECT, POLYGON or SHIELD cannot be read")
        for piece in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", statement)[1:]:
            match = re.match(r"\s*(\S+)\s+(\d+)\b(.*)", piece, re.S)
            if not match:
                raise InputError(f"cannot read special wire '{piece.strip()[:60]}'")
            layer, rest = match.group(1), match.group(3)
            half = int(match.group(2)) / units / 2
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest)
            last = None
            for x, y in points:
                if last is None and "*" in (x, y):
                    raise InputError(f"special wire on {layer}: '*' with no point before it")
                point = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
                if last is not None and half > 0:
                    wires.append((layer, (min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                          max(last[0], point[0]) + half, max(last[1], point[1]) + half)))
                last = point
    return wires


def strip_bands(design, partitions, region_bottom):
    """The strip on each side of every partition, from its south edge up to the next partition or the region."""
    stack = sorted(partitions.items(), key=lambda item: item[1]["box"][1])
    die = design["die"]
    bands = []
    for index, (name, part) in enumerate(stack):
        box = part["box"]
        top = stack[index + 1][1]["box"][1] if index + 1 < len(stack) else region_bottom
        bands.append({"side": "west", "partition": name, "x": (die[0], box[0]), "y": (box[1], top)})
        bands.append({"side": "east", "partition": name, "x": (box[2], die[2]), "y": (box[1], top)})
    return bands


def vertical_pieces(nets, vertical, band):
    """(net, layer, bottom, top) of every shape on a vertical layer inside a band, supplies left out."""
    (x0, x1), (y0, y1) = band["x"], band["y"]
    pieces = []
    for net, data in nets.items():
        if data["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in data["shapes"]:
            if layer in vertical and box[2] > x0 and box[0] < x1 and box[3] > y0 and box[1] < y1:
                pieces.append((net, layer, box[1], box[3]))
    return pieces


def track_counter(tracks, rules, widths, straps, layers, band):
    """Open tracks of each layer across a band at a given height, without those a strap takes."""
    x0, x1 = band["x"]
    inside = {}
    for layer in layers:
        if ("X", layer) not in tracks:
            raise InputError(f"no TRACKS X for {layer} in the DEF")
        half = widths[layer] / 2
        inside[layer] = {x for x in tracks[("X", layer)] if x0 + half - ROUNDING <= x <= x1 - half + ROUNDING}

    taken = []
    for layer, box in straps:
        if layer not in inside:
            continue
        reach = spacing_to(rules[layer], min(box[2] - box[0], box[3] - box[1])) + widths[layer] / 2
        near = {x for x in inside[layer] if box[0] - reach + ROUNDING < x < box[2] + reach - ROUNDING}
        if near:
            taken.append((layer, box[1], box[3], near))

    cache = {}

    def count(y):
        key = tuple(index for index, (_, bottom, top, _) in enumerate(taken) if bottom < y < top)
        if key not in cache:
            cache[key] = {layer: len(inside[layer] - set().union(*(taken[i][3] for i in key if taken[i][0] == layer)))
                          for layer in layers}
        return cache[key]
    return count


def percent(count, total):
    return 100.0 * count / total if total > 0 else float("inf")


def busiest_height(pieces, band, open_tracks):
    """(use, height, nets, open tracks) where the nets take the largest share of a band's tracks."""
    low, high = band["y"]
    spans = {}
    for net, _, bottom, top in pieces:
        spans.setdefault(net, []).append((max(bottom, low), min(top, high)))
    events = []
    for intervals in spans.values():
        intervals.sort()
        merged = [list(intervals[0])]
        for bottom, top in intervals[1:]:
            if bottom <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], top)
            else:
                merged.append([bottom, top])
        for bottom, top in merged:
            events += [(bottom, 1), (top, -1)]
    events.sort()

    worst = (0.0, (low + high) / 2, 0, open_tracks((low + high) / 2))
    count = 0
    for index, (y, step) in enumerate(events[:-1]):
        count += step
        following = events[index + 1][0]
        if following <= y or count == 0:
            continue
        middle = (y + following) / 2
        total = open_tracks(middle)
        if percent(count, sum(total.values())) > worst[0]:
            worst = (percent(count, sum(total.values())), middle, count, total)
    return worst


def check_strip_tracks(report, tech_lef, text, units, widths, design, partitions, nets, settings):
    rules = read_layer_rules(tech_lef)
    vertical = {layer for layer, rule in rules.items() if rule["direction"] == "VERTICAL"}
    order = floorplan.LAYERS
    layers = [layer for layer in order[order.index(STRIP_LAYERS[0]):order.index(STRIP_LAYERS[1]) + 1]
              if layer in vertical]
    tracks = read_tracks(text, units)
    straps = read_special_wires(text, units)
    region_bottom = float(settings["LSC_REGION"].split()[1])

    bands = strip_bands(design, partitions, region_bottom)
    top_partition = max(partitions, key=lambda name: partitions[name]["box"][1])
    cuts = {"west": [], "east": []}
    busiest = {"west": [], "east": []}
    for band in bands:
        pieces = vertical_pieces(nets, vertical, band)
        open_tracks = track_counter(tracks, rules, widths, straps, layers, band)
        heights = [(f"top of {band['partition']}", partitions[band["partition"]]["box"][3])]
        if band["partition"] == top_partition:
            heights.append(("below the region", region_bottom - REGION_CUT_DEPTH))
        for label, y in heights:
            crossing = {}
            for net, layer, bottom, top in pieces:
                if bottom < y < top:
                    crossing.setdefault(layer, set()).add(net)
            count = len(set().union(*crossing.values()))
            total = open_tracks(y)
            cuts[band["side"]].append({"label": label, "y": y, "count": count, "layers": crossing,
                                       "tracks": total, "use": percent(count, sum(total.values()))})
        use, y, count, total = busiest_height(pieces, band, open_tracks)
        busiest[band["side"]].append({"label": f"busiest beside {band['partition']}", "y": y, "count": count,
                                      "layers": {}, "tracks": total, "use": use})

    for side in ("west", "east"):
        rows = sorted(cuts[side], key=lambda row: -row["y"])
        rows.append(max(busiest[side], key=lambda row: row["use"]))
        worst = max(rows, key=lambda row: row["use"])
        crossed = any(row["count"] for row in rows)
        detail = (f"worst {worst['use']:.1f}% at {worst['y']:.3f} um ({worst['label']}), {worst['count']} nets "
                  f"on {sum(worst['tracks'].values())} {' and '.join(layers)} tracks, limit {TRACK_LIMIT:.0f}%")
        if not crossed:
            detail = f"no routed net crosses the strip on {', '.join(sorted(vertical))}"
        report.rule(f"{side} strip tracks", crossed and worst["use"] <= TRACK_LIMIT, detail)
        for row in rows:
            tracks_text = (f"{sum(row['tracks'].values())} tracks ("
                           + ", ".join(f"{layer} {count}" for layer, count in row["tracks"].items()) + ")")
            nets_text = ""
            if row["layers"]:
                nets_text = "; by layer " + ", ".join(f"{layer} {len(names)}" for layer, names in
                                                      sorted(row["layers"].items()))
            print(f"      {row['label']:25} {row['y']:8.3f} um  {row['count']:4} nets on {tracks_text}, "
                  f"{row['use']:.1f}%{nets_text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="top", required=True, help="routed DEF of the top")
    parser.add_argument("--block", action="append", required=True, metavar="MODULE=DEF",
                        help="routed DEF of a partition")
    parser.add_argument("--tech-lef", default=str(TECH_LEF))
    args = parser.parse_args()

    report = floorplan.Report()
    try:
        settings = floorplan.read_settings("lsc")
        widths, vias = read_tech(args.tech_lef)
        text = Path(args.top).read_text()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        vias.update(read_def_vias(text, units))
        design = floorplan.read_def(args.top)
        blocks = {}
        for item in args.block:
            module, _, path = item.partition("=")
            if not module or not path:
                parser.error(f"--block wants MODULE=DEF, got {item}")
            blocks[module] = floorplan.read_def(path)
        partitions = partitions_of(design, blocks)
        nets = read_nets(text, units, widths, vias)
    except (OSError, KeyError, AttributeError, ValueError, InputError) as error:
        print(f"FAIL  {'inputs':22} {error}")
        return 1

    # Sizes of the partitions and cells, for the channel rule
    masters = {name: {"size": part["size"], "class": "BLOCK", "pins": {}} for name, part in
               ((p["master"], p) for p in partitions.values())}
    for component in design["components"].values():
        masters.setdefault(component["master"], {"size": (0.0, 0.0), "class": "CORE", "pins": {}})

    checks = [
        ("outline", lambda: floorplan.check_outline(report, design)),
        ("channels and strips", lambda: floorplan.check_gaps(report, settings, design, masters)),
        ("top nets over partitions", lambda: check_over_partitions(
            report, nets, partitions, pass_through_nets(text, design, nets))),
        ("strip tracks", lambda: check_strip_tracks(
            report, args.tech_lef, text, units, widths, design, partitions, nets, settings)),
    ]
    for name, check in checks:
        try:
            check()
        except (KeyError, ValueError, IndexError, TypeError, InputError) as error:
            report.rule(name, False, f"could not be checked: {error!r}")
    print(f"lsc final layout: {report.failed} rules failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
