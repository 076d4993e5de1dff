#!/usr/bin/env bash
# usage: check_scan_shift.sh NETLIST CHAINS; CHAINS is the chain list that check_floorplan.tcl writes
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/checks/scan_shift}
netlist=$1
chains=$2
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
  readlink -f "$netlist"
  echo "$root/scripts/scan_shift_tb.sv"
} > "$out/files.f"

arguments=()
while read -r chain length inverted clock; do
  case $chain in ''|'#'*) continue ;; esac
  arguments+=("+length$chain=$length" "+invert$chain=$inverted")
done < "$chains"
if [ "${#arguments[@]}" -ne 16 ]; then
  echo "FAIL chains: $chains lists $((${#arguments[@]} / 2)) chains, 8 wanted"
  echo "scan_shift: 0 passed, 1 failed"
  exit 1
fi

status=0
"$root/tools/hooks/simulate.sh" "$out/files.f" scan_shift_tb "$out/simulation.log" "${arguments[@]}" || status=$?
grep -iE "error|^chain|SCAN SHIFT" "$out/simulation.log" | head -30 || true
passed=0
if [ "$status" -eq 0 ] && grep -q "^SCAN SHIFT DONE" "$out/simulation.log" && ! grep -qi "error" "$out/simulation.log"; then
  passed=1
fi
source "$root/scripts/pending.sh"
verdict scan_shift chains "$passed" "eight chains of $netlist flushed, log $out/simulation.log"
