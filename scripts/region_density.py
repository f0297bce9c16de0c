"""Placed cell density by region of the L."""

import argparse
import os
import re
import sys

import numpy

HALO_UM = 10.0
WINDOW_UM = 100
REGIONS = ("bend", "lane channel", "finger band", "east leg", "edges")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def lef_sizes(paths):
    """Width and height in microns of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """Die, core rows and placed components of a DEF, in microns."""
    units = 1000
    die = None
    rows = []
    components = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                corners = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in corners[:4]]
            elif words[0] == "ROW":
                rows.append((int(words[3]) / units, int(words[4]) / units))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, _, x, y, orient = match.groups()
                if "fill" in master:
                    continue
                if master not in sizes:
                    sys.exit(f"density: FAIL no LEF size for {master}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                components.append((name, master, int(x) / units, int(y) / units, width, height))
    if die is None or not rows or not components:
        sys.exit(f"density: FAIL {path} has no die, rows or components")
    return die, rows, components


def regions(die, core, notch, macros):
    """Label each square micron of the core with a region, or -1 where macros, halos and the notch block it."""
    lx, ly, ux, uy = core
    notch_x, notch_y = notch
    width = int(round(die[2]))
    height = int(round(die[3]))
    label = numpy.full((height, width), REGIONS.index("edges"), dtype=numpy.int8)
    outside = numpy.ones((height, width), dtype=bool)
    outside[int(ly):int(uy), int(lx):int(ux)] = False
    outside[int(notch_y):, int(notch_x):] = True

    # Name the strips by instance
    boxes = {}
    for name, master, x, y, w, h in macros:
        key = name.split(".")[0].replace("u_", "").replace("_ram", "")
        boxes[key] = (x, y, x + w, y + h)
    strips_east = max(box[2] for box in boxes.values()) + HALO_UM
    pair_a_top = max(boxes["work0"][3], boxes["work1"][3]) + HALO_UM
    pair_b_low = min(boxes["work2"][1], boxes["work3"][1]) - HALO_UM
    pair_b_top = max(boxes["work2"][3], boxes["work3"][3]) + HALO_UM
    band_low = max(boxes["energy0"][3], boxes["energy1"][3], boxes["dl"][3]) + HALO_UM
    capture_low = min(boxes["capture0"][1], boxes["capture1"][1]) - HALO_UM
    energy_east = boxes["energy1"][2] + HALO_UM

    # Paint from the widest region to the narrowest, so the last one wins
    def paint(region, x1, y1, x2, y2):
        label[int(max(y1, 0)):int(y2), int(max(x1, 0)):int(x2)] = REGIONS.index(region)

    paint("east leg", strips_east, ly, ux, notch_y)
    paint("lane channel", lx, pair_a_top, strips_east, pair_b_low)
    paint("finger band", lx, band_low, notch_x, capture_low)
    paint("bend", energy_east, pair_b_top, notch_x, capture_low)

    # Block macros with their halos, and everything outside the L
    for x1, y1, x2, y2 in boxes.values():
        label[int(y1 - HALO_UM):int(y2 + HALO_UM), int(x1 - HALO_UM):int(x2 + HALO_UM)] = -1
    label[outside] = -1
    return label


def density(path, lefs, notch):
    die, rows, components = read_def(path, lef_sizes(lefs))
    core = [min(x for x, _ in rows), min(y for _, y in rows), die[2] - min(x for x, _ in rows),
            die[3] - min(y for _, y in rows)]
    macros = [item for item in components if item[1].startswith("RM_")]
    label = regions(die, core, notch, macros)

    # Spread each cell's area over the square microns it covers
    cells = numpy.zeros(label.shape)
    for name, master, x, y, w, h in components:
        if master.startswith("RM_"):
            continue
        x1, y1 = int(x), int(y)
        x2, y2 = max(int(numpy.ceil(x + w)), x1 + 1), max(int(numpy.ceil(y + h)), y1 + 1)
        cells[y1:y2, x1:x2] += w * h / ((x2 - x1) * (y2 - y1))
    lost = cells[label < 0].sum()

    table = {}
    for index, region in enumerate(REGIONS):
        mask = label == index
        usable = float(mask.sum())
        area = float(cells[mask].sum())
        table[region] = (usable, area)

    # Densest window of each region, over windows wholly inside it
    peaks = {}
    for index, region in enumerate(REGIONS):
        mask = (label == index).astype(float)
        inside = window_sum(mask)
        summed = window_sum(cells * mask)
        full = inside >= WINDOW_UM * WINDOW_UM * 0.999
        peaks[region] = float((summed[full] / inside[full]).max()) if full.any() else float("nan")
    return table, peaks, lost, float(cells.sum())


def window_sum(grid):
    """Sum of every WINDOW_UM square window, by a summed-area table."""
    table = numpy.pad(grid.cumsum(0).cumsum(1), ((1, 0), (1, 0)))
    size = WINDOW_UM
    return table[size:, size:] - table[:-size, size:] - table[size:, :-size] + table[:-size, :-size]


def registers(path):
    """Register instance names of a synthesized netlist."""
    pattern = re.compile(r"^\s*sg13g2_s?dfrbpq_\d+\s+\\?(\S+)", re.M)
    return set(pattern.findall(open(path).read()))


def logic_area(path):
    """Synthesized cell area without the macros, from the synthesis cell report."""
    total = macros = None
    for line in open(path):
        words = line.split()
        if "Chip area for module" in line:
            total = float(words[-1])
        elif len(words) == 3 and words[2].startswith("RM_"):
            macros = (macros or 0.0) + float(words[1])
    if total is None or macros is None:
        sys.exit(f"density: FAIL no chip or macro area in {path}")
    return total - macros


def register_regions(path, lefs, notch):
    """Region of each placed register, by its centre."""
    die, rows, components = read_def(path, lef_sizes(lefs))
    core = [min(x for x, _ in rows), min(y for _, y in rows), die[2] - min(x for x, _ in rows),
            die[3] - min(y for _, y in rows)]
    label = regions(die, core, notch, [item for item in components if item[1].startswith("RM_")])
    found = {}
    for name, master, x, y, w, h in components:
        if "dfrbpq" in master:
            index = label[int(y + h / 2), int(x + w / 2)]
            found[name.replace("\\", "")] = REGIONS[index] if index >= 0 else "edges"
    return found


def module(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def estimate(arguments, lefs):
    """Place the new netlist's added area where its added registers sit in the reference or derivative."""
    table, _, _, _ = density(arguments.reference, lefs, arguments.notch)
    routed, _, _, _ = density(arguments.reference_routed, lefs, arguments.notch)
    placed_total = sum(value[1] for value in table.values())
    growth = sum(value[1] for value in routed.values()) / placed_total
    old_area = logic_area(arguments.old_cells)
    new_area = logic_area(arguments.new_cells)
    added = placed_total * (new_area / old_area - 1)

    # Find each added register in the reference, the derivative, or its module's spread in the reference
    reference = register_regions(arguments.reference, lefs, arguments.notch)
    derivative = register_regions(arguments.derivative, lefs, arguments.notch)
    spread = {}
    for name, region in reference.items():
        spread.setdefault(module(name), {}).setdefault(region, 0)
        spread[module(name)][region] += 1
    shares = dict.fromkeys(REGIONS, 0.0)
    new_registers = sorted(registers(arguments.new_netlist) - set(reference))
    for name in new_registers:
        if name in derivative:
            shares[derivative[name]] += 1
        elif module(name) in spread:
            counts = spread[module(name)]
            for region, count in counts.items():
                shares[region] += count / sum(counts.values())
        else:
            sys.exit(f"density: FAIL no place found for the added register {name}")

    print(f"estimate: synthesized logic {old_area:.0f} -> {new_area:.0f} um2, "
          f"{len(new_registers)} registers added, placed area {placed_total:.0f} + {added:.0f} um2, "
          f"routed over placed {growth:.4f}")
    print(f"{'region':<14} {'usable um2':>12} {'reference':>10} {'share':>6} {'estimate':>10} {'density':>8}")
    estimated = {}
    for region in REGIONS:
        usable, area = table[region]
        share = shares[region] / len(new_registers)
        estimated[region] = area + share * added
        print(f"{region:<14} {usable:>12.0f} {area:>10.0f} {share:>6.3f} {estimated[region]:>10.0f} "
              f"{estimated[region] / usable:>8.3f}")

    # Bound: every region but the edges at the reference's densest regional density
    densest_region = max((r for r in REGIONS if r != "edges"), key=lambda r: table[r][1] / table[r][0])
    densest = table[densest_region][1] / table[densest_region][0]
    usable = sum(table[r][0] for r in REGIONS if r != "edges")
    capacity = (densest * usable + table["edges"][1]) * growth
    l_area = arguments.l_area
    print(f"estimate: routed {sum(estimated.values()) * growth:.0f} um2 of cells, "
          f"{100 * (sum(estimated.values()) * growth + arguments.macro_area) / l_area:.2f}% of the L")
    print(f"bound: {densest_region} of the reference at {densest:.3f} over {usable:.0f} um2, "
          f"{capacity:.0f} um2 routed, {100 * (capacity + arguments.macro_area) / l_area:.2f}% of the L")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="*", help="NAME=placed DEF")
    parser.add_argument("--notch", nargs=2, type=float, default=(1678.08, 899.64), help="inner corner of the L")
    parser.add_argument("--reference", help="placed DEF of the layout that routed")
    parser.add_argument("--reference-routed", help="its routed DEF")
    parser.add_argument("--derivative", help="placed DEF of a layout that holds the added units")
    parser.add_argument("--old-cells", help="synthesis cell report of the reference")
    parser.add_argument("--new-cells", help="synthesis cell report of the new netlist")
    parser.add_argument("--new-netlist", help="synthesized new netlist")
    parser.add_argument("--l-area", type=float, default=3086369.0, help="core area of the L in um2")
    parser.add_argument("--macro-area", type=float, default=1088181.3, help="SRAM area in um2")
    arguments = parser.parse_args()

    root = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
    lefs = [root + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
    lefs += [os.path.join(root, "sg13g2_sram/lef", name) for name in os.listdir(root + "/sg13g2_sram/lef")]

    if arguments.defs:
        print(f"{'layout':<10} {'region':<14} {'usable um2':>12} {'cells um2':>12} {'density':>8} {'densest 100 um':>15}")
    for item in arguments.defs:
        name, path = item.split("=", 1)
        print(f"density: reading {path}", file=sys.stderr)
        table, peaks, lost, total = density(path, lefs, arguments.notch)
        for region in REGIONS:
            usable, area = table[region]
            print(f"{name:<10} {region:<14} {usable:>12.0f} {area:>12.0f} {area / usable:>8.3f} {peaks[region]:>15.3f}")
        usable = sum(value[0] for value in table.values())
        area = sum(value[1] for value in table.values())
        print(f"{name:<10} {'all':<14} {usable:>12.0f} {area:>12.0f} {area / usable:>8.3f}")
        if lost > 0.01 * total:
            sys.exit(f"density: FAIL {lost:.0f} um2 of cells lie on blocked ground in {name}")
    if arguments.reference:
        estimate(arguments, lefs)


if __name__ == "__main__":
    main()
