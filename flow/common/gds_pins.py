# ----------------------------------------------------------------------------
# gds_pins.py
# Pin shapes copied onto drawn metal
# ----------------------------------------------------------------------------
# The stream holds the top cell's pins on the pin datatype alone, where the
# top's wires would stop short of them. Run by klayout -zz with -rd input,
# output, pin_datatype and drawing_datatype.
import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != int(pin_datatype) or top.shapes(index).is_empty():
        continue
    pins = pya.Region(top.shapes(index))
    top.shapes(layout.layer(info.layer, int(drawing_datatype))).insert(pins)
    copied += pins.count()

# No timestamps, so an unchanged layout streams to the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
print("gds_pins.py: copied %d pin shapes of %s to datatype %s" % (copied, top.name, drawing_datatype))
