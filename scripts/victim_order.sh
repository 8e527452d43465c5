#!/bin/bash
# Victim order proof on the top

set -uo pipefail
cd "$(dirname "$0")/.."

unit=top_victim_order
unit_file=tests/cases/mutant_equiv/units/top_victim_order.sv
work=""
limit=3600
frames=80
bmc_limit=600
mutant_file=""
mutant_sed=""
while [ $# -gt 0 ]; do
  case "$1" in
    --work) work=${2:?}; shift 2 ;;
    --limit) limit=${2:?}; shift 2 ;;
    --frames) frames=${2:?}; shift 2 ;;
    --mutate) mutant_file=${2:?}; mutant_sed=${3:?}; shift 3 ;;
    *) echo "victim_order: unknown argument $1"; exit 2 ;;
  esac
done

for tool in yosys yosys-abc python3 sed cmp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "victim_order: FAIL (missing tool $tool)"
    exit 1
  fi
done
if ! yosys -p 'help read_slang' > /dev/null 2>&1; then
  echo "victim_order: FAIL (yosys has no read_slang)"
  exit 1
fi

[ -n "$work" ] || work=$(mktemp -d "${TMPDIR:-/tmp}/victim_order.XXXXXX")
mkdir -p "$work"
work=$(cd "$work" && pwd)
echo "victim_order: work folder $work"

sources=$(python3 -c 'import json; print(" ".join(json.load(open("designs/sav_top.json"))["files"]))') || {
  echo "victim_order: FAIL (cannot read designs/sav_top.json)"
  exit 1
}

# Copy the RTL, with one file changed for a bad case
rm -rf "$work/rtl"
cp -r rtl "$work/"
if [ -n "$mutant_file" ]; then
  if [ ! -f "$mutant_file" ] || [ ! -f "$mutant_sed" ]; then
    echo "victim_order: FAIL (no file $mutant_file or $mutant_sed)"
    exit 1
  fi
  sed -f "$mutant_sed" "$mutant_file" > "$work/$mutant_file"
  if cmp -s "$mutant_file" "$work/$mutant_file"; then
    echo "victim_order: FAIL ($mutant_sed leaves $mutant_file unchanged)"
    exit 1
  fi
  diff "$mutant_file" "$work/$mutant_file" | sed 's/^/  /'
fi
files=""
for source_file in $sources; do files="$files $work/$source_file"; done

# Declare the kit's clock gate, the SRAM macros and the sensor as black boxes
cat > "$work/boxes.v" << 'EOF'
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
endmodule
(* blackbox *)
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in);
endmodule
(* blackbox *)
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in);
endmodule
(* blackbox *)
module fakeregfile_64x64 (output [63:0] rdata_out, input [5:0] raddr_in, input ren_in, input rclk, input [63:0] wdata_in,
                          input [5:0] waddr_in, input wen_in, input [63:0] wmask_in, input wclk);
endmodule
(* blackbox *)
module thermal_sensor (input clk, input enable, input [1:0] select, output [11:0] code, output code_valid, output over_temp);
endmodule
EOF

# Read and flatten the top with its property
echo "victim_order: reading the top"
cat > "$work/read.ys" << EOF
read_verilog -sv -lib $work/boxes.v
read_slang --top $unit --ignore-timing --compat vcs -I$work/rtl $files $unit_file
hierarchy -top $unit
proc
flatten
chformal -lower
opt_clean
write_json $work/raw.json
EOF
if ! timeout "$limit" yosys -q -l "$work/read.log" -s "$work/read.ys" > /dev/null 2>&1; then
  echo "victim_order: FAIL (yosys could not read the top, see $work/read.log)"
  exit 1
fi

# Give every flop behind a clock gate the gate's enable and take the gate out, so one clock steps the model
cat > "$work/gates.py" << 'EOF'
import json
import sys

source, target, top = sys.argv[1:4]
design = json.load(open(source))
module = design["modules"][top]
cells = module["cells"]
names = module["netnames"]
def word(value):
    return format(value, "032b")
next_bit = 1 + max(b for cell in cells.values() for bits in cell["connections"].values() for b in bits if isinstance(b, int))

