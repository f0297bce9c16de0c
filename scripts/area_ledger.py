#!/usr/bin/env python3
"""Break down the cells that the layout adds after synthesis, by class and by step.

Each layout stage writes a ledger (build/flow/REV/ledger/STAGE.txt): after every step, each
instance with its master. This script compares each snapshot with the one before it and books
every added, removed and resized cell to a class. The first snapshot, the netlist as read, is the
synthesized netlist. Fill cells are left out, as the floorplan check's count leaves them out.

    area_ledger.py --lef CELLS.lef base=build/flow/base/ledger sttd=build/flow/sttd/ledger

prints, per revision, the classes with count and area, and the table by stage and step, as
reStructuredText. It fails on a missing ledger, an unparsed line or an unknown master, and when the
classes do not add up to the routed block.
"""

import argparse
import collections
import os
import re
import sys

STAGES = ["floorplan", "place", "cts", "groute", "route"]

# Classes in the order of the table
CLASSES = [
    "scan flops",
    "synthesis buffers",
    "tie cells",
    "port buffers",
    "scan enable trees",
    "timing-driven placement",
    "design repair: wire length",
    "design repair: slew, load and fanout",
    "setup repair",
    "hold buffers",
    "clock tree",
    "design repair on global routes",
    "final sizing before detailed routing",
    "antenna diodes",
]


