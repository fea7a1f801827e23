#!/bin/bash
# Flow part of CI: synthesis through global placement with its checks, then
# sign-off's early run on the placed database, for release 1.2's flow and the
# 1.25 GHz grade's side by side. Fails when either fails.
set -euo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
for tool in yosys openroad signoff make python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "ci_flow: $tool is not installed" >&2
    exit 1
  fi
done

# Placement here checks constraints, macros, supplies and chains, not slack, so
# it runs without the timing-driven passes, which take most of its time. The
# macro views come first, since both flows read them.
make views
half=$(( threads > 1 ? threads / 2 : 1 ))
logs=(build/ci-flow.log build/grade-ci-flow.log)
start=$(date +%s)
timeout 9000 make THREADS="$half" GPL_TIMING_DRIVEN=0 ci-flow > "${logs[0]}" 2>&1 &
pids=($!)
timeout 9000 make THREADS="$half" GPL_TIMING_DRIVEN=0 grade-ci-flow > "${logs[1]}" 2>&1 &
pids+=($!)

# Each flow's checks, and the end of its log when it failed
status=0
for index in 0 1; do
  result=0
  wait "${pids[$index]}" || result=$?
  echo "== ${logs[$index]}: exit $result after $(( $(date +%s) - start )) s"
  grep -E "^(FAIL|check_flow|check_floorplan|SIGNOFF)|^ +(utilization|starting utilization)" "${logs[$index]}" || true
  if [ $result -ne 0 ]; then
    tail -n 40 "${logs[$index]}"
    status=1
  fi
done
exit $status
