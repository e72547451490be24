import pya

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()

# The via cells take the partition's name, so that the top's GDS merge,
# which joins cells of one name, never adds their shapes to a via of the
# top that has the same name and other pads.
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{top.name}_{cell.name}"
        renamed += 1

if renamed == 0:
    raise RuntimeError(f"no via cells in {in_gds}")

layout.write(out_gds)
print(f"{renamed} via cells of {top.name} renamed in {out_gds}")
