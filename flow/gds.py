"""Stream a routed DEF to GDS, with the kit's cell and SRAM layouts merged in.

Usage: python flow/gds.py DEF GDS [SRAM ...]
"""

import os
import re
import sys

import klayout.db as db


def main(def_path, gds_path, srams):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")

    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology names its LEF and map files relative to the folder of
    # the DEF, and a DEF streamed from elsewhere loses its signal vias with
    # no more than a warning. Every path is given in full instead.
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                        os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                       [os.path.join(sram_dir, "lef", name + ".lef") for name in srams]
    config.read_lef_with_def = False

    # Macros are left empty here and take their layout from the GDS files.
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    for library in [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + \
                   [os.path.join(sram_dir, "gds", name + ".gds") for name in srams]:
        layout.read(library)

    # Library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Every cell placed in the design must have a layout now.
    used = set(top.called_cells())
    missing = sorted(layout.cell(index).name for index in used
                     if layout.cell(index).is_ghost_cell()
                     or (layout.cell(index).is_empty() and not layout.cell(index).name.startswith("RM_IHPSG13_")))
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout: {', '.join(missing[:10])}")

    # A DEF read without its LEF vias still streams, with the grid's own vias
    # but none of the signal vias, which are the technology LEF's.
    with open(config.lef_files[0]) as technology_lef:
        lef_vias = set(re.findall(r"^VIA\s+(\S+)", technology_lef.read(), re.M | re.I))
    vias = sum(1 for instance in top.each_inst()
               if instance.cell.name[len("VIA_"):] in lef_vias and not instance.cell.is_empty())
    if vias == 0:
        sys.exit("gds: the top cell holds none of the technology's vias; signal routing was lost")

    layout.write(gds_path)
    print(f"gds: {gds_path}, {len(used)} cells, {vias} vias in the top cell")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(__doc__.strip())
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
