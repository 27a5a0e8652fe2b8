# testbench, own checks and sign-off

SIGNOFF_OUT ?= build/signoff
# more arguments for the full sign-off run, such as --record
SIGNOFF_ARGS ?=

.PHONY: bench mutants coverage four-state four-state-fails model-check slvt-share slvt-share-fails signoff ci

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

slvt-share:
	DATABASE=$(DATABASE) $(OPENROAD) scripts/slvt_share.tcl

# the check must fail a limit of 5%
slvt-share-fails:
	@if DATABASE=$(DATABASE) LIMIT_PCT=5 $(OPENROAD) scripts/slvt_share.tcl > $(BUILD)/logs/slvt_share_fails.log 2>&1; then \
	  echo "SLVT share check passed a limit of 5%"; exit 1; \
	fi
	@echo "SLVT share check fails a limit of 5% as it must"

# the whole sign-off: every stage to the views, the sign-off command on this
# build, then the project's own checks, each of which runs whatever the others gave
OWN_CHECKS = four-state four-state-fails scan-shift scan-shift-fails clock-report clock-report-fails \
  power-ratio power-ratio-fails slvt-share slvt-share-fails hold-eco-check-fails check-floorplan

signoff: views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/full || status=1; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check CHECK_ODB=$(BUILD)/3_place.odb > $(BUILD)/logs/own_$$check.log 2>&1; then \
	    echo "own check $$check: pass"; \
	  else \
	    echo "own check $$check: FAIL (log in $(BUILD)/logs/own_$$check.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# scan shift simulation through every chain
.PHONY: scan-shift scan-shift-fails
NETLIST ?= $(BUILD)/6_final.v
CHAINS ?= $(BUILD)/scan_chains.txt

scan-shift:
	python3 tests/scan_shift/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) --out $(BUILD)/scan_shift

# the check must fail on chains 5 and 9 alone of a copy with two flops of
# chain 5 swapped and chain 9 cut
scan-shift-fails:
	python3 tests/scan_shift/break_netlist.py --netlist $(NETLIST) --chains $(CHAINS) --out $(BUILD)/scan_shift_fails/broken.v
	@if python3 tests/scan_shift/scan_shift.py --netlist $(BUILD)/scan_shift_fails/broken.v --chains $(CHAINS) \
	    --out $(BUILD)/scan_shift_fails > $(BUILD)/scan_shift_fails/result.txt 2>&1; then \
	  echo "scan shift passed a broken netlist"; exit 1; \
	fi
	@grep -E '^(FAIL|     )' $(BUILD)/scan_shift_fails/result.txt || true
	@if [ "$$(grep -c '^FAIL' $(BUILD)/scan_shift_fails/result.txt)" != 2 ] || \
	    [ "$$(grep -cE '^FAIL chain (5|9):' $(BUILD)/scan_shift_fails/result.txt)" != 2 ]; then \
	  echo "scan shift failed the broken netlist for another reason"; exit 1; \
	fi
	@echo "scan shift fails the broken netlist as it must"

# clock report at both corners from the routed database
.PHONY: clock-report clock-report-fails
DATABASE ?= $(BUILD)/6_final.odb
SPEF ?= $(BUILD)/6_final.spef

clock-report:
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@status=0; \
	for corner in SS FF; do \
	  log=$(BUILD)/logs/clock_report_$$corner.log; \
	  if ! DATABASE=$(DATABASE) SPEF=$(SPEF) CORNER=$$corner REPORT=$(BUILD)/reports/clock_report_$$corner.txt \
	      $(OPENROAD) scripts/clock_report.tcl > $$log 2>&1; then \
	    status=1; \
	  fi; \
	  grep -E '^(PASS|FAIL|CLOCK REPORT)' $$log | sed "s/^/$$corner /" || tail -n 20 $$log; \
	done; \
	exit $$status

