SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD ?= build/flow
# every stage runs at a fixed thread count, since the placer and the repairs
# give the same result again only at the same count
override THREADS := 8
TREE_SETUP_MARGIN ?= 20
MULTIPLIER_COUNT ?= 2
# ABC's delay target in ps (see flow/synth.tcl)
MAPPING_TARGET ?= 580
# 1: each unit of the plan gets an ABC run of its own (see flow/synth.tcl)
SYNTH_PARTITIONS ?= 1
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CONFIG ?= signoff/dpd_observer.toml

export BUILD THREADS TREE_SETUP_MARGIN MULTIPLIER_COUNT MAPPING_TARGET SYNTH_PARTITIONS RTL_FILES FLOW_HOME
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -q -l

.PHONY: synth floorplan global scan place cts corner-timing recover hold-eco hold-eco-check hold-eco-check-fails global-route route eco final gds views check-floorplan check-floorplan-fails early ci-flow clean-flow

# a stage runs again only when the content of its inputs or its settings change.
# $(1) stage, $(2) input files, $(3) settings, $(4) output, $(5) command
define stage
	@mkdir -p $(BUILD)/logs
	@digest=$$( { sha256sum $(2); echo '$(3)'; } | sha256sum | cut -c1-64 ); \
	stamp=$(BUILD)/$(1).sha256; \
	if [ -f $(4) ] && [ -f $$stamp ] && [ "$$digest" = "$$(cat $$stamp)" ]; then \
	  echo "$(1): inputs unchanged, $(4) kept"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
	  if ! $(5) > $(BUILD)/logs/$(1).log 2>&1; then tail -n 30 $(BUILD)/logs/$(1).log; exit 1; fi; \
	  if grep -E '\[WARNING STA-[0-9]+\].*not found' $(BUILD)/logs/$(1).log; then \
	    echo "$(1): a constraint matches nothing"; exit 1; \
	  fi; \
	  echo "$$digest" > $$stamp; \
	fi
endef

synth:
	$(call stage,synth,$(RTL_FILES) flow/synth.tcl,$(MULTIPLIER_COUNT) $(MAPPING_TARGET) $(SYNTH_PARTITIONS),$(BUILD)/1_synth.v,$(YOSYS) $(BUILD)/logs/synth.yosys.log -c flow/synth.tcl)
	@grep -E 'cells$$|Chip area' $(BUILD)/synth_stats.txt

floorplan: synth
	$(call stage,floorplan,$(BUILD)/1_synth.v flow/common.tcl flow/floorplan.tcl,,$(BUILD)/2_1_floorplan.odb,$(OPENROAD) flow/floorplan.tcl)
	$(call stage,pdn,$(BUILD)/2_1_floorplan.odb flow/common.tcl flow/pdn.tcl,,$(BUILD)/2_2_pdn.odb,$(OPENROAD) flow/pdn.tcl)
	@cat $(BUILD)/floorplan_size.txt

global: floorplan
	$(call stage,global,$(BUILD)/2_2_pdn.odb flow/common.tcl flow/global_place.tcl constraints/func.sdc,,$(BUILD)/3_1_global.odb,$(OPENROAD) flow/global_place.tcl)

scan: global
	$(call stage,scan,$(BUILD)/3_1_global.odb flow/common.tcl flow/scan.tcl constraints/func.sdc,,$(BUILD)/3_2_scan.odb,$(OPENROAD) flow/scan.tcl)
	@grep -E '^(domain|lockup)' $(BUILD)/logs/scan.log

place: scan
	$(call stage,place,$(BUILD)/3_2_scan.odb flow/common.tcl flow/place.tcl constraints/func.sdc,,$(BUILD)/3_place.odb,$(OPENROAD) flow/place.tcl)
	@head -n 4 $(BUILD)/3_place_timing.txt

cts: place
	$(call stage,cts,$(BUILD)/3_place.odb flow/common.tcl flow/cts.tcl constraints/func.sdc,,$(BUILD)/4_cts.odb,$(OPENROAD) flow/cts.tcl)
	@head -n 7 $(BUILD)/4_cts_timing.txt
	$(call stage,tree_setup,$(BUILD)/4_cts.odb flow/common.tcl flow/tree_setup.tcl constraints/func.sdc,$(TREE_SETUP_MARGIN),$(BUILD)/4_cts_setup.odb,$(OPENROAD) flow/tree_setup.tcl)
	@head -n 3 $(BUILD)/4_cts_setup.txt
	$(call stage,shift_hold,$(BUILD)/4_cts_setup.odb flow/common.tcl flow/shift_hold.tcl constraints/shift.sdc,,$(BUILD)/4_2_shift_hold.odb,$(OPENROAD) flow/shift_hold.tcl)
	@head -n 3 $(BUILD)/4_2_shift_hold.txt

