#!/bin/bash
# Four-state reset simulation of sav_top

set -uo pipefail

mode=rtl
netlist=1_synth.v
patches=()
work=

while [ $# -gt 0 ]; do
  case $1 in
    --mode) mode=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --patch) patches+=("$(realpath "$2")"); shift 2 ;;
    --work) work=$2; shift 2 ;;
    *)
      echo "usage: scripts/fourstate.sh [--mode rtl|elab|netlist] [--netlist FILE] [--patch FILE]... [--work DIR]" >&2
      exit 2
      ;;
  esac
done

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${work:-build/checks/fourstate-$mode}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
export TMPDIR=/tmp

# Stop a run that cannot start
# Status 2 keeps it apart from a simulation that found an unknown output.
die() {
  echo "fourstate: FAIL: $*"
  exit 2
}

case $mode in
  rtl|elab|netlist) ;;
  *) die "unknown mode $mode" ;;
esac
if [ "$mode" = netlist ] && [ ${#patches[@]} -gt 0 ]; then
  die "a patch applies to the RTL, not to a netlist"
fi

case $work in
  build/*) ;;
  *) die "the work folder $work is not under build/" ;;
esac
rm -rf "$work"
mkdir -p "$work"
echo "fourstate: mode $mode, work in $work"

# Copy the RTL and apply the patches
rtl=rtl
if [ ${#patches[@]} -gt 0 ]; then
  rtl=$work/rtl
  cp -r rtl "$rtl"
  for file in "${patches[@]}"; do
    echo "fourstate: applying $file"
    patch -s -p1 -d "$work" < "$file" || die "patch $file does not apply"
  done
fi
rtl_files=("$rtl/sav_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$(basename "$file")" = sav_pkg.sv ] || rtl_files+=("$file")
done
models=(models/fakeram_256x64.v models/fakeram_256x128.v models/fakeregfile_64x64.v
  models/thermal_sensor_env.sv models/thermal_sensor.sv)

# Copy the kit's cell models
# Icarus rejects the edge-sensitive ifnone paths of the kit's DFFASRHQNx1
# model, which only carry timing, so they are dropped. The kit ships RVT
# models only, and the LVT and SLVT copies are the same functions renamed.
sequential=$work/asap7_seq.v
grep -v -E '^\s*ifnone \((pos|neg)edge' "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$sequential" ||
  die "cannot read the kit's sequential cell models in $kit"
cells=("$sequential")

case $mode in
  rtl)
    sources=("${rtl_files[@]}" "${models[@]}")
    ;;

  elab)
    # Elaborate the RTL with the macros, the clock gate and the sensor as black boxes
    # Icarus cannot read some of the RTL's SystemVerilog, and yosys writes it
    # as plain Verilog. Its multiplexers pass an unknown select on as X, where
    # an if statement would take the else branch, so this mode is as strict as
    # a netlist.
    echo "(* blackbox *) module ICGx1_ASAP7_75t_R(output GCLK, input ENA, input SE, input CLK); endmodule" > "$work/icg_stub.v"
    cat > "$work/elaborate.ys" <<EOF
read_verilog -lib models/fakeram_256x64.v models/fakeram_256x128.v models/fakeregfile_64x64.v $work/icg_stub.v
read_slang --top sav_top --blackboxed-module thermal_sensor ${rtl_files[*]} models/thermal_sensor_env.sv models/thermal_sensor.sv
hierarchy -check -top sav_top
proc
opt_clean
bwmuxmap
write_verilog -noattr $work/sav_top_elaborated.v
EOF
    echo "fourstate: elaborating the RTL with yosys"
    yosys -q -l "$work/elaborate.log" -s "$work/elaborate.ys" > /dev/null || die "yosys cannot elaborate the RTL, see $work/elaborate.log"
    sources=("$work/sav_top_elaborated.v" "${models[@]}")
    ;;

  netlist)
    sources=()
    for level in sav_top sav_slice sav_confirm; do
      [ -f "build/$level/$netlist" ] || die "no build/$level/$netlist"
      sources+=("build/$level/$netlist")
    done
    sources+=("${models[@]}")
    for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
      cells+=("$kit/asap7sc7p5t_$group.v")
    done
    for tag in L SL; do
      for file in "${cells[@]:0:5}"; do
        copy=$work/$(basename "$file" .v)_$tag.v
        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$tag/g" "$file" > "$copy"
        cells+=("$copy")
      done
    done

    # Add the physical cells of a final netlist (taps, fill), which have no ports
    [ -f "$kit/empty.v" ] || die "no $kit/empty.v"
    cells+=("$kit/empty.v")
    for tag in L SL; do
      copy=$work/empty_$tag.v
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$tag/g" "$kit/empty.v" > "$copy"
      cells+=("$copy")
    done
    ;;
esac

# Compile
echo "fourstate: compiling ${#sources[@]} sources and ${#cells[@]} cell files with Icarus"
if ! iverilog -g2012 -o "$work/fourstate.vvp" -s fourstate_tb \
    "${sources[@]}" "${cells[@]}" scripts/fourstate_tb.sv > "$work/compile.log" 2>&1; then
  grep -E 'error|sorry' "$work/compile.log" | sort -u | head -40
  die "Icarus cannot compile the $mode sources ($(grep -c -E 'error|sorry' "$work/compile.log") messages in $work/compile.log)"
fi

# Simulate
echo "fourstate: simulating"
vvp -n "$work/fourstate.vvp" | tee "$work/simulation.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ]; then
  die "vvp ended with status $status"
fi
if grep -q '^fourstate: PASS$' "$work/simulation.log"; then
  exit 0
fi
grep -q '^fourstate: FAIL' "$work/simulation.log" || echo "fourstate: FAIL: the simulation gave no verdict"
exit 1
