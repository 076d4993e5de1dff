#!/usr/bin/env bash
# usage: check_reset_states.sh [NETLIST]; without a netlist the RTL of design.json is simulated
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/checks/reset_states}
netlist=${1:-}
mkdir -p "$out"

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
memories=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY=#1"
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  echo "$memories/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  echo "$memories/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  if [ -n "$netlist" ]; then
    readlink -f "$netlist"
  else
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json" | sed "s|^|$root/|"
  fi
  echo "$root/scripts/reset_states_tb.sv"
} > "$out/files.f"

status=0
"$root/tools/hooks/simulate.sh" "$out/files.f" reset_states_tb "$out/simulation.log" || status=$?
grep -iE "error|RESET STATES" "$out/simulation.log" | head -20 || true
passed=0
if [ "$status" -eq 0 ] && grep -q "^RESET STATES PASS" "$out/simulation.log"; then
  passed=1
fi
source "$root/scripts/pending.sh"
item=rtl
if [ -n "$netlist" ]; then
  item=netlist
fi
verdict reset_states "$item" "$passed" "control outputs after reset on ${netlist:-the RTL}, log $out/simulation.log"
