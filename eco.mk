# version 2: the saturation ECO on release 1.0's final database
# release 1.0's sources stay as they are; the patches in eco/ are applied to a
# copy, and the ECO stages read release 1.0's database from RELEASE_BUILD

ifndef RELEASE_BUILD
RELEASE_BUILD := $(BUILD)
endif
ECO_BUILD ?= build/eco
ECO_SOURCE = $(ECO_BUILD)/source
ECO_TREE = $(ECO_BUILD)/tree
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_CONFIG ?= signoff/dpd_observer_v2.toml
ECO_SIGNOFF_ARGS ?=

export RELEASE_BUILD

.PHONY: v2-source v2-bench v2-release v2-synth v2-patch v2-layout v2-final v2-gds v2 v2-signoff \
  v2-own-checks v2-subset v2-handoff v2-patch-fails v2-paths v2-paths-before v2-paths-after

# the copy is made again whenever a patch or a patched file changes. the tree
# beside it is the project as version 2 sees it, for the own checks that read
# the sources from the project root; its links to the checkout are made on
# every call, since a kept build folder may outlive the checkout that made it.
v2-source:
	@mkdir -p $(ECO_BUILD)
	@digest=$$( { sha256sum $(ECO_PATCHES) design.json scripts/eco_design.py; find rtl tb model -type f | sort | xargs sha256sum; } | sha256sum | cut -c1-64 ); \
	stamp=$(ECO_BUILD)/source.sha256; \
	if [ -d $(ECO_SOURCE) ] && [ -f $$stamp ] && [ "$$digest" = "$$(cat $$stamp)" ]; then \
	  echo "v2-source: inputs unchanged, $(ECO_SOURCE) kept"; \
	else \
	  rm -rf $(ECO_SOURCE) $(ECO_TREE) $$stamp; \
	  mkdir -p $(ECO_SOURCE) $(ECO_TREE); \
	  cp -r rtl tb model design.json $(ECO_SOURCE)/; \
	  for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	  done; \
	  cp $(ECO_SOURCE)/design.json $(ECO_TREE)/design.json; \
	  for folder in rtl tb model; do ln -s ../source/$$folder $(ECO_TREE)/$$folder; done; \
	  python3 scripts/eco_design.py $(ECO_SOURCE); \
	  echo "$$digest" > $$stamp; \
	  echo "v2-source: $(ECO_SOURCE) patched with $(ECO_PATCHES)"; \
	fi; \
	for file in tests scripts constraints flow Makefile verification.mk handoff.mk eco.mk; do \
	  ln -sfn $(CURDIR)/$$file $(ECO_TREE)/$$file; \
	done

v2-bench: v2-source
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/v2_bench

# release 1.0's layout, its stages kept while their inputs are unchanged
v2-release:
	$(MAKE) --no-print-directory views BUILD=$(RELEASE_BUILD)

# the patched RTL's netlist, which equiv compares with the patched database
v2-synth: v2-source
	$(call stage,synth,$(ECO_BUILD)/source.sha256 flow/synth.tcl,$(MULTIPLIER_COUNT) $(MAPPING_TARGET) $(SYNTH_PARTITIONS),$(ECO_BUILD)/1_synth.v,RTL_FILES="$$(ls $(ECO_SOURCE)/rtl/*.sv)" $(YOSYS) $(ECO_BUILD)/logs/synth.yosys.log -c flow/synth.tcl)
	@grep -E 'cells$$|Chip area' $(ECO_BUILD)/synth_stats.txt

v2-synth: BUILD = $(ECO_BUILD)

# the net-level patch, found by function in release 1.0's netlist
v2-patch: v2-synth
	$(call stage,patch,$(RELEASE_BUILD)/6_final.v $(ECO_BUILD)/1_synth.v flow/saturation_patch.py,,$(ECO_BUILD)/7_patch.txt,python3 flow/saturation_patch.py --release $(RELEASE_BUILD)/6_final.v --patched $(ECO_BUILD)/1_synth.v --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --output $(ECO_BUILD)/7_patch.txt)

