#!/bin/bash
# idle-to-full standard-cell power ratio: bash scripts/power_ratio.sh activity, then ratio
set -u -o pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "POWER RATIO FAIL: $*"
  exit 1
}

step=${1:-}
out=${OUT:-build/flow/power}
netlist=${NETLIST:-build/flow/6_final.v}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
sim_timeout=${SIM_TIMEOUT:-900}
mkdir -p "$out"

if [ "$step" = activity ]; then
  [ -f "$netlist" ] || fail "no netlist $netlist"
  cells=$flow_home/platforms/asap7/verilog/stdcell
  for file in AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020; do
    [ -f "$cells/asap7sc7p5t_$file.v" ] || fail "no cell models $cells/asap7sc7p5t_$file.v"
  done

  # cell models for every flavour
  # the kit ships R models only, and its user primitives serve the sequential
  # cells alone, which tests/power/cell_models.v replaces
  mkdir -p "$out/models"
  for flavour in R L SL; do
    for file in AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020; do
      awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$cells/asap7sc7p5t_$file.v" |
        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$out/models/${file%%_*}_$flavour.v"
    done
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$cells/empty.v" > "$out/models/physical_$flavour.v"
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" tests/power/cell_models.v > "$out/models/sequential_$flavour.v"
  done

  # the scan stitcher names a lockup latch and its output net alike, which
  # verilator refuses, so the simulated copy renames the net
  awk '
    FNR == NR {
      if ($1 == "wire") { name = $2; sub(/;$/, "", name); wires[name] = 1 }
      else if ($0 ~ /^ [A-Za-z0-9_]+ [A-Za-z_][A-Za-z0-9_]* \(/) { instances[$2] = 1 }
      next
    }
    FNR == 1 { for (name in wires) if (name in instances) clash[name] = 1 }
    {
      for (name in clash) {
        gsub("\\(" name "\\)", "(" name "_net)")
        if ($0 == " wire " name ";") $0 = " wire " name "_net;"
      }
      print
    }
  ' "$netlist" "$netlist" > "$out/netlist.v" || fail "cannot copy $netlist"

  # gate-level bench
  sources="tests/power/power_window.sv tb/dpd_observer_tb.sv $out/netlist.v $out/models/*.v tests/power/fakeram7_256x32.v"
  digest=$(cat $sources | sha256sum | cut -c1-64)
  activity_digest=$( { echo "$digest"; cat tests/cases/workload_*; } | sha256sum | cut -c1-64)
  if [ -f "$out/idle.saif" ] && [ -f "$out/full.saif" ] &&
    [ "$activity_digest" = "$(cat "$out/activity.sha256" 2>/dev/null)" ]; then
    echo "activity: inputs unchanged, $out/idle.saif and $out/full.saif kept"
    exit 0
  fi
  rm -f "$out/activity.sha256"
  if [ ! -x "$out/obj/power_sim" ] || [ "$digest" != "$(cat "$out/obj/sources.sha256" 2>/dev/null)" ]; then
    echo "building the gate-level bench, log in $out/build.log"
    rm -f "$out/obj/sources.sha256"
    # -O0 keeps the compile of the flat netlist short, and the windows are short enough to run slowly
    timeout "${BUILD_TIMEOUT:-5400}" verilator --binary --timing -j 2 --trace-saif --trace-underscore \
      -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module power_window -Mdir "$out/obj" -o power_sim $sources > "$out/build.log" 2>&1 ||
      { tail -n 20 "$out/build.log"; fail "gate-level bench did not build"; }
    echo "$digest" > "$out/obj/sources.sha256"
  fi

  # windows from the workload run on the netlist
  # the bench reads its cases from the root
  echo "workload run, log in $out/workload.log"
  timeout "$sim_timeout" "$out/obj/power_sim" +test=workload +period_ns=0.941 \
    +power_from_ns=1e9 +power_to_ns=2e9 +power_file=/dev/null > "$out/workload.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "workload run timed out after $sim_timeout s"
  grep -q "^BENCH PASS" "$out/workload.log" && ! grep -q "BENCH FAIL" "$out/workload.log" ||
    fail "workload run did not pass on the netlist, see $out/workload.log"
  : > "$out/windows.txt"
  for figure in idle_start_ns idle_end_ns full_start_ns full_end_ns; do
    value=$(awk -v name="$figure" '$1 == "FIGURE" && $2 == name { print $3 }' "$out/workload.log")
    [[ "$value" =~ ^[0-9]+$ ]] || fail "no FIGURE $figure in the workload run"
    echo "$figure $value" >> "$out/windows.txt"
    declare "$figure=$value"
  done
  [ "$idle_end_ns" -gt "$idle_start_ns" ] && [ "$full_end_ns" -gt "$full_start_ns" ] ||
    fail "empty window in $out/windows.txt"

  # one traced run to each edge of a window, two at a time
  # both runs of a window start tracing 1 us before it, so that what they
  # count before the window cancels in the difference
  run_to() {
    timeout "$sim_timeout" "$out/obj/power_sim" +test=workload +period_ns=0.941 \
      +power_from_ns="$1" +power_to_ns="$2" +power_file="$out/to_$2.saif" > "$out/to_$2.log" 2>&1
    [ $? -eq 124 ] && fail "traced run to $2 ns timed out after $sim_timeout s"
    grep -q "^POWER WINDOW END" "$out/to_$2.log" || fail "traced run to $2 ns failed, see $out/to_$2.log"
  }
  for window in idle full; do
    start=${window}_start_ns
    end=${window}_end_ns
    lead=$(( ${!start} > 1000 ? ${!start} - 1000 : 0 ))
    echo "traced runs from $lead ns to ${!start} and ${!end} ns"
    run_to "$lead" "${!start}" & first=$!
    run_to "$lead" "${!end}" & second=$!
    wait $first || exit 1
    wait $second || exit 1
  done

  for window in idle full; do
    start=${window}_start_ns
    end=${window}_end_ns
    python3 scripts/power_ratio_window.py "$out/to_${!end}.saif" "$out/to_${!start}.saif" "$out/$window.saif" ||
      exit 1
  done
  rm -f "$out"/to_*.saif
  echo "$activity_digest" > "$out/activity.sha256"
  exit 0
fi

[ "$step" = ratio ] || fail "unknown step '$step', expected activity or ratio"

spef=${SPEF:-build/flow/6_final.spef}
[ -f "$spef" ] || spef=""
odb=${ODB:-build/flow/6_final.odb}
[ -n "$spef" ] || [ -f "$odb" ] || fail "neither parasitics $spef nor a database $odb"
limit=${LIMIT_PCT:-15}
minimum_annotated=95
[ -f "$netlist" ] || fail "no netlist $netlist"

for window in idle full; do
  saif=${window^^}_SAIF
  saif=${!saif:-$out/$window.saif}
  [ -f "$saif" ] || fail "no activity $saif for the $window window"
  NETLIST=$netlist SPEF=$spef ODB=$odb SAIF=$saif REPORT=$out/$window.power FLOW_HOME=$flow_home \
    timeout "${STA_TIMEOUT:-1800}" openroad -no_init -no_splash -threads 2 -exit scripts/power_ratio.tcl \
    > "$out/$window.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "power of the $window window timed out"
  [ $status -eq 0 ] || { tail -n 5 "$out/$window.log"; fail "power of the $window window did not run"; }
  grep "^parasitics" "$out/$window.log" | head -n 1
  read -r annotated pins < <(awk '$1 == "annotated" && $3 == "of" { print $2, $4 }' "$out/$window.log")
  power=$(awk '$1 == "standard_cell_mw" { print $2 }' "$out/$window.log")
  [[ "${pins:-}" =~ ^[0-9]+$ && "$power" =~ ^[0-9.]+$ ]] || fail "unparsed result in $out/$window.log"
  share=$(awk -v a="$annotated" -v p="$pins" 'BEGIN { printf "%.1f", 100 * a / p }')
  echo "$window window: standard cells $power mW, activity on $annotated of $pins pins ($share%)"
  awk -v s="$share" -v m="$minimum_annotated" 'BEGIN { exit !(s >= m) }' ||
    fail "activity covers $share% of the pins in the $window window, below $minimum_annotated%"
  declare "${window}_power=$power"
done

ratio=$(awk -v i="$idle_power" -v f="$full_power" 'BEGIN { if (f <= 0) exit 1; printf "%.1f", 100 * i / f }') ||
  fail "no full-load power"
echo "idle $idle_power mW, full $full_power mW, ratio $ratio%, limit $limit%"
if awk -v r="$ratio" -v l="$limit" 'BEGIN { exit !(r > l) }'; then
  echo "POWER RATIO FAIL"
  exit 1
fi
echo "POWER RATIO PASS"