global-route: cts
	$(call stage,global_route,$(BUILD)/4_2_shift_hold.odb flow/common.tcl flow/global_route.tcl constraints/func.sdc,,$(BUILD)/5_1_global_route.odb,$(OPENROAD) flow/global_route.tcl)
	@head -n 6 $(BUILD)/5_1_global_route_timing.txt

route: global-route
	$(call stage,detail_route,$(BUILD)/5_1_global_route.odb flow/common.tcl flow/detail_route.tcl,,$(BUILD)/5_2_route.odb,$(OPENROAD) flow/detail_route.tcl)

# timing ECO on the routed database: the cells of the failing paths swapped
# to SLVT on extracted parasitics, with every wire kept (see doc/flow.rst)
ECO_SCRIPT ?= flow/eco.tcl
ECO_SCRIPTS ?= flow/eco.tcl

eco: route
	$(call stage,eco,$(BUILD)/5_2_route.odb flow/common.tcl $(ECO_SCRIPTS) constraints/func.sdc,,$(BUILD)/5_3_eco_swaps.txt,$(OPENROAD) $(ECO_SCRIPT))
	@grep -E '^(before|after|cells)' $(BUILD)/5_3_eco.txt
	$(call stage,eco_apply,$(BUILD)/5_2_route.odb $(BUILD)/5_3_eco_swaps.txt flow/common.tcl flow/eco_apply.tcl,,$(BUILD)/5_3_eco.odb,$(OPENROAD) flow/eco_apply.tcl)
	@grep -E '^swaps applied' $(BUILD)/5_3_eco.txt

# leakage recovery: cells with setup slack to spare go back to a higher
# threshold voltage, with every wire kept (see doc/flow.rst)
RECOVER_MARGIN_PS ?= 25

recover: eco
	$(call stage,recover_setup,$(BUILD)/5_3_eco.odb flow/recover.tcl constraints/func.sdc,$(RECOVER_MARGIN_PS),$(BUILD)/5_4_recover_selected.txt,RECOVER_STEP=setup RECOVER_MARGIN_PS=$(RECOVER_MARGIN_PS) $(OPENROAD) flow/recover.tcl)
	$(call stage,recover_hold,$(BUILD)/5_3_eco.odb $(BUILD)/5_4_recover.spef $(BUILD)/5_4_recover_selected.txt flow/recover.tcl constraints/func.sdc,,$(BUILD)/5_4_recover_hold.txt,RECOVER_STEP=hold $(OPENROAD) flow/recover.tcl)
	$(call stage,recover_slew,$(BUILD)/5_3_eco.odb $(BUILD)/5_4_recover.spef $(BUILD)/5_4_recover_hold.txt flow/recover.tcl constraints/func.sdc,,$(BUILD)/5_4_recover_swaps.txt,RECOVER_STEP=slew $(OPENROAD) flow/recover.tcl)
	$(call stage,recover_check,$(BUILD)/5_3_eco.odb $(BUILD)/5_4_recover.spef $(BUILD)/5_4_recover_swaps.txt flow/recover.tcl constraints/func.sdc,$(RECOVER_MARGIN_PS),$(BUILD)/5_4_recover.txt,RECOVER_STEP=check RECOVER_MARGIN_PS=$(RECOVER_MARGIN_PS) $(OPENROAD) flow/recover.tcl)
	$(call stage,recover_leakage,$(BUILD)/5_3_eco.odb $(BUILD)/5_4_recover_swaps.txt flow/recover.tcl,,$(BUILD)/5_4_recover.txt,RECOVER_STEP=leakage $(OPENROAD) flow/recover.tcl)
	$(call stage,recover_apply,$(BUILD)/5_3_eco.odb $(BUILD)/5_4_recover_swaps.txt flow/common.tcl flow/recover_apply.tcl,,$(BUILD)/5_4_recover.odb,$(OPENROAD) flow/recover_apply.tcl)
	@grep -E '^(SS|FF|TT|swaps)' $(BUILD)/5_4_recover.txt

