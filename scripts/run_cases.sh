#!/usr/bin/env bash
# usage: run_cases.sh placed|routed|views; each case is a bad input that its check must fail on
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases
out=$root/build/checks/cases
group=$1
mkdir -p "$out"

# the cases are judged without the open list, which would turn their failures into open items
export PENDING_FILE=/dev/null
layout_shell=(openroad -no_init -no_splash -threads 4 -exit)

passed=0
failed=0

# expect NAME TEXT COMMAND...: the command must fail and print TEXT
expect() {
  local name=$1 text=$2
  shift 2
  local log=$out/$name.log
  if "$@" >"$log" 2>&1; then
    echo "case $name: the check passed on a bad input"
    failed=$((failed + 1))
  elif grep -q -- "$text" "$log"; then
    echo "case $name: fails as expected ($(grep -m1 -- "$text" "$log" | cut -c1-120))"
    passed=$((passed + 1))
  else
    echo "case $name: the check failed without '$text' (log $log)"
    failed=$((failed + 1))
  fi
}

# needs FILE...: a case whose input is missing cannot run, and counts as failed
needs() {
  local file
  for file in "$@"; do
    if [ ! -s "$file" ]; then
      echo "case input missing: $file"
      failed=$((failed + 1))
      return 1
    fi
  done
}

case $group in
placed)
  placed_def=${PLACED_DEF:-$root/build/alrakis_tha/3_place.def}
  settings=${SETTINGS:-$root/flow/alrakis_tha/setup.tcl}
  if needs "$placed_def" "$settings"; then
    sed -f "$cases/floorplan_turned_macro.sed" "$placed_def" > "$out/turned_macro.def"
    expect floorplan_turned_macro "FAIL macros/orientation" \
      env DEF="$out/turned_macro.def" SETTINGS="$settings" "${layout_shell[@]}" "$root/scripts/check_floorplan.tcl"
    sed -f "$cases/floorplan_met5_signals.sed" "$settings" > "$out/met5_signals.tcl"
    expect floorplan_met5_signals "FAIL settings/signal_layers" \
      env DEF="$placed_def" SETTINGS="$out/met5_signals.tcl" "${layout_shell[@]}" "$root/scripts/check_floorplan.tcl"
    sed -f "$cases/floorplan_narrow_bank_gap.sed" "$settings" > "$out/narrow_bank_gap.tcl"
    expect floorplan_narrow_bank_gap "FAIL settings/bank_gap" \
      env DEF="$placed_def" SETTINGS="$out/narrow_bank_gap.tcl" "${layout_shell[@]}" "$root/scripts/check_floorplan.tcl"
  fi
  expect reset_states_unknown "FAIL netlist" \
    env OUT="$out/reset_states_unknown" "$root/scripts/check_reset_states.sh" "$cases/reset_states_unknown.sv"
  expect antenna_long_met4 "FAIL violations" \
    env DEF="$cases/antenna_long_met4.def" REPORT="$out/antenna_long_met4.rpt" MACRO_LEFS="$root/build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef $root/build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef" \
      "${layout_shell[@]}" "$root/scripts/check_antennas.tcl"
  expect macro_antenna_untraced "input pins not traced" \
    python3 "$root/scripts/macro_antenna.py" "$cases/macro_antenna_untraced.lef" "$cases/macro_antenna_untraced.spice" latch_macro "$out/macro_antenna_untraced.lef"
  expect scan_shift_broken "chain 5 does not shift" \
    env OUT="$out/scan_shift_broken" "$root/scripts/check_scan_shift.sh" "$cases/scan_shift_broken.sv" "$cases/scan_shift_broken.chains"
  ;;
routed)
  routed_def=${ROUTED_DEF:-$root/build/alrakis_tha/6_final.def}
  spef=${SLOW_SPEF:-$root/build/signoff/alrakis_tha/parasitics/ss_100C_1v60.spef}
  if needs "$routed_def"; then
    sed -f "$cases/hold_buffers_renamed.sed" "$routed_def" > "$out/renamed.def"
    expect hold_buffers_renamed "FAIL area" \
      env DEF="$out/renamed.def" "${layout_shell[@]}" "$root/scripts/check_hold_buffers.tcl"
  fi
  if needs "$routed_def" "$spef"; then
    expect clock_tree_late_schedule "FAIL offset" \
      env DEF="$routed_def" SPEF="$spef" SDC="$root/constraints/func.sdc" SCHEDULE="$cases/clock_tree_late_schedule.csv" \
      "${layout_shell[@]}" "$root/scripts/check_clock_tree.tcl"
  fi
  ;;