gates = {}
for cell_name, cell in list(cells.items()):
    if cell["type"] != "ICGx1_ASAP7_75t_R":
        continue
    pins = cell["connections"]
    enable = next_bit
    next_bit += 1
    cells[cell_name + ".enable_or"] = {
        "hide_name": 0, "type": "$or", "attributes": {},
        "parameters": {"A_SIGNED": word(0), "A_WIDTH": word(1), "B_SIGNED": word(0), "B_WIDTH": word(1), "Y_WIDTH": word(1)},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": [enable]}}
    names[cell_name + ".enable"] = {"hide_name": 0, "bits": [enable], "attributes": {}}
    gates[pins["GCLK"][0]] = (pins["CLK"][0], enable)
    del cells[cell_name]

moved = 0
for cell_name, cell in cells.items():
    pins = cell["connections"]
    if "CLK" not in pins or pins["CLK"][0] not in gates:
        continue
    if cell["type"] not in ("$dff", "$adff"):
        sys.exit(f"flop {cell_name} of type {cell['type']} behind a clock gate is not handled")
    clock, enable = gates[pins["CLK"][0]]
    cell["type"] = "$dffe" if cell["type"] == "$dff" else "$adffe"
    cell["parameters"]["EN_POLARITY"] = word(1)
    cell["port_directions"]["EN"] = "input"
    pins["CLK"] = [clock]
    pins["EN"] = [enable]
    moved += 1

left = [n for n, cell in cells.items() if any(b in gates for bits in cell["connections"].values() for b in bits)]
if left:
    sys.exit(f"a gated clock still reaches {', '.join(left[:5])}")
design["modules"] = {top: module}
json.dump(design, open(target, "w"))
print(f"{len(gates)} clock gates, {moved} flops given an enable")
EOF
if ! python3 "$work/gates.py" "$work/raw.json" "$work/gated.json" "$unit" | sed 's/^/  /'; then
  echo "victim_order: FAIL (clock gates)"
  exit 1
fi

# Cut what the order of slots cannot depend on, which only adds behaviour: the ring domain, the macros,
# the slices, the confirm's compares and answer contents, the engine's hazard compares, its wait for the
# clear and the confirm's clear itself. The ring domain goes because its clock is unrelated to clk.
echo "victim_order: cutting the model"
cat > "$work/model.ys" << EOF
read_verilog -sv -lib $work/boxes.v
read_json $work/gated.json
hierarchy -top $unit
cutpoint -blackbox
cutpoint w:ring_clk %co:+[CLK] w:ring_clk %d
cutpoint c:u_top.u_slice0.* c:u_top.u_slice1.* c:u_top.u_slice2.* c:u_top.u_slice3.*
cutpoint w:u_top.u_confirm.entry_good w:u_top.u_confirm.entry_equal w:u_top.u_confirm.compare_good
cutpoint w:u_top.u_confirm.compare_equal w:u_top.u_confirm.compare_valid w:u_top.u_confirm.revisit
cutpoint w:u_top.u_engine.conflict_head w:u_top.u_engine.conflict_context w:u_top.u_engine.ready
cutpoint w:u_top.u_confirm.clearing
delete t:\$scopeinfo
delete -output
opt_clean
async2sync
opt -fast
techmap
opt -fast
setundef -undriven -anyseq
setundef -anyseq
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit -map $work/victim.map $work/victim.aig
EOF
if ! timeout "$limit" yosys -q -l "$work/model.log" -s "$work/model.ys" > /dev/null 2>&1; then
  echo "victim_order: FAIL (yosys could not build the model, see $work/model.log)"
  exit 1
fi
latches=$(grep -c '^latch' "$work/victim.map")
echo "  $latches flops written, before the cone of the property is taken"

# Look for a counterexample from reset first, since a violation needs four steps of a walk
echo "victim_order: bounded check over $frames cycles (limit $bmc_limit s)"
timeout $((bmc_limit + 60)) yosys-abc -c "read_aiger $work/victim.aig; fold; strash; bmc3 -F $frames -T $bmc_limit" > "$work/bmc.log" 2>&1
grep -E 'asserted in frame|No output (failed|asserted)|UNDECIDED' "$work/bmc.log" | head -3 | sed 's/^/  /'
if grep -q 'asserted in frame' "$work/bmc.log"; then
  echo "victim_order: FAIL (the assertion fails, see $work/bmc.log)"
  exit 1
fi

# Prove the assertion with PDR
echo "victim_order: proving with pdr (limit $limit s)"
timeout $((limit + 60)) yosys-abc -c "read_aiger $work/victim.aig; fold; strash; pdr -T $limit" > "$work/pdr.log" 2>&1
status=$?
grep -E 'Property proved|asserted in frame|Reached|Invariant|Output' "$work/pdr.log" | head -5 | sed 's/^/  /'
if [ "$status" -eq 124 ]; then
  echo "victim_order: FAIL (no decision within $limit s, see $work/pdr.log)"
  exit 1
fi
if grep -q 'Property proved' "$work/pdr.log"; then
  echo "victim_order: PASS (proved, see $work/pdr.log)"
  exit 0
fi
if grep -q 'asserted in frame' "$work/pdr.log"; then
  echo "victim_order: FAIL (the assertion fails, see $work/pdr.log)"
  exit 1
fi
echo "victim_order: FAIL (no decision, see $work/pdr.log)"
exit 1
