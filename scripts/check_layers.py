# TopMetal2 check of the stream

import os
import sys

import pya

TOP_METAL2 = 134
TOP_METAL2_DATATYPES = (0, 2, 25)
WIDE_LINE = 5.0
WIDE_SPACE = 5.0


def main():
    path = os.environ["CHECK_GDS"]
    top_name = os.environ["DESIGN_TOP"]
    layout = pya.Layout()
    print(f"layers: reading {path}")
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"layers: FAIL no cell {top_name}")

    # Damage the layout in memory on request, which the check must refuse
    if os.environ.get("CHECK_DAMAGE"):
        print("layers: drawing two wide TopMetal2 straps 2 um apart into the layout in memory")
        damage = layout.layer(TOP_METAL2, 0)
        for x in (0.0, 12.0):
            top.shapes(damage).insert(pya.DBox(x, 0.0, x + 10.0, 100.0).to_itype(layout.dbu))

    # Gather TopMetal2 over the whole hierarchy
    region = pya.Region()
    for datatype in TOP_METAL2_DATATYPES:
        index = layout.find_layer(TOP_METAL2, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    shapes = region.count()

    # Space wide lines apart, should the layer ever carry any
    half = int(WIDE_LINE / 2 / layout.dbu)
    wide = region.merged().sized(-half).sized(half)
    close = wide.space_check(int(WIDE_SPACE / layout.dbu)).count()

    failures = 0
    if shapes:
        print(f"layers: FAIL TopMetal2 holds {shapes} shapes, wanted none")
        failures += 1
    else:
        print("layers: PASS TopMetal2 holds no shapes")
    if close:
        print(f"layers: FAIL {close} places where TopMetal2 lines over {WIDE_LINE} um stand under {WIDE_SPACE} um apart")
        failures += 1
    else:
        print(f"layers: PASS no TopMetal2 lines over {WIDE_LINE} um stand under {WIDE_SPACE} um apart")
    print(f"layers: {2 - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


main()
