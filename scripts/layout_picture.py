# ============================================================================
# layout_picture.py    PNG of a placed or routed rsm database
# ============================================================================

import os
import klayout.db as db
import klayout.lay as lay
import odb

# Outlines from the database
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["LAYOUT_ODB"])
block = database.getChip().getBlock()
scale = 1.0 / block.getDbUnitsPerMicron()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rsm")
layers = {name: layout.layer(number, 0) for number, name in
          enumerate(["core", "cells", "macros", "clock", "pins"], 1)}


def box(rect):
    return db.DBox(rect.xMin() * scale, rect.yMin() * scale, rect.xMax() * scale, rect.yMax() * scale)


top.shapes(layers["core"]).insert(box(block.getCoreArea()))
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP") or not instance.isPlaced():
        continue
    if master.isBlock():
        kind = "macros"
    elif master.getName().startswith(("ICG", "BUF", "CLKBUF")) and instance.isDoNotTouch():
        kind = "clock"
    else:
        kind = "cells"
    top.shapes(layers[kind]).insert(box(instance.getBBox()))
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            top.shapes(layers["pins"]).insert(box(shape).enlarged(1.5))

# Drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, True)
view.select_cell(top.cell_index(), index)
view.clear_layers()
styles = {"core": ("#000000", 1), "cells": ("#3a78c2", 2), "macros": ("#c2603a", 5),
          "clock": ("#2e9b4f", 0), "pins": ("#b00020", 0)}
for name, (colour, stipple) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
    properties.frame_color = int(colour[1:], 16)
    properties.fill_color = int(colour[1:], 16)
    properties.dither_pattern = stipple
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 960, 620)
