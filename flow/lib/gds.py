import glob
import os

import pya

platform = os.environ["PLATFORM_DIR"]
blocks = [path for path in os.environ.get("FLOW_BLOCK_LEFS", "").split() if path]
block_layouts = [path for path in os.environ.get("FLOW_BLOCK_GDS", "").split() if path]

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
lefdef.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))) + block_layouts
lefdef.macro_resolution_mode = 0
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(os.environ["FLOW_DEF"], options)
layout.write(os.environ["FLOW_GDS"])
