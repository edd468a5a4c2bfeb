#!/usr/bin/env bash
# Simulator call of the project's checks
set -euo pipefail

# Take the top, the file list and the plusargs
top=$1
file_list=$2
shift 2

# Run in four states
exec poppy sim --threads "${SIMULATOR_THREADS:-4}" --top "$top" -f "$file_list" "$@"
