#!/bin/bash
# Probe, not part of the flow: the machine's processor ticks once a minute
# Prints, for each minute, the user (with nice), system, idle and steal ticks of all processors since the last
# line, from /proc/stat. Steal ticks are time that the host gave to other guests; runs/clean_build.rst uses them
# to compare the machine's pace between runs. Stop it with kill.
set -euo pipefail
test -r /proc/stat || { echo "cpu_time_log: /proc/stat not readable" >&2; exit 1; }
read -r -a prev < <(head -1 /proc/stat)
while true; do
  sleep 60
  read -r -a cur < <(head -1 /proc/stat)
  user=$(( (cur[1] + cur[2]) - (prev[1] + prev[2]) ))
  sys=$(( cur[3] - prev[3] ))
  idle=$(( cur[4] - prev[4] ))
  steal=$(( cur[8] - prev[8] ))
  echo "$(date -u +%FT%T) user $user sys $sys idle $idle steal $steal"
  prev=("${cur[@]}")
done
