#!/usr/bin/env bash
# simulate.sh with the simulator held to SIMULATION_THREADS threads (4 if unset), for runs beside layout jobs
set -euo pipefail
threads=${SIMULATION_THREADS:-4}
exec "$(dirname "$0")/simulate.sh" "$@" --threads "$threads" --build-threads "$threads"
