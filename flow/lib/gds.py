"""GDS of a routed block: the DEF's own shapes with the cells' layouts merged in (KLayout)."""

import os
import sys

import klayout.db as db


def main(def_path, gds_path):
    technology = db.Technology()
    technology.load(os.environ["LAYOUT_TECH"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in os.environ["LEFS"].split()]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # Cells read from LEF hold only pins and obstructions. They are emptied, so that the cell
    # layouts take their place, and a cell without a layout (the SRAM) stays an empty box.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    # A hardened block's GDS holds its own copies of the standard cells, which replace the same ones.
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in os.environ["CELL_GDS"].split():
        layout.read(gds, cell_options)

    missing = set()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA"):
            missing.add(cell.name)
    print("cells without layout: " + (", ".join(sorted(missing)) if missing else "none"))

    # Block pins
    # The DEF's pins land on the pin purpose only. A copy on the drawn layer makes them metal, so
    # the wires of the level above join them.
    for info in layout.layer_infos():
        if info.datatype != 251:
            continue
        pins = layout.layer(info.layer, 251)
        metal = layout.layer(info.layer, 0)
        top.shapes(metal).insert(top.shapes(pins))

    # The top cell and what it calls, alone
    result = db.Layout()
    result.dbu = layout.dbu
    copy = result.create_cell(top.name)
    copy.copy_tree(top)
    result.write(gds_path)
    print("wrote %s: top cell %s, %d cells" % (gds_path, top.name, result.cells()))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
