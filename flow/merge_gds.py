import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options

# the LEF and map paths are given in full, since the technology's own paths count from the DEF's folder
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", name + ".lef") for name in ("sg13g2_tech", "sg13g2_stdcell", sram)]
lefdef.macro_layout_files = [os.path.join(platform, "gds", name + ".gds") for name in ("sg13g2_stdcell", sram)]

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
