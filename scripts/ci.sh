#!/bin/bash
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/ci
rm -rf "$out"
mkdir -p "$out"

for tool in signoff verilator yosys openroad python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# function checks and the flow run side by side
signoff run signoff/dpd_observer.toml --only lock,design,bench,coverage,mutants --out "$out/function" >"$out/function.log" 2>&1 &
function_job=$!
make ci-flow BUILD="$out/flow" THREADS="$threads" >"$out/flow.log" 2>&1 &
flow_job=$!
# version 2: the patched copy's bench under the ECO configuration
{ make v2-source ECO_BUILD="$out/eco" &&
  signoff run signoff/dpd_observer_v2.toml -D eco="$out/eco" --only lock,design,bench --out "$out/v2_function"; } >"$out/v2_function.log" 2>&1 &
v2_job=$!

passed=0
failed=0

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass: $1"
  else
    failed=$((failed + 1))
    echo "FAIL: $1"
  fi
}

mkdir -p "$out/cases"
python3 model/make_cases.py --output "$out/cases" >"$out/cases.log" 2>&1 && diff -r -x '*.tcl' -x README.rst -x v2 tests/cases "$out/cases" >>"$out/cases.log" 2>&1
record "test cases match their generator" $?

# version 2's cases and clip records come from the patched model
rm -rf "$out/eco_cases" && mkdir -p "$out/eco_cases"
make v2-source ECO_BUILD="$out/eco_cases/build" >"$out/eco_cases.log" 2>&1 &&
  python3 "$out/eco_cases/build/source/model/make_cases.py" --output "$out/eco_cases/cases" >>"$out/eco_cases.log" 2>&1 &&
  diff -r -x '*.tcl' -x README.rst tests/cases "$out/eco_cases/cases" >>"$out/eco_cases.log" 2>&1
record "version 2: test cases match the patched generator" $?

make model-check >"$out/model.log" 2>&1
record "reference model self-check, and its failure on a damaged table" $?

make four-state four-state-fails BUILD="$out" >"$out/four_state.log" 2>&1
record "four-state simulation after reset, and its failure without reset" $?

# release 1.2: its copy of the sources and its configuration; its bench is version 2's
make lp-source ECO_BUILD="$out/lp_eco" LP_BUILD="$out/lp" >"$out/lp.log" 2>&1 &&
  signoff validate signoff/dpd_observer_v2_lp.toml >>"$out/lp.log" 2>&1
record "release 1.2: source copy and configuration" $?

# release 1.2's finished-timing floors on a made-up report: 6.0 ps of hold
# passes a 5 ps floor and fails a 6.1 ps one, and a report without its hold
# figure fails
printf 'mode shift, corner fast, made-up report\nworst_setup_slack_ps 12.0\nworst_hold_slack_ps 6.0\n' >"$out/timing_floor.txt"
printf 'mode shift, corner fast, made-up report\nworst_setup_slack_ps 12.0\n' >"$out/timing_floor_short.txt"
{ python3 scripts/timing_floor.py --report "$out/timing_floor.txt" --setup-min 0 --hold-min 5 &&
  ! python3 scripts/timing_floor.py --report "$out/timing_floor.txt" --setup-min 0 --hold-min 6.1 &&
  ! python3 scripts/timing_floor.py --report "$out/timing_floor_short.txt" --setup-min 0 --hold-min 5; } >"$out/timing_floor.log" 2>&1
record "release 1.2: timing floor check passes, and fails a higher floor and a short report" $?

wait $function_job
status=$?
tail -n 40 "$out/function.log"
record "signoff lock, design, bench, coverage, mutants" $status

wait $flow_job
status=$?
tail -n 40 "$out/flow.log"
record "flow through placement with its checks" $status

wait $v2_job
status=$?
tail -n 20 "$out/v2_function.log"
record "version 2: signoff lock, design, bench on the patched copy" $status

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
