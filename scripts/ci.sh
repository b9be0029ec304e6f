#!/usr/bin/env bash
# Continuous integration

set -uo pipefail
cd "$(dirname "$0")/.."

export CI_BUILD=${CI_BUILD:-$PWD/build/ci}
LOGS=$CI_BUILD/logs
rm -rf "$LOGS"
mkdir -p "$LOGS"
START=$(date +%s)

# Run one make target with a time limit and record its verdict
# A step that times out or can't start fails like one whose check fails.
step() {
  local name=$1 limit=$2 summary=$3
  shift 3
  local log=$LOGS/$name.log begin status
  begin=$(date +%s)
  echo "ci: $name started"
  timeout --kill-after=30 "$limit" make --no-print-directory "$@" > "$log" 2>&1
  status=$?
  local seconds=$(( $(date +%s) - begin ))
  if [ -n "$summary" ]; then
    grep -E "$summary" "$log" | cut -c1-300 | sed 's/^/    /'
  fi
  if [ $status -eq 0 ]; then
    echo "ci: $name passed in $seconds s"
    echo "$name passed $seconds" > "$LOGS/$name.result"
  else
    [ $status -eq 124 ] && echo "ci: $name timed out after $limit s"
    tail -n 12 "$log" | grep -v -E "${summary:-^$}" | cut -c1-300 | sed 's/^/    | /'
    echo "ci: $name FAILED in $seconds s (log: $log)"
    echo "$name FAILED $seconds" > "$LOGS/$name.result"
  fi
  return $status
}

# Record a step that can't run because an earlier one failed
skip() {
  echo "ci: $1 FAILED, not run because $2 failed"
  echo "$1 FAILED 0" > "$LOGS/$1.result"
}

SIGNOFF_LINES='^(PASS|FAIL|ERROR|N/A|OPEN) |^ +(fail|error) |^SIGNOFF '

# Run the function sign-off beside the flow
# Both runs write their output to a file of their own, shown when they end.
(
  step signoff-branch 3600 "$SIGNOFF_LINES" ci-signoff-branch
  step signoff-top 1200 "$SIGNOFF_LINES" ci-signoff-top
) > "$LOGS/function.out" 2>&1 &
FUNCTION_PID=$!
echo "ci: function sign-off of mrc_branch and mrc_top running in the background"

# Build the partition through global placement
if step branch-flow 1800 "^ci-branch-flow:|^standard cells|^registers|^scan_stitch: chain" ci-branch-flow; then
  step flow-check 600 "^check_flow:|^ci-flow-check:" ci-flow-check
  step flow-check-bad 600 "^flow_bad:" ci-flow-check-bad
  step equiv 1200 "^equiv:|Verdict" ci-equiv
  step early-branch 1200 "$SIGNOFF_LINES" ci-early-branch
  if step branch-legalize 900 "" ci-branch-legalize; then
    step floorplan 300 "^check_floorplan:" ci-floorplan
    step floorplan-bad 600 "^floorplan_bad:" ci-floorplan-bad
  else
    skip floorplan branch-legalize
    skip floorplan-bad branch-legalize
  fi
  if step top-synth 1200 "^cells|^registers|^worst" ci-top-synth; then
    step early-top 1200 "$SIGNOFF_LINES" ci-early-top
  else
    skip early-top top-synth
  fi
else
  for name in flow-check flow-check-bad equiv early-branch branch-legalize floorplan floorplan-bad top-synth early-top; do
    skip $name branch-flow
  done
fi

# The project's proofs of two mutant survivors, and their runs on changes that alter the outputs
step proofs 1800 "^proof-|^proofs:" proofs
step proofs-bad 1800 "^proof-|^proofs_bad:" proofs-bad

# Collect the function sign-off
echo "ci: waiting for the function sign-off"
wait $FUNCTION_PID
cat "$LOGS/function.out"
for name in signoff-branch signoff-top; do
  [ -e "$LOGS/$name.result" ] || echo "$name FAILED 0" > "$LOGS/$name.result"
done

# Summarize
echo
printf "%-18s %-8s %8s\n" step verdict seconds
failed=0
for name in signoff-branch signoff-top branch-flow flow-check flow-check-bad equiv early-branch \
  branch-legalize floorplan floorplan-bad top-synth early-top proofs proofs-bad; do
  read -r _ verdict seconds < "$LOGS/$name.result"
  printf "%-18s %-8s %8s\n" "$name" "$verdict" "$seconds"
  [ "$verdict" = passed ] || failed=$(( failed + 1 ))
done
echo "ci: $(( $(date +%s) - START )) s in all, logs in $LOGS"
echo "$(( 14 - failed )) passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "ci: FAILED, $failed steps failed"
  exit 1
fi
echo "ci: passed"
