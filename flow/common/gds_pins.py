# Copy the block's own pin shapes onto the drawn layer of their metal, in
# place. The flow streams port shapes to the pin datatype alone, so a wire
# of the level above that ends on a pin would meet no drawn metal there.
# Run as: klayout -zz -rd gds=FILE -r gds_pins.py
import pya

pin_datatype = 251
drawn_datatype = 0

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    shapes = top.shapes(index)
    if shapes.is_empty():
        continue
    drawn = layout.layer(info.layer, drawn_datatype)
    top.shapes(drawn).insert(shapes)
    copied += shapes.size()
    print("layer %d: %d pin shapes copied to datatype %d" % (info.layer, shapes.size(), drawn_datatype))

# KLayout exits with 0 on SystemExit with a message, so the message is
# printed and the code given alone.
if copied == 0:
    print("gds_pins.py: no pin shapes in the top cell of " + gds)
    raise SystemExit(1)
layout.write(gds)
print("gds_pins.py: %d pin shapes in %s" % (copied, gds))
