import glob
import os
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
METAL_LAYERS = [19, 20, 30, 40, 50, 60, 70, 80, 90]


def main():
    def_file, gds_file = sys.argv[1:3]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # the technology file names its LEF relative to the flow's own folder, so every LEF is given by its full path
    lef_dir = os.path.join(platform, "lef")
    config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + \
        sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
        [os.path.join(lef_dir, "fakeram7_256x256.lef"), os.path.join(lef_dir, "fakeram_256x64.lef")]
    config.read_lef_with_def = False

    # placement blockages and regions would land on a layer that the kit does not map
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    if top.name != "sgm_engine":
        sys.exit(f"the DEF holds {top.name}, not sgm_engine")
    macros = {name: layout.cell(name) for name in ("fakeram7_256x256", "fakeram_256x64") if layout.cell(name)}

    # standard cells take their layout from the kit, which replaces the abstracts read from LEF
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for cell_gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        if "SRAM" not in os.path.basename(cell_gds):
            layout.read(cell_gds, cell_options)

    # the kit has no layout for the SRAMs, so they stay empty cells and sign-off takes them as black boxes
    for cell in macros.values():
        cell.clear()

    missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in macros
               and cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")]
    if missing:
        sys.exit("no layout for " + ", ".join(sorted(missing)[:20]))

    for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.delete_cell_rec(index)

    # the block's pins are written on the pin datatype only; drawn metal under them lets the decks see the pin
    for number in METAL_LAYERS:
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawn = layout.layer(number, DRAWN_DATATYPE)
        top.shapes(drawn).insert(top.shapes(pins))

    layout.write(gds_file)


if __name__ == "__main__":
    main()
