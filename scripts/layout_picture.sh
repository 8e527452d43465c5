#!/bin/bash
# Layout picture of one level
# Usage: scripts/layout_picture.sh LEVEL DATABASE PICTURE [WIDTH] [--around INSTANCE MARGIN] [--work DIR]

set -eo pipefail

level=$1
database=$2
picture=$3
shift 3
width=1200
if [ $# -gt 0 ] && [[ $1 != --* ]]; then
  width=$1
  shift
fi
around=
margin=0
work=build/pictures/$level
while [ $# -gt 0 ]; do
  case $1 in
    --around) around=$2; margin=$3; shift 3 ;;
    --work) work=$2; shift 2 ;;
    *) echo "layout_picture: unknown argument $1" >&2; exit 2 ;;
  esac
done
mkdir -p "$work" "$(dirname "$picture")"

# Write the design as DEF, with its clock nets and macro outlines
# Each clock net is traced back through buffers and clock gates to its port,
# so that the two trees can be told apart.
echo "layout_picture: writing DEF of $database"
cat > "$work/write_def.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
write_def $work/$level.def

proc clock_port {net} {
  for {set step 0} {\$step < 64} {incr step} {
    foreach bterm [\$net getBTerms] {
      if {[\$bterm getIoType] eq "INPUT"} {
        return [\$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [\$net getITerms] {
      if {[\$iterm isOutputSignal]} {
        set driver [\$iterm getInst]
      }
    }
    if {\$driver eq "NULL"} {
      return none
    }
    set input [\$driver findITerm CLK]
    if {\$input eq "NULL"} {
      set input [\$driver findITerm A]
    }
    if {\$input eq "NULL" || [\$input getNet] eq "NULL"} {
      return none
    }
    set net [\$input getNet]
  }
  return none
}

set stream [open $work/$level.clocks w]
foreach net [\$block getNets] {
  if {[\$net getSigType] eq "CLOCK"} {
    puts \$stream "[\$net getName] [clock_port \$net]"
  }
}
close \$stream

set stream [open $work/$level.blocks w]
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] isBlock] || [\$inst getName] eq "$around"} {
    set box [\$inst getBBox]
    puts \$stream "[\$inst getName] [[\$inst getMaster] getName] [[\$inst getMaster] isBlock] [\$box xMin] [\$box yMin] [\$box xMax] [\$box yMax]"
  }
}
close \$stream
TCL
if ! openroad -no_init -no_splash -exit "$work/write_def.tcl" > "$work/write_def.log" 2>&1; then
  echo "layout_picture: writing the DEF failed, see $work/write_def.log" >&2
  exit 1
fi
if [ -n "$around" ] && ! grep -q "^$around " "$work/$level.blocks"; then
  echo "layout_picture: no instance $around in $database" >&2
  exit 1
fi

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
LEFS="${lefs[*]}" DATABASE="$database" DEF="$work/$level.def" CLOCKS="$work/$level.clocks" BLOCKS="$work/$level.blocks" \
  PICTURE="$picture" WIDTH="$width" AROUND="$around" MARGIN="$margin" \
  "${PYTHON_EXE:-python3}" - <<'PY'
import os
import re
import struct
import zlib
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (235/5)"
options.lefdef_config.net_property_name = "net"
layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()
dbu = layout.dbu

# Read the clock nets and the macros
clock_port = {}
with open(os.environ["CLOCKS"]) as stream:
    for line in stream:
        name, port = line.split()
        clock_port[name.replace("\\", "")] = port
blocks = []
with open(os.environ["BLOCKS"]) as stream:
    for line in stream:
        name, master, is_block, *box = line.split()
        blocks.append((name.replace("\\", ""), master, is_block == "1", db.Box(*map(int, box))))

# Frame the whole die, or the named instance with its margin
window = top.bbox()
around = os.environ["AROUND"]
if around:
    margin = int(float(os.environ["MARGIN"]) / dbu)
    window = next(box for name, _, _, box in blocks if name == around).enlarged(margin, margin)
detail = bool(around)

# Sort shapes onto the picture's own layers
picture = db.Layout()
picture.dbu = dbu
sheet = picture.create_cell(top.name)
layers = {name: picture.layer(number, 0) for number, name in enumerate(
    ["cells", "M1", "M2", "M3", "M4", "M5", "M6", "M7", "clk", "ring_clk", "macros", "label_back", "labels", "die"], 1)}

