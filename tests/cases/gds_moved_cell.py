import sys

import pya

SKIPPED = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_tie", "sg13g2_antenna")

for variable in ("source", "target"):
    if not globals().get(variable):
        sys.exit(f"usage: klayout -zz -r {sys.argv[0]} -rd source=GDS -rd target=GDS [-rd sites=N]")
steps = int(globals().get("sites") or 4)

layout = pya.Layout()
layout.read(source)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"{source}: expected one top cell, found {len(top_cells)}")
top = top_cells[0]

# one site is the placement boundary of the one-site filler
filler = layout.cell("sg13g2_fill_1")
boundary = layout.find_layer(189, 4)
if filler is None or boundary is None:
    sys.exit(f"{source}: no sg13g2_fill_1 cell or prBoundary layer to take the site width from")
site = filler.bbox_per_layer(boundary).width()

# first logic cell in file order, spares left alone
for instance in top.each_inst():
    master = instance.cell.name
    if not master.startswith("sg13g2_") or master.startswith(SKIPPED) or instance.is_regular_array():
        continue
    properties = dict(layout.properties(instance.prop_id)) if instance.prop_id else {}
    name = str(properties.get(1, "unnamed"))
    if not name.startswith("spare_"):
        break
else:
    sys.exit(f"{source}: no logic cell instance in {top.name}")

origin = instance.dcplx_trans.disp
instance.transform(pya.Trans(steps * site, 0))
layout.write(target)
print(f"moved {master} {name} at ({origin.x:.3f}, {origin.y:.3f}) by {steps} sites "
      f"({steps * site * layout.dbu:.3f} um) east, wrote {target}")
