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

# Own checks of the routed layout
# The equivalence step proves the routed netlist by name, since the layout
# may not exist yet when make reads this file.
.PHONY: own-checks
own-checks: detailed-route $(HANDOFF_WORK)/layout_checks.log scan-check reset-check
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=final
	$(MAKE) --no-print-directory equiv-bad

# Whole sign-off from a clean build, with the project's own checks
signoff: own-checks
	signoff run signoff/pcc.toml --out build/signoff/pcc -j 8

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
