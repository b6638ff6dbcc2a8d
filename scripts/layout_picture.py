#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : PNG of a placed or routed DEF for the README
# ============================================================================
# The PNGs it writes (doc/layout_placed.png, doc/layout_final.png) are
# generated files, made by `make picture` and `make picture-final`.
import math
import os
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

def_path, picture, *lefs = sys.argv[1:]

# ROUTING=1 draws the signal wires and power straps too, for a routed DEF.
routing = os.environ.get("ROUTING", "0") == "1"

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------
CELL_COLOUR  = "#cfc6b0"
MACRO_COLOUR = "#8f98a3"
MACRO_FRAME  = "#202020"
POWER_COLOUR = "#f0a000"
TEXT_COLOUR  = "#000000"
SIGNAL_COLOURS = [
    ("M2", "#1f5fd6"),
    ("M3", "#d62728"),
    ("M4", "#2ca02c"),
    ("M5", "#9467bd"),
    ("M6", "#17becf"),
    ("M7", "#e377c2"),
]
POWER_LAYERS = ("M5", "M6", "M7", "M8", "M9")

# Every signal layer of the kit has wires half as wide as their pitch, so a
# pixel with all its tracks used is half covered. A layer reaches full
# colour at DENSE_SHARE of its tracks, and the colour is averaged over
# BLUR_PX pixels so that the picture shows density rather than single wires.
FULL_SHARE    = 0.5
DENSE_SHARE   = 0.5
WIRE_OPACITY  = 0.55
BLUR_PX       = 5
POWER_OPACITY = 0.5

# Fillers, decaps and tap cells cover every gap between the logic cells, so
# they are left out to show where the logic sits.
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")

WIDTH_PX   = 900
# Advance of one character of the stroke font, as a share of the text size.
CHAR_WIDTH = 0.85

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
# Only the cell outlines are read from the LEFs. Special routing lands on its
# own datatype, so straps are told apart from signal wires on the same metal.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.instance_property_name = "NAME"
lefdef.produce_lef_pins = False
lefdef.produce_obstructions = False
lefdef.produce_pins = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.produce_via_geometry = False
lefdef.produce_routing = routing
lefdef.produce_special_routing = routing
lefdef.special_routing_suffix = ".SPECIAL"
lefdef.special_routing_datatype = 100
options.lefdef_config = lefdef

source = db.Layout()
source.read(def_path, options)
source_top = source.top_cell()

def source_region(name):
    region = db.Region()
    for index in source.layer_indexes():
        if source.get_info(index).name == name:
            region.insert(source_top.shapes(index))
    return region.merged()

die = source_region("OUTLINE").bbox().to_dtype(source.dbu)

cells = db.Region()
macros = []
for instance in source_top.each_inst():
    name = source.cell(instance.cell_index).name
    if name.startswith(PHYSICAL_PREFIXES):
        continue
    if name.startswith("fake"):
        macros.append((instance.dbbox(), instance.property("NAME") or name))
    else:
        cells.insert(instance.bbox())

if die.empty() or cells.is_empty() or len(macros) != 10:
    sys.exit(f"layout_picture: {def_path} has {cells.count()} logic cells and "
             f"{len(macros)} macros, expected a die, cells and 10 macros")

# ----------------------------------------------------------------------------
# Raster of the die
# ----------------------------------------------------------------------------
# Each pixel takes the colour of every layer in turn, mixed in by the share
# of the pixel that the layer covers.
margin = 2.0
pixel = (die.width() + 2 * margin) / WIDTH_PX
columns_px = math.ceil(die.width() / pixel)
rows_px = math.ceil(die.height() / pixel)
pixel_dbu = pixel / source.dbu
origin = db.Point(round(die.left / source.dbu), round(die.bottom / source.dbu))
step = db.Vector(round(pixel_dbu), round(pixel_dbu))
pixel_area = float(step.x * step.y)

def coverage(region):
    area = region.rasterize(origin, step, columns_px, rows_px)
    return numpy.array(area) / pixel_area

