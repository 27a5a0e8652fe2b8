# release 1.4: version 4, which is version 3 with no block of an aborted
# capture left in the engine. Version 4's patches in v4/ go on top of version
# 3's, and version 3's targets build it in its own folder under its own
# sign-off configuration.

V4_BUILD ?= build/v4
V4_SETTINGS = V3_BUILD=$(V4_BUILD) V3_PATCHES="$(sort $(wildcard v3/*.patch)) $(sort $(wildcard v4/*.patch))" \
  V3_CONFIG=signoff/dpd_observer_v4.toml V3_NAME=v4 V3_CASE_FOLDERS="v3 v4" \
  ECO_SCRIPT=flow/v4_eco.tcl ECO_SCRIPTS="flow/eco.tcl flow/v4_eco.tcl" \
  HOLD_ECO_SCRIPT=flow/v4_hold_eco.tcl HOLD_ECO_SCRIPTS="flow/hold_eco.tcl flow/v4_hold_eco.tcl"
V4_TARGETS = v4-source v4-cases v4-model-check v4-bench v4-synth v4-place v4-tree v4-global-route v4-route \
  v4-final v4-ci-flow v4-own-checks v4-synchronisers v4-signoff v4-handoff

.PHONY: v4 $(V4_TARGETS)

$(V4_TARGETS):
	$(MAKE) --no-print-directory $(V4_SETTINGS) $(patsubst v4-%,v3-%,$@)

v4:
	$(MAKE) --no-print-directory $(V4_SETTINGS) v3