v2-patch: BUILD = $(ECO_BUILD)

# the patch check must fail a patch that decodes the wrong address for bit 9
v2-patch-fails:
	@mkdir -p $(ECO_BUILD)/logs
	@if python3 flow/saturation_patch.py --release $(RELEASE_BUILD)/6_final.v --patched $(ECO_BUILD)/1_synth.v \
	    --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --output $(ECO_BUILD)/7_patch_wrong.txt --wrong-address \
	    > $(ECO_BUILD)/logs/patch_fails.log 2>&1; then \
	  echo "the patch check passed a wrong address decode"; exit 1; \
	fi
	@grep -E 'differs at u_register_file.read_value\[9\]' $(ECO_BUILD)/logs/patch_fails.log
	@echo "the patch check fails a wrong address decode as it must"

# the patch on the database: new cells on free sites, an incremental global
# route of the touched nets, then the detailed route
v2-layout: v2-patch
	$(call stage,edit,$(RELEASE_BUILD)/6_final.odb $(RELEASE_BUILD)/6_final.spef $(RELEASE_BUILD)/scan_chains.txt $(ECO_BUILD)/7_patch.txt flow/common.tcl flow/saturation_edit.tcl constraints/func.sdc,,$(ECO_BUILD)/7_1_edit.odb,$(OPENROAD) flow/saturation_edit.tcl)
	@grep -E '^(tap|touched)' $(ECO_BUILD)/7_1_edit.txt | cut -c1-160
	$(call stage,route,$(ECO_BUILD)/7_1_edit.odb flow/common.tcl flow/saturation_route.tcl,,$(ECO_BUILD)/7_2_route.odb,$(OPENROAD) flow/saturation_route.tcl)

v2-layout: BUILD = $(ECO_BUILD)

# slack of the touched paths in release 1.0's database and in the ECO's: setup at SS, hold at FF
PATHS_INPUTS = $(ECO_BUILD)/7_1_edit.txt $(ECO_BUILD)/7_patch.txt flow/common.tcl flow/saturation_paths.tcl constraints/func.sdc

v2-paths-before:
	@for corner in slow fast; do \
	  $(MAKE) --no-print-directory v2-paths PATHS_WHEN=before PATHS_CORNER=$$corner PATHS_BUILD=$(RELEASE_BUILD) PATHS_PATCH=; \
	done

v2-paths-after:
	@for corner in slow fast; do \
	  $(MAKE) --no-print-directory v2-paths PATHS_WHEN=after PATHS_CORNER=$$corner PATHS_BUILD=$(ECO_BUILD) \
	    PATHS_PATCH="PATCH=$(ECO_BUILD)/7_patch.txt"; \
	done

v2-paths:
	$(call stage,paths_$(PATHS_WHEN)_$(PATHS_CORNER),$(PATHS_BUILD)/6_final.odb $(PATHS_BUILD)/6_final.spef $(PATHS_INPUTS),$(PATHS_PATCH),$(ECO_BUILD)/7_paths_$(PATHS_WHEN)_$(PATHS_CORNER).txt,DATABASE=$(PATHS_BUILD)/6_final.odb SPEF=$(PATHS_BUILD)/6_final.spef PATHS_CORNER=$(PATHS_CORNER) REPORT=$(ECO_BUILD)/7_paths_$(PATHS_WHEN)_$(PATHS_CORNER).txt EDIT_REPORT=$(ECO_BUILD)/7_1_edit.txt $(PATHS_PATCH) $(OPENROAD) flow/saturation_paths.tcl)

v2-paths: BUILD = $(ECO_BUILD)

