#!/usr/bin/env python3
"""Prepare the partition's GDS for the merge into the top.

The merge reads every GDS into one layout and adds the shapes of cells that share a name, so the
partition's copies of the standard cells, and of the vias that the top also uses, would be drawn twice.
Here the cells that the cell libraries supply are left empty, and the partition's own vias take the
partition's name as a prefix, so that the partition is drawn exactly as in its own GDS. Empty cells, such
as the memory without a layout, keep their names.
"""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="GDS of the routed partition")
    parser.add_argument("--top-cell", default="efd_part")
    parser.add_argument("--library", action="append", default=[], help="GDS of a cell library")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    library_cells = set()
    for path in args.library:
        library = db.Layout()
        library.read(path)
        library_cells.update(cell.name for cell in library.each_cell())

    layout = db.Layout()
    layout.read(args.partition)
    top = layout.cell(args.top_cell)
    if top is None:
        raise SystemExit(f"partition_gds: no cell {args.top_cell} in {args.partition}")

    emptied = 0
    renamed = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in library_cells:
            cell.clear()
            emptied += 1
        elif not cell.is_empty():
            cell.name = f"{args.top_cell}_{cell.name}"
            renamed += 1
    if emptied == 0:
        raise SystemExit("partition_gds: no standard cell of the libraries found in the partition")

    layout.write(args.output)
    print(f"partition_gds: {emptied} library cells left empty, {renamed} cells of the partition renamed")


if __name__ == "__main__":
    main()
