import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
kit = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lef_files = [kit + "asap7_tech_1x_201209.lef"]
lef_files += [kit + f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
lef_files += [kit + "fakeram_256x128.lef", kit + "fakeregfile_128x64.lef"] + sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = 1
placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# one layer for each kind of object, drawn from the instance outlines
picture = db.Layout()
picture.dbu = placed.dbu
sheet = picture.create_cell(top.name)
kinds = {
    "outline": ("#000000", "#ffffff", 0),
    "straps": ("#e8dcb8", "#e8dcb8", 1),
    "logic": ("#4f7fbf", "#4f7fbf", 1),
    "flops": ("#e07b20", "#e07b20", 1),
    "taps": ("#a0a0a0", "#a0a0a0", 1),
    "macros": ("#303030", "#707070", 2),
    "pins": ("#d02020", "#d02020", 1),
    "marked": ("#d00090", "#d00090", 2),
}
layers = {kind: picture.layer(index, 0) for index, kind in enumerate(kinds)}
sheet.shapes(layers["outline"]).insert(top.bbox())

# cells whose instance name starts with PICTURE_MARK are drawn larger, so that an eco's cells show
mark = os.environ.get("PICTURE_MARK", "")
mark_halo = round(float(os.environ.get("PICTURE_MARK_HALO", "1.5")) / placed.dbu)

for inst in top.each_inst():
    name = inst.cell.name
    if mark and str(inst.property(1)).startswith(mark):
        sheet.shapes(layers["marked"]).insert(inst.bbox().enlarged(mark_halo))
        continue
    if name.startswith("VIA"):
        continue
    if inst.cell.bbox().width() > 5 / placed.dbu:
        kind = "macros"
    elif name.startswith(("SDF", "DFF")):
        kind = "flops"
    elif name.startswith("TAPCELL"):
        kind = "taps"
    else:
        kind = "logic"
    sheet.shapes(layers[kind]).insert(inst.bbox())

for layer_index in placed.layer_indexes():
    info = placed.get_info(layer_index)
    if info.name in ("M5", "M6"):
        for shape in top.shapes(layer_index).each():
            sheet.shapes(layers["straps"]).insert(shape.bbox())
    elif info.name.endswith(".PIN"):
        for shape in top.shapes(layer_index).each():
            box = shape.bbox()
            if max(box.width(), box.height()) * placed.dbu < 2:
                sheet.shapes(layers["pins"]).insert(box.enlarged(round(0.3 / placed.dbu)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.create_layout(False)
view.cellview(cellview).layout().assign(picture)
view.select_cell(view.cellview(cellview).layout().top_cell().cell_index(), cellview)
for kind, (frame, fill, width) in kinds.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(kinds).index(kind)}/0@1"
    node.name = kind
    node.frame_color = int(frame[1:], 16)
    node.fill_color = int(fill[1:], 16)
    node.dither_pattern = 1 if kind == "outline" else 0
    node.transparent = kind in ("straps", "outline")
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 1000)
