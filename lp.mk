# release 1.2: version 2 built again from synthesis for leakage, in its own
# folder. the release stages and their scripts are called unchanged with
# BUILD=$(LP_BUILD), and synthesis is release 1.2's own, so make is told with
# -o synth never to run the release's synthesis there

LP_BUILD ?= build/lp
LP_SOURCE = $(LP_BUILD)/source
LP_TREE = $(LP_BUILD)/tree
LP_PATCHES = $(sort $(wildcard lp/*.patch))
LP_CONFIG ?= signoff/dpd_observer_v2_lp.toml
LP_SIGNOFF_ARGS ?=
# ABC maps against these flavours alone. Release 1.2 keeps the release's
# mapping (all three); attempt 2 (run 17) mapped with "L R" only, so that SLVT
# came only from the repairs, and is rebuilt with LP_MAPPING_FLAVOURS="L R"
LP_MAPPING_FLAVOURS ?= L R SL
LP_MAPPING_TARGET ?= 580
LP_RECOVER_MARGIN_PS ?= 5
LP_STAGES = $(MAKE) --no-print-directory -o synth BUILD=$(LP_BUILD) RECOVER_MARGIN_PS=$(LP_RECOVER_MARGIN_PS)

export LP_MAPPING_FLAVOURS

.PHONY: lp-source lp-synth lp-place lp-tree lp-global-route lp-route lp-recover lp-final lp-gds lp

# version 2's patched copy, and release 1.2's own patches on top of it
lp-source: v2-source
	@mkdir -p $(LP_BUILD)
	@digest=$$( { cat $(ECO_BUILD)/source.sha256; sha256sum $(LP_PATCHES) /dev/null; } | sha256sum | cut -c1-64 ); \
	stamp=$(LP_BUILD)/source.sha256; \
	if [ -d $(LP_SOURCE) ] && [ -f $$stamp ] && [ "$$digest" = "$$(cat $$stamp)" ]; then \
	  echo "lp-source: inputs unchanged, $(LP_SOURCE) kept"; \
	else \
	  rm -rf $(LP_SOURCE) $(LP_TREE) $$stamp; \
	  mkdir -p $(LP_TREE); \
	  cp -r $(ECO_SOURCE) $(LP_SOURCE); \
	  for patch in $(LP_PATCHES); do \
	    patch -d $(LP_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	  done; \
	  cp $(LP_SOURCE)/design.json $(LP_TREE)/design.json; \
	  for folder in rtl tb model; do ln -s ../source/$$folder $(LP_TREE)/$$folder; done; \
	  echo "$$digest" > $$stamp; \
	  echo "lp-source: $(LP_SOURCE) from $(ECO_SOURCE) and $(words $(LP_PATCHES)) patches of its own"; \
	fi; \
	for file in tests scripts constraints flow Makefile verification.mk handoff.mk eco.mk lp.mk; do \
	  ln -sfn $(CURDIR)/$$file $(LP_TREE)/$$file; \
	done

lp-synth: lp-source
	$(call stage,synth,$(LP_BUILD)/source.sha256 flow/synth.tcl flow/lp_synth.tcl,$(MULTIPLIER_COUNT) $(LP_MAPPING_TARGET) $(SYNTH_PARTITIONS) $(LP_MAPPING_FLAVOURS),$(LP_BUILD)/1_synth.v,RTL_FILES="$$(ls $(LP_SOURCE)/rtl/*.sv)" MAPPING_TARGET=$(LP_MAPPING_TARGET) $(YOSYS) $(LP_BUILD)/logs/synth.yosys.log -c flow/lp_synth.tcl)
	@grep -E 'cells$$|Chip area' $(LP_BUILD)/synth_stats.txt

lp-synth: BUILD = $(LP_BUILD)

# the release's stages from the floorplan to placement and the tree. The tree
# stage is the release's own line, since the release's cts target also runs
# the two repairs below. All 26 synchroniser stages keep their LVT cell
# through the tree stage (run 19).
lp-place: lp-synth
	$(LP_STAGES) place

lp-place: BUILD = $(LP_BUILD)

# the repairs after the tree and at global route: the release's scripts, run
# by flow/lp_wrap.tcl with the synchroniser cell's RVT and SLVT flavours barred
# (the release's setup repair after the tree took a synchroniser stage to SLVT
# in run 19). The stages write the release's file names under stage names of
# their own, so the release's cts and global-route targets are never run here.
LP_WRAPPED = LP_STAGE_SCRIPT=flow/$(1).tcl $(OPENROAD) flow/lp_wrap.tcl

lp-tree: lp-place
	$(call stage,cts,$(LP_BUILD)/3_place.odb flow/common.tcl flow/cts.tcl constraints/func.sdc,,$(LP_BUILD)/4_cts.odb,$(OPENROAD) flow/cts.tcl)
	@head -n 7 $(LP_BUILD)/4_cts_timing.txt
	$(call stage,lp_tree_setup,$(LP_BUILD)/4_cts.odb flow/common.tcl flow/tree_setup.tcl flow/lp_wrap.tcl constraints/func.sdc,$(TREE_SETUP_MARGIN),$(LP_BUILD)/4_cts_setup.odb,$(call LP_WRAPPED,tree_setup))
	@head -n 3 $(LP_BUILD)/4_cts_setup.txt
	$(call stage,lp_shift_hold,$(LP_BUILD)/4_cts_setup.odb flow/common.tcl flow/shift_hold.tcl flow/lp_wrap.tcl constraints/shift.sdc,,$(LP_BUILD)/4_2_shift_hold.odb,$(call LP_WRAPPED,shift_hold))
	@head -n 3 $(LP_BUILD)/4_2_shift_hold.txt

lp-tree: BUILD = $(LP_BUILD)

lp-global-route: lp-tree
	$(call stage,lp_global_route,$(LP_BUILD)/4_2_shift_hold.odb flow/common.tcl flow/global_route.tcl flow/lp_wrap.tcl constraints/func.sdc,,$(LP_BUILD)/5_1_global_route.odb,$(call LP_WRAPPED,global_route))
	@head -n 6 $(LP_BUILD)/5_1_global_route_timing.txt

lp-global-route: BUILD = $(LP_BUILD)

# the release's detailed route and timing ECO on release 1.2's global route;
# -o global-route keeps make from the release's tree and global-route stages
lp-route: lp-global-route
	$(LP_STAGES) -o global-route eco

# the release's leakage recovery at release 1.2's margin, then a second
# recovery of release 1.2's own for the cells that the first gave back
LP_RECOVER_SWAPS = $(LP_BUILD)/5_4_lp_recover_swaps.txt

lp-recover: lp-route
	$(LP_STAGES) -o eco recover
	$(call stage,lp_recover,$(LP_BUILD)/5_4_recover.odb $(LP_BUILD)/5_4_recover.spef flow/common.tcl flow/lp_recover.tcl constraints/func.sdc,$(LP_RECOVER_MARGIN_PS),$(LP_RECOVER_SWAPS),RECOVER_MARGIN_PS=$(LP_RECOVER_MARGIN_PS) $(OPENROAD) flow/lp_recover.tcl)
	@grep -E '^(candidates|SS |slew|swaps)' $(LP_BUILD)/5_4_lp_recover.txt

lp-recover: BUILD = $(LP_BUILD)

# registers to their next slower flavour, then the hold ECO with those swaps
# made first. The stages are release 1.2's own, since the release's hold ECO
# stages know only their own two swap lists.
LP_REGISTER_SWAPS = $(LP_BUILD)/5_4_lp_register_swaps.txt
LP_REGISTER_INPUTS = $(LP_BUILD)/5_4_recover.odb $(LP_BUILD)/5_4_recover.spef $(LP_RECOVER_SWAPS) flow/common.tcl flow/lp_registers.tcl
LP_LEAF_SWAPS = $(LP_BUILD)/5_4_lp_leaf_swaps.txt
LP_EARLIER_SWAPS = $(LP_RECOVER_SWAPS) $(LP_REGISTER_SWAPS) $(LP_LEAF_SWAPS)
LP_HOLD_LISTS = $(LP_EARLIER_SWAPS) $(LP_BUILD)/5_5_hold_eco_func.txt $(LP_BUILD)/5_5_hold_eco_shift.txt
LP_HOLD_INPUTS = $(LP_BUILD)/5_4_recover.odb $(LP_BUILD)/5_4_recover.spef flow/common.tcl flow/hold_eco.tcl

.PHONY: lp-registers lp-leaves lp-hold-eco lp-hold-eco-check lp-hold-eco-check-fails

lp-registers: lp-recover
	$(call stage,lp_registers_setup,$(LP_REGISTER_INPUTS) constraints/func.sdc,$(LP_RECOVER_MARGIN_PS),$(LP_BUILD)/5_4_lp_registers_setup_swaps.txt,LP_APPLIED=$(LP_RECOVER_SWAPS) LP_REGISTER_STEP=setup RECOVER_MARGIN_PS=$(LP_RECOVER_MARGIN_PS) $(OPENROAD) flow/lp_registers.tcl)
	$(call stage,lp_registers_func,$(LP_REGISTER_INPUTS) $(LP_BUILD)/5_4_lp_registers_setup_swaps.txt constraints/func.sdc,$(LP_RECOVER_MARGIN_PS),$(LP_BUILD)/5_4_lp_registers_func_swaps.txt,LP_APPLIED=$(LP_RECOVER_SWAPS) LP_REGISTER_STEP=func RECOVER_MARGIN_PS=$(LP_RECOVER_MARGIN_PS) $(OPENROAD) flow/lp_registers.tcl)
	$(call stage,lp_registers_shift,$(LP_REGISTER_INPUTS) $(LP_BUILD)/5_4_lp_registers_func_swaps.txt constraints/shift.sdc,$(LP_RECOVER_MARGIN_PS),$(LP_REGISTER_SWAPS),LP_APPLIED=$(LP_RECOVER_SWAPS) LP_REGISTER_STEP=shift RECOVER_MARGIN_PS=$(LP_RECOVER_MARGIN_PS) $(OPENROAD) flow/lp_registers.tcl)
	@grep -hE '^(candidates|SS (round|after|selection)|FF .* hold)' $(LP_BUILD)/5_4_lp_registers_{setup,func,shift}.txt

lp-registers: BUILD = $(LP_BUILD)

# the leaf buffers of the ungated clock trees, after the registers
LP_LEAF_INPUTS = $(LP_REGISTER_INPUTS) $(LP_REGISTER_SWAPS)

lp-leaves: lp-registers
	$(call stage,lp_leaves_setup,$(LP_LEAF_INPUTS) constraints/func.sdc,$(LP_RECOVER_MARGIN_PS),$(LP_BUILD)/5_4_lp_leaves_setup_swaps.txt,LP_SWAP_SET=leaves LP_APPLIED="$(LP_RECOVER_SWAPS) $(LP_REGISTER_SWAPS)" LP_REGISTER_STEP=setup RECOVER_MARGIN_PS=$(LP_RECOVER_MARGIN_PS) $(OPENROAD) flow/lp_registers.tcl)
	$(call stage,lp_leaves_func,$(LP_LEAF_INPUTS) $(LP_BUILD)/5_4_lp_leaves_setup_swaps.txt constraints/func.sdc,$(LP_RECOVER_MARGIN_PS),$(LP_BUILD)/5_4_lp_leaves_func_swaps.txt,LP_SWAP_SET=leaves LP_APPLIED="$(LP_RECOVER_SWAPS) $(LP_REGISTER_SWAPS)" LP_REGISTER_STEP=func RECOVER_MARGIN_PS=$(LP_RECOVER_MARGIN_PS) $(OPENROAD) flow/lp_registers.tcl)
	$(call stage,lp_leaves_shift,$(LP_LEAF_INPUTS) $(LP_BUILD)/5_4_lp_leaves_func_swaps.txt constraints/shift.sdc,$(LP_RECOVER_MARGIN_PS),$(LP_LEAF_SWAPS),LP_SWAP_SET=leaves LP_APPLIED="$(LP_RECOVER_SWAPS) $(LP_REGISTER_SWAPS)" LP_REGISTER_STEP=shift RECOVER_MARGIN_PS=$(LP_RECOVER_MARGIN_PS) $(OPENROAD) flow/lp_registers.tcl)
	@grep -hE '^(candidates|SS (round|after|selection)|FF .* hold)' $(LP_BUILD)/5_4_lp_leaves_{setup,func,shift}.txt

lp-leaves: BUILD = $(LP_BUILD)

lp-hold-eco: lp-leaves
	$(call stage,hold_eco_func,$(LP_HOLD_INPUTS) $(LP_EARLIER_SWAPS) constraints/func.sdc,,$(LP_BUILD)/5_5_hold_eco_func.txt,HOLD_ECO_STEP=choose HOLD_ECO_MODE=func HOLD_ECO_APPLIED="$(LP_EARLIER_SWAPS)" $(OPENROAD) flow/hold_eco.tcl)
	$(call stage,hold_eco_shift,$(LP_HOLD_INPUTS) $(LP_EARLIER_SWAPS) $(LP_BUILD)/5_5_hold_eco_func.txt constraints/shift.sdc,,$(LP_BUILD)/5_5_hold_eco_shift.txt,HOLD_ECO_STEP=choose HOLD_ECO_MODE=shift HOLD_ECO_APPLIED="$(LP_EARLIER_SWAPS) $(LP_BUILD)/5_5_hold_eco_func.txt" $(OPENROAD) flow/hold_eco.tcl)
	@for mode in func shift; do for corner in slow fast; do \
	  $(MAKE) --no-print-directory lp-hold-eco-check HOLD_ECO_MODE=$$mode HOLD_ECO_CORNER=$$corner || exit 1; \
	done; done
	$(call stage,hold_eco_apply,$(LP_BUILD)/5_4_recover.odb $(LP_HOLD_LISTS) flow/common.tcl flow/lp_apply.tcl,,$(LP_BUILD)/5_5_hold_swaps.odb,LP_SWAP_LISTS="$(LP_HOLD_LISTS)" $(OPENROAD) flow/lp_apply.tcl)
	@grep -hE '^(choose|check .*PASS|swaps applied)' $(LP_BUILD)/5_5_hold_eco_choose_*.txt $(LP_BUILD)/5_5_hold_eco_check_*.txt $(LP_BUILD)/5_5_hold_eco.txt

lp-hold-eco: BUILD = $(LP_BUILD)

# one mode at one corner with every chosen swap, in a session of its own
lp-hold-eco-check:
	$(call stage,hold_eco_check_$(HOLD_ECO_MODE)_$(HOLD_ECO_CORNER),$(LP_HOLD_INPUTS) $(LP_HOLD_LISTS) constraints/$(HOLD_ECO_MODE).sdc,,$(LP_BUILD)/5_5_hold_eco_check_$(HOLD_ECO_MODE)_$(HOLD_ECO_CORNER).txt,HOLD_ECO_STEP=check HOLD_ECO_MODE=$(HOLD_ECO_MODE) HOLD_ECO_CORNER=$(HOLD_ECO_CORNER) HOLD_ECO_APPLIED="$(LP_HOLD_LISTS)" $(OPENROAD) flow/hold_eco.tcl)

lp-hold-eco-check: BUILD = $(LP_BUILD)

# the check must fail the swap lists with the register that launches the
# worst function-mode setup path at SS moved to its next slower flavour
lp-hold-eco-check-fails:
	@mkdir -p $(LP_BUILD)/hold_eco_fails $(LP_BUILD)/logs
	@read -r name master < <(awk '/^worst setup path launched by / { print $$6, $$7 }' $(LP_BUILD)/5_5_hold_eco_check_func_slow.txt); \
	slower=$$(echo "$$master" | sed -E 's/_ASAP7_75t_L$$/_ASAP7_75t_R/; s/_ASAP7_75t_SL$$/_ASAP7_75t_L/'); \
	if [ -z "$$name" ] || [ "$$slower" = "$$master" ]; then echo "no register with a slower flavour launches the worst setup path"; exit 1; fi; \
	cat $(LP_HOLD_LISTS) > $(LP_BUILD)/hold_eco_fails/swaps.txt; \
	echo "$$name $$master $$slower" >> $(LP_BUILD)/hold_eco_fails/swaps.txt
	@if BUILD=$(LP_BUILD) HOLD_ECO_STEP=check HOLD_ECO_MODE=func HOLD_ECO_CORNER=slow HOLD_ECO_APPLIED=$(LP_BUILD)/hold_eco_fails/swaps.txt \
	    HOLD_ECO_REPORT=$(LP_BUILD)/hold_eco_fails/check.txt $(OPENROAD) flow/hold_eco.tcl > $(LP_BUILD)/logs/hold_eco_fails.log 2>&1; then \
	  echo "hold ECO check passed a swap that slows the worst setup path"; exit 1; \
	fi
	@grep -E '^FAIL check func slow setup' $(LP_BUILD)/hold_eco_fails/check.txt
	@echo "hold ECO check fails a swap that slows the worst setup path as it must"

# hold delay cells on the routed database (flow/lp_hold_buffers.tcl) for the
# endpoints that the swaps leave under the 5 ps floor at FF, chosen in each
# mode at the fast corner, then put in and routed incrementally; the result is
# 5_5_hold_eco.odb, which the release's finish reads
LP_HOLD_BUFFER_INPUTS = $(LP_BUILD)/5_5_hold_swaps.odb $(LP_BUILD)/5_4_recover.spef flow/common.tcl flow/lp_hold_buffers.tcl
LP_HOLD_BUFFER_LISTS = $(LP_BUILD)/5_6_hold_buffers_func.txt $(LP_BUILD)/5_6_hold_buffers_shift.txt

.PHONY: lp-hold-buffers lp-timing-floor lp-timing-floor-fails lp-wrap-fails

lp-hold-buffers: lp-hold-eco
	$(call stage,lp_hold_buffers_func,$(LP_HOLD_BUFFER_INPUTS) constraints/func.sdc,,$(LP_BUILD)/5_6_hold_buffers_func.txt,LP_HOLD_BUFFER_STEP=choose LP_HOLD_BUFFER_MODE=func $(OPENROAD) flow/lp_hold_buffers.tcl)
	$(call stage,lp_hold_buffers_shift,$(LP_HOLD_BUFFER_INPUTS) $(LP_BUILD)/5_6_hold_buffers_func.txt constraints/shift.sdc,,$(LP_BUILD)/5_6_hold_buffers_shift.txt,LP_HOLD_BUFFER_STEP=choose LP_HOLD_BUFFER_MODE=shift LP_HOLD_BUFFER_APPLIED=$(LP_BUILD)/5_6_hold_buffers_func.txt $(OPENROAD) flow/lp_hold_buffers.tcl)
	$(call stage,lp_hold_edit,$(LP_BUILD)/5_5_hold_swaps.odb $(LP_HOLD_BUFFER_LISTS) flow/common.tcl flow/lp_hold_buffers.tcl,,$(LP_BUILD)/5_6_hold_edit.odb,LP_HOLD_BUFFER_STEP=edit LP_HOLD_BUFFER_APPLIED="$(LP_HOLD_BUFFER_LISTS)" $(OPENROAD) flow/lp_hold_buffers.tcl)
	$(call stage,lp_hold_route,$(LP_BUILD)/5_6_hold_edit.odb $(LP_BUILD)/5_6_hold_edit.txt flow/common.tcl flow/lp_hold_buffers.tcl scripts/lp_hold_route.sh,,$(LP_BUILD)/5_5_hold_eco.odb,bash scripts/lp_hold_route.sh)
	@grep -hE '^choose|ps: ' $(LP_BUILD)/5_6_hold_buffers_choose_func.txt $(LP_BUILD)/5_6_hold_buffers_choose_shift.txt
	@grep -E '^cell' $(LP_BUILD)/5_6_hold_edit.txt || echo "no hold delay cell"

lp-hold-buffers: BUILD = $(LP_BUILD)

# the finish, corner timing and GDS of the release on release 1.2's database
lp-final: lp-hold-buffers
	$(LP_STAGES) -o hold-eco gds
	$(MAKE) --no-print-directory lp-synchronisers
	$(MAKE) --no-print-directory lp-timing-floor

# the finished timing, one mode at one corner a session (flow/corner_timing.tcl):
# setup at least 0 at both corners, and hold at least 0 at SS and at least the
# flow's 5 ps floor at FF, in both modes
LP_HOLD_FLOOR_PS = 5.0

lp-timing-floor:
	@status=0; \
	for mode in func shift; do \
	  python3 scripts/timing_floor.py --report $(LP_BUILD)/6_timing_$${mode}_slow.txt --setup-min 0 --hold-min 0 || status=1; \
	  python3 scripts/timing_floor.py --report $(LP_BUILD)/6_timing_$${mode}_fast.txt --setup-min 0 --hold-min $(LP_HOLD_FLOOR_PS) || status=1; \
	done; \
	exit $$status

# the floor check must fail the shift-mode report at FF with a hold floor of 1 ns
lp-timing-floor-fails:
	@if python3 scripts/timing_floor.py --report $(LP_BUILD)/6_timing_shift_fast.txt --setup-min 0 --hold-min 1000 \
	    > $(LP_BUILD)/logs/timing_floor_fails.log; then \
	  echo "timing floor check passed a hold floor of 1 ns"; exit 1; \
	fi
	@grep -E 'worst_hold_slack_ps .* floor 1000.0, FAIL' $(LP_BUILD)/logs/timing_floor_fails.log
	@echo "timing floor check fails a hold floor of 1 ns as it must"

# the stage wrapper must stop a script that changes a synchroniser stage
lp-wrap-fails:
	@mkdir -p $(LP_BUILD)/wrap_fails $(LP_BUILD)/logs
	@if BUILD=$(LP_BUILD) LP_STAGE_SCRIPT=tests/lp_wrap_fails.tcl $(OPENROAD) flow/lp_wrap.tcl > $(LP_BUILD)/logs/wrap_fails.log 2>&1; then \
	  echo "stage wrapper passed a changed synchroniser stage"; exit 1; \
	fi
	@grep -E 'synchroniser stage .* changed from DFFASRHQNx1_ASAP7_75t_L to DFFASRHQNx1_ASAP7_75t_R' $(LP_BUILD)/logs/wrap_fails.log
	@[ ! -e $(LP_BUILD)/wrap_fails/changed.odb ] || { echo "stage wrapper wrote the changed database"; exit 1; }
	@echo "stage wrapper stops a changed synchroniser stage as it must"

lp-gds: lp-final

# every swap list of the build, and the final netlist, against synthesis
LP_SWAP_FILES = $(LP_BUILD)/5_3_eco_swaps.txt $(LP_BUILD)/5_4_recover_swaps.txt $(LP_HOLD_LISTS)

.PHONY: lp-synchronisers lp-synchronisers-fails

lp-synchronisers:
	python3 scripts/synchroniser_check.py --synthesised $(LP_BUILD)/1_synth.v --netlist $(LP_BUILD)/6_final.v --swaps $(LP_SWAP_FILES)

# the check must fail a netlist with one synchroniser stage on RVT and a swap
# list that names one; the stage is a bus bit, named in the list with the
# escaped brackets that the database gives it, as the stages' swap lists do
lp-synchronisers-fails:
	@mkdir -p $(LP_BUILD)/synchronisers_fails
	@stage=$$(awk '$$1 ~ /^DFFASRHQN.*_L$$/ && $$2 ~ /\[/ { print $$2; exit }' $(LP_BUILD)/6_final.v); \
	[ -n "$$stage" ] || { echo "no LVT synchroniser stage with a bus-bit name to change"; exit 1; }; \
	awk -v stage="$$stage" '$$2 == stage { sub(/_ASAP7_75t_L /, "_ASAP7_75t_R ") } { print }' $(LP_BUILD)/6_final.v \
	  > $(LP_BUILD)/synchronisers_fails/netlist.v; \
	escaped=$$(echo "$${stage#\\}" | sed 's/\[/\\[/g; s/\]/\\]/g'); \
	echo "$$escaped DFFASRHQNx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_R" > $(LP_BUILD)/synchronisers_fails/swaps.txt
	@if python3 scripts/synchroniser_check.py --synthesised $(LP_BUILD)/1_synth.v --netlist $(LP_BUILD)/synchronisers_fails/netlist.v \
	    --swaps $(LP_BUILD)/synchronisers_fails/swaps.txt > $(LP_BUILD)/synchronisers_fails/result.txt; then \
	  echo "synchroniser check passed a changed stage"; exit 1; \
	fi
	@grep -E '^FAIL' $(LP_BUILD)/synchronisers_fails/result.txt
	@[ "$$(grep -c '^FAIL' $(LP_BUILD)/synchronisers_fails/result.txt)" = 2 ] || { echo "synchroniser check failed for another reason"; exit 1; }
	@echo "synchroniser check fails a changed stage as it must"

lp: lp-final

# release 1.2's power targets: the idle-to-full ratio at most 13.0% at SS and
# at most release 1.1's 8.5561% at TT, with full-load power at neither corner
# above release 1.1's (run 14's report: 29.096102 mW at SS, 33.635712 mW at TT)
LP_RATIO_SS_PCT = 13.0
LP_RATIO_TT_PCT = 8.5561
LP_FULL_SS_MW = 29.096102
LP_FULL_TT_MW = 33.635712
LP_POWER = $(MAKE) --no-print-directory -C $(LP_TREE) -f $(CURDIR)/Makefile BUILD=$(abspath $(LP_BUILD))

.PHONY: lp-power-ratio lp-power-ratio-fails lp-clock-compare lp-own-checks lp-signoff lp-handoff

lp-power-ratio: lp-source
	@status=0; \
	$(LP_POWER) power-ratio POWER_LIMIT_PCT=$(LP_RATIO_SS_PCT) > $(LP_BUILD)/logs/power_ratio.log 2>&1 || status=1; \
	grep -E '^(TT|SS): idle' $(LP_BUILD)/logs/power_ratio.log || { tail -n 20 $(LP_BUILD)/logs/power_ratio.log; exit 1; }; \
	read -r idle full < <(awk '$$1 == "TT:" { print $$3, $$6 }' $(LP_BUILD)/power/power_ratio.txt); \
	LIMIT_PCT=$(LP_RATIO_TT_PCT) bash scripts/power_ratio.sh compare $$idle $$full | sed 's/^given/TT against release 1.1/' || status=1; \
	for corner in SS TT; do \
	  full=$$(awk -v c="$$corner:" '$$1 == c { print $$6 }' $(LP_BUILD)/power/power_ratio.txt); \
	  limit=$$( [ $$corner = SS ] && echo $(LP_FULL_SS_MW) || echo $(LP_FULL_TT_MW) ); \
	  if awk -v f="$$full" -v l="$$limit" 'BEGIN { exit !(f ~ /^[0-9.]+$$/ && f <= l) }'; then \
	    echo "$$corner full load: $$full mW, release 1.1 $$limit mW, PASS"; \
	  else \
	    echo "$$corner full load: '$$full' mW, release 1.1 $$limit mW, FAIL"; status=1; \
	  fi; \
	done; \
	exit $$status

# the ratio check must fail release 1.2's measured figures at limits 0.001
# points under them, as the release's twin does
lp-power-ratio-fails:
	$(LP_POWER) power-ratio-fails POWER_LIMIT_PCT=$(LP_RATIO_SS_PCT)

# insertion at both corners within 20 ps of release 1.1's, and at most 350 ps
LP_INSERTION_CHANGE_PS = 20

lp-clock-compare:
	@for corner in SS FF; do \
	  python3 scripts/clock_compare.py --reference $(ECO_BUILD)/reports/clock_report_$$corner.txt \
	    --report $(LP_BUILD)/reports/clock_report_$$corner.txt --change $(LP_INSERTION_CHANGE_PS) || exit 1; \
	done

# the comparison must fail an insertion limit of 200 ps
lp-clock-compare-fails:
	@if python3 scripts/clock_compare.py --reference $(ECO_BUILD)/reports/clock_report_SS.txt \
	    --report $(LP_BUILD)/reports/clock_report_SS.txt --change $(LP_INSERTION_CHANGE_PS) --limit 200 \
	    > $(LP_BUILD)/logs/clock_compare_fails.log; then \
	  echo "clock comparison passed a limit of 200 ps"; exit 1; \
	fi
	@grep -E 'FAIL, above 200 ps' $(LP_BUILD)/logs/clock_compare_fails.log
	@echo "clock comparison fails a limit of 200 ps as it must"

# the own checks on release 1.2's database; the checks that read the sources
# run in release 1.2's tree, and the floorplan check compares with its own start
LP_OWN_CHECKS = four-state four-state-fails scan-shift scan-shift-fails clock-report clock-report-fails \
  lp-clock-compare lp-clock-compare-fails lp-power-ratio lp-power-ratio-fails slvt-share slvt-share-fails \
  lp-hold-eco-check-fails lp-synchronisers lp-synchronisers-fails lp-timing-floor lp-timing-floor-fails \
  lp-wrap-fails check-floorplan

lp-own-checks:
	@mkdir -p $(LP_BUILD)/logs
	@status=0; \
	for check in $(LP_OWN_CHECKS); do \
	  case $$check in \
	    lp-*) command="$(MAKE) --no-print-directory $$check" ;; \
	    check-floorplan) command="CHECK_ODB=$(LP_BUILD)/6_final.odb CHECK_START_ODB=$(LP_BUILD)/2_2_pdn.odb BUILD=$(LP_BUILD) $(OPENROAD) scripts/check_floorplan.tcl" ;; \
	    *) command="$(LP_POWER) $$check" ;; \
	  esac; \
	  if bash -c "$$command" > $(LP_BUILD)/logs/own_$$check.log 2>&1 && \
	     { [ "$$check" != check-floorplan ] || ! grep -q '^FAIL' $(LP_BUILD)/logs/own_$$check.log; }; then \
	    echo "own check $$check: pass"; \
	  else \
	    echo "own check $$check: FAIL (log in $(LP_BUILD)/logs/own_$$check.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# sign-off on release 1.2's configuration, then every own check
lp-signoff: lp-final
	@status=0; \
	signoff run $(LP_CONFIG) -D eco=$(ECO_BUILD) -D lp=$(LP_BUILD) $(LP_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/lp_full || status=1; \
	$(MAKE) --no-print-directory lp-own-checks || status=1; \
	exit $$status

lp-handoff: lp-final
	$(MAKE) --no-print-directory handoff BUILD=$(LP_BUILD) POWER_REPORT=$(LP_BUILD)/power/power_ratio.txt
