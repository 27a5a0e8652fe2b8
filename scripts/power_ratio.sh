#!/bin/bash
# idle-to-full standard-cell power ratio at TT and SS: bash scripts/power_ratio.sh activity, then ratio
# (compare IDLE_MW FULL_MW judges two given figures against LIMIT_PCT)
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
threads=${POWER_THREADS:-2}
limit=${LIMIT_PCT:-15}

# the ratio is compared unrounded, so 15.01% fails a limit of 15%
judge() {
  local label=$1 idle=$2 full=$3
  [[ "$idle" =~ ^[0-9]+(\.[0-9]+)?$ && "$full" =~ ^[0-9]+(\.[0-9]+)?$ && "$limit" =~ ^[0-9]+(\.[0-9]+)?$ ]] ||
    fail "$label: idle '$idle', full '$full' and limit '$limit' must be plain numbers"
  awk -v i="$idle" -v f="$full" 'BEGIN { exit !(f > 0) }' || fail "$label: no full-load power"
  awk -v label="$label" -v i="$idle" -v f="$full" -v l="$limit" 'BEGIN {
    r = 100 * i / f
    printf "%s: idle %s mW, full %s mW, ratio %.4f%%, limit %s%%, %s\n", label, i, f, r, l, (r > l ? "FAIL" : "PASS")
    exit (r > l)
  }'
}

