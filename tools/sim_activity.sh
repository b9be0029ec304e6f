#!/usr/bin/env bash
# Activity window of a simulation

set -uo pipefail
simulator=$1 saif=$2 scope=$3 from_ps=$4 to_ps=$5
shift 5
status=$saif.status
rm -f "$saif" "$status"

# Run to the window's end, counting activity from its start
echo "sim_activity: $scope from $from_ps to $to_ps ps"
"$simulator" sim -nospecify --activity "$saif" --activity-scope "$scope" --activity-from "$from_ps" \
  -timeout "$to_ps" --status "$status" --status-ended "$@"
code=$?

# Accept only a run that the time-out ended
# The time-out exits 1 like a failure. The status file's second line tells
# them apart, with the time of the last event before the window's end.
ended=$(awk '$1 == "timeout" {print $2}' "$status" 2>/dev/null)
if [ -z "$ended" ] || [ "$ended" -gt "$to_ps" ] || [ ! -s "$saif" ]; then
  echo "sim_activity: FAIL, the run did not reach the window's end (exit $code, status: $(tr '\n' ' ' < "$status" 2>/dev/null))"
  rm -f "$saif"
  exit 1
fi
echo "sim_activity: window written, last event at $ended ps"
