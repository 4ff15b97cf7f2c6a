import re
import sys

import pya


def main():
    technology = pya.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    # The technology file names its LEFs relative to the DEF's folder, which
    # loses the vias of a DEF read from anywhere else. The LEFs are given here
    # instead, with full paths.
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"stream: {def_file} has no cell {top}")

    # Cells keep their instances and take their layout from the kit's GDS;
    # only the vias made from the LEF stay as read.
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cells.split():
        layout.read(path)

    stream = pya.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(top).copy_tree(top_cell)

    allowed = re.compile(allow_empty) if allow_empty else None
    errors = 0
    for cell in stream.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"stream: {cell.name} has no layout and stays a black box")
            else:
                print(f"stream: ERROR {cell.name} has no layout")
                errors += 1
    for cell in stream.top_cells():
        if cell.name != top:
            print(f"stream: ERROR {cell.name} is not placed in {top}")
            errors += 1
    if errors:
        sys.exit(f"stream: {errors} errors")

    # no dates in the stream, so that a rebuild writes the same bytes
    save = pya.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    stream.write(out_file, save)
    print(f"stream: wrote {out_file} with {stream.cells()} cells")


main()
