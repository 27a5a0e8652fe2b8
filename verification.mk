# testbench, own checks and sign-off

SIGNOFF_OUT ?= build/signoff

.PHONY: bench mutants coverage four-state four-state-fails model-check slvt-share signoff ci

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

four-state:
	OUT=$(BUILD)/four_state bash tests/four_state/run.sh

# the check must fail when the resets never act
four-state-fails:
	@if OUT=$(BUILD)/four_state_fails bash tests/four_state/run.sh +skip_reset > /dev/null 2>&1; then \
	  echo "four-state check passed without a reset"; exit 1; \
	fi
	@echo "four-state check fails without a reset as it must"

model-check:
	cd model && python3 check_model.py
	@if (cd model && python3 check_model.py --fault > /dev/null); then \
	  echo "model check passed a damaged CORDIC table"; exit 1; \
	fi
	@echo "model check fails a damaged CORDIC table as it must"

slvt-share: place
	DATABASE=$(BUILD)/3_place.odb $(OPENROAD) scripts/slvt_share.tcl

signoff:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full

ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# idle-to-full standard-cell power ratio on the final netlist
NETLIST ?= $(BUILD)/6_final.v
SPEF ?= $(BUILD)/6_final.spef
POWER_ODB ?= $(BUILD)/6_final.odb
POWER_OUT ?= $(BUILD)/power
POWER_LIMIT_PCT ?= 15
POWER_FAILING_LIMIT_PCT ?= 1

.PHONY: power-activity power-ratio power-ratio-fails

power-activity:
	OUT=$(POWER_OUT) NETLIST=$(NETLIST) bash scripts/power_ratio.sh activity

power-ratio: power-activity
	OUT=$(POWER_OUT) NETLIST=$(NETLIST) SPEF=$(SPEF) ODB=$(POWER_ODB) LIMIT_PCT=$(POWER_LIMIT_PCT) bash scripts/power_ratio.sh ratio

# the check must fail when the limit lies below the measured ratio
power-ratio-fails: power-activity
	@if OUT=$(POWER_OUT) NETLIST=$(NETLIST) SPEF=$(SPEF) ODB=$(POWER_ODB) LIMIT_PCT=$(POWER_FAILING_LIMIT_PCT) \
	  bash scripts/power_ratio.sh ratio > $(POWER_OUT)/ratio_fails.log 2>&1; then \
	  echo "power ratio check passed a limit of $(POWER_FAILING_LIMIT_PCT)%"; exit 1; \
	fi
	@grep -E '^idle [0-9]' $(POWER_OUT)/ratio_fails.log
	@grep -qx 'POWER RATIO FAIL' $(POWER_OUT)/ratio_fails.log || { tail -n 3 $(POWER_OUT)/ratio_fails.log; exit 1; }
	@echo "power ratio check fails a limit of $(POWER_FAILING_LIMIT_PCT)% as it must"