if [ "$step" = compare ]; then
  [ $# -eq 3 ] || fail "compare takes the idle and the full-load power in mW"
  if judge given "$2" "$3"; then
    echo "POWER RATIO PASS"
    exit 0
  fi
  echo "POWER RATIO FAIL"
  exit 1
fi
mkdir -p "$out"

if [ "$step" = activity ]; then
  [ -f "$netlist" ] || fail "no netlist $netlist"
  cells=$flow_home/platforms/asap7/verilog/stdcell
  for file in AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020; do
    [ -f "$cells/asap7sc7p5t_$file.v" ] || fail "no cell models $cells/asap7sc7p5t_$file.v"
  done

  # cell models for every flavour
  # the kit ships R models only, and its user primitives serve the sequential
  # cells alone, which tests/models/sequential_cells.v replaces
  for file in sequential_cells.v fakeram7_256x32.v; do
    [ -f "tests/models/$file" ] || fail "no model tests/models/$file"
  done
  mkdir -p "$out/models"
  for flavour in R L SL; do
    for file in AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020; do
      awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$cells/asap7sc7p5t_$file.v" |
        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$out/models/${file%%_*}_$flavour.v"
    done
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$cells/empty.v" > "$out/models/physical_$flavour.v"
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" tests/models/sequential_cells.v > "$out/models/sequential_$flavour.v"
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
  sources="tests/power/power_window.sv tb/dpd_observer_tb.sv $out/netlist.v $out/models/*.v tests/models/fakeram7_256x32.v"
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
    timeout "${BUILD_TIMEOUT:-5400}" verilator --binary --timing -j "$threads" --trace-saif --trace-underscore \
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

[ "$step" = ratio ] || fail "unknown step '$step', expected activity, ratio or compare"

spef=${SPEF:-build/flow/6_final.spef}
[ -f "$spef" ] || spef=""
odb=${ODB:-build/flow/6_final.odb}
[ -f "$odb" ] || fail "no database $odb"
[ -f "$netlist" ] || fail "no netlist $netlist"
report=${REPORT:-$out/power_ratio.txt}
minimum_annotated=95
rm -f "$report" "$out/ratios.txt"

# one OpenROAD session for each corner and window
# a session whose inputs are unchanged keeps its log, so that the -fails twin
# can judge the measured figures again at another limit
measure() {
  local corner=$1 window=$2
  local saif=${window^^}_SAIF
  saif=${!saif:-$out/$window.saif}
  [ -f "$saif" ] || fail "no activity $saif for the $window window"
  local log=$out/${window}_$corner.log
  local stamp=$out/${window}_$corner.sha256
  local digest
  digest=$( { sha256sum scripts/power_ratio.tcl constraints/func.sdc "$odb" $spef "$saif"; echo "$corner $flow_home"; } |
    sha256sum | cut -c1-64 )
  if [ -f "$log" ] && [ "$digest" = "$(cat "$stamp" 2>/dev/null)" ]; then
    echo "$corner $window window: inputs unchanged, $log kept"
  else
    rm -f "$stamp"
    CORNER=$corner SPEF=$spef ODB=$odb SAIF=$saif REPORT=$out/${window}_$corner.power FLOW_HOME=$flow_home \
      timeout "${STA_TIMEOUT:-1800}" openroad -no_init -no_splash -threads "$threads" -exit scripts/power_ratio.tcl \
      > "$log" 2>&1
    local status=$?
    [ $status -eq 124 ] && fail "power of the $window window at $corner timed out"
    [ $status -eq 0 ] || { grep "^POWER RATIO FAIL" "$log" || tail -n 5 "$log"; fail "power of the $window window at $corner did not run"; }
    echo "$digest" > "$stamp"
  fi

  local annotated pins power
  read -r annotated pins < <(awk '$1 == "annotated" && $3 == "of" { print $2, $4 }' "$log")
  power=$(awk '$1 == "standard_cell_mw" { print $2 }' "$log")
  [[ "${pins:-}" =~ ^[0-9]+$ && "$power" =~ ^[0-9]+\.[0-9]+$ ]] || fail "unparsed result in $log"
  [ "$(awk '$1 == "group" && NF == 4' "$log" | wc -l)" -eq 15 ] || fail "not every group of cells in $log"
  [ "$(awk '$1 == "leakage_class" && NF == 5' "$log" | wc -l)" -eq 9 ] || fail "not every leakage class in $log"
  echo "$corner $window window: standard cells $power mW, activity on $annotated of $pins pins"
  awk -v a="$annotated" -v p="$pins" -v m="$minimum_annotated" 'BEGIN { exit !(p > 0 && 100 * a / p >= m) }' ||
    fail "activity covers $annotated of $pins pins in the $window window, below $minimum_annotated%"
  printf -v "${window}_power" %s "$power"
}

status=0
verdicts=""
for corner in TT SS; do
  measure "$corner" idle
  measure "$corner" full
  verdict=$(judge "$corner" "$idle_power" "$full_power") || status=1
  echo "$verdict"
  verdicts+="$verdict"$'\n'
  awk -v c="$corner" -v i="$idle_power" -v f="$full_power" 'BEGIN { printf "%s %.6f\n", c, 100 * i / f }' >> "$out/ratios.txt"
done

# report
{
  echo "idle-to-full standard-cell power ratio"
  echo "netlist $netlist"
  echo "database $odb"
  echo "parasitics ${spef:-none, estimated from the placement}"
  [ -f "$out/windows.txt" ] && awk '{ printf "%s %s ns\n", $1, $2 }' "$out/windows.txt"
  echo "limit $limit% at each corner, compared unrounded"
  echo
  printf '%s' "$verdicts"
  echo
  echo "power by group in mW"
  awk '
    $1 == "group" {
      if (!($2 in cells)) { order[++count] = $2; cells[$2] = $3 }
      power[$2, FILENAME] = $4
      files[FILENAME] = 1
    }
    END {
      printf "%-20s %7s %10s %10s %10s %10s\n", "group", "cells", "TT idle", "TT full", "SS idle", "SS full"
      for (n = 1; n <= count; n++) {
        name = order[n]
        printf "%-20s %7d", name, cells[name]
        for (column = 1; column <= 4; column++) printf " %10.4f", power[name, ARGV[column]]
        printf "\n"
      }
    }' "$out/idle_TT.log" "$out/full_TT.log" "$out/idle_SS.log" "$out/full_SS.log"
  echo
  echo "leakage by class and threshold flavour in mW"
  awk '
    $1 == "leakage_class" {
      key = $2 " " $3
      if (!(key in cells)) { order[++count] = key; cells[key] = $4 }
      power[key, FILENAME] = $5
    }
    END {
      printf "%-20s %7s %10s %10s %10s %10s\n", "class", "cells", "TT idle", "TT full", "SS idle", "SS full"
      for (n = 1; n <= count; n++) {
        key = order[n]
        printf "%-20s %7d", key, cells[key]
        for (column = 1; column <= 4; column++) printf " %10.4f", power[key, ARGV[column]]
        printf "\n"
      }
    }' "$out/idle_TT.log" "$out/full_TT.log" "$out/idle_SS.log" "$out/full_SS.log"
  echo
  echo "A clock tree holds its gate, tap buffer or mux and every buffer and inverter"
  echo "below it, with the switching power of the nets that they drive. The control"
  echo "tree also holds the control group's local gates and their subtrees, and the"
  echo "obs_clk tree the storage gate and the feedback port gate with theirs. The"
  echo "clock pins' own power belongs to the registers. The groups overlap: leakage"
  echo "is part of every other row, and the feedback crossing's storage gate is also"
  echo "in the crossing. The port registers are the first registers behind the"
  echo "ref_, fb_ and ring_in_ inputs and ahead of the coef_ and ring_out_ outputs."
  echo "In the leakage table, clock cells are the members of the clock trees,"
  echo "registers are flops and latches outside them, and logic is every other cell."
} > "$report"
sed -n '/^power by group/,/^A clock tree/p' "$report" | sed '$d'
echo "report in $report"

if [ $status -ne 0 ]; then
  echo "POWER RATIO FAIL"
  exit 1
fi
echo "POWER RATIO PASS"
