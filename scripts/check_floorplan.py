#!/usr/bin/env python3
"""Floorplan check of a placed level against its flow settings."""

import argparse
import fnmatch
import importlib.util
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

UTILIZATION = (44.0, 48.0)
ASPECT = 1.4
ASPECT_TOLERANCE = 0.005
GAP_LIMIT = 12.0
CHAIN_LIMIT = 1000
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
SIDE_OF = {"PIN_WEST": "west", "PIN_EAST": "east", "PIN_NORTH": "north", "PIN_SOUTH": "south", "PIN_CLOCK": "north"}


# Settings

def read_settings(level, revision_dir=None):
    """Variables of flow/floorplan.mk, flow/common.mk and flow/LEVEL/config.mk, expanded, then
    those of a later revision's own common.mk and LEVEL/config.mk."""
    values = {"DESIGN_NAME": level}
    files = [ROOT / "flow" / "floorplan.mk", ROOT / "flow" / "common.mk", ROOT / "flow" / level / "config.mk"]
    if revision_dir:
        files += [Path(revision_dir) / "common.mk", Path(revision_dir) / level / "config.mk"]
    for path in files:
        text = path.read_text().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#", 1)[0].strip()
            unexported = re.match(r"^unexport\s+([A-Z_0-9]+)$", line)
            if unexported:
                values.pop(unexported.group(1), None)
                continue
            match = re.match(r"^(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*(\?=|:=|=)\s*(.*)$", line)
            if not match:
                continue
            name, operator, value = match.groups()
            if operator == "?=" and name in values:
                continue
            values[name] = re.sub(r"\$\(([A-Z_0-9]+)\)", lambda m: values.get(m.group(1), ""), value).strip()
    return values


def tcl_words(text):
    """Split a Tcl-style list with one level of braces."""
    words = []
    for match in re.finditer(r"\{([^}]*)\}|(\S+)", text):
        words.append(match.group(1) if match.group(1) is not None else match.group(2))
    return words


# LEF and DEF

def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif macro and words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and not masters[macro]["class"]:
                masters[macro]["class"] = words[1]
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                masters[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return masters


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "special": set(), "rows": [], "die": None}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / units for v in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+ NET (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", rest)
        pin = {"net": net.replace("\\", ""), "layer": None, "box": None, "special": "+ SPECIAL" in rest}
        if layer and place:
            x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
            px, py = int(place.group(2)), int(place.group(3))
            pin["layer"] = layer.group(1)
            pin["box"] = ((px + x0) / units, (py + y0) / units, (px + x1) / units, (py + y1) / units)
        design["pins"][name.replace("\\", "")] = pin

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest)]
        design["nets"][name.replace("\\", "")] = connections

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["special"] = set(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d)\b", special.group(1)))
    return design


# Rules

class Report:
    def __init__(self):
        self.failed = 0

    def rule(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:22} {detail}")
        if not passed:
            self.failed += 1


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b, tolerance=0.0005):
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and
            a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def is_macro(component, masters):
    return masters[component["master"]]["class"] == "BLOCK"


