#!/usr/bin/env python3
# ============================================================================
# unit_picture.py : PNG of the placed cells coloured by unit
# ============================================================================
# The PNG it writes (doc/layout_units.png) is a generated file, made by
# `make picture-units` from the table of scripts/unit_table.tcl.
import sys

import klayout.db as db
import klayout.lay as lay

table_path, picture = sys.argv[1:]

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------
# Units in data-flow order, then the register files and clocks.
UNIT_COLOURS = [
    ("u_ingest",        "#1f77b4"),
    ("u_discriminator", "#17becf"),
    ("u_sync",          "#2ca02c"),
    ("u_handoff",       "#bcbd22"),
    ("u_coherent",      "#ff7f0e"),
    ("u_equalizer",     "#d62728"),
    ("u_slicer",        "#9467bd"),
    ("u_packer",        "#e377c2"),
    ("u_axi_regs",      "#8c564b"),
    ("u_config_regs",   "#393b79"),
    ("u_clock_reset",   "#000000"),
]
NEUTRAL        = "#dcdcdc"
NEUTRAL_LABELS = ("tree", "unreached", "physical")
MACRO_COLOUR   = "#404040"
TEXT_COLOUR    = "#000000"

WIDTH_PX   = 700
# Advance of one character of the stroke font, as a share of the text size.
CHAR_WIDTH = 0.85

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
die = None
macros = []
cells = {}
with open(table_path) as table:
    for line in table:
        fields = line.split()
        if not fields:
            continue
        box = db.DBox(*map(float, fields[1:5]))
        if fields[0] == "die":
            die = box
        elif fields[0] == "macro":
            macros.append((box, fields[5]))
        elif fields[0] == "cell":
            cells.setdefault(fields[5], []).append(box)

known = {name for name, _ in UNIT_COLOURS} | set(NEUTRAL_LABELS)
unknown = sorted(set(cells) - known)
if die is None or not cells or unknown:
    sys.exit(f"unit_picture: bad table {table_path} (unknown labels {unknown})")

# ----------------------------------------------------------------------------
# Layout with one layer per unit
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")

def add_layer(number):
    return layout.layer(db.LayerInfo(number, 0))

neutral_layer = add_layer(1)
for label in NEUTRAL_LABELS:
    for box in cells.get(label, []):
        top.shapes(neutral_layer).insert(box)

unit_layers = []
for number, (name, colour) in enumerate(UNIT_COLOURS, start=10):
    layer = add_layer(number)
    region = db.Region()
    for box in cells.get(name, []):
        region.insert(db.Box(box.to_itype(layout.dbu)))
    top.shapes(layer).insert(region.merged())
    unit_layers.append((layer, name, colour))

die_layer = add_layer(2)
top.shapes(die_layer).insert(db.DPolygon(die).to_itype(layout.dbu))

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

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------
logic_total = sum(len(cells.get(name, [])) for name, _ in UNIT_COLOURS)
pitch = die.height() / 28
swatch = 0.7 * pitch
legend_x = die.right + 0.06 * die.width()
legend_top = die.top - pitch

entries = [(layer, f"{name} {100.0 * len(cells.get(name, [])) / logic_total:.1f}%")
           for layer, name, _ in unit_layers]
entries.append((neutral_layer, "trees, fill, taps"))
for row, (layer, label) in enumerate(entries):
    y = legend_top - row * pitch
    top.shapes(layer).insert(db.DBox(legend_x, y - swatch / 2, legend_x + swatch, y + swatch / 2))
    text = db.DText(label, db.DTrans(db.DVector(legend_x + 1.4 * swatch, y)))
    text.size = 0.5 * pitch
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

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

def show(layer, fill, frame, dither, width=0):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)

# Listed layers are painted in order, so later ones cover earlier ones.
show(neutral_layer, NEUTRAL, NEUTRAL, 0)
for layer, _, colour in unit_layers:
    show(layer, colour, colour, 0)
show(die_layer, "#000000", "#000000", 1, 1)
show(macro_layer, "#ffffff", MACRO_COLOUR, 0, 2)
show(text_layer, TEXT_COLOUR, TEXT_COLOUR, 0)

legend_right = legend_x + 1.4 * swatch + CHAR_WIDTH * 0.5 * pitch * max(len(label) for _, label in entries)
extent = db.DBox(die.left - 2, die.bottom - 2, legend_right + 2, die.top + 2)
height_px = round(WIDTH_PX * extent.height() / extent.width())
view.save_image_with_options(picture, WIDTH_PX, height_px, 0, 3, 0, extent, False)
