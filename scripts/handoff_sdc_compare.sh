#!/bin/bash
# worst slacks of a hand-off SDC in fresh sta sessions against those of the flow's
# session that wrote it: MODE, SDC, NETLIST, SPEF, FLOW_LOG and RESULT in the environment
set -u -o pipefail
cd "$(dirname "$0")/.."

tolerance_ps=1.0
mode=$MODE
result=$RESULT
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$(dirname "$result")"
: > "$result"

say() {
  echo "$*" | tee -a "$result"
}

fail() {
  say "FAIL $*"
  say "SDC CHECK FAIL"
  exit 1
}

for file in "$SDC" "$NETLIST" "$SPEF" "$FLOW_LOG"; do
  [ -f "$file" ] || fail "no file $file"
done

# self-contained
# the hand-off SDC may neither source a file nor call the project's arrival helpers
if grep -nE '^\s*source\b|at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/signoff|constraints/' "$SDC" > /dev/null; then
  fail "$SDC depends on other files: $(grep -nE '^\s*source\b|at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/signoff|constraints/' "$SDC" | head -n 2 | cut -c1-120)"
fi
say "PASS $mode self_contained: no source command and no project helper in $SDC"

# one fresh session a corner, in an empty folder, with absolute paths only
work=$(realpath "$(mktemp -d "$(dirname "$result")/sdc_$mode.XXXXXX")")
script=$(realpath scripts/handoff_sdc_check.tcl)
netlist=$(realpath "$NETLIST")
spef=$(realpath "$SPEF")
sdc=$(realpath "$SDC")
for corner in SS FF; do
  (
    cd "$work" &&
      CORNER=$corner MODE=$mode FLOW_HOME=$flow_home NETLIST=$netlist SPEF=$spef SDC=$sdc \
        timeout "${STA_TIMEOUT:-1800}" sta -no_init -no_splash -exit "$script" > "$work/$corner.log" 2>&1
  ) &
done
wait
for corner in SS FF; do
  log=$work/$corner.log
  if grep -E '^(Error|Warning [0-9]+:)' "$log" | grep -v '^Warning 1212:' > /dev/null; then
    fail "$mode $corner: sta reported $(grep -E '^(Error|Warning [0-9]+:)' "$log" | grep -v '^Warning 1212:' | head -n 1 | cut -c1-160)"
  fi
  read -r setup hold < <(awk -v m="$mode" -v c="$corner" '$1 == "handoff_slack" && $2 == m && $3 == c { print $5, $7 }' "$log")
  [[ "${setup:-}" =~ ^-?[0-9]+\.[0-9]+$ && "${hold:-}" =~ ^-?[0-9]+\.[0-9]+$ ]] ||
    fail "$mode $corner: no slack from sta, see $log"
  read -r flow_setup flow_hold < <(awk -v m="$mode" -v c="$corner" '$1 == "flow_slack" && $2 == m && $3 == c { print $5, $7 }' "$FLOW_LOG")
  [[ "${flow_setup:-}" =~ ^-?[0-9]+\.[0-9]+$ && "${flow_hold:-}" =~ ^-?[0-9]+\.[0-9]+$ ]] ||
    fail "$mode $corner: no flow_slack line in $FLOW_LOG"
  for check in setup hold; do
    flow=flow_$check
    line=$(awk -v m="$mode" -v c="$corner" -v k="$check" -v f="${!flow}" -v h="${!check}" -v t="$tolerance_ps" 'BEGIN {
      d = h - f
      printf "%s %s %s %s: flow %.3f ps, hand-off SDC %.3f ps, difference %.3f ps, at most %.1f\n",
        ((d > t || d < -t) ? "FAIL" : "PASS"), m, c, k, f, h, d, t
    }')
    say "$line"
  done
done
rm -rf "$work"

if grep -q '^FAIL' "$result"; then
  say "SDC CHECK FAIL"
  exit 1
fi
say "SDC CHECK PASS"