def load_floorplan_script():
    spec = importlib.util.spec_from_file_location("floorplan", ROOT / "flow" / "floorplan.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def check_utilization(report, level, settings, floorplan, masters):
    cells = macros = group = 0.0
    plan = load_floorplan_script()
    for name, component in floorplan["components"].items():
        width, height = masters[component["master"]]["size"]
        if is_macro(component, masters):
            if level != "lsc":
                macros += width * height
        else:
            cells += width * height
            if name.startswith(plan.PASS_THROUGH + "."):
                group += width * height
    if level == "lsc":
        x0, y0, x1, y1 = (float(v) for v in settings["LSC_REGION"].split())
        area = (x1 - x0) * (y1 - y0)
        where = "of the top's region"

        # The pass-through group over the corridor, with the port buffers the
        # flow adds later, sets the region's height.
        left, right = (float(v) for v in settings["LSC_CORRIDOR"].split())
        buffers = sum(masters[name]["size"][0] * masters[name]["size"][1] * count
                      for name, count in plan.PASS_THROUGH_BUFFERS.items())
        group_share = 100.0 * (group + buffers) / ((right - left) * (y1 - y0))
        report.rule("start utilization", UTILIZATION[0] <= group_share <= UTILIZATION[1],
                    f"{group_share:.1f}% over the corridor's part of the top's region ({group:.0f} um2 of "
                    f"pass-through cells, {buffers:.0f} um2 of port buffers, "
                    f"{UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f}% allowed)")
        share = 100.0 * cells / area
        report.rule("region utilization", share <= UTILIZATION[1],
                    f"{share:.1f}% {where} ({cells:.0f} um2 of cells, at most {UTILIZATION[1]:.0f}%)")
        return
    x0 = min(row[0] for row in floorplan["rows"])
    y0 = min(row[1] for row in floorplan["rows"])
    x1 = max(row[2] for row in floorplan["rows"])
    y1 = max(row[1] for row in floorplan["rows"]) + 0.270
    area = (x1 - x0) * (y1 - y0)
    share = 100.0 * (cells + macros) / area
    report.rule("start utilization", UTILIZATION[0] <= share <= UTILIZATION[1],
                f"{share:.1f}% of the core ({cells:.0f} um2 of cells, {macros:.0f} um2 of macros, "
                f"{UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f}% allowed)")


def check_outline(report, design):
    x0, y0, x1, y1 = design["die"]
    ratio = (y1 - y0) / (x1 - x0)
    report.rule("outline", abs(ratio - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                f"{x1 - x0:.3f} x {y1 - y0:.3f} um, 1:{ratio:.4f}")


def glob_match(name, pattern):
    """Shell-style match in which brackets stand for bus bits."""
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def expected_side(name, settings):
    """Edge of a port, and the stretch of it in microns if the settings give one."""
    for region in tcl_words(settings.get("PIN_REGIONS", "")):
        edge, start, end, *patterns = region.split()
        if any(glob_match(name, pattern) for pattern in patterns):
            return edge, (float(start), float(end))
    for variable, side in SIDE_OF.items():
        for pattern in settings.get(variable, "").split():
            if glob_match(name, pattern):
                return side, None
    return None, None


def check_pins(report, settings, design):
    x0, y0, x1, y1 = design["die"]
    corridor = {}
    words = tcl_words(settings.get("PIN_CORRIDOR", ""))
    for edge, patterns in zip(words[0::2], words[1::2]):
        for pattern in patterns.split():
            corridor[pattern] = edge
    left, right = (float(v) for v in settings.get("LSC_CORRIDOR", "0 0").split())
    wrong = []
    checked = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["box"] is None:
            wrong.append(f"{name} unplaced")
            continue
        bx0, by0, bx1, by1 = pin["box"]
        side = ("west" if bx0 <= x0 else "east" if bx1 >= x1 else
                "south" if by0 <= y0 else "north" if by1 >= y1 else "inside")
        edge = next((e for p, e in corridor.items() if glob_match(name, p)), None)
        if edge:
            centre = (bx0 + bx1) / 2
            if side != edge or pin["layer"] != "M7" or not left <= centre <= right:
                wrong.append(f"{name} at {side} {centre:.2f} on {pin['layer']}, not in the {edge} corridor")
            checked += 1
            continue
        want, stretch = expected_side(name, settings)
        along = (bx0 + bx1) / 2 if side in ("north", "south") else (by0 + by1) / 2
        if want is None:
            wrong.append(f"{name} has no side in the settings")
        elif side != want:
            wrong.append(f"{name} on the {side} edge, not {want}")
        elif stretch and not stretch[0] <= along <= stretch[1]:
            wrong.append(f"{name} at {along:.2f} on the {side} edge, outside {stretch[0]} to {stretch[1]}")
        checked += 1
    report.rule("pin sides", not wrong, f"{checked} pins" + (f"; {len(wrong)} wrong, such as {wrong[0]}" if wrong else ""))


def check_layers(report, settings, design, level):
    top = settings.get("MAX_ROUTING_LAYER", "M7")
    limit = LAYERS.index(top)
    high = [f"{name} on {pin['layer']}" for name, pin in design["pins"].items()
            if pin["layer"] and LAYERS.index(pin["layer"]) > limit]
    supply = sorted({pin["layer"] for pin in design["pins"].values() if pin["special"] and pin["layer"]})
    grid = sorted(design["special"], key=LAYERS.index)
    grid_high = [layer for layer in grid if LAYERS.index(layer) > limit]
    want_supply = ["M5"] if level != "lsc" else ["M7"]
    passed = not high and not grid_high and supply == want_supply
    report.rule("routing layers", passed,
                f"signal up to {top}, supply pins on {','.join(supply) or 'none'}, grid on {','.join(grid)}"
                + (f"; {high[0]}" if high else "") + (f"; grid above {top}" if grid_high else ""))


def check_macros(report, level, settings, design, masters):
    wrong = []
    placed = 0
    if level == "lsc":
        words = settings["LSC_BLOCKS"].split()
        for name, x, y in zip(words[0::3], words[1::3], words[2::3]):
            component = design["components"].get(name)
            if not component:
                wrong.append(f"{name} missing")
                continue
            placed += 1
            if component["orient"] != "N" or abs(component["x"] - float(x)) > 0.001 or abs(component["y"] - float(y)) > 0.001:
                wrong.append(f"{name} at {component['x']} {component['y']} {component['orient']}")
    else:
        words = []
        for group in tcl_words(settings["MACRO_GROUPS"]):
            words += group.split()[2:]
        for pattern, orientation in zip(words[0::2], words[1::2]):
            names = [n for n in design["components"] if fnmatch.fnmatchcase(n, pattern)
                     and is_macro(design["components"][n], masters)]
            if len(names) != 1:
                wrong.append(f"{pattern} matches {len(names)}")
                continue
            placed += 1
            component = design["components"][names[0]]
            if component["orient"] != ORIENT[orientation] or component["status"] not in ("FIXED", "FIRM"):
                wrong.append(f"{names[0]} {component['status']} {component['orient']}, not {orientation}")
    macros = [n for n, c in design["components"].items() if is_macro(c, masters)]
    if len(macros) != placed:
        wrong.append(f"{len(macros)} macros in the design, {placed} in the settings")
    report.rule("macro orientation", not wrong, f"{placed} macros" + (f"; {wrong[0]}" if wrong else ""))


def check_keepouts(report, settings, design, masters):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    zones = []
    for name, component in design["components"].items():
        if is_macro(component, masters):
            x0, y0, x1, y1 = box_of(component, masters)
            zones.append((name, (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)))
    intruders = []
    for name, component in design["components"].items():
        if is_macro(component, masters) or component["x"] is None:
            continue
        box = box_of(component, masters)
        for zone_name, zone in zones:
            if overlap(box, zone):
                intruders.append(f"{name} in the keep-out of {zone_name}")
                break
    report.rule("keep-outs", not intruders,
                f"{len(zones)} macros with {halo_x} x {halo_y} um keep-outs"
                + (f"; {len(intruders)} cells inside, such as {intruders[0]}" if intruders else ""))


def check_gaps(report, settings, design, masters):
    x0, y0, x1, y1 = design["die"]
    blocks = sorted(((box_of(c, masters), n) for n, c in design["components"].items() if is_macro(c, masters)),
                    key=lambda item: -item[0][3])
    order = [name for _, name in blocks]
    region_bottom = float(settings["LSC_REGION"].split()[1])
    gaps = []
    upper = region_bottom
    for box, name in blocks:
        gaps.append((f"channel above {name}", upper - box[3]))
        gaps.append((f"west strip at {name}", box[0] - x0))
        gaps.append((f"east strip at {name}", x1 - box[2]))
        upper = box[1]
    worst = max(gaps, key=lambda item: item[1])
    want = ["u_dck", "u_rck0", "u_rck1", "u_rck2", "u_rck3"]
    report.rule("stack order", order == want, " ".join(order))
    report.rule("channels and strips", worst[1] <= GAP_LIMIT and min(g for _, g in gaps) >= 0,
                f"widest {worst[1]:.2f} um ({worst[0]}), limit {GAP_LIMIT} um")


def check_chains(report, settings, design, masters, chain_report):
    pins_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins_of.setdefault(inst, {})[pin] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    loads_of = {}
    for net, connections in design["nets"].items():
        loads_of[net] = connections

    def clock_of(inst):
        net = pins_of[inst].get("CLK")
        for _ in range(32):
            ports = [name for name, pin_net in port_net.items() if pin_net == net and name in CLOCK_PORTS]
            if ports:
                return ports[0]
            driver = None
            for other, pin in loads_of.get(net, []):
                if other == "PIN":
                    continue
                master = masters[design["components"][other]["master"]]
                if master["pins"].get(pin) == "OUTPUT":
                    driver = (other, design["components"][other]["master"])
            if driver is None:
                return None
            if driver[1].startswith("ICG"):
                net = pins_of[driver[0]].get("CLK")
            elif re.match(r"(BUF|INV|CKINV)", driver[1]):
                net = pins_of[driver[0]].get("A")
            else:
                return None
        return None

    words = tcl_words(settings["SCAN_CHAINS"])
    domains = {}
    for clock, indexes in zip(words[0::2], words[1::2]):
        for index in indexes.split():
            domains[int(index)] = clock
    CLOCK_PORTS = set(words[0::2])

    flops = {n for n, c in design["components"].items() if c["master"].startswith("SDFH")}

    def next_stage(net):
        """Scan inputs and ports reached from a net, through the buffers and inverters of repair."""
        found, ports, todo, visited = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in loads_of.get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif inst in flops and pin == "SI":
                    found.append(inst)
                elif pin == "A" and re.match(r"(BUF|HB|INV)", design["components"][inst]["master"]):
                    todo.append(pins_of[inst].get("Y"))
        return found, ports

    seen = set()
    problems = []
    lengths = []
    for index, clock in sorted(domains.items()):
        net = port_net.get(f"scan_in[{index}]")
        length = 0
        while True:
            step, ports = next_stage(net)
            if f"scan_out[{index}]" in ports and not step:
                break
            if len(step) != 1:
                problems.append(f"chain {index} breaks after {length} flops, at net {net} with {len(step)} scan loads")
                break
            flop = step[0]
            if flop in seen:
                problems.append(f"chain {index} meets {flop} twice")
                break
            seen.add(flop)
            if clock_of(flop) != clock:
                problems.append(f"chain {index} holds {flop} off {clock}")
                break
            length += 1
            net = pins_of[flop].get("QN")
        lengths.append(length)
    left = flops - seen
    if left:
        problems.append(f"{len(left)} scan flops on no chain, such as {sorted(left)[0]}")
    long_chains = [n for n in lengths if n > CHAIN_LIMIT]
    report.rule("scan chains", not problems and not long_chains,
                f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, limit {CHAIN_LIMIT}"
                + (f"; {problems[0]}" if problems else ""))
    if chain_report and not Path(chain_report).exists():
        report.rule("scan chain report", False, f"{chain_report} missing")


def check_screens(report, settings, design, screen_report):
    spares = [n for n in design["components"] if re.match(r"spare\d+_\d+$", n)]
    if "SPARE_INSTANCES" in settings or "SPARE_SPREAD" in settings:
        clusters = settings.get("SPARE_INSTANCES", "").split()
        ties = [n for n in design["components"] if re.match(r"spare\d+_tie\d+$", n)]
        minimum = int(settings.get("SPARE_MINIMUM", "1"))
        report.rule("screens and spares", len(spares) >= minimum and len(ties) > 0,
                    f"{len(spares)} spare cells and {len(ties)} tie cells, at least {minimum}; "
                    f"clusters beside {', '.join(clusters) or 'nothing'}")
        return
    expected = settings.get("SCREEN_INSTANCES", "").split()
    screens = []
    if expected:
        screens = [line.split()[0] for line in Path(screen_report).read_text().splitlines() if line.strip()]
    passed = sorted(screens) == sorted(expected) and (not expected or len(spares) > 0)
    report.rule("screens and spares", passed,
                f"density screens over {', '.join(screens) or 'nothing'}, {len(spares)} spare cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("rck", "dck", "lsc"))
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF after the floorplan and the scan swap")
    parser.add_argument("--chains", help="scan chain report of the flow")
    parser.add_argument("--screens", help="density screen report of the flow")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a partition, for the top")
    parser.add_argument("--revision-dir", help="a later revision's settings folder, such as flow/r3")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.level, args.revision_dir)
        lefs = sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
        lefs += [PLATFORM / "lef" / "fakeregfile_128x64.lef", PLATFORM / "lef" / "fakeram_256x64.lef"]
        masters = read_lef(lefs + [Path(p) for p in args.lef])
        floorplan = read_def(args.floorplan_def)
        design = read_def(args.placed)
    except (OSError, KeyError, AttributeError, ValueError) as error:
        print(f"FAIL  {'inputs':22} {error}")
        return 1

    checks = [
        ("start utilization", lambda: check_utilization(report, args.level, settings, floorplan, masters)),
        ("outline", lambda: check_outline(report, design) if args.level == "lsc" else None),
        ("pin sides", lambda: check_pins(report, settings, design)),
        ("routing layers", lambda: check_layers(report, settings, design, args.level)),
        ("macro orientation", lambda: check_macros(report, args.level, settings, design, masters)),
        ("keep-outs", lambda: check_keepouts(report, settings, design, masters)),
        ("channels and strips", lambda: check_gaps(report, settings, design, masters) if args.level == "lsc" else None),
        ("scan chains", lambda: check_chains(report, settings, design, masters, args.chains)),
        ("screens and spares", lambda: check_screens(report, settings, design, args.screens)),
    ]
    for name, check in checks:
        try:
            check()
        except (KeyError, ValueError, IndexError, TypeError) as error:
            report.rule(name, False, f"could not be checked: {error!r}")
    print(f"{args.level}: {report.failed} rules failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
