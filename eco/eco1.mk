# ECO 1: residual clip flag and version register (release 1.2)
#
# The released RTL, model and testbench stay as they are. make copies them
# into the build folder and applies the patches of eco/eco1 there, in the
# order of their names. The copy is made again whenever the content of a
# patch or of a released file changes.

ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_FLOW = $(abspath $(ECO1_DIR)/flow)
ECO1_LAYOUT = $(ECO1_DIR)/layout
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_BASE_FILES = $(sort $(wildcard rtl/* tb/* model/*.py))

$(ECO1_DIR)/src.sum: FORCE
	@# Write to a file of this shell's own, since makes side by side check the copy too
	@mkdir -p $(ECO1_DIR); new=$@.$$$$; \
	sha256sum $(ECO1_PATCHES) $(ECO1_BASE_FILES) scripts/copy_design.py design.json > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "eco1: patched sources changed"; fi

$(ECO1_SRC)/applied: $(ECO1_DIR)/src.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	@for p in $(ECO1_PATCHES); do \
	    echo "eco1: applying $$p"; \
	    patch -p1 -s -d $(ECO1_SRC) --no-backup-if-mismatch < $$p || { echo "eco1: $$p does not apply; FAIL"; exit 1; }; \
	done
	sed -e 's@^rtl/@$(ECO1_SRC)/rtl/@' rtl/files.f > $(ECO1_SRC)/rtl/files.f
	python3 scripts/copy_design.py design.json $(ECO1_SRC) > $(ECO1_DIR)/design.json
	touch $@

.PHONY: eco1-src eco1-bench eco1-bench-frozen eco1-test
eco1-src: $(ECO1_SRC)/applied

# The patched testbench on the patched RTL, whose case run must end the clip
# case of tests/cases/clip with CLIP set. Remove the case run's log first,
# since a log left by an earlier list of runs would pass the check.
ECO1_CLIP_CASE = tests/cases/eco1/clip_case.txt
ECO1_CLIP_FILES = $(wildcard tests/cases/clip/*.hex)
ECO1_CASE_LOG = $(ECO1_DIR)/bench/logs/verilator/test_case_case_drift_relock_fetch_clip.log

eco1-bench: $(ECO1_SRC)/applied $(ECO1_CLIP_FILES)
	rm -f $(ECO1_CASE_LOG)
	scripts/run_bench.sh --rtl $(ECO1_SRC)/rtl/files.f --tb $(ECO1_SRC)/tb --build $(ECO1_DIR)/bench
	@awk '/^case run: clip$$/ { clip = 1 } clip && /^CLIP at the end of the case reads 1 / { seen = 1 } END { exit !seen }' \
	    $(ECO1_CASE_LOG) || { echo "eco1: FAIL, the case run did not end the clip case with CLIP set, see $(ECO1_CASE_LOG)"; exit 1; }
	@echo "eco1: the case run ends the clip case with CLIP set"

# Model and bench of the patched design
eco1-test: $(ECO1_SRC)/applied
	python3 $(ECO1_SRC)/model/test_model.py
	$(MAKE) --no-print-directory eco1-bench
	$(MAKE) --no-print-directory eco1-bench-frozen

# Picture of the changed area, with each new cell marked
ECO1_AREA = 780 30 2120 900
.PHONY: eco1-picture
eco1-picture: $(ECO1_DIR)/eco1_area.png

$(ECO1_DIR)/eco1_area.png: $(ECO1_LAYOUT)/final.done flow/eco1_picture.tcl scripts/eco1_overlay.py
	PCC_LEFS="$(LEF_FILES)" PCC_DEF=$(ECO1_FLOW)/pcc_final.def PCC_PNG=$(ECO1_DIR)/eco1_area_full.png \
	    PCC_BOXES=$(ECO1_DIR)/eco1_cells.txt PCC_AREA="$(ECO1_AREA)" QT_QPA_PLATFORM=offscreen \
	    $(VIEW_TOOL) -threads $(THREADS) -no_init -exit flow/eco1_picture.tcl > $(ECO1_DIR)/eco1_picture.log 2>&1 \
	    || { tail -5 $(ECO1_DIR)/eco1_picture.log; exit 1; }
	python3 scripts/eco1_overlay.py $(ECO1_DIR)/eco1_cells.txt $(ECO1_AREA) $(ECO1_DIR)/eco1_area_full.png $@

# VERSION tells the releases apart: the patched bench's version check
# passes on release 1.1's RTL when told to expect that release, and fails
# there when it expects release 1.2, and on the patched RTL when it
# expects release 1.1
#
# The clip case on release 1.1's RTL, where the bench expects release 1.2,
# must fail on CLIP alone: every residual matches, and CLIP reads 0 where the
# model's residuals reach a code limit
eco1-bench-frozen: $(ECO1_SRC)/applied $(ECO1_CLIP_CASE) $(ECO1_CLIP_FILES)
	scripts/run_bench.sh --rtl rtl/files.f --tb $(ECO1_SRC)/tb --build $(ECO1_DIR)/bench-frozen \
	    --runs tests/cases/eco1/version_1_1.txt
	@log=$(ECO1_DIR)/bench-frozen/logs/verilator/test_case_case_clip.log; rm -f $$log; \
	if scripts/run_bench.sh --rtl rtl/files.f --tb $(ECO1_SRC)/tb --build $(ECO1_DIR)/bench-frozen --no-build \
	    --runs $(ECO1_CLIP_CASE); then \
	    echo "eco1: FAIL, release 1.1's RTL passes the clip case"; exit 1; fi; \
	grep -q "CLIP reads 0 at the end of the case, the model's residuals give 1" $$log \
	    && grep -q "^run case ended at .* $$(sed -n 2p tests/cases/clip/info.hex | xargs -I{} printf '%d' 0x{}) residuals checked" $$log \
	    && test $$(grep -c '^BENCH FAIL [0-9.]* ns' $$log) -eq 2 \
	    && grep -q '^BENCH FAIL [0-9.]* ns case: STATUS at the end of the case: 0x000c reads 0x00000002, expected 0x00000006' $$log \
	    || { echo "eco1: FAIL, the clip case on release 1.1's RTL did not fail on CLIP alone, see $$log"; exit 1; }
	@echo "eco1: the clip case fails on release 1.1's RTL on CLIP alone, as it must"
	@if scripts/run_bench.sh --rtl rtl/files.f --tb $(ECO1_SRC)/tb --build $(ECO1_DIR)/bench-frozen \
	    --runs tests/cases/eco1/version_1_2.txt; then \
	    echo "eco1: FAIL, release 1.1's RTL passes the release 1.2 version check"; exit 1; fi
	@if scripts/run_bench.sh --rtl $(ECO1_SRC)/rtl/files.f --tb $(ECO1_SRC)/tb --build $(ECO1_DIR)/bench \
	    --runs tests/cases/eco1/version_1_1.txt; then \
	    echo "eco1: FAIL, the patched RTL passes the release 1.1 version check"; exit 1; fi
	@echo "eco1: PASS, VERSION is refused on release 1.1 and read on release 1.2, and each check fails on the other"

# Picture of the ECO layout for the documents, drawn as the released one
.PHONY: eco1-layout-picture
eco1-layout-picture: $(ECO1_DIR)/pcc_final.png

$(ECO1_DIR)/pcc_final.png: $(ECO1_LAYOUT)/final.done flow/picture.tcl
	PCC_DEF=$(ECO1_FLOW)/pcc_final.def PCC_PNG=$(ECO1_DIR)/pcc_final_full.png PCC_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	    PCC_LEFS="$(LEF_FILES)" $(VIEW_TOOL) -threads $(THREADS) -no_init -exit flow/picture.tcl > $(ECO1_DIR)/pcc_final_png.log 2>&1 \
	    || { tail -5 $(ECO1_DIR)/pcc_final_png.log; exit 1; }
	convert $(ECO1_DIR)/pcc_final_full.png -resize 900x -colors 32 PNG8:$@