def blur(share):
    padded = numpy.pad(share, BLUR_PX // 2, mode="edge")
    total = numpy.zeros_like(share)
    for dy in range(BLUR_PX):
        for dx in range(BLUR_PX):
            total += padded[dy:dy + rows_px, dx:dx + columns_px]
    return total / BLUR_PX ** 2

def colour_of(text):
    return numpy.array([int(text[i:i + 2], 16) for i in (1, 3, 5)], dtype=float)

image = numpy.full((rows_px, columns_px, 3), 255.0)

def paint(share, colour, opacity):
    alpha = (opacity * numpy.clip(share, 0.0, 1.0))[..., None]
    image[:] = image * (1.0 - alpha) + colour_of(colour) * alpha

paint(coverage(cells), CELL_COLOUR, 1.0)
macro_region = db.Region()
for box, _ in macros:
    macro_region.insert(box.to_itype(source.dbu))
paint(coverage(macro_region), MACRO_COLOUR, 1.0)

# The M1 and M2 rails run under every row and the M3 shapes of the supply
# nets are DRC fill patches, so only the straps on M5 and above are drawn.
# They go under the signal wires as a pale tint to keep the wires readable.
if routing:
    m2_wires = source_region("M2")
    if m2_wires.is_empty():
        sys.exit(f"layout_picture: {def_path} has no signal wires on M2")
    straps = db.Region()
    for metal in POWER_LAYERS:
        straps += source_region(metal + ".SPECIAL")
    paint(coverage(straps.merged()), POWER_COLOUR, POWER_OPACITY)
    for metal, colour in SIGNAL_COLOURS:
        wires = m2_wires if metal == "M2" else source_region(metal)
        share = blur(coverage(wires)) / (FULL_SHARE * DENSE_SHARE)
        paint(share, colour, WIRE_OPACITY)

# ----------------------------------------------------------------------------
# Outlines, names and legend
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.dbu = source.dbu
top = layout.create_cell("picture")

def add_layer(number):
    return layout.layer(db.LayerInfo(number, 0))

die_layer = add_layer(1)
top.shapes(die_layer).insert(db.DPolygon(die))

# Macro outlines and names. A tall macro gets its name turned upright, and
# the text is scaled to fit the outline.
macro_layer = add_layer(3)
text_layer = add_layer(4)
for box, name in macros:
    top.shapes(macro_layer).insert(db.DPolygon(box))
    label = name.split("/")[0].replace(".u_ram", "")
    upright = box.height() > 1.5 * box.width()
    long_side = box.height() if upright else box.width()
    short_side = box.width() if upright else box.height()
    size = min(0.9 * long_side / (CHAR_WIDTH * len(label)), 0.5 * short_side, 4.5)
    rotation = db.DTrans.R90 if upright else db.DTrans.R0
    text = db.DText(label, db.DTrans(rotation, box.center()))
    text.size = size
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

# Legend in rows of three under the die, one swatch layer per colour. The
# swatches are mixed with white as the densest wires are in the picture.
def tint(colour, opacity):
    mixed = 255.0 * (1.0 - opacity) + colour_of(colour) * opacity
    return "#" + "".join(f"{round(value):02x}" for value in mixed)

entries = [(CELL_COLOUR, "standard cells"), (MACRO_COLOUR, "SRAM macros")]
if routing:
    entries += [(tint(colour, WIRE_OPACITY), f"{metal} signal")
                for metal, colour in SIGNAL_COLOURS]
    entries.append((tint(POWER_COLOUR, POWER_OPACITY), "M5 to M9 power"))
legend_columns = 3
pitch = die.width() / 28
swatch = 0.7 * pitch
column_width = die.width() / legend_columns
legend_top = die.bottom - pitch
swatch_layers = []
for position, (colour, label) in enumerate(entries):
    layer = add_layer(10 + position)
    swatch_layers.append((layer, colour))
    x = die.left + (position % legend_columns) * column_width
    y = legend_top - (position // legend_columns) * pitch
    top.shapes(layer).insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    text = db.DText(label, db.DTrans(db.DVector(x + 1.4 * swatch, y)))
    text.size = 0.5 * pitch
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)
legend_bottom = legend_top - ((len(entries) - 1) // legend_columns) * pitch - pitch

note = db.DText("fillers, decaps, tap cells and M1/M2 rails not drawn",
                db.DTrans(db.DVector(die.left, legend_bottom)))
note.size = 0.4 * pitch
note.valign = db.VAlign.VAlignCenter
top.shapes(text_layer).insert(note)

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", TEXT_COLOUR)
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.select_cell(top.cell_index(), index)
view.max_hier()
view.clear_layers()

# Image rows run upwards from the die's lower left corner.
placement = db.DCplxTrans(step.x * source.dbu, 0.0, False, db.DVector(die.left, die.bottom))
channels = [image[:, :, channel].flatten().tolist() for channel in range(3)]
raster = lay.Image.new(columns_px, rows_px, placement, *channels)
raster.min_value = 0.0
raster.max_value = 255.0
view.insert_image(raster)

def show(layer, fill, frame, dither, width=0):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)

for layer, colour in swatch_layers:
    show(layer, colour, colour, 0)
show(die_layer, "#000000", "#000000", 1, 1)
show(macro_layer, MACRO_FRAME, MACRO_FRAME, 1, 1)
show(text_layer, TEXT_COLOUR, TEXT_COLOUR, 0)

extent = db.DBox(die.left - margin, legend_bottom - pitch, die.right + margin, die.top + margin)
height_px = round(WIDTH_PX * extent.height() / extent.width())
view.save_image_with_options(picture, WIDTH_PX, height_px, 0, 3, 0, extent, False)
