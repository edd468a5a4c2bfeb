#!/usr/bin/env bash
# Result port gate proofs
set -euo pipefail

# Take the work folder before moving to the proof files, which sby reads from here
here=$(cd "$(dirname "$0")" && pwd)
work=${1:-build/result_gate}
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$here"

# Run the three tasks
echo "result_gate: proofs of the result port's output gate, work folder $work"
sby -f -j 3 --prefix "$work/result_gate" result_gate.sby | grep -E "summary|DONE|ERROR"
