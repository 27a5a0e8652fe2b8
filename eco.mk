# version 2: the saturation ECO on release 1.0's final database
# release 1.0's sources stay as they are; the patches in eco/ are applied to a
# copy, and the ECO stages read release 1.0's database from $(BUILD)

ECO_BUILD ?= build/eco
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_CONFIG ?= signoff/dpd_observer_v2.toml

.PHONY: eco-source eco-bench

# the copy is made again whenever a patch or a patched file changes
eco-source:
	@mkdir -p $(ECO_BUILD)
	@digest=$$( { sha256sum $(ECO_PATCHES) design.json; find rtl tb model -type f | sort | xargs sha256sum; } | sha256sum | cut -c1-64 ); \
	stamp=$(ECO_BUILD)/source.sha256; \
	if [ -d $(ECO_SOURCE) ] && [ -f $$stamp ] && [ "$$digest" = "$$(cat $$stamp)" ]; then \
	  echo "eco-source: inputs unchanged, $(ECO_SOURCE) kept"; \
	else \
	  rm -rf $(ECO_SOURCE) $$stamp; \
	  mkdir -p $(ECO_SOURCE); \
	  cp -r rtl tb model design.json $(ECO_SOURCE)/; \
	  for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	  done; \
	  python3 scripts/eco_design.py $(ECO_SOURCE); \
	  echo "$$digest" > $$stamp; \
	  echo "eco-source: $(ECO_SOURCE) patched with $(ECO_PATCHES)"; \
	fi

eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/v2_bench
