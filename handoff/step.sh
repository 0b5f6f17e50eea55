#!/usr/bin/env bash
# =============================================================================
# step.sh  One timed hand-off step with a log of its own
# =============================================================================
# step.sh NAME LOG_FOLDER COMMAND...
set -u
name=$1
logs=$2
shift 2
log=$logs/$name.log
start=$(date +%s)

if ! "$@" >"$log" 2>&1; then
    tail -n 20 "$log"
    echo "handoff: step $name failed after $(($(date +%s) - start)) s (log $log)"
    exit 1
fi

grep -E '^(handoff|FAIL|checked) ' "$log" || true
printf '%-22s %5d s\n' "$name" "$(($(date +%s) - start))" | tee -a "$logs/steps.txt"
