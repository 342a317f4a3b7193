"""Streams a routed DEF to GDS with the platform's layer map, cells kept as
instances of the kit's and macros' own layouts."""

import os
import re
import sys

import klayout.db as db

def main():
    design = os.environ["DESIGN"]
    build_dir = os.environ["BUILD_DIR"]
    platform_dir = os.environ["PLATFORM_DIR"]
    # KLayout takes a relative LEF path from the DEF's folder and, when the
    # file is not there, places an empty stand-in without an error. Mirrored
    # lanes then stood a lane's width off their places.
    lefs = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
    layouts = [os.path.abspath(path) for path in os.environ["GDS_LAYOUTS"].split()]
    missing = [path for path in lefs + layouts if not os.path.exists(path)]
    if missing:
        sys.exit(f"gds: missing {' '.join(missing)}")
    allow_empty = os.environ.get("GDS_ALLOW_EMPTY", "")

    tech = db.Technology()
    tech.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    # The technology's LEF paths count from the DEF's folder, so every LEF
    # is named here with its whole path to keep the vias.
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(os.path.join(build_dir, "final.def"), options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"gds: no cell {design} in final.def")

    # LEF outlines go; the kit's and macros' layouts take their place
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in layouts:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(design).copy_tree(top)

    errors = 0
    allowed = re.compile(allow_empty) if allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"gds: {cell.name} has no layout and stays empty")
            else:
                print(f"gds: {cell.name} has no layout")
                errors += 1
        elif cell.name != design and cell.parent_cells() == 0:
            print(f"gds: {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} faults, nothing written")
    # Without the writing date, the same layout gives the same bytes
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    result.write(os.path.join(build_dir, "final.gds"), save_options)
    print(f"gds: wrote {build_dir}/final.gds, {result.cells()} cells")

main()
