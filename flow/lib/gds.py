import glob
import os

import pya

platform = os.environ["PLATFORM_DIR"]
# the DEF reader takes relative LEF paths from the DEF's folder, and leaves a block it can't find empty
blocks = [os.path.abspath(path) for path in os.environ.get("FLOW_BLOCK_LEFS", "").split() if path]
block_layouts = [os.path.abspath(path) for path in os.environ.get("FLOW_BLOCK_GDS", "").split() if path]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
    os.path.join(platform, "lef", name + ".lef")
    for name in ("fakeram7_256x256", "fakeram7_64x256", "fakeregfile_128x64", "fakeregfile_64x64")] + blocks
lefdef.read_lef_with_def = False
# cells take their drawn layout; the SRAMs, which have none, keep their LEF abstract
lefdef.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
lefdef.macro_resolution_mode = 0
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(os.environ["FLOW_DEF"], options)

# a block's own stream replaces its abstract, and its copies of the standard cells replace the same
# cells of the top, so that no cell is read twice under a second name
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in block_layouts:
    layout.read(path, block_options)
layout.write(os.environ["FLOW_GDS"])
