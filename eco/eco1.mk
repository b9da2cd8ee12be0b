# ECO 1: residual clip flag and version register (release 1.2)
#
# The released RTL, model and testbench stay as they are. make copies them
# into the build folder and applies the patches of eco/eco1 there, in the
# order of their names. The copy is made again whenever the content of a
# patch or of a released file changes.

ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_BASE_FILES = $(sort $(wildcard rtl/* tb/* model/*.py))

$(ECO1_DIR)/src.sum: FORCE
	@mkdir -p $(ECO1_DIR)
	@sha256sum $(ECO1_PATCHES) $(ECO1_BASE_FILES) scripts/eco1_design.py design.json > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1: patched sources changed"; fi

$(ECO1_SRC)/applied: $(ECO1_DIR)/src.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	@for p in $(ECO1_PATCHES); do \
	    echo "eco1: applying $$p"; \
	    patch -p1 -s -d $(ECO1_SRC) --no-backup-if-mismatch < $$p || { echo "eco1: $$p does not apply; FAIL"; exit 1; }; \
	done
	sed -e 's@^rtl/@$(ECO1_SRC)/rtl/@' rtl/files.f > $(ECO1_SRC)/rtl/files.f
	python3 scripts/eco1_design.py design.json $(ECO1_SRC) > $(ECO1_DIR)/design.json
	touch $@

.PHONY: eco1-src eco1-bench eco1-bench-frozen eco1-test
eco1-src: $(ECO1_SRC)/applied

# The patched testbench on the patched RTL
eco1-bench: $(ECO1_SRC)/applied
	scripts/run_bench.sh --rtl $(ECO1_SRC)/rtl/files.f --tb $(ECO1_SRC)/tb --build $(ECO1_DIR)/bench

# Model and bench of the patched design
eco1-test: $(ECO1_SRC)/applied
	python3 $(ECO1_SRC)/model/test_model.py
	$(MAKE) --no-print-directory eco1-bench
