# Layout stream

import os
import sys

import pya


def view_path(kind, name):
    """Find a view as views.tcl does: the flow platform's copy first, then the kit's."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    library = "sg13g2_sram" if name.startswith("RM_IHPSG13_") else "sg13g2_stdcell"
    for folder in (os.path.join(platform, kind), os.path.join(kit, library, kind)):
        path = os.path.join(folder, name)
        if os.path.exists(path):
            return path
    sys.exit(f"stream: view {name} is missing")


def main():
    top = os.environ["DESIGN_TOP"]
    macros = os.environ["DESIGN_MACROS"].split()
    source = os.environ["STREAM_DEF"]
    target = os.environ["STREAM_GDS"]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

    # Read the routed DEF with every LEF named in full, so that no via is lost
    tech = pya.Technology()
    tech.load(os.path.join(platform, "sg13g2.lyt"))
    options = tech.load_layout_options
    options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
    options.lefdef_config.lef_files = [view_path("lef", "sg13g2_tech.lef"), view_path("lef", "sg13g2_stdcell.lef")] + [
        view_path("lef", f"{macro}.lef") for macro in macros
    ]
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    print(f"stream: reading {source}")
    layout.read(source, options)

    # Empty the abstracts and read the cells' own layouts in their place
    top_index = layout.cell(top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in [view_path("gds", "sg13g2_stdcell.gds")] + [view_path("gds", f"{macro}.gds") for macro in macros]:
        print(f"stream: reading {gds}")
        layout.read(gds)

    # Keep the top and what it places
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(layout.cell(top))
    empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_")]
    if empty:
        sys.exit(f"stream: FAIL {len(empty)} cells have no layout, {empty[0]} first")
    tops = [cell.name for cell in merged.top_cells()]
    if tops != [top]:
        sys.exit(f"stream: FAIL top cells {tops}")

    merged.write(target)
    print(f"stream: wrote {target} with {merged.cells()} cells")


main()