# hold ECO: the register that launches a path still under the hold floor at
# FF goes to its next slower flavour, with every wire kept; every mode and
# corner is timed with the swaps before they are applied (see doc/flow.rst)
HOLD_ECO_SCRIPT ?= flow/hold_eco.tcl
HOLD_ECO_SCRIPTS ?= flow/hold_eco.tcl
HOLD_ECO_INPUTS = $(BUILD)/5_4_recover.odb $(BUILD)/5_4_recover.spef flow/common.tcl $(HOLD_ECO_SCRIPTS)

hold-eco: recover
	$(call stage,hold_eco_func,$(HOLD_ECO_INPUTS) constraints/func.sdc,,$(BUILD)/5_5_hold_eco_func.txt,HOLD_ECO_STEP=choose HOLD_ECO_MODE=func $(OPENROAD) $(HOLD_ECO_SCRIPT))
	$(call stage,hold_eco_shift,$(HOLD_ECO_INPUTS) $(BUILD)/5_5_hold_eco_func.txt constraints/shift.sdc,,$(BUILD)/5_5_hold_eco_shift.txt,HOLD_ECO_STEP=choose HOLD_ECO_MODE=shift HOLD_ECO_APPLIED=$(BUILD)/5_5_hold_eco_func.txt $(OPENROAD) $(HOLD_ECO_SCRIPT))
	@for mode in func shift; do for corner in slow fast; do \
	  $(MAKE) --no-print-directory hold-eco-check HOLD_ECO_MODE=$$mode HOLD_ECO_CORNER=$$corner; \
	done; done
	$(call stage,hold_eco_apply,$(BUILD)/5_4_recover.odb $(BUILD)/5_5_hold_eco_func.txt $(BUILD)/5_5_hold_eco_shift.txt flow/common.tcl flow/hold_eco_apply.tcl,,$(BUILD)/5_5_hold_eco.odb,$(OPENROAD) flow/hold_eco_apply.tcl)
	@grep -hE '^(choose|check .*PASS|swaps applied)' $(BUILD)/5_5_hold_eco_choose_*.txt $(BUILD)/5_5_hold_eco_check_*.txt $(BUILD)/5_5_hold_eco.txt

# one mode at one corner with every chosen swap, in a session of its own
hold-eco-check:
	$(call stage,hold_eco_check_$(HOLD_ECO_MODE)_$(HOLD_ECO_CORNER),$(HOLD_ECO_INPUTS) $(BUILD)/5_5_hold_eco_func.txt $(BUILD)/5_5_hold_eco_shift.txt constraints/$(HOLD_ECO_MODE).sdc,,$(BUILD)/5_5_hold_eco_check_$(HOLD_ECO_MODE)_$(HOLD_ECO_CORNER).txt,HOLD_ECO_STEP=check HOLD_ECO_MODE=$(HOLD_ECO_MODE) HOLD_ECO_CORNER=$(HOLD_ECO_CORNER) HOLD_ECO_APPLIED="$(BUILD)/5_5_hold_eco_func.txt $(BUILD)/5_5_hold_eco_shift.txt" $(OPENROAD) $(HOLD_ECO_SCRIPT))

# the check must fail a swap list that also moves the register launching the
# worst function-mode setup path at SS to its next slower flavour
hold-eco-check-fails:
	@mkdir -p $(BUILD)/hold_eco_fails $(BUILD)/logs
	@read -r name master < <(awk '/^worst setup path launched by / { print $$6, $$7 }' $(BUILD)/5_5_hold_eco_check_func_slow.txt); \
	slower=$$(echo "$$master" | sed -E 's/_ASAP7_75t_L$$/_ASAP7_75t_R/; s/_ASAP7_75t_SL$$/_ASAP7_75t_L/'); \
	if [ -z "$$name" ] || [ "$$slower" = "$$master" ]; then echo "no register with a slower flavour launches the worst setup path"; exit 1; fi; \
	cat $(BUILD)/5_5_hold_eco_func.txt $(BUILD)/5_5_hold_eco_shift.txt > $(BUILD)/hold_eco_fails/swaps.txt; \
	echo "$$name $$master $$slower" >> $(BUILD)/hold_eco_fails/swaps.txt
	@if HOLD_ECO_STEP=check HOLD_ECO_MODE=func HOLD_ECO_CORNER=slow HOLD_ECO_APPLIED=$(BUILD)/hold_eco_fails/swaps.txt \
	    HOLD_ECO_REPORT=$(BUILD)/hold_eco_fails/check.txt $(OPENROAD) flow/hold_eco.tcl > $(BUILD)/logs/hold_eco_fails.log 2>&1; then \
	  echo "hold ECO check passed a swap that slows the worst setup path"; exit 1; \
	fi
	@grep -E '^FAIL check func slow setup' $(BUILD)/hold_eco_fails/check.txt
	@echo "hold ECO check fails a swap that slows the worst setup path as it must"

