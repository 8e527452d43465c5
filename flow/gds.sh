#!/bin/bash
# Final GDS
# Usage: flow/gds.sh LEVEL

set -eo pipefail

level=$1
dir=build/$level
macros=$MACROS

# Write a run-time technology file
# KLayout finds the LEFs relative to the DEF's folder, and a DEF read with
# paths from anywhere else loses its vias with only a warning.
lefs=("$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef")
for tag in L R SL; do
  lefs+=("$PLATFORM_DIR/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef")
done
for macro in $macros; do
  lefs+=("$PLATFORM_DIR/lef/$macro.lef")
done

# Add the partitions and the sensor at the top
# The partitions' own GDS holds their layout. The sensor is a black box with
# no layout, so it stays an empty cell like the SRAMs.
partition_gds=""
empty="fake.*"
if [ "$level" = sav_top ]; then
  for partition in sav_slice sav_confirm; do
    lefs+=("$PWD/build/$partition/$partition.lef")
    partition_gds+=" $PWD/build/$partition/6_final.gds"
  done
  lefs+=("$PWD/views/thermal_sensor.lef")
  empty="fake.*|thermal_sensor"
fi
echo "Writing $dir/klayout.lyt"
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
  --template $PLATFORM_DIR/KLayout/asap7.lyt --output $dir/klayout.lyt \
  --lef-files "${lefs[@]}" --reference-dir $dir

# Stream the DEF with the kit's cell layouts
# The SRAMs have no layout in the kit, so they stay empty cells.
gds_files=""
for tag in L R SL; do
  gds_files+=" $PLATFORM_DIR/gds/asap7sc7p5t_28_${tag}_220121a.gds"
done
gds_files+=$partition_gds
echo "Streaming $dir/6_final.gds"
GDS_ALLOW_EMPTY="$empty" klayout -zz -rd design_name=$level -rd in_def=$dir/6_final.def \
  -rd in_files="$gds_files" -rd seal_file="" -rd out_file=$dir/6_final.gds \
  -rd tech_file=$dir/klayout.lyt -rd layer_map="" -r $FLOW_HOME/util/def2stream.py 2>&1 | tee $dir/logs/gds_stream.log
if grep -q '^\[ERROR\]' $dir/logs/gds_stream.log; then
  echo "GDS streaming reported errors" >&2
  exit 1
fi

# Check the stream against the database, and write it again without dates
# The stream carries the time it was written, so a rerun with the same layout
# would give a file with other content, and every record of its checksum
# would go stale.
$PYTHON_EXE - $dir/6_final.gds $level <<'PYTHON'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(sys.argv[1], options)
top = layout.cell(sys.argv[2])
instances = sum(1 for _ in top.each_inst())
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"SUMMARY {sys.argv[2]} gds {instances} instances in the top cell, {layout.cells()} cells, empty {' '.join(empty) or 'none'}")
PYTHON
