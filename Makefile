# Vizela-PCC build

BUILD ?= build/flow
RTL_LIST ?= rtl/files.f

include tools/flow.mk
include tools/equiv.mk
include tools/checks.mk
include tools/handoff.mk

.PHONY: synth floorplan place cts route detailed-route picture check-floorplan cts-checks layout-checks congestion-picture final-timing versions

synth: $(STAMPS)/synth.done

floorplan: $(STAMPS)/floorplan.done

place: $(STAMPS)/place.done

cts: $(STAMPS)/cts.done

route: $(STAMPS)/route.done

detailed-route: $(STAMPS)/detail.done

picture: $(BUILD_DIR)/pcc_place.png $(BUILD_DIR)/pcc_final.png

check-floorplan: $(BUILD_DIR)/check_floorplan.log

congestion-picture: $(BUILD_DIR)/congestion.png

final-timing: $(BUILD_DIR)/final_timing_slow.txt $(BUILD_DIR)/final_timing_fast.txt

.PHONY: equiv

equiv: $(EQUIV_DIR)/$(EQUIV_NAME).pass

handoff: $(HANDOFF_DIR)/MANIFEST.txt

# Pin table of the integration notes, from the hand-off abstract
.PHONY: pin-table
pin-table: $(HANDOFF_DIR)/pcc.lef scripts/pin_table.py
	python3 scripts/pin_table.py $< --source "make pin-table on $(HANDOFF_DIR)/pcc.lef" > doc/integration_pins.rst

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
	scripts/run_bench.sh

# Whole sign-off from a clean build, with the project's own checks
signoff: detailed-route $(HANDOFF_WORK)/layout_checks.log scan-check reset-check equiv equiv-bad
	signoff run signoff/pcc.toml --out build/signoff/pcc -j 8
