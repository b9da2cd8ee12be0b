# Vizela-PCC build

BUILD ?= build/flow
RTL_LIST ?= rtl/files.f

include tools/flow.mk
include tools/equiv.mk
include tools/checks.mk
include tools/handoff.mk

# Copy of the sources for the bench
# The testbench stays as it was locked at release 1.1. make copies rtl/,
# tb/ and model/ into the build folder and applies the bench patch of the
# clip flag and the VERSION register there. The copy is made again whenever
# the content of the patch or of a source changes.
SRC_DIR = build/src
SRC = $(SRC_DIR)/copy
BENCH_PATCH = eco/eco1/3-tb.patch
SRC_FILES = $(sort $(wildcard rtl/* tb/* model/*.py))

$(SRC_DIR)/src.sum: FORCE
	@# Write to a file of this shell's own, since makes side by side check the copy too
	@mkdir -p $(SRC_DIR); new=$@.$$$$; \
	sha256sum $(BENCH_PATCH) $(SRC_FILES) scripts/copy_design.py design.json > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "src: sources changed"; fi

$(SRC)/applied: $(SRC_DIR)/src.sum
	rm -rf $(SRC)
	mkdir -p $(SRC)
	cp -r rtl tb model $(SRC)/
	find $(SRC) -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 -s -d $(SRC) --no-backup-if-mismatch < $(BENCH_PATCH) \
	    || { echo "src: $(BENCH_PATCH) does not apply; FAIL"; exit 1; }
	sed -e 's@^rtl/@$(SRC)/rtl/@' rtl/files.f > $(SRC)/rtl/files.f
	python3 scripts/copy_design.py design.json $(SRC) > $(SRC_DIR)/design.json
	touch $@

include derivative/pcc4.mk
include tools/pcc4.mk

.PHONY: synth floorplan place cts route detailed-route picture check-floorplan cts-checks layout-checks congestion-picture final-timing versions

synth: $(STAMPS)/synth.done

floorplan: $(STAMPS)/floorplan.done

place: $(STAMPS)/place.done

cts: $(STAMPS)/cts.done

route: $(STAMPS)/route.done

detailed-route: $(STAMPS)/notch.done

# Fill the memories' pin notches in the GDS
# Where a memory's functional and test pins share a net, the router can
# join them with a Metal2 notch under 0.21 um, which it reads as one net's
# shape and the kit's deck flags. Each notch lies inside one polygon, so
# scripts/notch_fill.py fills it and leaves every connection as it is. The
# DEF stays as the router wrote it.
$(STAMPS)/notch.sum: $(STAMPS)/detail.sum FORCE
	$(call checksum,$(STAMPS)/detail.sum scripts/notch_fill.py)

$(STAMPS)/notch.done: $(STAMPS)/notch.sum $(STAMPS)/detail.done
	$(PYTHON_EXE) scripts/notch_fill.py $(ORFS_RESULTS)/6_final.gds $(BUILD_DIR)/pcc_final.gds.new
	mv $(BUILD_DIR)/pcc_final.gds.new $(BUILD_DIR)/pcc_final.gds
	touch $@

picture: $(BUILD_DIR)/pcc_place.png $(BUILD_DIR)/pcc_final.png

check-floorplan: $(BUILD_DIR)/check_floorplan.log

congestion-picture: $(BUILD_DIR)/congestion.png

final-timing: $(BUILD_DIR)/final_timing_slow.txt $(BUILD_DIR)/final_timing_fast.txt

.PHONY: equiv

equiv: $(EQUIV_DIR)/$(EQUIV_NAME).pass

.PHONY: src bench
src: $(SRC)/applied

# Bench on the RTL, whose case run must end the clip case of
# tests/cases/clip with CLIP set. Remove the case run's log first, since a
# log left by an earlier list of runs would pass the check.
BENCH_DIR = build/bench
BENCH_CASE_LOG = $(BENCH_DIR)/logs/verilator/test_case_case_drift_relock_fetch_clip.log

bench: $(SRC)/applied $(wildcard tests/cases/clip/*.hex)
	rm -f $(BENCH_CASE_LOG)
	scripts/run_bench.sh --rtl rtl/files.f --tb $(SRC)/tb --build $(BENCH_DIR)
	@awk '/^case run: clip$$/ { clip = 1 } clip && /^CLIP at the end of the case reads 1 / { seen = 1 } END { exit !seen }' \
	    $(BENCH_CASE_LOG) || { echo "bench: FAIL, the case run did not end the clip case with CLIP set, see $(BENCH_CASE_LOG)"; exit 1; }
	@echo "bench: the case run ends the clip case with CLIP set"

# Hand-off of both levels
.PHONY: handoff handoff-bad release
handoff: detailed-route
	$(MAKE) --no-print-directory handoff-layout
	$(MAKE) --no-print-directory pcc4-handoff

# Each level's bad inputs, the other level's abstract among them
handoff-bad: detailed-route
	$(MAKE) --no-print-directory handoff-bad-layout HANDOFF_OTHER_LEF=$(PCC4_HANDOFF_DIR)/pcc.lef
	$(MAKE) --no-print-directory pcc4-handoff-bad

# Release run of every level, each with the release bars in a folder of its own
release: detailed-route
	$(MAKE) --no-print-directory release-level RELEASE_CONFIG=signoff/pcc.toml RELEASE_DIR=build/signoff/release
	$(MAKE) --no-print-directory pcc4-release

# Release run of pcc4 alone, with the release bars
.PHONY: pcc4-release
pcc4-release: pcc4-detailed-route
	$(MAKE) --no-print-directory release-level $(PCC4_VARS) RELEASE_CONFIG=signoff/pcc4.toml \
	    RELEASE_DIR=build/signoff/release-pcc4

# Pin table of the integration notes, from the hand-off abstract
.PHONY: pin-table pcc4-pin-table
pin-table: $(HANDOFF_DIR)/pcc.lef scripts/pin_table.py
	python3 scripts/pin_table.py $< --source "make pin-table on $(HANDOFF_DIR)/pcc.lef" > doc/integration_pins.rst

pcc4-pin-table: $(PCC4_HANDOFF_DIR)/pcc.lef scripts/pin_table.py
	python3 scripts/pin_table.py $< --source "make pcc4-pin-table on $(PCC4_HANDOFF_DIR)/pcc.lef" > doc/integration_pins_pcc4.rst

# Project checks

.PHONY: ci test signoff

# Landing checks, as CI runs them
ci:
	scripts/ci.sh

# Model and unit testbenches
test:
	python3 model/test_model.py
	bash tests/unit/run.sh
	python3 tests/unit/datapath/run.py
	BUILD=build/test/engine tools/finger_engine_unit.sh
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory index-check
	$(MAKE) --no-print-directory port-tests
	$(MAKE) --no-print-directory extra-bench
	$(MAKE) --no-print-directory sram-control-check
	$(MAKE) --no-print-directory pcc4-test

# The sign-off configuration's extra bench at eight and four fingers, and
# the mutants that it must catch, each in a copy of the RTL
.PHONY: extra-bench extra-bench-mutants
extra-bench:
	bash tests/bench/run.sh

extra-bench-mutants:
	bash tests/bench/mutants.sh

# Port tests of the window-start copies, the table port, the far restarts
# and a core reset during an access, at eight and four fingers
.PHONY: port-tests sram-control-check
port-tests:
	bash tests/ports/run.sh

# No memory input may come from a register that a reset clears at once.
# The check runs on the RTL at both sizes and must fail on its bad case.
SRAM_CASES = tests/cases/sram_control
sram-control-check:
	python3 scripts/sram_control_check.py -f rtl/files.f -G FINGERS=8
	python3 scripts/sram_control_check.py -f rtl/files.f -G FINGERS=4
	python3 scripts/sram_control_check.py --top sram_control_good rtl/pcc_sram_64x64.sv $(SRAM_CASES)/good.sv
	@if python3 scripts/sram_control_check.py --top sram_control_bad rtl/pcc_sram_64x64.sv $(SRAM_CASES)/bad.sv; then \
	    echo "sram control check: FAIL, the bad case passed"; exit 1; fi
	@echo "sram control check: the bad case failed, as it must"

# Index assertions on the RTL, with an out-of-range index forced in each
.PHONY: index-check
index-check: $(SRC)/applied
	bash tests/cases/index/run.sh

# Own checks of the routed layout
# The equivalence step proves the routed netlist by name, since the layout
# may not exist yet when make reads this file.
.PHONY: own-checks
own-checks: detailed-route $(HANDOFF_WORK)/layout_checks.log scan-check reset-check
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=final
	$(MAKE) --no-print-directory equiv-step-bad EQUIV_STAGE=final
	$(MAKE) --no-print-directory equiv-bad

# Released layouts, which must come out of the flow byte for byte
.PHONY: released-defs
released-defs: detailed-route pcc4-detailed-route
	sha256sum -c signoff/released-defs.sha256

# Whole sign-off of the block and of the derivative pcc4 from a clean
# build, with the project's own checks of each layout. Every level is run
# whatever the verdicts. Only SIGNOFF PASS passes.
SIGNOFF_LEVELS = pcc pcc4
# Set to --record to write the runs' figures into runs/signoff.csv
SIGNOFF_RECORD ?=
signoff: own-checks released-defs
	@own=0; $(MAKE) --no-print-directory pcc4-own-checks || own=1; \
	failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	    mkdir -p build/signoff; \
	    signoff run signoff/$$level.toml --out build/signoff/$$level -j 8 $(SIGNOFF_RECORD) 2>&1 | tee build/signoff/$$level.log || true; \
	    tail -n 1 build/signoff/$$level.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$level"; \
	done; \
	if [ $$own -ne 0 ]; then echo "signoff: the own checks of pcc4 failed"; fi; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi; \
	if [ $$own -ne 0 ]; then exit 1; fi; \
	echo "signoff: SIGNOFF PASS at $(SIGNOFF_LEVELS)"

# The kit's extra DRC rules, which sign-off leaves out at this size, run on
# the routed GDS from a copy of the configuration with them turned on. The
# copy is written here from signoff/pcc.toml; the run takes about an hour.
DRC_EXTRA_DIR = build/drc-extra
.PHONY: drc-extra
drc-extra: $(STAMPS)/detail.done signoff/pcc.toml
	@mkdir -p $(DRC_EXTRA_DIR)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e '1i name = "pcc-extra-rules"' \
	    signoff/pcc.toml > $(DRC_EXTRA_DIR)/pcc_extra.toml
	@grep -q '^extra_rules = true$$' $(DRC_EXTRA_DIR)/pcc_extra.toml \
	    || { echo "drc-extra: the copy does not turn the extra rules on; FAIL"; exit 1; }
	sha256sum $(BUILD_DIR)/pcc_final.gds | tee $(DRC_EXTRA_DIR)/gds.sha256
	signoff run $(DRC_EXTRA_DIR)/pcc_extra.toml --only drc --out build/signoff/drc-extra -j 4

# Antenna check with a stricter copy of the kit's deck
# The kit's deck credits a gate with a diode that only a higher metal joins
# to it. The copy, written here at run time, credits no diode and takes the
# ratio layer by layer, on the memories' own gates too. A ratio up to 220
# against the limit of 200 is listed and may stand.
PYTHON_EXE ?= /opt/eda/bin/python
ANTENNA_DIR = build/antenna
KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_RUN = klayout -b -r $(ANTENNA_DIR)/strict.drc -rd threads=1

$(ANTENNA_DIR)/strict.drc: $(KIT_DECKS)/antenna.drc
	@mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
	    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@.new
	@test $$(diff $< $@.new | grep -c '^>') -eq 4 || { echo "antenna: the kit's deck did not take the four changes; FAIL"; exit 1; }
	@mv $@.new $@

.PHONY: antenna-strict antenna-strict-bad
antenna-strict: $(STAMPS)/detail.done $(ANTENNA_DIR)/strict.drc scripts/antenna_markers.py
	python3 scripts/gds_checksum.py $(BUILD_DIR)/pcc_final.gds | tee $(ANTENNA_DIR)/gds.txt
	@echo "antenna: strict deck on $(BUILD_DIR)/pcc_final.gds, about 40 minutes"
	@start=$$(date +%s); \
	$(ANTENNA_RUN) -rd input=$(BUILD_DIR)/pcc_final.gds -rd topcell=pcc -rd report=$(abspath $(ANTENNA_DIR))/pcc.lyrdb \
	    > $(ANTENNA_DIR)/pcc.log 2>&1 || { tail -20 $(ANTENNA_DIR)/pcc.log; echo "antenna: the deck stopped; FAIL"; exit 1; }; \
	echo "antenna: deck ran $$(( $$(date +%s) - start )) s"
	python3 scripts/antenna_markers.py $(ANTENNA_DIR)/pcc.lyrdb | tee $(ANTENNA_DIR)/pcc.txt

# A plate on an inverter's input and a wire on a memory's address pin,
# each of which the strict deck must flag
antenna-strict-bad: $(ANTENNA_DIR)/strict.drc scripts/antenna_markers.py tests/cases/antenna/make_bad_gds.py
	$(PYTHON_EXE) tests/cases/antenna/make_bad_gds.py $(ANTENNA_DIR)/bad.gds
	$(ANTENNA_RUN) -rd input=$(abspath $(ANTENNA_DIR))/bad.gds -rd topcell=antenna_bad -rd report=$(abspath $(ANTENNA_DIR))/bad.lyrdb \
	    > $(ANTENNA_DIR)/bad.log 2>&1 || { tail -20 $(ANTENNA_DIR)/bad.log; echo "antenna: the deck stopped; FAIL"; exit 1; }
	python3 scripts/antenna_markers.py $(ANTENNA_DIR)/bad.lyrdb --expect=-11,-1,2,45 --expect=100,500,884.48,564.36

# Extra DRC rules and the strict antenna deck on the derivative's GDS
PCC4_DRC_EXTRA_DIR = $(PCC4_DIR)/drc-extra
.PHONY: pcc4-drc-extra pcc4-antenna-strict
pcc4-drc-extra: pcc4-detailed-route signoff/pcc4.toml
	@mkdir -p $(PCC4_DRC_EXTRA_DIR)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e '1i name = "pcc4-extra-rules"' \
	    signoff/pcc4.toml > $(PCC4_DRC_EXTRA_DIR)/pcc4_extra.toml
	@grep -q '^extra_rules = true$$' $(PCC4_DRC_EXTRA_DIR)/pcc4_extra.toml \
	    || { echo "drc-extra: the copy does not turn the extra rules on; FAIL"; exit 1; }
	python3 scripts/gds_checksum.py $(PCC4_FLOW)/pcc_final.gds | tee $(PCC4_DRC_EXTRA_DIR)/gds.txt
	signoff run $(PCC4_DRC_EXTRA_DIR)/pcc4_extra.toml --only drc --out build/signoff/pcc4-drc-extra -j 4

pcc4-antenna-strict: pcc4-detailed-route $(ANTENNA_DIR)/strict.drc scripts/antenna_markers.py
	@mkdir -p $(PCC4_DIR)/antenna
	python3 scripts/gds_checksum.py $(PCC4_FLOW)/pcc_final.gds | tee $(PCC4_DIR)/antenna/gds.txt
	@echo "antenna: strict deck on $(PCC4_FLOW)/pcc_final.gds, about 30 minutes"
	@start=$$(date +%s); \
	$(ANTENNA_RUN) -rd input=$(PCC4_FLOW)/pcc_final.gds -rd topcell=pcc -rd report=$(abspath $(PCC4_DIR))/antenna/pcc.lyrdb \
	    > $(PCC4_DIR)/antenna/pcc.log 2>&1 || { tail -20 $(PCC4_DIR)/antenna/pcc.log; echo "antenna: the deck stopped; FAIL"; exit 1; }; \
	echo "antenna: deck ran $$(( $$(date +%s) - start )) s"
	python3 scripts/antenna_markers.py $(PCC4_DIR)/antenna/pcc.lyrdb | tee $(PCC4_DIR)/antenna/pcc.txt
