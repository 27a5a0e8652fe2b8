#!/bin/bash
# the hand-off report's power section must come from the routed database of
# the build that it hands off: handoff_power_check.sh BUILD POWER_REPORT
# the power report names its database by its path in the checkout that ran
# it, relative or absolute (in another clone)
set -u -o pipefail

build=${1:?build folder}
report=${2:?power report}
[ -f "$report" ] || { echo "HANDOFF POWER CHECK FAIL: no power report $report"; exit 1; }
database=$(awk '$1 == "database" { print $2; exit }' "$report")
[ -n "$database" ] || { echo "HANDOFF POWER CHECK FAIL: $report names no database"; exit 1; }
case $database in
  "$build/6_final.odb" | */"$build/6_final.odb")
    echo "HANDOFF POWER CHECK PASS: $report is of $database" ;;
  *)
    echo "HANDOFF POWER CHECK FAIL: $report is of database $database, not of $build/6_final.odb"
    exit 1 ;;
esac
