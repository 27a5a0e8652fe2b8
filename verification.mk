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

# the check must fail a damaged CORDIC table, the block 2 update rule and a matrix one block late
model-check:
	cd model && python3 check_model.py
	@for fault in cordic update inverse; do \
	  if (cd model && python3 check_model.py --fault $$fault > /dev/null); then \
	    echo "model check passed with fault $$fault"; exit 1; \
	  fi; \
	  echo "model check fails with fault $$fault as it must"; \
	done

slvt-share: place
	DATABASE=$(BUILD)/3_place.odb $(OPENROAD) scripts/slvt_share.tcl

signoff:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full

ci:
	THREADS=$(THREADS) bash scripts/ci.sh