def fail(text):
    print(f"area_ledger: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = float(words[1]) * float(words[3])
                    master = None
    if not sizes:
        fail("no cell sizes in " + " ".join(lef_paths))
    return sizes


def read_ledger(folder, last="route"):
    """Snapshots as (stage, step, {instance: master}) in flow order, up to the stage last."""
    snapshots = []
    for stage in STAGES[:STAGES.index(last) + 1]:
        path = os.path.join(folder, stage + ".txt")
        if not os.path.exists(path):
            fail(f"{path} is missing")
        current = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("== "):
                    current = {}
                    snapshots.append((stage, line[3:].strip(), current))
                    continue
                words = line.split()
                if len(words) != 2 or current is None:
                    fail(f"{path}:{number} unparsed: {line.rstrip()}")
                current[words[0]] = words[1]
        if current is None:
            fail(f"{path} holds no snapshot")
    return snapshots


def is_fill(master):
    return master.startswith("sg13g2_fill_") or master.startswith("sg13g2_decap_")


def is_buffer(master):
    return re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None


def classify(stage, step, name, master):
    """The class of a cell that a step added, removed or resized."""
    leaf = name.split(".")[-1].split("/")[-1]
    if master == "sg13g2_antennanp":
        return "antenna diodes"
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie cells"
    if stage == "floorplan" and step.startswith("swap flops"):
        return "scan flops"
    if stage == "cts" and not step.startswith("repair"):
        return "clock tree"
    if leaf.startswith("hold") or step.startswith("repair hold"):
        return "hold buffers"
    if step.startswith("buffer ports"):
        return "scan enable trees" if "_tree" in leaf else "port buffers"
    if step.startswith("remove synthesis buffers"):
        return "synthesis buffers"
    if step.startswith("place for timing"):
        return "timing-driven placement"
    if stage == "place" and step.startswith("repair slew"):
        if leaf.startswith("max_length"):
            return "design repair: wire length"
        return "design repair: slew, load and fanout"
    if stage == "groute" and step.startswith("repair slew"):
        return "design repair on global routes"
    if stage == "groute" and step.startswith("repair setup"):
        return "final sizing before detailed routing"
    if "setup" in step or "recover" in step:
        return "setup repair"
    return None


def ledger_book(snapshots, sizes):
    """Book every change; returns per-step and per-class counts and the area balance."""
    def area(master):
        if master not in sizes:
            fail(f"no size for master {master}")
        return sizes[master]

    first_stage, first_step, synthesized = snapshots[0]
    synth_cells = {n: m for n, m in synthesized.items() if not is_fill(m) and m in sizes and sizes[m] < 1000}
    synth_area = sum(area(m) for m in synth_cells.values())
    synth_buffers = [m for m in synth_cells.values() if is_buffer(m)]

    steps = []
    classes = collections.OrderedDict((c, collections.Counter()) for c in CLASSES)
    previous = synthesized
    for stage, step, cells in snapshots[1:]:
        row = collections.Counter()
        for name, master in cells.items():
            if is_fill(master):
                continue
            old = previous.get(name)
            if old is None:
                kind = classify(stage, step, name, master)
                if kind is None:
                    fail(f"{stage}: {step} added {name} ({master}) that no class takes")
                classes[kind]["added"] += 1
                classes[kind]["area"] += area(master)
                row["added"] += 1
                row["area"] += area(master)
            elif old != master:
                kind = classify(stage, step, name, master)
                if kind is None:
                    fail(f"{stage}: {step} resized {name} ({old} to {master}) that no class takes")
                delta = area(master) - area(old)
                classes[kind]["resized"] += 1
                classes[kind]["up" if delta > 0 else "down"] += 1
                classes[kind]["area"] += delta
                row["resized"] += 1
                row["area"] += delta
        for name, master in previous.items():
            if name in cells or is_fill(master):
                continue
            kind = classify(stage, step, name, master)
            if kind is None:
                fail(f"{stage}: {step} removed {name} ({master}) that no class takes")
            if name in synthesized and is_buffer(master):
                classes["synthesis buffers"]["removed"] += 1
                classes["synthesis buffers"]["area"] -= area(master)
            else:
                classes[kind]["removed"] += 1
                classes[kind]["area"] -= area(master)
            row["removed"] += 1
            row["area"] -= area(master)
        if row:
            steps.append((stage, step, row))
        previous = cells

    final = {n: m for n, m in previous.items() if not is_fill(m) and m in sizes and sizes[m] < 1000}
    final_area = sum(area(m) for m in final.values())
    booked = sum(c["area"] for c in classes.values())
    if abs(synth_area + booked - final_area) > 1.0:
        fail(f"classes add {booked:.1f} um2 to {synth_area:.1f}, the routed block has {final_area:.1f}")
    return {
        "synth_cells": len(synth_cells), "synth_area": synth_area,
        "synth_buffers": len(synth_buffers), "synth_buffer_area": sum(area(m) for m in synth_buffers),
        "final_cells": len(final), "final_area": final_area,
        "classes": classes, "steps": steps,
    }


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for r in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(r, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--last", choices=STAGES, default="route", help="the last stage to read")
    parser.add_argument("ledgers", nargs="+", help="NAME=FOLDER")
    args = parser.parse_args()
    sizes = read_sizes(args.lef)

    books = []
    for item in args.ledgers:
        if "=" not in item:
            fail(f"{item}: give NAME=FOLDER")
        name, folder = item.split("=", 1)
        books.append((name, ledger_book(read_ledger(folder, args.last), sizes)))

    names = [n for n, _ in books]
    print("Cells added after synthesis by class (count added, removed, resized; net area in um2)\n")
    header = ["class"] + [f"{n} cells" for n in names] + [f"{n} um2" for n in names]
    rows = []
    for kind in CLASSES:
        counts, areas = [], []
        for _, book in books:
            c = book["classes"][kind]
            parts = []
            if c["added"]:
                parts.append(f"+{c['added']}")
            if c["removed"]:
                parts.append(f"-{c['removed']}")
            if c["resized"]:
                parts.append(f"~{c['resized']} ({c['up']} up)")
            counts.append(" ".join(parts) or "0")
            areas.append(f"{c['area']:+,.0f}")
        rows.append([kind] + counts + areas)
    rows.append(["synthesized netlist"] + [f"{b['synth_cells']:,}" for _, b in books]
                + [f"{b['synth_area']:,.0f}" for _, b in books])
    rows.append(["routed block" if args.last == "route" else f"{args.last} stage"] + [f"{b['final_cells']:,}" for _, b in books]
                + [f"{b['final_area']:,.0f}" for _, b in books])
    rows.append(["added by the layout"] + [f"{b['final_cells'] - b['synth_cells']:+,}" for _, b in books]
                + [f"{b['final_area'] - b['synth_area']:+,.0f}" for _, b in books])
    print(table(header, rows))
    print()
    for name, book in books:
        print(f"{name}: the synthesized netlist holds {book['synth_buffers']:,} buffers, inverters and delay cells "
              f"({book['synth_buffer_area']:,.0f} um2)")
    print()
    for name, book in books:
        print(f"Steps of {name} (added, removed, resized; net area in um2)\n")
        rows = [[stage, step, f"+{r['added']} -{r['removed']} ~{r['resized']}", f"{r['area']:+,.0f}"]
                for stage, step, r in book["steps"]]
        print(table(["stage", "step", "cells", "um2"], rows))
        print()


if __name__ == "__main__":
    main()
