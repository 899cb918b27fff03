import os
import pya

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options

# the LEF and map paths are given in full, since the technology's own paths count from the DEF's folder
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(pdk, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(pdk, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(pdk, "sg13g2_sram", "lef", sram + ".lef"),
]
lefdef.macro_layout_files = [
    os.path.join(pdk, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(pdk, "sg13g2_sram", "gds", sram + ".gds"),
]

# def_file and gds_file come from klayout's -rd options
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError("expected one top cell, found %d" % len(top))

# every cell must come with its layout, not the LEF abstract
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    raise RuntimeError("cells without layout: " + " ".join(sorted(missing)[:20]))

layout.write(gds_file)
print("gds: wrote %s with %d cells" % (gds_file, layout.cells()))
