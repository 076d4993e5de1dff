#!/usr/bin/env bash
# four-state simulation for the project's own checks: FILELIST TOP LOG [PLUSARGS...]
# the exit status is the simulator's, which is 1 on $error or a failed assertion
set -euo pipefail
files=$1
top=$2
log=$3
shift 3
poppy sim -f "$files" --top "$top" -nospecify --seed 1 "$@" >"$log" 2>&1
