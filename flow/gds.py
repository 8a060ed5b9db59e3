import os
import re
import sys

import pya

platform_dir = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
sram_dir = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")

# the SRAM masters that the layout places
macros = set()
with open(def_file) as lines:
    for line in lines:
        component = re.match(r"\s*-\s+\S+\s+(RM_IHPSG13_\w+)\s", line)
        if component:
            macros.add(component.group(1))
        elif line.startswith("END COMPONENTS"):
            break
if not macros:
    sys.exit(f"no SRAM macro in {def_file}")
macros = sorted(macros)

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform_dir, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(sram_dir, "lef", name + ".lef") for name in macros]

# cells take their drawn layout, never the LEF abstract
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds")] + \
                            [os.path.join(sram_dir, "gds", name + ".gds") for name in macros]

layout = pya.Layout()
layout.read(def_file, options)

top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"expected one top cell in {def_file}, found {len(top_cells)}")

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT")]
if empty:
    sys.exit("cells without layout: " + " ".join(sorted(empty)[:20]))

layout.write(gds_file)
print(f"wrote {gds_file}: top cell {top_cells[0].name}, {layout.cells()} cells")
