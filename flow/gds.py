import os
import sys

import klayout.db as db


def stop(message):
    print(f"GDS ERROR: {message}")
    sys.exit(1)


def main():
    def_file, out_file, map_file = sys.argv[1:4]
    lef_files = [path for path in sys.argv[4:] if path.endswith(".lef")]
    gds_files = [path for path in sys.argv[4:] if path.endswith(".gds")]
    for path in [def_file, map_file] + lef_files + gds_files:
        if not os.path.isfile(path):
            stop(f"missing {path}")

    # DEF
    # LEF paths are absolute, since the reader would otherwise look for them beside the DEF.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = map_file
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False
    lefdef.dbu = 0.001
    lefdef.produce_net_names = True
    lefdef.produce_inst_names = True
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # CELL VIEWS
    # The LEF abstracts are emptied and refilled from the kit's GDS, so that every cell carries its drawn layers.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in gds_files:
        layout.read(path)

    # MISSING VIEWS
    # The SRAMs hold a few bit-cell placeholders that are empty by design.
    placeholder = ("RM_IHPSG13_1P_BITKIT", "RM_IHPSG13_2P_BITKIT")
    used = set()
    for index in top.called_cells():
        used.add(index)
    empty = []
    for index in used:
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith(placeholder):
            empty.append(cell.name)
    if empty:
        stop(f"{len(empty)} cells without a drawn view: {' '.join(sorted(empty)[:20])}")
    # UNUSED LIBRARY CELLS
    # The kit's GDS brings every cell of the library, and those that the design leaves out stand as tops.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    if len(layout.top_cells()) != 1:
        names = " ".join(cell.name for cell in layout.top_cells())
        stop(f"more than one top cell: {names}")

    layout.write(out_file)
    print(f"GDS: {out_file}, top cell {top.name}, {len(used)} cells used")


main()
