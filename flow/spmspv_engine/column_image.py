# Run as: klayout -zz -rd lefs='LEF ...' -rd design=DEF -rd highlights=LIST
#   -rd image=PNG -r column_image.py
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.net_property_name = "net"
config.instance_property_name = "inst"
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

# The macros name their own GDS as FOREIGN, and the reader would leave them
# as empty cells without it, so their LEF geometry is taken instead.
config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(design, options)
top = layout.top_cell()

# highlight list of the selection step
colors = {"clock": 0x00ff00, "broadcast": 0xffff00, "result": 0xff00ff}
instances = {kind: set() for kind in colors}
nets = {kind: set() for kind in colors}
for line in open(highlights):
    fields = line.split()
    if fields[0] == "window":
        window = db.DBox(*[float(value) for value in fields[1:5]])
    else:
        name = fields[2].replace("\\", "")
        (instances if fields[1] == "inst" else nets)[fields[0]].add(name)

# highlight layers
marks = {kind: layout.layer(db.LayerInfo(kind)) for kind in colors}
found = {kind: 0 for kind in colors}
for instance in top.each_inst():
    name = instance.property("inst")
    for kind in colors:
        if name in instances[kind]:
            top.shapes(marks[kind]).insert(instance.bbox())
            found[kind] += 1

# KLayout exits with 0 on SystemExit with a message, so the message is
# printed and the code given alone.
for kind in colors:
    if found[kind] == 0 or found[kind] != len(instances[kind]):
        print("column_image.py: %d of %d %s instances found in %s"
              % (found[kind], len(instances[kind]), kind, design))
        raise SystemExit(1)

for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not (info.name.startswith("M") and info.datatype == 0):
        continue
    for shape in top.shapes(index).each():
        name = shape.property("net")
        for kind in colors:
            if name in nets[kind]:
                top.shapes(marks[kind]).insert(shape)

# drawing
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier_levels = 2
view.clear_layers()


def show(source, color, pattern, width=1):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


# tiles' M6 blockage hatched, cell outlines, then the highlights on top
show("22/3", 0x00e0e0, 5)
show("31/0", 0x808080, 1)
for kind in ["clock", "result", "broadcast"]:
    show(kind, colors[kind], 0, 2)

width = 1520
height = round(width * window.height() / window.width())
view.save_image_with_options(image, width, height, 0, 0, 0, window, False)
print("column_image.py: %s, %d by %d pixels" % (image, width, height))
