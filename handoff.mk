# hand-off set for the top level, from the routed database of BUILD
# (6_final.odb, .gds, .spef and .v), without running any layout stage again

HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
POWER_REPORT ?= $(BUILD)/power/power_ratio.txt
HANDOFF_THREADS ?= 2
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ARRIVAL_HELPER = /opt/signoff/sdc.tcl
ROUTED = $(BUILD)/6_final.odb $(BUILD)/6_final.spef
# the outline that the floorplan stage wrote; an ECO build names its release's
OUTLINE ?= $(BUILD)/floorplan_size.txt

export HANDOFF HANDOFF_WORK POWER_REPORT

.PHONY: handoff handoff-lib-ss handoff-lib-ff handoff-sdc-func handoff-sdc-shift handoff-gds \
  handoff-lef-check handoff-lef-check-fails handoff-sdc-check handoff-sdc-check-func handoff-sdc-check-shift \
  handoff-sdc-check-fails handoff-clock-SS handoff-clock-FF handoff-readback handoff-report handoff-report-fails

handoff: handoff-readback handoff-report
	@ls -l $(HANDOFF)

# views
# the slow session also writes the abstract and copies the netlist and the parasitics
handoff-lib-ss:
	$(call stage,handoff_lib_ss,$(ROUTED) $(BUILD)/6_final.v flow/common.tcl flow/views.tcl flow/abstract.tcl constraints/func.sdc $(ARRIVAL_HELPER),$(HANDOFF),$(HANDOFF)/dpd_observer_ss.lib,THREADS=$(HANDOFF_THREADS) VIEW_CORNER=slow VIEW_DIR=$(HANDOFF) $(OPENROAD) flow/views.tcl)

handoff-lib-ff:
	$(call stage,handoff_lib_ff,$(ROUTED) flow/common.tcl flow/views.tcl constraints/func.sdc $(ARRIVAL_HELPER),$(HANDOFF),$(HANDOFF)/dpd_observer_ff.lib,THREADS=$(HANDOFF_THREADS) VIEW_CORNER=fast VIEW_DIR=$(HANDOFF) $(OPENROAD) flow/views.tcl)

handoff-sdc-func:
	$(call stage,handoff_sdc_func,$(ROUTED) flow/common.tcl flow/sdc_view.tcl constraints/func.sdc $(ARRIVAL_HELPER),$(HANDOFF),$(HANDOFF)/dpd_observer_func.sdc,THREADS=$(HANDOFF_THREADS) VIEW_MODE=func VIEW_DIR=$(HANDOFF) $(OPENROAD) flow/sdc_view.tcl)

handoff-sdc-shift:
	$(call stage,handoff_sdc_shift,$(ROUTED) flow/common.tcl flow/sdc_view.tcl constraints/shift.sdc $(ARRIVAL_HELPER),$(HANDOFF),$(HANDOFF)/dpd_observer_shift.sdc,THREADS=$(HANDOFF_THREADS) VIEW_MODE=shift VIEW_DIR=$(HANDOFF) $(OPENROAD) flow/sdc_view.tcl)

handoff-gds:
	@mkdir -p $(HANDOFF)
	$(call stage,handoff_gds,$(BUILD)/6_final.gds,$(HANDOFF),$(HANDOFF)/dpd_observer.gds,cp $(BUILD)/6_final.gds $(HANDOFF)/dpd_observer.gds)

# abstract check
handoff-lef-check: handoff-lib-ss
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE must name the Python that has the klayout module"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	$(PYTHON_EXE) scripts/handoff_lef_check.py --lef $(HANDOFF)/dpd_observer.lef --tech $(TECH_LEF) \
	  --floorplan $(OUTLINE) --netlist $(HANDOFF)/dpd_observer.v | tee $(HANDOFF_WORK)/lef_check.txt

# the check must fail on a copy with an obstruction in the notch
handoff-lef-check-fails: handoff-lib-ss
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE must name the Python that has the klayout module"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	@read -r width height < <(awk '$$1 == "width_um" { w = $$2 } $$1 == "height_um" { h = $$2 } END { print w, h }' $(OUTLINE)); \
	awk -v box="$$(awk -v w=$$width -v h=$$height 'BEGIN { printf "%.3f %.3f %.3f %.3f", w - 3, h - 3, w - 1, h - 1 }')" \
	  '{ print } /^    LAYER M3 ;$$/ && !done { print "      RECT " box " ;"; done = 1 }' \
	  $(HANDOFF)/dpd_observer.lef > $(HANDOFF_WORK)/broken.lef
	@if $(PYTHON_EXE) scripts/handoff_lef_check.py --lef $(HANDOFF_WORK)/broken.lef --tech $(TECH_LEF) \
	    --floorplan $(OUTLINE) --netlist $(HANDOFF)/dpd_observer.v > $(HANDOFF_WORK)/lef_check_broken.txt; then \
	  echo "LEF check passed an obstruction in the notch"; exit 1; \
	fi
	@grep -E '^FAIL' $(HANDOFF_WORK)/lef_check_broken.txt
	@grep -q '^FAIL notch_clear' $(HANDOFF_WORK)/lef_check_broken.txt || { echo "LEF check failed the broken copy for another reason"; exit 1; }
	@echo "LEF check fails an obstruction in the notch as it must"

# constraints check
# each mode's SDC alone in fresh sta sessions, against the session that wrote it
handoff-sdc-check: handoff-sdc-check-func handoff-sdc-check-shift

