# A window of a GDS as one flat cell named window
import pya

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
x1, y1, x2, y2 = (float(value) for value in box.split())
window = pya.Box(round(x1 / layout.dbu), round(y1 / layout.dbu), round(x2 / layout.dbu), round(y2 / layout.dbu))
index = layout.clip(top.cell_index(), window)
cell = layout.cell(index)
cell.flatten(True)
cell.name = "window"
options = pya.SaveLayoutOptions()
options.add_cell(index)
layout.write(target, options)
print(f"window {box}: {cell.bbox()}")