# fill, extraction and the recovery of the taps' cost by threshold swaps, the
# written views, and timing of both modes at both corners, each in a session of its own
v2-final: v2-layout
	$(MAKE) --no-print-directory v2-paths-before
	$(call stage,final,$(ECO_BUILD)/7_2_route.odb $(ECO_BUILD)/7_paths_before_slow.txt flow/common.tcl flow/saturation_final.tcl constraints/func.sdc,,$(ECO_BUILD)/7_3_swaps.txt,$(OPENROAD) flow/saturation_final.tcl)
	@cat $(ECO_BUILD)/7_3_recover.txt
	$(call stage,apply,$(ECO_BUILD)/7_3_fill.odb $(ECO_BUILD)/7_3_fill.spef $(ECO_BUILD)/7_3_swaps.txt flow/common.tcl flow/saturation_apply.tcl constraints/func.sdc,,$(ECO_BUILD)/6_final.odb,$(OPENROAD) flow/saturation_apply.tcl)
	@head -n 6 $(ECO_BUILD)/6_final_timing.txt
	@for mode in func shift; do for corner in slow fast; do \
	  $(MAKE) --no-print-directory corner-timing BUILD=$(ECO_BUILD) TIMING_MODE=$$mode TIMING_CORNER=$$corner; \
	done; done
	$(MAKE) --no-print-directory v2-paths-after

v2-final: BUILD = $(ECO_BUILD)

v2-gds: v2-final
	$(call stage,gds,$(ECO_BUILD)/6_final.def flow/gds.sh,,$(ECO_BUILD)/6_final.gds,bash flow/gds.sh)

v2-gds: BUILD = $(ECO_BUILD)

v2: v2-release
	$(MAKE) --no-print-directory v2-gds

# the ECO's sign-off subset, run first
ECO_SUBSET ?= lock,design,bench,equiv,crossings,frozen,slack,goals

v2-subset: v2
	signoff run $(ECO_CONFIG) -D build=$(RELEASE_BUILD) -D eco=$(ECO_BUILD) --only $(ECO_SUBSET) --out $(SIGNOFF_OUT)/v2_subset

# the own checks on the ECO database; the scan shift simulation reads the ECO's
# chain list, and the checks that read the sources run in the version 2 tree
ECO_OWN_CHECKS = v2-patch-fails four-state four-state-fails scan-shift scan-shift-fails clock-report clock-report-fails \
  power-ratio power-ratio-fails slvt-share slvt-share-fails check-floorplan

v2-own-checks:
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  if [ "$$check" = v2-patch-fails ]; then \
	    command="$(MAKE) --no-print-directory v2-patch-fails"; \
	  elif [ "$$check" = check-floorplan ]; then \
	    command="CHECK_ODB=$(ECO_BUILD)/6_final.odb CHECK_START_ODB=$(RELEASE_BUILD)/2_2_pdn.odb BUILD=$(ECO_BUILD) $(OPENROAD) scripts/check_floorplan.tcl"; \
	  else \
	    command="$(MAKE) --no-print-directory -C $(ECO_TREE) -f $(CURDIR)/Makefile $$check BUILD=$(abspath $(ECO_BUILD))"; \
	  fi; \
	  if bash -c "$$command" > $(ECO_BUILD)/logs/own_$$check.log 2>&1 && \
	     { [ "$$check" != check-floorplan ] || ! grep -q '^FAIL' $(ECO_BUILD)/logs/own_$$check.log; }; then \
	    echo "own check $$check: pass"; \
	  else \
	    echo "own check $$check: FAIL (log in $(ECO_BUILD)/logs/own_$$check.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# the whole ECO sign-off: release 1.0 kept or rebuilt, the ECO stages, the
# sign-off command on the ECO configuration, then every own check
v2-signoff: v2
	@status=0; \
	signoff run $(ECO_CONFIG) -D build=$(RELEASE_BUILD) -D eco=$(ECO_BUILD) $(ECO_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/v2_full || status=1; \
	$(MAKE) --no-print-directory v2-own-checks || status=1; \
	exit $$status

# the ECO keeps release 1.0's outline (the frozen table's outline item), so
# the abstract is checked against release 1.0's floorplan file. the power
# report is named here, since the one that handoff.mk exports is of BUILD
v2-handoff: v2
	$(MAKE) --no-print-directory handoff BUILD=$(ECO_BUILD) OUTLINE=$(RELEASE_BUILD)/floorplan_size.txt \
	  POWER_REPORT=$(ECO_BUILD)/power/power_ratio.txt
