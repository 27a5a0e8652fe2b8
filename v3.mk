# release 1.3: version 3, which is version 2 with the RLS matrix scaled as a
# whole and PHASE held from the strobe, laid out again through the release's
# stages in its own folder. Release 1.0's sources and version 2's patches stay
# as they are; version 3's patches in v3/ go on top of them in a copy, and the
# release's stages run with BUILD=$(V3_BUILD). Synthesis reads the copy, so
# make is told with -o synth never to run the release's own synthesis there.

V3_BUILD ?= build/v3
V3_SOURCE = $(V3_BUILD)/source
V3_TREE = $(V3_BUILD)/tree
V3_PATCHES = $(sort $(wildcard v3/*.patch))
V3_CONFIG ?= signoff/dpd_observer_v3.toml
V3_SIGNOFF_ARGS ?=
# a later version builds through these targets with its own patches, folder,
# configuration and case folders
V3_NAME ?= v3
V3_CASE_FOLDERS ?= v3
# recovery margin at SS; runs 16 to 19 measured 0.001 ps between the
# recovery's timing and sign-off's inside the block and 4.3 ps on port paths
V3_RECOVER_MARGIN_PS ?= 5
V3_STAGES = $(MAKE) --no-print-directory -o synth BUILD=$(V3_BUILD) RECOVER_MARGIN_PS=$(V3_RECOVER_MARGIN_PS)

.PHONY: v3-source v3-cases v3-model-check v3-bench v3-synth v3-place v3-tree v3-global-route v3-route v3-final v3 \
  v3-ci-flow v3-own-checks v3-signoff v3-handoff

# release 1.0's sources, version 2's patches, then version 3's. The tree beside
# the copy is the project as version 3 sees it, for the checks that read the
# sources from the project root.
v3-source:
	@mkdir -p $(V3_BUILD)
	@digest=$$( { sha256sum $(ECO_PATCHES) $(V3_PATCHES) design.json scripts/eco_design.py; find rtl tb model -type f | sort | xargs sha256sum; } | sha256sum | cut -c1-64 ); \
	stamp=$(V3_BUILD)/source.sha256; \
	if [ -d $(V3_SOURCE) ] && [ -f $$stamp ] && [ "$$digest" = "$$(cat $$stamp)" ]; then \
	  echo "v3-source: inputs unchanged, $(V3_SOURCE) kept"; \
	else \
	  rm -rf $(V3_SOURCE) $(V3_TREE) $$stamp; \
	  mkdir -p $(V3_SOURCE) $(V3_TREE); \
	  cp -r rtl tb model design.json $(V3_SOURCE)/; \
	  for patch in $(ECO_PATCHES) $(V3_PATCHES); do \
	    patch -d $(V3_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	  done; \
	  cp $(V3_SOURCE)/design.json $(V3_TREE)/design.json; \
	  for folder in rtl tb model; do ln -s ../source/$$folder $(V3_TREE)/$$folder; done; \
	  python3 scripts/eco_design.py $(V3_SOURCE); \
	  echo "$$digest" > $$stamp; \
	  echo "v3-source: $(V3_SOURCE) patched with $(ECO_PATCHES) $(V3_PATCHES)"; \
	fi; \
	for file in tests scripts constraints flow Makefile verification.mk handoff.mk eco.mk lp.mk v3.mk v4.mk; do \
	  ln -sfn $(CURDIR)/$$file $(V3_TREE)/$$file; \
	done; \
	(cd $(V3_SOURCE) && sha256sum rtl/*.sv) > $(V3_BUILD)/rtl.sha256

# version 3's cases in tests/cases/v3 against its generator
v3-cases: v3-source
	@rm -rf $(V3_BUILD)/cases && mkdir -p $(V3_BUILD)/cases
	python3 $(V3_SOURCE)/model/make_cases.py --output $(V3_BUILD)/cases > $(V3_BUILD)/cases.log
	@grep -E '^narrowband' $(V3_BUILD)/cases.log
	for folder in $(V3_CASE_FOLDERS); do diff -r -x README.rst tests/cases/$$folder $(V3_BUILD)/cases/$$folder || exit 1; done
	@echo "$(V3_CASE_FOLDERS) cases match their generator"

# the check must fail a damaged CORDIC table, the block 2 update rule, a matrix
# one block late and matrix entries clamped one by one
v3-model-check: v3-source
	cd $(V3_SOURCE)/model && python3 check_model.py
	@for fault in cordic update inverse clamp; do \
	  if (cd $(V3_SOURCE)/model && python3 check_model.py --fault $$fault > /dev/null); then \
	    echo "model check passed with fault $$fault"; exit 1; \
	  fi; \
	  echo "model check fails with fault $$fault as it must"; \
	done

v3-bench: v3-source
	signoff run $(V3_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/$(V3_NAME)_bench

# synthesis runs again only when the copy's RTL changes, not its model or testbench
v3-synth: v3-source
	$(call stage,synth,$(V3_BUILD)/rtl.sha256 flow/synth.tcl,$(MULTIPLIER_COUNT) $(MAPPING_TARGET) $(SYNTH_PARTITIONS),$(V3_BUILD)/1_synth.v,RTL_FILES="$$(ls $(V3_SOURCE)/rtl/*.sv)" $(YOSYS) $(V3_BUILD)/logs/synth.yosys.log -c flow/synth.tcl)
	@grep -E 'cells$$|Chip area' $(V3_BUILD)/synth_stats.txt

v3-synth: BUILD = $(V3_BUILD)

v3-place: v3-synth
	$(V3_STAGES) place

# the release's tree stage and its repairs after the tree and at global route,
# run by flow/v3_wrap.tcl: the clock gates are free in each electrical repair
# and keep their cells, and the synchroniser cell's other flavours are barred
# (flow/lp_wrap.tcl). The stages write the release's file names under stage
# names of their own, so make is told with -o global-route never to run the
# release's tree and global-route targets here.
V3_WRAPPED = LP_STAGE_SCRIPT=flow/$(1).tcl $(OPENROAD) flow/v3_wrap.tcl
V3_WRAP_INPUTS = flow/common.tcl flow/v3_wrap.tcl flow/lp_wrap.tcl

v3-tree: v3-place
	$(call stage,v3_cts,$(V3_BUILD)/3_place.odb $(V3_WRAP_INPUTS) flow/cts.tcl constraints/func.sdc,,$(V3_BUILD)/4_cts.odb,$(call V3_WRAPPED,cts))
	@head -n 7 $(V3_BUILD)/4_cts_timing.txt
	$(call stage,v3_tree_setup,$(V3_BUILD)/4_cts.odb $(V3_WRAP_INPUTS) flow/tree_setup.tcl constraints/func.sdc,$(TREE_SETUP_MARGIN),$(V3_BUILD)/4_cts_setup.odb,$(call V3_WRAPPED,tree_setup))
	@head -n 3 $(V3_BUILD)/4_cts_setup.txt
	$(call stage,v3_shift_hold,$(V3_BUILD)/4_cts_setup.odb $(V3_WRAP_INPUTS) flow/shift_hold.tcl constraints/shift.sdc,,$(V3_BUILD)/4_2_shift_hold.odb,$(call V3_WRAPPED,shift_hold))
	@head -n 3 $(V3_BUILD)/4_2_shift_hold.txt

v3-tree: BUILD = $(V3_BUILD)

v3-global-route: v3-tree
	$(call stage,v3_global_route,$(V3_BUILD)/4_2_shift_hold.odb $(V3_WRAP_INPUTS) flow/global_route.tcl constraints/func.sdc,,$(V3_BUILD)/5_1_global_route.odb,$(call V3_WRAPPED,global_route))
	@head -n 6 $(V3_BUILD)/5_1_global_route_timing.txt

v3-global-route: BUILD = $(V3_BUILD)

v3-route: v3-global-route
	$(V3_STAGES) -o global-route eco

v3-final: v3-route
	$(V3_STAGES) -o global-route gds

v3: v3-final

# CI's part of the flow: through the stitched global placement, with the
# floorplan and scan check, its failing twin and sign-off's early check
v3-ci-flow: v3-synth
	$(V3_STAGES) check-floorplan check-floorplan-fails
	signoff run $(V3_CONFIG) -D $(V3_NAME)=$(V3_BUILD) --early $(V3_BUILD)/3_2_scan.odb --out $(V3_BUILD)/early

# the 26 synchroniser and reset-synchroniser stages keep their synthesised
# cell in the final netlist, and no swap list names one
V3_SWAP_FILES = $(V3_BUILD)/5_3_eco_swaps.txt $(V3_BUILD)/5_4_recover_swaps.txt \
  $(V3_BUILD)/5_5_hold_eco_func.txt $(V3_BUILD)/5_5_hold_eco_shift.txt

.PHONY: v3-synchronisers v3-synchronisers-fails

v3-synchronisers:
	python3 scripts/synchroniser_check.py --synthesised $(V3_BUILD)/1_synth.v --netlist $(V3_BUILD)/6_final.v \
	  --swaps $(V3_SWAP_FILES)

# the check must fail a netlist with one stage on RVT and a swap list that names it
v3-synchronisers-fails:
	$(MAKE) --no-print-directory lp-synchronisers-fails LP_BUILD=$(V3_BUILD)

# the own checks on version 3's database; the checks that read the sources run
# in version 3's tree, and the floorplan check compares with its own start
V3_OWN_CHECKS = four-state four-state-fails scan-shift scan-shift-fails clock-report clock-report-fails \
  power-ratio power-ratio-fails slvt-share slvt-share-fails hold-eco-check-fails v3-synchronisers \
  v3-synchronisers-fails check-floorplan
V3_TREE_MAKE = $(MAKE) --no-print-directory -C $(V3_TREE) -f $(CURDIR)/Makefile BUILD=$(abspath $(V3_BUILD))

v3-own-checks: v3-source
	@mkdir -p $(V3_BUILD)/logs
	@status=0; \
	for check in $(V3_OWN_CHECKS); do \
	  case $$check in \
	    v3-*) command="$(MAKE) --no-print-directory $$check" ;; \
	    check-floorplan) command="CHECK_ODB=$(V3_BUILD)/6_final.odb CHECK_START_ODB=$(V3_BUILD)/2_2_pdn.odb BUILD=$(V3_BUILD) $(OPENROAD) scripts/check_floorplan.tcl" ;; \
	    *) command="$(V3_TREE_MAKE) $$check" ;; \
	  esac; \
	  if bash -c "$$command" > $(V3_BUILD)/logs/own_$$check.log 2>&1 && \
	     { [ "$$check" != check-floorplan ] || ! grep -q '^FAIL' $(V3_BUILD)/logs/own_$$check.log; }; then \
	    echo "own check $$check: pass"; \
	  else \
	    echo "own check $$check: FAIL (log in $(V3_BUILD)/logs/own_$$check.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# sign-off on version 3's configuration, then every own check
v3-signoff: v3
	@status=0; \
	signoff run $(V3_CONFIG) -D $(V3_NAME)=$(V3_BUILD) $(V3_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(V3_NAME)_full || status=1; \
	$(MAKE) --no-print-directory v3-own-checks || status=1; \
	exit $$status

v3-handoff: v3
	$(MAKE) --no-print-directory handoff BUILD=$(V3_BUILD) POWER_REPORT=$(V3_BUILD)/power/power_ratio.txt
