#!/bin/bash
# Four-state simulation of srg from its resets: no control output may be unknown
# Usage: tools/fourstate.sh [RTL_DIR], where RTL_DIR defaults to rtl/ of this checkout
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
work=${FOURSTATE_DIR:-$root/build/fourstate}
kit=$PDK_ROOT/sky130A/libs.ref
mkdir -p "$work"

# Kit models, the RTL of design.json taken from RTL_DIR, and the four-state testbench
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "$kit/sky130_fd_sc_hd/verilog/primitives.v"
  echo "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  echo "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  echo "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  python3 -c 'import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(sys.argv[2] + name[len("rtl"):] if name.startswith("rtl/") else sys.argv[3] + "/" + name)' \
    "$root/design.json" "$rtl" "$root"
  echo "$root/tb/srg_fourstate_tb.sv"
} > "$work/files.f"

poppy sim -f "$work/files.f" --top srg_fourstate_tb --timescale 1ns/1ps --threads 4 --seed 1 \
  > "$work/sim.log" 2>&1
status=$?

grep -h "^FOURSTATE\|^ERROR" "$work/sim.log" | head -12
if [ $status -ne 0 ] || ! grep -q "^FOURSTATE PASS" "$work/sim.log"; then
  echo "four-state simulation failed, log in $work/sim.log"
  exit 1
fi
