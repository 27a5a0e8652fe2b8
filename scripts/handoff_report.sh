#!/bin/bash
# clock and power report of the hand-off: handoff_report.sh clock SS|FF, then handoff_report.sh assemble
# with BUILD, HANDOFF, WORK and POWER_REPORT in the environment
set -u -o pipefail
cd "$(dirname "$0")/.."

top=dpd_observer
step=${1:-}
mkdir -p "$WORK"

fail() {
  echo "HANDOFF REPORT FAIL: $*"
  exit 1
}

commit() {
  local head
  head=$(git rev-parse HEAD 2> /dev/null) || { echo "unknown (no git checkout)"; return; }
  if [ -n "$(git status --porcelain --untracked-files=no 2> /dev/null)" ]; then
    echo "$head, with local changes in the working tree"
  else
    echo "$head"
  fi
}

# the run is the build folder, and the folder that the routed database comes from if it is linked
run_name() {
  local resolved root
  resolved=$(readlink -f "$BUILD/6_final.odb")
  root=$(readlink -f build)
  case $resolved in "$root"/*) resolved=build/${resolved#"$root"/} ;; esac
  if [ "$(dirname "$resolved")" = "$BUILD" ]; then
    echo "$BUILD"
  else
    echo "$BUILD (routed database $resolved)"
  fi
}

if [ "$step" = clock ]; then
  corner=${2:-}
  [[ "$corner" =~ ^(SS|FF)$ ]] || fail "clock takes SS or FF"
  report=$WORK/clock_report_$corner.txt
  rm -f "$report" "$report.run"
  { echo "run $(run_name)"; echo "commit $(commit)"; } > "$report.run"
  # a limit that is missed still gives a report to hand off, so only a
  # report without its verdict or its gate section stops here
  DATABASE=$BUILD/6_final.odb SPEF=$BUILD/6_final.spef CORNER=$corner REPORT=$report \
    timeout "${CLOCK_TIMEOUT:-1800}" openroad -no_init -no_splash -threads 1 -exit scripts/clock_report.tcl
  grep -qE '^CLOCK REPORT (PASS|FAIL)$' "$report" || fail "no verdict in $report"
  grep -q '^regional gate insertion' "$report" && grep -q '^spread ' "$report" || fail "no gate section in $report"
  grep -q '^parasitics extracted' "$report" || fail "$report is not on extracted parasitics"
  exit 0
fi

[ "$step" = assemble ] || fail "unknown step '$step', expected clock or assemble"

for corner in SS FF; do
  [ -f "$WORK/clock_report_$corner.txt" ] && [ -f "$WORK/clock_report_$corner.txt.run" ] ||
    fail "no clock report at $corner in $WORK"
done
[ -f "$POWER_REPORT" ] || fail "no power report $POWER_REPORT (make power-ratio BUILD=$BUILD writes it)"
grep -qE '^TT: idle .* ratio ' "$POWER_REPORT" && grep -qE '^SS: idle .* ratio ' "$POWER_REPORT" ||
  fail "$POWER_REPORT has no TT and SS ratio"
grep -q '^power by group' "$POWER_REPORT" || fail "$POWER_REPORT has no power by group"

report=$HANDOFF/${top}_report.txt
{
  echo "$top clock and power report"
  echo
  for corner in SS FF; do
    echo "clock tree at $corner, from the routed database with extracted parasitics (scripts/clock_report.tcl)"
    cat "$WORK/clock_report_$corner.txt.run"
    echo
    cat "$WORK/clock_report_$corner.txt"
    echo
  done
  echo "idle-to-full standard-cell power ratio (scripts/power_ratio.sh, collected from $POWER_REPORT)"
  echo "run $(run_name)"
  if grep -q '^commit ' "$POWER_REPORT"; then
    grep -m 1 '^commit ' "$POWER_REPORT"
  else
    echo "commit not recorded in the power report; collected at commit $(commit)"
  fi
  echo
  cat "$POWER_REPORT"
} > "$report"
echo "report in $report"