final: hold-eco
	$(call stage,final,$(BUILD)/5_5_hold_eco.odb flow/common.tcl flow/final.tcl constraints/func.sdc,,$(BUILD)/6_final.odb,$(OPENROAD) flow/final.tcl)
	@head -n 6 $(BUILD)/6_final_timing.txt
	@for mode in func shift; do for corner in slow fast; do \
	  $(MAKE) --no-print-directory corner-timing TIMING_MODE=$$mode TIMING_CORNER=$$corner; \
	done; done

# timing of one mode at one corner in a session of its own, as sign-off times it
corner-timing:
	$(call stage,timing_$(TIMING_MODE)_$(TIMING_CORNER),$(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/common.tcl flow/corner_timing.tcl constraints/$(TIMING_MODE).sdc,,$(BUILD)/6_timing_$(TIMING_MODE)_$(TIMING_CORNER).txt,TIMING_MODE=$(TIMING_MODE) TIMING_CORNER=$(TIMING_CORNER) $(OPENROAD) flow/corner_timing.tcl)
	@head -n 6 $(BUILD)/6_timing_$(TIMING_MODE)_$(TIMING_CORNER).txt

gds: final
	$(call stage,gds,$(BUILD)/6_final.def flow/gds.sh,,$(BUILD)/6_final.gds,bash flow/gds.sh)

# hand-off views: Liberty at each corner in a session of its own, the LEF
# abstract, netlist, parasitics and the constraints of both modes
views: final gds
	$(call stage,views_slow,$(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/common.tcl flow/views.tcl flow/abstract.tcl constraints/func.sdc,,$(BUILD)/views/dpd_observer_ss.lib,VIEW_CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call stage,views_fast,$(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/common.tcl flow/views.tcl constraints/func.sdc,,$(BUILD)/views/dpd_observer_ff.lib,VIEW_CORNER=fast $(OPENROAD) flow/views.tcl)
	$(call stage,sdc_func,$(BUILD)/6_final.odb flow/common.tcl flow/sdc_view.tcl constraints/func.sdc,,$(BUILD)/views/dpd_observer_func.sdc,VIEW_MODE=func $(OPENROAD) flow/sdc_view.tcl)
	$(call stage,sdc_shift,$(BUILD)/6_final.odb flow/common.tcl flow/sdc_view.tcl constraints/shift.sdc,,$(BUILD)/views/dpd_observer_shift.sdc,VIEW_MODE=shift $(OPENROAD) flow/sdc_view.tcl)
	cp $(BUILD)/6_final.gds $(BUILD)/views/dpd_observer.gds
	@ls -l $(BUILD)/views

# CI checks the stitched global placement, and CHECK_ODB=$(BUILD)/3_place.odb
# checks the placed design
CHECK_ODB ?= $(BUILD)/3_2_scan.odb

check-floorplan: scan
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log | grep -E '^(PASS|FAIL)'

# the check must fail on a copy with a rotated macro, a cell in the notch, a
# routing layer above M7, a cut chain and a chain that ends on a synchroniser
check-floorplan-fails: scan
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) tests/cases/floorplan_broken.tcl > $(BUILD)/logs/floorplan_broken.log 2>&1
	@if CHECK_ODB=$(BUILD)/broken_place.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_broken.log 2>&1; then \
	  echo "check_floorplan passed a broken floorplan"; exit 1; \
	fi
	@grep -E '^FAIL' $(BUILD)/logs/check_floorplan_broken.log
	@echo "check_floorplan fails the broken floorplan as it must"

early: scan
	signoff run $(SIGNOFF_CONFIG) --early $(CHECK_ODB) --out $(BUILD)/early

ci-flow: check-floorplan check-floorplan-fails early

clean-flow:
	rm -rf $(BUILD)

# testbench and sign-off targets
include verification.mk
include handoff.mk
include eco.mk
include lp.mk
include v3.mk
include v4.mk