handoff-sdc-check-func handoff-sdc-check-shift: handoff-sdc-check-%: handoff-sdc-% handoff-lib-ss
	$(call stage,handoff_sdc_check_$*,$(HANDOFF)/dpd_observer_$*.sdc $(HANDOFF)/dpd_observer.v $(HANDOFF)/dpd_observer.spef $(BUILD)/logs/handoff_sdc_$*.log scripts/handoff_sdc_check.tcl scripts/handoff_sdc_compare.sh,,$(HANDOFF_WORK)/sdc_check_$*.txt,MODE=$* SDC=$(HANDOFF)/dpd_observer_$*.sdc NETLIST=$(HANDOFF)/dpd_observer.v SPEF=$(HANDOFF)/dpd_observer.spef FLOW_LOG=$(BUILD)/logs/handoff_sdc_$*.log RESULT=$(HANDOFF_WORK)/sdc_check_$*.txt bash scripts/handoff_sdc_compare.sh)
	@grep -E '^(PASS|FAIL|SDC CHECK)' $(HANDOFF_WORK)/sdc_check_$*.txt

# the check must fail a func SDC whose core_clk setup uncertainty is 10 ps larger
handoff-sdc-check-fails: handoff-sdc-func handoff-lib-ss
	@mkdir -p $(HANDOFF_WORK)
	@sed -E 's/^set_clock_uncertainty -setup 30\.0+ core_clk$$/set_clock_uncertainty -setup 40.0000 core_clk/' \
	  $(HANDOFF)/dpd_observer_func.sdc > $(HANDOFF_WORK)/broken_func.sdc
	@[ "$$(diff $(HANDOFF)/dpd_observer_func.sdc $(HANDOFF_WORK)/broken_func.sdc | grep -c '^>')" = 1 ] || \
	  { echo "no core_clk setup uncertainty of 30 ps to change"; exit 1; }
	@if MODE=func SDC=$(HANDOFF_WORK)/broken_func.sdc NETLIST=$(HANDOFF)/dpd_observer.v SPEF=$(HANDOFF)/dpd_observer.spef \
	    FLOW_LOG=$(BUILD)/logs/handoff_sdc_func.log RESULT=$(HANDOFF_WORK)/sdc_check_broken.txt \
	    bash scripts/handoff_sdc_compare.sh > /dev/null; then \
	  echo "SDC check passed a changed uncertainty"; exit 1; \
	fi
	@grep -E '^FAIL' $(HANDOFF_WORK)/sdc_check_broken.txt
	@grep -q '^FAIL func SS setup' $(HANDOFF_WORK)/sdc_check_broken.txt || { echo "SDC check failed the changed SDC for another reason"; exit 1; }
	@echo "SDC check fails a changed uncertainty as it must"

# read-back of every view, with the timing model's port arcs against the routed timing
handoff-readback: handoff-lib-ss handoff-lib-ff handoff-gds handoff-lef-check handoff-sdc-check
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE must name the Python that has the klayout module"; exit 1; }
	$(call stage,handoff_readback,$(addprefix $(HANDOFF)/dpd_observer,.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc) $(HANDOFF_WORK)/lef_check.txt $(HANDOFF_WORK)/sdc_check_func.txt $(HANDOFF_WORK)/sdc_check_shift.txt $(OUTLINE) scripts/handoff_readback.sh scripts/handoff_readback.tcl scripts/handoff_gds.py,,$(HANDOFF)/readback.txt,HANDOFF=$(HANDOFF) WORK=$(HANDOFF_WORK) FLOORPLAN=$(OUTLINE) bash scripts/handoff_readback.sh)
	@cat $(HANDOFF)/readback.txt

# clock and power report
handoff-clock-SS handoff-clock-FF: handoff-clock-%:
	$(call stage,handoff_clock_$*,$(ROUTED) scripts/clock_report.tcl scripts/handoff_report.sh constraints/func.sdc $(ARRIVAL_HELPER),,$(HANDOFF_WORK)/clock_report_$*.txt,BUILD=$(BUILD) WORK=$(HANDOFF_WORK) bash scripts/handoff_report.sh clock $*)

handoff-report: handoff-clock-SS handoff-clock-FF
	@mkdir -p $(HANDOFF)
	bash scripts/handoff_power_check.sh $(BUILD) $(POWER_REPORT)
	BUILD=$(BUILD) WORK=$(HANDOFF_WORK) bash scripts/handoff_report.sh assemble

# the power check must refuse a power report of another build's database
handoff-report-fails:
	@mkdir -p $(HANDOFF_WORK)
	@sed -E 's|^database .*$$|database build/other/6_final.odb|' $(POWER_REPORT) > $(HANDOFF_WORK)/power_other.txt
	@if bash scripts/handoff_power_check.sh $(BUILD) $(HANDOFF_WORK)/power_other.txt > $(HANDOFF_WORK)/power_check_fails.log; then \
	  echo "hand-off power check took another build's power report"; exit 1; \
	fi
	@grep -q 'is of database build/other/6_final.odb' $(HANDOFF_WORK)/power_check_fails.log || \
	  { cat $(HANDOFF_WORK)/power_check_fails.log; echo "hand-off power check failed for another reason"; exit 1; }
	@cat $(HANDOFF_WORK)/power_check_fails.log
	@echo "hand-off power check refuses another build's power report as it must"
