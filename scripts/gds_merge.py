"""GDS merge of a layout with its cells and blocks"""

import os
import re
import sys

import pya


def merge(design_name, in_def, tech_file, cell_files, block_files, out_file, allow_empty):
    errors = 0

    # Read the DEF with the technology's LEF files
    technology = pya.Technology()
    technology.load(tech_file)
    layout = pya.Layout()
    layout.read(in_def, technology.load_layout_options)
    top = layout.cell(design_name)
    if top is None:
        print(f"gds_merge: no cell {design_name} in {in_def}")
        return 1

    # Empty every cell below the top but the vias, which the DEF defines
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Fill the kit's cells
    for path in cell_files:
        print(f"gds_merge: cells from {path}")
        layout.read(path)

    # Fill each block from its GDS
    # A block's GDS holds its own copies of the kit's cells, which would add
    # every shape a second time to the kit's cells. Cells that exist are
    # skipped, and the block cell, marked as a ghost, alone takes new content.
    # The block's vias are its own: a via of the same name may be drawn
    # otherwise at the top (VIA_VIA45_1_2_58_58 of txd_port is 0.104 um tall,
    # the top's 0.096), so they take the block's name first and come in whole.
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    for path in block_files:
        block = pya.Layout()
        block.read(path)
        block_name = block.top_cell().name
        target = layout.cell(block_name)
        if target is None:
            print(f"gds_merge: {path} holds {block_name}, which {in_def} does not place")
            errors += 1
            continue
        renamed = 0
        for cell in block.each_cell():
            if cell.name.startswith("VIA_"):
                cell.name = f"{block_name}_{cell.name}"
                renamed += 1
        renamed_file = f"{out_file}.{block_name}.gds"
        block.write(renamed_file)
        target.ghost_cell = True
        print(f"gds_merge: block {block_name} from {path}, its {renamed} vias renamed")
        layout.read(renamed_file, options)
        os.remove(renamed_file)
        if target.is_empty():
            print(f"gds_merge: block {block_name} is still empty after reading {path}")
            errors += 1

    # Keep only the tree under the top
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(design_name).copy_tree(top)

    # Check for empty and orphan cells
    # The SRAMs and the MAC have no layout of their own, which GDS_ALLOW_EMPTY
    # names.
    pattern = re.compile(allow_empty) if allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty():
            if pattern is not None and pattern.match(cell.name):
                print(f"gds_merge: {cell.name} stays empty, as GDS_ALLOW_EMPTY allows")
            else:
                print(f"gds_merge: {cell.name} has no layout")
                errors += 1
        if cell.name != design_name and cell.parent_cells() == 0:
            print(f"gds_merge: {cell.name} is an orphan")
            errors += 1

    result.write(out_file)
    print(f"gds_merge: wrote {out_file} with {result.cells()} cells, {errors} errors")
    return errors


sys.exit(1 if merge(
    design_name,  # noqa: F821, set by klayout -rd
    in_def,  # noqa: F821
    tech_file,  # noqa: F821
    cell_files.split(),  # noqa: F821
    block_files.split(),  # noqa: F821
    out_file,  # noqa: F821
    os.environ.get("GDS_ALLOW_EMPTY", ""),
) else 0)
