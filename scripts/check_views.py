"""Hand-off view check."""

import argparse
import os
import re
import shlex
import subprocess
import sys

TIME_LIMIT = 300
EDGE_TOLERANCE = 0.005
SUPPLY_LAYER = "TopMetal1"
SETTING = re.compile(r"^set\s+(\w+)\s+\{?([^}]*)\}?\s*$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*([^;]+);")
CLOCK = re.compile(r"^create_clock\b.*\[get_ports \{?([^}\]]+)\}?\]")

failures = 0


def check(name, ok, detail):
    """Print one result and count the failures."""
    global failures
    print(f"views: {'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures += 1


def listed(names, most=6):
    """Name a few members of a set."""
    names = sorted(names)
    text = ", ".join(names[:most])
    if len(names) > most:
        text += f" and {len(names) - most} more"
    return text


def read_settings(path):
    """Read the plain 'set name value' lines of a Tcl file."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = SETTING.match(line.strip())
            if match:
                values[match.group(1)] = match.group(2).split()
    return values


def read_lef(path, top):
    """Read the size, pins and obstructions of one macro."""
    macro = {"size": None, "pins": {}, "obstructions": {}}
    inside = False
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", top]:
                inside = True
                continue
            if not inside:
                continue
            if words[:2] == ["END", top]:
                return macro
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and pin is None:
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif words[0] == "OBS":
                section = "obstructions"
            elif pin is not None and words[:2] == ["END", pin]:
                pin = None
                layer = None
            elif words[0] == "END" and len(words) == 1:
                if section == "obstructions":
                    section = None
                layer = None
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin]["direction"] = words[1].lower()
            elif words[0] == "USE" and pin is not None:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "LAYER" and (pin is not None or section == "obstructions"):
                layer = words[1]
            elif words[0] == "RECT" and layer is not None:
                box = tuple(float(value) for value in words[1:5])
                if pin is not None:
                    macro["pins"][pin]["shapes"].append((layer, box))
                else:
                    macro["obstructions"].setdefault(layer, []).append(box)
            elif words[0] in ("POLYGON", "VIA"):
                raise ValueError(f"{path}:{number}: {words[0]} is not read by this check")
    raise ValueError(f"{path}: no macro {top}")


def read_routing_layers(path):
    """List the routing layers of a technology LEF."""
    layers = []
    name = None
    properties = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if words[:1] == ["PROPERTYDEFINITIONS"]:
                properties = True
            elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                properties = False
            elif words[:1] == ["LAYER"] and name is None and not properties:
                name = words[1]
            elif name is not None and words[:2] == ["TYPE", "ROUTING"]:
                layers.append(name)
            elif name is not None and words[:2] == ["END", name]:
                name = None
    return layers


def read_die(path):
    """Read the die of a DEF in microns."""
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None:
                    raise ValueError(f"{path}: DIEAREA before UNITS")
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                return (min(values[0::2]) / units, min(values[1::2]) / units,
                        max(values[0::2]) / units, max(values[1::2]) / units)
            elif words[:1] == ["COMPONENTS"]:
                break
    raise ValueError(f"{path}: no DIEAREA")


def read_ports(path, top):
    """Read the bits of a netlist module's ports with their directions."""
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(rf"^\s*module\s+{re.escape(top)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"^\s*endmodule\b", line):
                return ports
            match = DECLARATION.match(line)
            if not match:
                continue
            direction, bus, left, right, names = match.groups()
            for name in (word.strip() for word in names.split(",")):
                if bus:
                    low, high = sorted((int(left), int(right)))
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
    raise ValueError(f"{path}: no module {top}")


def read_liberty(command, script, path, top):
    """Read a Liberty view in the timer and list its bits, directions and clocks."""
    environment = dict(os.environ, CHECK_LIBERTY=path, CHECK_CELL=top)
    try:
        result = subprocess.run(shlex.split(command) + [script], env=environment, capture_output=True,
                                text=True, timeout=TIME_LIMIT)
    except FileNotFoundError:
        raise ValueError(f"the timer '{command}' is not installed")
    except subprocess.TimeoutExpired:
        raise ValueError(f"the timer took over {TIME_LIMIT} s on {path}")
    pins = {}
    clocks = set()
    count = None
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:2] == ["liberty:", "pin"] and len(words) == 5:
            pins[words[2]] = words[3]
            if words[4] == "clock":
                clocks.add(words[2])
        elif words[:2] == ["liberty:", "end"] and len(words) == 3:
            count = int(words[2])
        elif words[:2] == ["liberty:", "error"]:
            raise ValueError(f"{path}: {' '.join(words[2:])}")
    if result.returncode != 0 or count is None or count != len(pins):
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        raise ValueError(f"the timer stopped on {path} with code {result.returncode}: {' / '.join(tail)}")
    return pins, clocks


def read_clocks(path):
    """List the ports that the clocks of a constraint file start at."""
    ports = set()
    with open(path) as handle:
        for line in handle:
            match = CLOCK.match(line)
            if match:
                ports.update(match.group(1).split())
    return ports


def read_spef_design(path):
    """Read the design name of a SPEF file and find its first net."""
    design = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*D_NET "):
                return design, True
    return design, False


def touches_edge(box, die, notch):
    """Tell whether a pin shape reaches the outline of the L."""
    x1, y1, x2, y2 = box
    die_x1, die_y1, die_x2, die_y2 = die
    notch_x, notch_y = notch
    if min(abs(x1 - die_x1), abs(y1 - die_y1), abs(x2 - die_x2), abs(y2 - die_y2)) < EDGE_TOLERANCE:
        return True
    if abs(x2 - notch_x) < EDGE_TOLERANCE and y1 >= notch_y - EDGE_TOLERANCE:
        return True
    return abs(y2 - notch_y) < EDGE_TOLERANCE and x1 >= notch_x - EDGE_TOLERANCE


def uncovered(area, boxes):
    """Find the part of an area that no box covers, as its bounding box in nanometres or None."""
    x1, y1, x2, y2 = (round(value * 1000) for value in area)
    boxes = [tuple(round(value * 1000) for value in box) for box in boxes]
    boxes = [box for box in boxes if box[0] < x2 and box[2] > x1 and box[1] < y2 and box[3] > y1]
    xs = sorted({x1, x2} | {value for box in boxes for value in (box[0], box[2]) if x1 < value < x2})
    gaps = []
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        reached = y1
        for low, high in spans:
            if low > reached:
                gaps.append((left, reached, right, low))
            reached = max(reached, high)
            if reached >= y2:
                break
        if reached < y2:
            gaps.append((left, reached, right, y2))
    if not gaps:
        return None
    return (min(gap[0] for gap in gaps), min(gap[1] for gap in gaps),
            max(gap[2] for gap in gaps), max(gap[3] for gap in gaps))


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of a routed block.")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--outline", required=True, help="outline of the floorplan stage")
    parser.add_argument("--settings", required=True, help="flow settings")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl file in the timer")
    args = parser.parse_args()
    top = args.top
    view = {suffix: os.path.join(args.views, top + suffix) for suffix in
            [".gds", ".v", ".def", ".lef"] + [f"_{mode}.sdc" for mode in args.modes] +
            [f"_{corner}{kind}" for corner in args.corners for kind in (".lib", ".spef")]}

    # Find every view
    print(f"views: checking {args.views}", flush=True)
    missing = [path for path in view.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    check("files", not missing, f"{len(view) - len(missing)} of {len(view)} views present"
          + (f", missing or empty {listed(os.path.basename(path) for path in missing)}" if missing else ""))
    if missing:
        return 1

    # Read the outline, abstract, die and netlist
    outline = read_settings(args.outline)
    settings = read_settings(args.settings)
    die = tuple(float(value) for value in outline["outline_die"])
    notch = (float(outline["outline_notch_x"][0]), float(outline["outline_notch_y"][0]))
    inset = float(settings["notch_inset"][0])
    macro = read_lef(view[".lef"], top)
    def_die = read_die(view[".def"])
    ports = read_ports(view[".v"], top)
    check("netlist ports", bool(ports), f"{len(ports)} port bits in {top}")

    # Hold the abstract's size to the die
    width = def_die[2] - def_die[0]
    height = def_die[3] - def_die[1]
    size = macro["size"] or (0.0, 0.0)
    check("lef size", abs(size[0] - width) < EDGE_TOLERANCE and abs(size[1] - height) < EDGE_TOLERANCE,
          f"abstract {size[0]:.3f} x {size[1]:.3f} um, DEF die {width:.3f} x {height:.3f} um")
    check("die outline", all(abs(a - b) < EDGE_TOLERANCE for a, b in zip(def_die, die)),
          f"DEF die {' '.join(f'{value:.3f}' for value in def_die)} um, "
          f"floorplan die {' '.join(f'{value:.3f}' for value in die)} um")

    # Compare the abstract's pins with the netlist
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    absent = set(ports) - set(signals)
    extra = set(signals) - set(ports)
    check("lef pins", not absent and not extra, f"{len(signals)} signal pins against {len(ports)} port bits"
          + (f", not in the abstract {listed(absent)}" if absent else "")
          + (f", not in the netlist {listed(extra)}" if extra else ""))
    turned = {name for name in set(ports) & set(signals) if signals[name]["direction"] != ports[name]}
    check("lef directions", not turned, "all agree" if not turned else f"differ on {listed(turned)}")

    # Put each signal pin on the outline of the L
    inland = {name for name, pin in signals.items()
              if not pin["shapes"] or not any(touches_edge(box, die, notch) for _, box in pin["shapes"])}
    check("lef pin edges", not inland, "every signal pin reaches the outline" if not inland
          else f"off the outline {listed(inland)}")

    # Put the supply pins on the top supply layer
    kinds = {pin["use"] for pin in supplies.values()}
    astray = {name for name, pin in supplies.items()
              if not pin["shapes"] or any(layer != SUPPLY_LAYER for layer, _ in pin["shapes"])}
    check("lef supply pins", kinds == {"POWER", "GROUND"} and not astray,
          f"{listed(supplies)} on {SUPPLY_LAYER}" if not astray and kinds == {"POWER", "GROUND"}
          else f"uses {listed(kinds)}, off {SUPPLY_LAYER} {listed(astray)}")

    # Obstruct the notch on every routing layer
    layers = read_routing_layers(args.tech_lef)
    check("routing layers", bool(layers), f"{len(layers)} in {os.path.basename(args.tech_lef)}")
    area = (notch[0] + inset, notch[1] + inset, die[2], die[3])
    for layer in layers:
        gap = uncovered(area, macro["obstructions"].get(layer, []))
        check(f"notch {layer}", gap is None, "obstructed" if gap is None
              else f"open over {' '.join(f'{value / 1000:.3f}' for value in gap)} um")

    # Name each mode's clocks at input pins
    func_clocks = None
    for mode in args.modes:
        clocks = read_clocks(view[f"_{mode}.sdc"])
        stray = {clock for clock in clocks if ports.get(clock) != "input"}
        check(f"sdc {mode}", bool(clocks) and not stray, f"clocks at {listed(clocks)}"
              + (f", not input pins {listed(stray)}" if stray else ""))
        if mode == "func":
            func_clocks = clocks

    # Read each corner's parasitics and timing model
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
    for corner in args.corners:
        design, nets = read_spef_design(view[f"_{corner}.spef"])
        check(f"spef {corner}", design == top and nets, f"design {design}, " + ("nets found" if nets else "no net"))
        pins, clocks = read_liberty(args.timer, script, view[f"_{corner}.lib"], top)
        absent = set(ports) - set(pins)
        extra = set(pins) - set(ports)
        turned = {name for name in set(ports) & set(pins) if pins[name] != ports[name]}
        check(f"lib {corner} pins", not absent and not extra and not turned,
              f"{len(pins)} pins against {len(ports)} port bits"
              + (f", not in the model {listed(absent)}" if absent else "")
              + (f", not in the netlist {listed(extra)}" if extra else "")
              + (f", directions differ on {listed(turned)}" if turned else ""))
        if func_clocks is not None:
            check(f"lib {corner} clocks", clocks == func_clocks,
                  f"model {listed(clocks)}, functional constraints {listed(func_clocks)}")

    print(f"views: {failures} failures", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"views: FAIL cannot run: {error}", flush=True)
        sys.exit(1)
