#!/bin/bash
# Layout picture of one level
# Usage: scripts/layout_picture.sh LEVEL DATABASE PICTURE [WIDTH]

set -eo pipefail

level=$1
database=$2
picture=$3
width=${4:-1200}
work=build/pictures/$level
mkdir -p "$work" "$(dirname "$picture")"

# Write the placed design as DEF
echo "layout_picture: writing DEF of $database"
cat > "$work/write_def.tcl" <<TCL
read_db $database
write_def $work/$level.def
TCL
openroad -no_init -no_splash -exit "$work/write_def.tcl" > "$work/write_def.log" 2>&1

# Collect the LEF views that the DEF needs
platform=$FLOW_HOME/platforms/asap7
lefs=("$platform/lef/asap7_tech_1x_201209.lef" "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef"
  "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
  "$platform/lef/fakeram_256x64.lef" "$platform/lef/fakeram_256x128.lef" "$platform/lef/fakeregfile_64x64.lef"
  views/thermal_sensor.lef)
for abstract in build/sav_slice/sav_slice.lef build/sav_confirm/sav_confirm.lef; do
  if [ -f "$abstract" ]; then lefs+=("$abstract"); fi
done

# Draw it with KLayout
echo "layout_picture: drawing $picture"
LEFS="${lefs[*]}" DEF="$work/$level.def" PICTURE="$picture" WIDTH="$width" LYP="$platform/KLayout/asap7.lyp" \
  "${PYTHON_EXE:-python3}" - <<'PY'
import os
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (235/5)"
view = lay.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.load_layer_props(os.environ["LYP"])
view.max_hier()

# Show cell outlines and the M4 obstructions of macros and partitions
layout = view.cellview(0).layout()
for properties in view.each_layer():
    info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    properties.visible = info is not None and (info.datatype == 5 or "OUTLINE" in str(info.name) or (info.layer, info.datatype) == (18, 3))
for source, color in (("18/3", 0x4070c0), ("31/0", 0x806040)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 5
    view.insert_layer(view.end_layers(), node)
outline = layout.top_cell().bbox()
width = int(os.environ["WIDTH"])
height = max(100, int(width * outline.height() / max(outline.width(), 1)))
view.zoom_box(outline.to_dtype(layout.dbu))
view.save_image(os.environ["PICTURE"], width, height)
print("layout_picture: wrote", os.environ["PICTURE"], width, "x", height)
PY
