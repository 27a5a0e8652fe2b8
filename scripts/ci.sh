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

# version 4's copy first, then its function checks and its flow side by side
make v4-source V4_BUILD="$out/v4" >"$out/v4_source.log" 2>&1 || { cat "$out/v4_source.log"; echo "0 passed, 1 failed"; exit 1; }
signoff run signoff/dpd_observer_v4.toml -D v4="$out/v4" --only lock,design,bench,coverage,mutants --out "$out/function" >"$out/function.log" 2>&1 &
function_job=$!
make v4-ci-flow V4_BUILD="$out/v4" THREADS="$threads" >"$out/flow.log" 2>&1 &
flow_job=$!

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
python3 model/make_cases.py --output "$out/cases" >"$out/cases.log" 2>&1 && diff -r -x '*.tcl' -x README.rst -x v2 -x v3 -x v4 tests/cases "$out/cases" >>"$out/cases.log" 2>&1
record "release cases match their generator" $?

# version 2's cases and clip records come from its patched model
rm -rf "$out/eco_cases" && mkdir -p "$out/eco_cases"
make v2-source ECO_BUILD="$out/eco_cases/build" >"$out/eco_cases.log" 2>&1 &&
  python3 "$out/eco_cases/build/source/model/make_cases.py" --output "$out/eco_cases/cases" >>"$out/eco_cases.log" 2>&1 &&
  diff -r -x '*.tcl' -x README.rst -x v3 -x v4 tests/cases "$out/eco_cases/cases" >>"$out/eco_cases.log" 2>&1
record "version 2: cases match the patched generator" $?

make v4-cases V4_BUILD="$out/v4_cases" >"$out/v4_cases.log" 2>&1
record "version 4: version 3 and version 4 cases match the patched generator" $?

make model-check >"$out/model.log" 2>&1
record "release model self-check, and its failure on each damaged part" $?

make v4-model-check V4_BUILD="$out/v4_cases" >"$out/v4_model.log" 2>&1
record "version 4: model self-check, and its failure on each damaged part" $?

make --no-print-directory -C "$out/v4_cases/tree" -f "$PWD/Makefile" four-state four-state-fails BUILD="$PWD/$out/v4_cases" >"$out/four_state.log" 2>&1
record "version 4: four-state simulation after reset, and its failure without reset" $?

wait $function_job
status=$?
tail -n 40 "$out/function.log"
record "version 4: signoff lock, design, bench, coverage, mutants" $status

wait $flow_job
status=$?
tail -n 40 "$out/flow.log"
record "version 4: flow through placement with its checks" $status

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
