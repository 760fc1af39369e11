# Layout stream from DEF

# Reads a routed DEF with the technology's layer map and puts the kit's own
# cell and SRAM layouts in place of the LEF abstracts. Run by KLayout with
# -rd in_def=... -rd out_gds=... -rd lyt=... -rd lefs="..." -rd layouts="...".

import os

import klayout.db as db


def words(name):
    return [os.path.abspath(item) for item in globals()[name].split()]


def main():
    def_file = os.path.abspath(globals()["in_def"])
    gds_file = os.path.abspath(globals()["out_gds"])
    lyt_file = os.path.abspath(globals()["lyt"])

    # Reader settings from the platform's technology
    # The technology names its map and LEF files relative to the folder of
    # the DEF being read, so every path is made absolute here.
    technology = db.Technology()
    technology.load(lyt_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    map_file = config.map_file
    if not os.path.isabs(map_file):
        map_file = os.path.join(os.path.dirname(lyt_file), map_file)
    config.map_file = map_file
    config.lef_files = words("lefs")
    config.read_lef_with_def = False

    # Kit layouts for every macro, no LEF geometry
    libraries = []
    for path in words("layouts"):
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)

    # One top cell, and a layout for each cell placed in it
    # The kit's SRAM layouts hold a few empty cells of their own, so only
    # the top's direct children are checked.
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"gds: {len(tops)} top cells: {[cell.name for cell in tops]}")
    top = tops[0]
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty():
            empty.append(cell.name)
    if empty:
        raise RuntimeError(f"gds: {len(empty)} placed cells without layout, such as {sorted(empty)[:10]}")

    # Figures for the log
    instances = sum(1 for _ in top.each_inst())
    print(f"gds: top {top.name}, {instances} instances, {len(top.called_cells())} cells below it")
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = top.shapes(layer_index).size()
        if shapes:
            print(f"gds: layer {info.layer}/{info.datatype} {info.name} {shapes} shapes in the top")

    layout.write(gds_file)
    print(f"gds: wrote {gds_file}")


main()