# the report must fail limits of 150 ps insertion and 5 ps skew
clock-report-fails:
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@if DATABASE=$(DATABASE) SPEF=$(SPEF) CORNER=SS INSERTION_LIMIT_PS=150 SKEW_LIMIT_PS=5 \
	    REPORT=$(BUILD)/reports/clock_report_tight.txt $(OPENROAD) scripts/clock_report.tcl \
	    > $(BUILD)/logs/clock_report_tight.log 2>&1; then \
	  echo "clock report passed limits of 150 ps and 5 ps"; exit 1; \
	fi
	@grep -E '^FAIL (insertion_flops|skew):' $(BUILD)/logs/clock_report_tight.log
	@echo "clock report fails tightened limits as it must"

# idle-to-full standard-cell power ratio on the final netlist, at TT and at SS
POWER_ODB ?= $(BUILD)/6_final.odb
POWER_OUT ?= $(BUILD)/power
POWER_LIMIT_PCT ?= 15
POWER_THREADS ?= 2
POWER_INPUTS = OUT=$(POWER_OUT) NETLIST=$(NETLIST) SPEF=$(SPEF) ODB=$(POWER_ODB) POWER_THREADS=$(POWER_THREADS)

.PHONY: power-activity power-ratio power-ratio-fails

power-activity:
	OUT=$(POWER_OUT) NETLIST=$(NETLIST) POWER_THREADS=$(POWER_THREADS) bash scripts/power_ratio.sh activity

power-ratio: power-activity
	$(POWER_INPUTS) LIMIT_PCT=$(POWER_LIMIT_PCT) bash scripts/power_ratio.sh ratio

# the check must fail a ratio of 15.01% against 15% and pass 15.00%, and it
# must fail the measured figures at a limit 0.001 points below the lower ratio.
# the measuring sessions of power-ratio are kept while their inputs stay unchanged.
power-ratio-fails: power-activity
	@if LIMIT_PCT=15 bash scripts/power_ratio.sh compare 15.01 100 > $(POWER_OUT)/compare_fails.log 2>&1; then \
	  echo "power ratio check passed 15.01% against 15%"; exit 1; \
	fi
	@grep -x 'given: .* ratio 15.0100%, limit 15%, FAIL' $(POWER_OUT)/compare_fails.log
	@LIMIT_PCT=15 bash scripts/power_ratio.sh compare 15.00 100 > $(POWER_OUT)/compare_pass.log 2>&1 || \
	  { cat $(POWER_OUT)/compare_pass.log; echo "power ratio check failed 15.00% against 15%"; exit 1; }
	@$(POWER_INPUTS) LIMIT_PCT=$(POWER_LIMIT_PCT) REPORT=$(POWER_OUT)/power_ratio_fails.txt \
	  bash scripts/power_ratio.sh ratio > $(POWER_OUT)/ratio_measured.log 2>&1 || true
	@[ "$$(awk '$$1 ~ /^(TT|SS)$$/ && $$2 ~ /^[0-9.]+$$/' $(POWER_OUT)/ratios.txt 2>/dev/null | wc -l)" = 2 ] || \
	  { tail -n 5 $(POWER_OUT)/ratio_measured.log; echo "no measured ratio at both corners"; exit 1; }
	@limit=$$(awk 'NR == 1 || $$2 < lowest { lowest = $$2 } END { printf "%.4f", lowest - 0.001 }' $(POWER_OUT)/ratios.txt); \
	if $(POWER_INPUTS) LIMIT_PCT=$$limit REPORT=$(POWER_OUT)/power_ratio_fails.txt \
	    bash scripts/power_ratio.sh ratio > $(POWER_OUT)/ratio_fails.log 2>&1; then \
	  echo "power ratio check passed a limit of $$limit%"; exit 1; \
	fi; \
	grep -E '^(TT|SS): idle' $(POWER_OUT)/ratio_fails.log; \
	grep -qx 'POWER RATIO FAIL' $(POWER_OUT)/ratio_fails.log || { tail -n 3 $(POWER_OUT)/ratio_fails.log; exit 1; }; \
	[ "$$(grep -cE '^(TT|SS): idle .*, FAIL$$' $(POWER_OUT)/ratio_fails.log)" = 2 ] || \
	  { echo "power ratio check failed at a limit of $$limit% for another reason"; exit 1; }; \
	echo "power ratio check fails a limit of $$limit% as it must"
