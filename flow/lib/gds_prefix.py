# Partition layout with its via cells named after the partition
import klayout.db as db

layout = db.Layout()
layout.read(source)
top = layout.top_cell()

for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = top.name + "_" + cell.name

layout.write(target)