# Place the level's own standard cells, fill left out
cell_pattern = re.compile(r"_ASAP7_75t_(R|L|SL)$")
for instance in top.each_inst():
    name = instance.cell.name
    if cell_pattern.search(name) and not name.startswith("FILLER"):
        box = instance.bbox()
        if box.overlaps(window):
            sheet.shapes(layers["cells"]).insert(box)

# Split the routed wires into clock trees and other nets
# The other nets are drawn only in a detail, where they do not hide the cells.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 0 or not re.fullmatch(r"M[1-7]", info.name or ""):
        continue
    for shape in top.shapes(index).each_overlapping(window):
        port = clock_port.get(str(shape.property("net")))
        if port in ("clk", "ring_clk"):
            sheet.shapes(layers[port]).insert(shape.polygon)
        elif detail:
            sheet.shapes(layers[info.name]).insert(shape.polygon)

# Outline the partitions, SRAMs and sensor, with their names
# The white box under a name allows each letter, with its spacing, as much
# width as height. The framed instance's name goes at its top edge, to keep
# the wires over it in view.
letter = int((1.5 if detail else 6.0) / dbu)
for name, master, is_block, box in blocks:
    if not is_block or not box.overlaps(window):
        continue
    sheet.shapes(layers["macros"]).insert(box)
    if master in ("sav_slice", "sav_confirm") or detail:
        anchor = (box & window).center()
        if name == around:
            anchor = db.Point(box.center().x, box.top - letter)
        text = db.Text(name, db.Trans(anchor.x, anchor.y))
        text.size = letter
        text.halign = db.Text.HAlignCenter
        text.valign = db.Text.VAlignCenter
        sheet.shapes(layers["labels"]).insert(text)
        half_width = int(0.5 * letter * len(name))
        sheet.shapes(layers["label_back"]).insert(
            db.Box(anchor.x - half_width, anchor.y - letter * 3 // 4, anchor.x + half_width, anchor.y + letter * 3 // 4))
sheet.shapes(layers["die"]).insert(top.bbox())

# Draw the layers in order, clocks and names on top
# Each style gives the frame colour, the fill colour (None for an outline)
# and the frame width in pixels.
styles = [
    ("die", 0x606060, None, 1),
    ("M1", 0xd0d0d0, 0xd0d0d0, 1), ("M2", 0xd0d0d0, 0xd0d0d0, 1),
    ("M3", 0xc4c4c4, 0xc4c4c4, 1), ("M4", 0xb8b8b8, 0xb8b8b8, 1),
    ("cells", 0x2f5f9f if detail else 0x6a96d4, 0x7aa6e0, 1),
    ("M5", 0x60a860, 0x60a860, 1), ("M6", 0xd09030, 0xd09030, 1), ("M7", 0x9060c0, 0x9060c0, 1),
    ("macros", 0x202020, None, 2),
    ("ring_clk", 0xf08000, 0xf08000, 1),
    ("clk", 0xe00000, 0xe00000, 1),
    ("label_back", 0xffffff, 0xffffff, 1),
    ("labels", 0x000000, 0x000000, 2),
]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "true")
view.set_config("grid-style0", "invisible")
view.set_config("grid-style1", "invisible")
view.set_config("grid-style2", "invisible")
view.set_config("grid-show-ruler", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.show_layout(picture, False)
view.clear_layers()
for name, frame, fill, line_width in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{list(layers).index(name) + 1}/0"
    node.name = name
    node.frame_color = frame
    node.fill_color = frame if fill is None else fill
    node.dither_pattern = 1 if fill is None else 0
    node.width = line_width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

width = int(os.environ["WIDTH"])
height = max(100, int(width * window.height() / max(window.width(), 1)))
view.zoom_box(window.to_dtype(dbu))
view.save_image(os.environ["PICTURE"], width, height)

# Mark the picture as generated, after its header chunk
with open(os.environ["PICTURE"], "rb") as stream:
    data = stream.read()
note = b"Comment\0Generated by scripts/layout_picture.sh from " + os.environ["DATABASE"].encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
with open(os.environ["PICTURE"], "wb") as stream:
    stream.write(data[:33] + chunk + data[33:])
print("layout_picture: wrote", os.environ["PICTURE"], width, "x", height,
      f"({window.width() * dbu:.1f} x {window.height() * dbu:.1f} um)")
PY
