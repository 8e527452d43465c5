#!/bin/bash
# Mutant equivalence proofs

set -uo pipefail
cd "$(dirname "$0")/.."

cases_dir=tests/cases/mutant_equiv
work=${MUTANT_EQUIV_WORK:-}
seq=8
limit=1800
cases=()
while [ $# -gt 0 ]; do
  case "$1" in
    --work) work=${2:?}; shift 2 ;;
    --seq) seq=${2:?}; shift 2 ;;
    --limit) limit=${2:?}; shift 2 ;;
    -*) echo "mutant_equiv: unknown option $1"; exit 2 ;;
    *) cases+=("$1"); shift ;;
  esac
done

# Take every case but the bad and the open ones when none is named
if [ ${#cases[@]} -eq 0 ]; then
  for dir in "$cases_dir"/*/; do
    name=$(basename "$dir")
    [ -f "$dir/case.sh" ] && [[ $name != bad_* && $name != open_* ]] && cases+=("$name")
  done
fi
if [ ${#cases[@]} -eq 0 ]; then
  echo "mutant_equiv: FAIL (no case found in $cases_dir)"
  exit 1
fi

for tool in yosys python3 sed cmp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "mutant_equiv: FAIL (missing tool $tool)"
    exit 1
  fi
done
if ! yosys -p 'help read_slang' > /dev/null 2>&1; then
  echo "mutant_equiv: FAIL (yosys has no read_slang)"
  exit 1
fi

[ -n "$work" ] || work=$(mktemp -d "${TMPDIR:-/tmp}/mutant_equiv.XXXXXX")
mkdir -p "$work"
work=$(cd "$work" && pwd)
echo "mutant_equiv: work folder $work"

# Read the design sources in the order of the design description
sources=$(python3 -c 'import json; print(" ".join(json.load(open("designs/sav_top.json"))["files"]))') || {
  echo "mutant_equiv: FAIL (cannot read designs/sav_top.json)"
  exit 1
}

# Declare the kit's clock gate and the SRAM macros as black boxes, whose outputs the proof leaves free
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
EOF

# Give every flop behind a clock gate the gate's enable (ENA or SE) and take the gate out, because the
# SAT model clocks every flop in every step.
cat > "$work/gates.py" << 'EOF'
import json
import sys

source, target, top, name = sys.argv[1:5]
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
design["modules"] = {name: module}
json.dump(design, open(target, "w"))
print(f"{name}: {len(gates)} clock gates, {moved} flops given an enable")
EOF

# Prove one case with the original RTL as gold and the mutated copy as gate
prove() {
  local name=$1
  local dir=$cases_dir/$name
  local out=$work/$name
  local unit="" file="" units="" blacklist="" inverted=""
  local side
  local files
  local split=""

  echo "mutant_equiv: case $name"
  if [ ! -f "$dir/case.sh" ] || [ ! -f "$dir/mutant.sed" ]; then
    echo "  FAIL (case.sh or mutant.sed missing in $dir)"
    return 1
  fi
  # shellcheck source=/dev/null
  source "$dir/case.sh"
  if [ -z "$unit" ] || [ -z "$file" ] || [ ! -f "$file" ]; then
    echo "  FAIL (case names no unit or no RTL file)"
    return 1
  fi

  # Apply the mutation to a copy of the RTL
  rm -rf "$out"
  mkdir -p "$out/gold" "$out/gate"
  cp -r rtl "$out/gold/"
  cp -r rtl "$out/gate/"
  sed -f "$dir/mutant.sed" "$file" > "$out/gate/$file"
  if cmp -s "$file" "$out/gate/$file"; then
    echo "  FAIL (mutant.sed leaves $file unchanged)"
    return 1
  fi
  diff "$file" "$out/gate/$file" | sed 's/^/  /'

  # Split the wires whose bits are compared one by one, escaping the brackets of generate blocks in their names
  for bit in $inverted; do split="$split w:$(sed 's/[][]/\\&/g' <<< "${bit%\[*}")"; done
  [ -n "$split" ] && split="splitnets$split"

  # Read each side, flatten it and take its clock gates apart
  for side in gold gate; do
    files=""
    for source_file in $sources; do files="$files $out/$side/$source_file"; done
    for unit_file in $units; do files="$files $unit_file"; done
    cat > "$out/read_$side.ys" << EOF
read_verilog -sv -lib $work/boxes.v
read_slang --top $unit --ignore-timing --compat vcs -I$out/$side/rtl $files
hierarchy -top $unit
proc
flatten
chformal -lower
opt_clean
$split
write_json $out/$side.raw.json
EOF
    if ! timeout "$limit" yosys -q -l "$out/read_$side.log" -s "$out/read_$side.ys" > /dev/null 2>&1; then
      echo "  FAIL (yosys could not read the $side side, see $out/read_$side.log)"
      return 1
    fi
    if ! python3 "$work/gates.py" "$out/$side.raw.json" "$out/$side.json" "$unit" "$side" | sed 's/^/  /'; then
      echo "  FAIL (clock gates of the $side side)"
      return 1
    fi
  done

  # Write the signals that the mutant may change and the gold bits whose gate copy holds the inverse
  : > "$out/blacklist.txt"
  for signal in $blacklist; do echo "$signal" >> "$out/blacklist.txt"; done
  : > "$out/encoding.txt"
  for bit in $inverted; do printf '.fsm gold %s\n.map 0 1\n.map 1 0\n' "$bit" >> "$out/encoding.txt"; done

  cat > "$out/equiv.ys" << EOF
read_verilog -sv -lib $work/boxes.v
read_json $out/gold.json
read_json $out/gate.json
equiv_make -blacklist $out/blacklist.txt -encfile $out/encoding.txt gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct -seq $seq -set-assumes -ignore-unknown-cells
equiv_status -assert
EOF
  echo "  proving with equiv_induct -seq $seq"
  timeout "$limit" yosys -q -l "$out/equiv.log" -s "$out/equiv.ys" > /dev/null 2>&1
  local status=$?
  if [ "$status" -eq 124 ]; then
    echo "  FAIL (no decision within $limit s, see $out/equiv.log)"
    return 1
  fi
  grep -E '^ *(Of those cells|Unproven \$equiv)' "$out/equiv.log" | head -12 | sed 's/^ */  /'
  if [ "$status" -eq 0 ] && grep -q 'Equivalence successfully proven' "$out/equiv.log"; then
    echo "  PASS (equivalent, see $out/equiv.log)"
    return 0
  fi
  echo "  FAIL (not proved, see $out/equiv.log)"
  return 1
}

passed=0
failed=()
for name in "${cases[@]}"; do
  if prove "$name"; then
    passed=$((passed + 1))
  else
    failed+=("$name")
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "mutant_equiv: FAIL ($passed proved, not proved: ${failed[*]})"
  exit 1
fi
echo "mutant_equiv: PASS ($passed proved)"
