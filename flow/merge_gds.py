# ==============================================================================
# merge_gds.py: routed DEF to GDS with the cells' layouts
# ==============================================================================

import os
import sys

import klayout.db as db


def environment_list(name):
    return os.environ[name].split()


def main():
    def_file = os.environ["CHT_MERGE_DEF"]
    top_name = os.environ["CHT_MERGE_TOP"]
    gds_out = os.environ["CHT_MERGE_GDS"]
    lef_files = [os.path.abspath(path) for path in environment_list("CHT_MERGE_LEFS")]
    gds_files = [os.path.abspath(path) for path in environment_list("CHT_MERGE_CELL_GDS")]

    # LEF paths are given whole: the technology file's own count from the DEF's
    # folder, and a DEF read from elsewhere loses its vias with only a warning.
    technology = db.Technology()
    technology.load(os.environ["CHT_MERGE_LYT"])
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"merge_gds: no cell {top_name} in {def_file}")

    # Cells that the kit draws
    drawn = set()
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())

    # Abstracts of drawn cells give way to their layouts. Vias stay, and so
    # does any macro without a layout, as its LEF pins.
    abstracts = []
    kept = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        if cell.name in drawn:
            cell.clear()
        else:
            kept.append(cell.name)
        abstracts.append(cell.name)
    for path in gds_files:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top_name)
    merged_top.copy_tree(top)

    empty = [cell.name for cell in merged.each_cell()
             if cell.is_empty() and cell.name != top_name]
    orphans = [cell.name for cell in merged.each_cell()
               if cell.name != top_name and cell.parent_cells() == 0]
    for name in sorted(set(kept)):
        print(f"merge_gds: {name} has no layout in the kit and keeps its LEF pins")
    for name in empty:
        print(f"merge_gds: cell {name} is empty")
    for name in orphans:
        print(f"merge_gds: cell {name} has no parent")

    merged.write(gds_out)
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA"))
    print(f"merge_gds: {len(abstracts)} cells and vias, {vias} of them vias, "
          f"{top.child_instances()} placements in {top_name}, written to {gds_out}")
    if empty or orphans:
        sys.exit(1)


if __name__ == "__main__":
    main()