views)
  handoff=${HANDOFF_DIR:-$root/build/alrakis_tha/handoff}
  odb=${ODB:-$root/build/alrakis_tha/6_final.odb}
  read -r -a pnr_run <<< "${PNR_RUN:?PNR_RUN must name the layout shell}"
  python=${PYTHON_EXE:-python3}
  design=${DESIGN:-alrakis_tha}
  if needs "$handoff/$design.lef" "$handoff/$design.def" "$handoff/$design.gds"; then
    for name in lef_pin_wrong_edge lef_pin_dropped lef_no_obstructions; do
      sed -f "$cases/$name.sed" "$handoff/$design.lef" > "$out/$name.lef"
    done
    lef_pins=(env DEF="$handoff/$design.def" GDS="$handoff/$design.gds" SETTINGS="$root/flow/alrakis_tha/setup.tcl"
              "$python" "$root/scripts/check_lef_pins.py")
    expect lef_pin_wrong_edge "FAIL lef/edges" env LEF="$out/lef_pin_wrong_edge.lef" "${lef_pins[@]}"
    expect lef_pin_dropped "FAIL lef/names" env LEF="$out/lef_pin_dropped.lef" "${lef_pins[@]}"
    expect lef_no_obstructions "FAIL lef/obstructions/routing" env LEF="$out/lef_no_obstructions.lef" "${lef_pins[@]}"
  fi
  if needs "$handoff/${design}_ss_100C_1v60.lib" "$handoff/${design}_ss_100C_1v60.spef" "$handoff/${design}_func.sdc" "$odb"; then
    awk -f "$cases/liberty_shifted_arc.awk" "$handoff/${design}_ss_100C_1v60.lib" > "$out/liberty_shifted_arc.lib"
    liberty_views() {
      local work=$out/liberty_shifted_arc
      env CORNER=ss STEP=flat HANDOFF_DIR="$handoff" ODB="$odb" WORK_DIR="$work" "${pnr_run[@]}" "$root/scripts/check_liberty_views.tcl" &&
        env CORNER=ss STEP=wrapper HANDOFF_DIR="$handoff" WORK_DIR="$work" LIBERTY="$out/liberty_shifted_arc.lib" \
          "${pnr_run[@]}" "$root/scripts/check_liberty_views.tcl"
    }
    expect liberty_shifted_arc "FAIL ss/setup/q_data" liberty_views
  fi
  if needs "$handoff/${design}_func.sdc" "$handoff/$design.v"; then
    for name in mode_sdc_missing_port mode_sdc_source_line mode_sdc_procedure_call mode_sdc_project_path; do
      sed -f "$cases/$name.sed" "$handoff/${design}_func.sdc" > "$out/$name.sdc"
    done
    mode_sdc=(env MODE=func HANDOFF_DIR="$handoff" "${pnr_run[@]}" "$root/scripts/check_mode_sdc.tcl")
    expect mode_sdc_missing_port "FAIL func/read" env MODE_SDC="$out/mode_sdc_missing_port.sdc" "${mode_sdc[@]}"
    expect mode_sdc_source_line "FAIL func/source" env MODE_SDC="$out/mode_sdc_source_line.sdc" "${mode_sdc[@]}"
    expect mode_sdc_procedure_call "FAIL func/procedures" env MODE_SDC="$out/mode_sdc_procedure_call.sdc" "${mode_sdc[@]}"
    expect mode_sdc_project_path "FAIL func/paths" env MODE_SDC="$out/mode_sdc_project_path.sdc" "${mode_sdc[@]}"
  fi
  ;;
*)
  echo "usage: run_cases.sh placed|routed|views"
  exit 2
  ;;
esac

echo "cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
