#!/usr/bin/env bash
set -euo pipefail

here=$(dirname "$0")
design=$DESIGN
build_dir=$BUILD_DIR
threads=${THREADS:-8}
wall_seconds=${WALL_SECONDS:-600}
memory_gb=${MEMORY_GB:-16}
scan_outputs=scan_out

fail() {
  echo "equivalence: $*" >&2
  exit 1
}

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$OUT_DIR"
work=$(readlink -f "$OUT_DIR")
rm -rf "$work/in"
rm -f "$work"/{job.yaml,report.json,eqcheck.log,eqcheck.out,summary.txt,stage.v}
mkdir -p "$work/in"

# Last netlist of the flow: the final netlist, or one written from the latest stage
# database, which is where the flow stops in CI. A file older than the placement
# belongs to an earlier build and is passed over.
routed=$build_dir/6_final.v
placed_db=$build_dir/3_place.odb
latest_db=""
for stage in 5_1_eco 5_route 4_cts 3_place; do
  if [[ -f $build_dir/$stage.odb && ! $build_dir/$stage.odb -ot $placed_db ]]; then
    latest_db=$build_dir/$stage.odb
    break
  fi
done
if [[ -n ${NETLIST:-} ]]; then
  [[ -f $NETLIST ]] || fail "netlist $NETLIST is missing"
  netlist=$NETLIST
  echo "equivalence: netlist $netlist as named"
elif [[ -f $routed && ! $routed -ot $placed_db ]]; then
  netlist=$routed
  echo "equivalence: final netlist $routed"
elif [[ -n $latest_db ]]; then
  netlist=$work/stage.v
  LAYOUT_DB=$latest_db NETLIST_OUT=$netlist $PNR_RUN "$here/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "no netlist written from $latest_db (see $work/write_netlist.log)"
  echo "equivalence: netlist written from $latest_db"
else
  fail "no final netlist and no stage database in $build_dir"
fi

# sources and top as the design description lists them
read_design='import json, sys; d = json.load(open(sys.argv[1])); print(d["top"]); print("\n".join(d["files"]))'
mapfile -t design_lines < <(python3 -c "$read_design" design.json)
top=${design_lines[0]}
sources=("${design_lines[@]:1}")
[[ $top == "$design" ]] || fail "design.json names the top $top, the flow builds $design"
for source in "${sources[@]}"; do
  [[ -f $source ]] || fail "source $source is missing"
  if [[ -f $build_dir/1_synth.v && $source -nt $build_dir/1_synth.v ]]; then
    echo "equivalence: note that $source is newer than the synthesized netlist"
  fi
done

# the library that synthesis mapped to, and the memories, which are compared at their pins
libraries=("$(readlink -f "$CELL_LIB")")
for library in $MACRO_LIBS; do
  [[ -f $library ]] || fail "memory library $library is missing"
  libraries+=("$(readlink -f "$library")")
done

# reference of the RTL without the scan outputs, which the RTL ties to 0
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
gatesyn ref --top "$top" -G "LANES=$LANES" "${library_options[@]}" --remove-port $scan_outputs \
  --threads "$threads" --findings "$work/ref.findings" -o "$work/in/ref.v" "${sources[@]}" \
  > "$work/ref.log" 2>&1 || fail "no reference written (see $work/ref.log)"

# netlist without physical-only cells and without the scan outputs
lef_options=()
for lef in $CELL_LEF $MACRO_LEFS; do
  lef_options+=(--lef "$lef")
done
python3 "$here/prepare_netlist.py" "${lef_options[@]}" --remove-port $scan_outputs "$netlist" "$work/in/net.v" \
  | sed 's/^/equivalence: /'

# the inner stages of synthesis guide the search only; nothing in them is believed
hints_line=""
if [[ -d $build_dir/1_synth_stages ]]; then
  cp -r "$(readlink -f "$build_dir/1_synth_stages")" "$work/in/stages"
  hints_line="hints: ['in/stages']"
else
  echo "equivalence: no synthesis stages in $build_dir, so the search runs without hints"
fi

LIBERTY_LIST=$(printf "'%s', " "${libraries[@]}")
DESIGN=$design LIBERTY_LIST=${LIBERTY_LIST%, } HINTS_LINE=$hints_line THREADS=$threads \
WALL_SECONDS=$wall_seconds MEMORY_GB=$memory_gb \
  envsubst '${DESIGN} ${LIBERTY_LIST} ${HINTS_LINE} ${THREADS} ${WALL_SECONDS} ${MEMORY_GB}' \
  < "$here/job.yaml" > "$work/job.yaml"

start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))

# only a proof passes; no answer within the budget (exit 2) fails like a difference
python3 "$here/summary.py" "$work/report.json" "$work/eqcheck.out" "$status" "$elapsed" | tee "$work/summary.txt"
[[ $status -eq 0 ]] || fail "no proof (see $work/eqcheck.out)"
