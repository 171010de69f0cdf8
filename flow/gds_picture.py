# README picture from the top's GDS, placed cells coloured by region
import pya

width = int(globals().get("width", "800"))

source = pya.Layout()
source.read(gds)
top = source.top_cell()
die = top.bbox()
middle = die.center()
boundary = source.find_layer(189, 4)
if boundary is None:
    raise RuntimeError(f"no cell boundaries (189/4) in {gds}")


def placed_cells(cell):
    for instance in cell.each_inst():
        name = instance.cell.name
        if name.startswith("sg13g2_") and not name.startswith("sg13g2_fill"):
            yield instance


def macros(cell):
    return [instance for instance in cell.each_inst() if instance.cell.name.startswith("RM_IHPSG13_")]


def outline(instance):
    return instance.cell.bbox_per_layer(boundary).transformed(instance.cplx_trans)


# Partitions
# A partition is a subcell of the top with standard cells of its own. The GDS keeps no
# instance names, so the dishes are numbered by place: dish d sits in column d mod 2 and row d / 2.
partitions = [instance for instance in top.each_inst()
              if any(source.cell(child).name.startswith("sg13g2_") for child in instance.cell.each_child_cell())]
partitions.sort(key=lambda instance: (outline(instance).center().y > middle.y, outline(instance).center().x > middle.x))
if len(partitions) != 4:
    raise RuntimeError(f"expected 4 partitions in {gds}, found {len(partitions)}")

partition_cells = {}
partition_macros = {}
for instance in partitions:
    cell = instance.cell
    if cell.cell_index() not in partition_cells:
        partition_cells[cell.cell_index()] = pya.Region([outline(child) for child in placed_cells(cell)]).merged()
        partition_macros[cell.cell_index()] = pya.Region([outline(child) for child in macros(cell)])

# Regions of the top
boxes = [outline(instance) for instance in partitions]
strip_top = min(box.bottom for box in boxes)
spine_west = max(box.right for box in boxes if box.center().x < middle.x)
spine_east = min(box.left for box in boxes if box.center().x > middle.x)
channel_south = max(box.top for box in boxes if box.center().y < middle.y)
channel_north = min(box.bottom for box in boxes if box.center().y > middle.y)


def region_of(box):
    center = box.center()
    if center.y < strip_top:
        return "strip"
    if spine_west <= center.x <= spine_east:
        return "spine"
    if channel_south <= center.y <= channel_north:
        return "channels"
    raise RuntimeError(f"top cell at {box} is in no region")


top_cells = {"spine": pya.Region(), "strip": pya.Region(), "channels": pya.Region()}
for instance in placed_cells(top):
    box = outline(instance)
    top_cells[region_of(box)].insert(box)

# Picture layout
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
styles = []


def add_layer(fill, frame=None, line=0, hollow=False):
    layer = picture.layer(len(styles) + 1, 0)
    styles.append((layer, fill, fill if frame is None else frame, line, 1 if hollow else 0))
    return layer


# Layers, each drawn over the ones before
area_colors = {"strip": 0xfde3bf, "spine": 0xf9d5d3, "channels": 0x8c8c8c}
cell_colors = {"strip": 0xe07b00, "spine": 0xd62b24, "channels": 0xc2187a}
dish_area_colors = [0xd6e4f7, 0xd3eedd, 0xe6dcf2, 0xcfeeee]
dish_cell_colors = [0x2f6fcc, 0x23874c, 0x7a4bb5, 0x128a8a]
area_layers = {name: add_layer(color) for name, color in area_colors.items()}
dish_area_layers = [add_layer(color, 0x303030, 1) for color in dish_area_colors]
dish_cell_layers = [add_layer(color) for color in dish_cell_colors]
cell_layers = {name: add_layer(color) for name, color in cell_colors.items()}
macro_layer = add_layer(0x3a3a3a, 0x000000, 1)
backing_layer = add_layer(0xffffff)
text_layer = add_layer(0x000000)
die_layer = add_layer(0x000000, 0x000000, 1, hollow=True)

# Partitions
for dish, instance in enumerate(partitions):
    canvas.shapes(dish_area_layers[dish]).insert(outline(instance))
    canvas.shapes(dish_cell_layers[dish]).insert(partition_cells[instance.cell_index].transformed(instance.cplx_trans))
    canvas.shapes(macro_layer).insert(partition_macros[instance.cell_index].transformed(instance.cplx_trans))

# Strip, spine and channels
canvas.shapes(area_layers["strip"]).insert(pya.Box(die.left, die.bottom, die.right, strip_top))
canvas.shapes(area_layers["spine"]).insert(pya.Box(spine_west, strip_top, spine_east, die.top))
canvas.shapes(area_layers["channels"]).insert(pya.Box(die.left, channel_south, spine_west, channel_north))
canvas.shapes(area_layers["channels"]).insert(pya.Box(spine_east, channel_south, die.right, channel_north))
for name, cells in top_cells.items():
    canvas.shapes(cell_layers[name]).insert(cells.merged())
for instance in macros(top):
    canvas.shapes(macro_layer).insert(outline(instance))
canvas.shapes(die_layer).insert(die)

# Labels
font = pya.TextGenerator.default_generator()
text_height = die.height() // 28
magnification = text_height * source.dbu / font.dheight()


def lettering(string):
    return font.text(string, source.dbu, magnification)


for dish, instance in enumerate(partitions):
    letters = lettering(f"dish {dish}")
    letters.move(outline(instance).center() - letters.bbox().center())
    canvas.shapes(backing_layer).insert(letters.bbox().enlarged(text_height * 2 // 5, text_height * 2 // 5))
    canvas.shapes(text_layer).insert(letters)

# Legend
# One row under the die
entries = [(cell_layers["spine"], "top cells, spine"), (cell_layers["strip"], "top cells, strip"),
           (area_layers["channels"], "channels"), (macro_layer, "SRAM macros")]
if not top_cells["channels"].is_empty():
    entries.append((cell_layers["channels"], "top cells, channels"))
y = die.bottom - text_height * 2
x = die.left
for layer, string in entries:
    canvas.shapes(layer).insert(pya.Box(x, y, x + text_height * 2, y + text_height))
    letters = lettering(string).moved(x + text_height * 5 // 2, y)
    canvas.shapes(text_layer).insert(letters)
    x = letters.bbox().right + text_height * 2

# Rendering
view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for layer, fill, frame, line, dither in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = line
    view.insert_layer(view.end_layers(), properties)

area = canvas.dbbox()
margin = area.width() * 0.005
area = area.enlarged(margin, margin)
view.zoom_box(area)
view.save_image_with_options(png, width, round(width * area.height() / area.width()), 0, 2)
