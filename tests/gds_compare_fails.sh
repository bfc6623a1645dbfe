#!/usr/bin/env bash
# Each case compares the base GDS with a spoiled copy and expects the named result line.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
base=${1:-$root/build/heze_cfu/final.gds}
scratch=${2:-$root/build/compare/fails}
python=${PYTHON_EXE:-/opt/eda/bin/python3}
layers=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/sg13g2.lyp
threads=${NUM_CORES:-4}
mkdir -p "$scratch"
misses=0

expect() {
  local name=$1 status=$2 pattern=$3 respin=$4
  local log=$scratch/$name.log
  local start=$SECONDS
  "$python" "$root/scripts/gds_compare.py" "$scratch/base.gds" "$respin" --layers "$layers" \
    --report "$scratch/$name.txt" --threads "$threads" > "$log" 2>&1
  local result=$?
  if [ $result -eq "$status" ] && grep -q -- "$pattern" "$log"; then
    echo "PASS $name: exit $result, $(grep '^RESULT' "$log") ($((SECONDS - start)) s)"
  else
    echo "FAIL $name: exit $result, expected exit $status and '$pattern' (see $log)"
    misses=$((misses + 1))
  fi
}

# SPOILED COPIES
if [ ! -r "$base" ]; then
  echo "FAIL no base GDS at $base"
  exit 1
fi
cp "$base" "$scratch/base.gds"
head -c 1000000 "$scratch/base.gds" > "$scratch/truncated.gds"

# The nand of spare group 0 moves by one site, a GatPoly square and a Metal2 square are drawn in the top
# cell, and the top cell is renamed, each in a copy of its own.
"$python" - "$scratch" > "$scratch/spoil.log" 2>&1 <<'EOF'
import sys

import klayout.db as db

scratch = sys.argv[1]

def spoiled(name, change):
    layout = db.Layout()
    layout.read(f"{scratch}/base.gds")
    change(layout, layout.top_cell())
    layout.write(f"{scratch}/{name}.gds")

def move_spare(layout, top):
    for instance in top.each_inst():
        if instance.has_prop_id() and instance.property(1) == "spare_000_nand":
            instance.transform(db.Trans(480, 0))
            print(f"moved {instance.cell.name} spare_000_nand to {instance.trans}")
            return
    sys.exit("no instance named spare_000_nand")

def draw(layer, datatype):
    def change(layout, top):
        box = top.bbox().center()
        top.shapes(layout.layer(layer, datatype)).insert(db.Box(box.x, box.y, box.x + 2000, box.y + 2000))
    return change

def rename(layout, top):
    top.name = "heze_cfu_renamed"

spoiled("spare_moved", move_spare)
spoiled("poly_drawn", draw(5, 0))
spoiled("metal_drawn", draw(10, 0))
spoiled("top_renamed", rename)
EOF
if [ $? -ne 0 ]; then
  echo "FAIL the spoiled copies were not written (see $scratch/spoil.log)"
  exit 1
fi

# CASES
expect same 0 "^RESULT PASS: .* 0 changed at Metal1 and above, 0 device placements differ" "$scratch/base.gds"
expect spare_moved 1 "only in the base: sg13g2_nand2_1 spare_000_nand" "$scratch/spare_moved.gds"
expect poly_drawn 1 "^FAIL layer 5/0 (GatPoly.drawing) changed below Metal1" "$scratch/poly_drawn.gds"
expect metal_drawn 0 "^layers changed: 10/0 Metal2.drawing (1 polygon, 0 texts)$" "$scratch/metal_drawn.gds"
expect top_renamed 1 "^FAIL top cell heze_cfu in the base, heze_cfu_renamed in the respin" "$scratch/top_renamed.gds"
expect truncated 1 "^FAIL cannot read" "$scratch/truncated.gds"
expect missing 1 "^FAIL no such file" "$scratch/absent.gds"

exit $((misses > 0))
