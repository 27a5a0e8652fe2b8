#!/bin/bash
# every hand-off view read once by the tool that would use it: HANDOFF, WORK and
# FLOORPLAN in the environment, with the LEF and SDC checks' results in WORK
set -u -o pipefail
cd "$(dirname "$0")/.."

top=dpd_observer
handoff=$HANDOFF
work=$WORK
report=$handoff/readback.txt
tolerance_ps=1.0
mkdir -p "$work"

fail() {
  echo "READBACK FAIL: $*"
  exit 1
}

for view in $top.gds $top.lef ${top}_ss.lib ${top}_ff.lib $top.v $top.spef ${top}_func.sdc ${top}_shift.sdc; do
  [ -f "$handoff/$view" ] || fail "no view $handoff/$view"
done
for result in lef_check.txt sdc_check_func.txt sdc_check_shift.txt; do
  [ -f "$work/$result" ] || fail "no result $work/$result"
done

# OpenROAD sessions
# the model and the routed netlist cannot share one, since the macro and the
# netlist's module have the same name
run() {
  local side=$1 corner=$2
  HANDOFF=$handoff WORK=$work SIDE=$side CORNER=$corner FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    timeout "${READBACK_TIMEOUT:-1800}" openroad -no_init -no_splash -threads 1 -exit scripts/handoff_readback.tcl \
    > "$work/readback_${side}_$corner.log" 2>&1
}
for corner in SS FF; do
  run model "$corner" & model=$!
  run routed "$corner" & routed=$!
  wait $model || { tail -n 5 "$work/readback_model_$corner.log"; fail "model session at $corner failed"; }
  wait $routed || { tail -n 5 "$work/readback_routed_$corner.log"; fail "routed session at $corner failed"; }
done
read -r width height < <(awk '$1 == "width_um" { w = $2 } $1 == "height_um" { h = $2 } END { print w, h }' "$FLOORPLAN")
[[ "${width:-}" =~ ^[0-9.]+$ && "${height:-}" =~ ^[0-9.]+$ ]] || fail "no die size in $FLOORPLAN"
"${PYTHON_EXE:?PYTHON_EXE names the Python that has the klayout module}" scripts/handoff_gds.py \
  "$handoff/$top.gds" "$top" "$width" "$height" > "$work/readback_gds.log" 2>&1 ||
  { cat "$work/readback_gds.log"; fail "GDS read-back failed"; }

# arcs
# the model carries nominal delays, so it must equal the routed timing without
# derates. Its clock-to-output arc is the latest path alone, which the top's
# hold checks then also use: the earliest is reported beside it, not compared.
cat "$work"/readback_*_SS.log "$work"/readback_*_FF.log | awk '$1 == "arc"' > "$work/arcs.txt"
[ "$(awk '$2 == "model"' "$work/arcs.txt" | wc -l)" -eq 44 ] || fail "not every arc measured on the model, see $work/arcs.txt"
[ "$(awk '$2 == "routed"' "$work/arcs.txt" | wc -l)" -eq 44 ] || fail "not every arc measured on the netlist"
[ "$(awk '$2 == "routed_ocv"' "$work/arcs.txt" | wc -l)" -eq 44 ] || fail "not every arc measured with derates"
awk -v t="$tolerance_ps" '
  { value[$2, $3, $4, $6] = $7; clock[$4] = $5; if (!(($3, $4, $6) in seen)) { seen[$3, $4, $6] = 1; order[++count] = $3 SUBSEP $4 SUBSEP $6 } }
  END {
    printf "%-6s %-16s %-9s %-20s %9s %9s %9s %9s\n", "corner", "port", "clock", "arc", "model", "routed", "with OCV", "verdict"
    for (n = 1; n <= count; n++) {
      split(order[n], key, SUBSEP)
      model = value["model", key[1], key[2], key[3]]
      routed = value["routed", key[1], key[2], key[3]]
      ocv = value["routed_ocv", key[1], key[2], key[3]]
      difference = model - routed
      if (key[3] == "clock_to_output_min") verdict = "not modelled"
      else if (difference > t || difference < -t) { verdict = "FAIL"; failures++ }
      else verdict = "PASS"
      printf "%-6s %-16s %-9s %-20s %9.2f %9.2f %9.2f %9s\n", key[1], key[2], clock[key[2]], key[3], model, routed, ocv, verdict
    }
    exit (failures > 0)
  }' "$work/arcs.txt" > "$work/arc_comparison.txt"
arcs_status=$?

# report
{
  echo "hand-off views read back, from $handoff"
  echo
  echo "abstract, OpenROAD (read_lef after the kit's technology LEF)"
  grep -h '^readback lef' "$work/readback_model_SS.log" | sed 's/^readback lef /  /'
  echo "abstract, own check against the floorplan and the netlist (scripts/handoff_lef_check.py)"
  grep -E '^(PASS|FAIL|LEF CHECK)' "$work/lef_check.txt" | sed 's/^/  /'
  echo
  echo "timing models, OpenROAD (read_liberty, one corner a session, instantiated in a wrapper of every port)"
  grep -h '^readback liberty' "$work/readback_model_SS.log" "$work/readback_model_FF.log" | sed 's/^readback liberty /  /'
  echo "  port arcs of the model against the routed netlist with its parasitics, in ps, at most $tolerance_ps ps apart"
  sed 's/^/  /' "$work/arc_comparison.txt"
  echo
  echo "netlist and parasitics, OpenROAD (read_verilog after the kit's LEF, read_spef)"
  grep -h -E '^readback (netlist|spef)' "$work/readback_routed_SS.log" | sed -E 's/^readback (netlist|spef) /  /'
  echo
  echo "constraints, fresh sta sessions with the hand-off netlist, parasitics and the kit's Liberty alone"
  grep -h -E '^(PASS|FAIL|SDC CHECK)' "$work/sdc_check_func.txt" "$work/sdc_check_shift.txt" | sed 's/^/  /'
  echo
  echo "layout, KLayout ($PYTHON_EXE)"
  sed -E 's/^readback gds /  /' "$work/readback_gds.log"
  echo
  echo "not read or not checked here"
  grep -h 'not read:' "$work/readback_model_SS.log" "$work/readback_gds.log" | sed -E 's/^readback [a-z]+ not read: /  /'
  echo "  the timing models hold no power or leakage data, since write_timing_model writes none"
  echo "  the timing models are of the func mode only; shift-mode timing at the top needs the netlist, parasitics and shift SDC"
  echo "  the abstract carries no antenna data, since the kit has no antenna rules"
  echo "  the GDS is not checked for DRC or LVS here; that is the sign-off run's"
} > "$report"

grep -q '^LEF CHECK PASS' "$work/lef_check.txt" || fail "the LEF check did not pass"
grep -q '^SDC CHECK PASS' "$work/sdc_check_func.txt" && grep -q '^SDC CHECK PASS' "$work/sdc_check_shift.txt" ||
  fail "the SDC check did not pass"
[ $arcs_status -eq 0 ] || { cat "$work/arc_comparison.txt"; fail "the model differs from the routed timing by more than $tolerance_ps ps"; }
echo "READBACK PASS, report in $report"
