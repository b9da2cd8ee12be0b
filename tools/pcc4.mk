# Tool invocations of the derivative pcc4

PCC4_FLOW = $(PCC4_DIR)/flow
PCC4_CONFIG = flow/pcc4/config.mk
PCC4_FLOORPLAN_INPUTS = $(FLOORPLAN_INPUTS) $(PCC4_CONFIG) flow/pcc4/plan.tcl flow/pcc4/macros.tcl flow/pcc4/pins.tcl
PCC4_THREADS ?= 8

# Skew bound of the tree builder, from the derivative's settings, which the
# floorplan stage's checksum covers
PCC4_MAX_SKEW := $(shell awk '$$2 == "PCC4_CTS_MAX_SKEW" { print $$4 }' $(PCC4_CONFIG))
PCC4_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew $(PCC4_MAX_SKEW)

# Settings of the derivative's flow, for the released recipes
PCC4_VARS = BUILD=$(PCC4_FLOW) RTL_LIST=$(PCC4_SRC)/rtl/files.f ORFS_DESIGN=$(abspath $(PCC4_CONFIG)) \
    FLOORPLAN_INPUTS="$(PCC4_FLOORPLAN_INPUTS)" SETTINGS=$(PCC4_CONFIG) THREADS=$(PCC4_THREADS) \
    CTS_ARGS="$(PCC4_CTS_ARGS)"

.PHONY: pcc4-synth pcc4-place pcc4-cts pcc4-route pcc4-detailed-route pcc4-check-floorplan

pcc4-synth: $(PCC4_SRC)/applied
	@test -n "$(PCC4_MAX_SKEW)" || { echo "pcc4: no PCC4_CTS_MAX_SKEW in $(PCC4_CONFIG); FAIL"; exit 1; }
	$(MAKE) --no-print-directory synth $(PCC4_VARS)

pcc4-place: $(PCC4_SRC)/applied
	$(MAKE) --no-print-directory place $(PCC4_VARS)

pcc4-cts: $(PCC4_SRC)/applied
	$(MAKE) --no-print-directory cts $(PCC4_VARS)

pcc4-route: $(PCC4_SRC)/applied
	$(MAKE) --no-print-directory route $(PCC4_VARS)

pcc4-detailed-route: $(PCC4_SRC)/applied
	$(MAKE) --no-print-directory detailed-route $(PCC4_VARS)

# Floorplan and scan check of the placed layout
pcc4-check-floorplan: $(PCC4_SRC)/applied scripts/check_floorplan_pcc4.tcl
	$(MAKE) --no-print-directory place $(PCC4_VARS)
	PCC_ODB=$(abspath $(PCC4_FLOW))/results/ihp-sg13g2/pcc/base/3_place.odb PCC_SDC=$(abspath $(PCC4_FLOW))/results/ihp-sg13g2/pcc/base/3_place.sdc \
	    PCC_LIBS="$(SLOW_LIBS)" PCC_SETTINGS=$(PCC4_CONFIG) \
	    $(PNR_TOOL) -threads $(PCC4_THREADS) -exit scripts/check_floorplan_pcc4.tcl 2>&1 | tee $(PCC4_FLOW)/check_floorplan.log

# Congestion map of the global route and picture of the placement
$(PCC4_FLOW)/congestion.png: $(PCC4_FLOW)/stamps/route.done flow/pcc4/congestion_picture.tcl flow/routing_layers.tcl
	PCC_DEF=$(PCC4_FLOW)/pcc_grt.def PCC_PNG=$@ PCC_REPORT=$(PCC4_FLOW)/congestion_picture.rpt \
	    PCC_LEFS="$(LEF_FILES)" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 QT_QPA_PLATFORM=offscreen \
	    $(VIEW_TOOL) -threads 1 -no_init -exit flow/pcc4/congestion_picture.tcl > $(PCC4_FLOW)/congestion_picture.log 2>&1 \
	    || { tail -5 $(PCC4_FLOW)/congestion_picture.log; exit 1; }

$(PCC4_FLOW)/pcc_place.png: $(PCC4_FLOW)/stamps/place.done flow/picture.tcl
	PCC_DEF=$(PCC4_FLOW)/pcc_place.def PCC_PNG=$@ QT_QPA_PLATFORM=offscreen PCC_LEFS="$(LEF_FILES)" \
	    $(VIEW_TOOL) -no_init -exit flow/picture.tcl > $(PCC4_FLOW)/pcc_place_png.log 2>&1 \
	    || { tail -5 $(PCC4_FLOW)/pcc_place_png.log; exit 1; }

.PHONY: pcc4-pictures
pcc4-pictures: $(PCC4_FLOW)/congestion.png $(PCC4_FLOW)/pcc_place.png
	$(MAKE) --no-print-directory $(abspath $(PCC4_FLOW))/pcc_final.png $(PCC4_VARS)

# Table read paths of the placed layout, at the slow corner
$(PCC4_FLOW)/table_paths.txt: $(PCC4_FLOW)/stamps/place.done flow/pcc4/table_paths.tcl
	PCC_ODB=$(abspath $(PCC4_FLOW))/results/ihp-sg13g2/pcc/base/3_place.odb PCC_SDC=$(abspath $(PCC4_FLOW))/results/ihp-sg13g2/pcc/base/3_place.sdc \
	    PCC_LIBS="$(SLOW_LIBS)" $(PNR_TOOL) -threads $(PCC4_THREADS) -exit flow/pcc4/table_paths.tcl 2>&1 | tee $@.new
	mv $@.new $@

# Own checks of the routed layout, each with the released check's recipe on
# the derivative's build folder, file list and netlist
PCC4_EQUIV_DIR := $(shell realpath -m $(PCC4_DIR)/equiv)
PCC4_CHECK_VARS = $(PCC4_VARS) CHECKS_DIR=$(PCC4_DIR)/checks EQUIV_STAGE=final EQUIV_DIR=$(PCC4_EQUIV_DIR)
PCC4_UTILIZATION_FLOOR = 62.5

.PHONY: pcc4-equiv pcc4-equiv-bad pcc4-scan-check pcc4-reset-check pcc4-layout-checks pcc4-final-timing pcc4-own-checks

pcc4-equiv: pcc4-detailed-route
	$(MAKE) --no-print-directory equiv $(PCC4_CHECK_VARS)

pcc4-equiv-bad: pcc4-synth
	$(MAKE) --no-print-directory equiv-bad $(PCC4_CHECK_VARS)

pcc4-scan-check: pcc4-detailed-route
	$(MAKE) --no-print-directory scan-check $(PCC4_CHECK_VARS)

pcc4-reset-check: pcc4-detailed-route
	$(MAKE) --no-print-directory reset-check $(PCC4_CHECK_VARS)

$(PCC4_DIR)/layout_checks.log: $(PCC4_FLOW)/stamps/detail.done scripts/check_utilization.tcl scripts/check_clock_tree.tcl scripts/check_crossing_skew.tcl
	$(call layout_checks,PCC_DEF=$(PCC4_FLOW)/pcc_final.def PCC_PARASITICS=extract PCC_UTILIZATION_FLOOR=$(PCC4_UTILIZATION_FLOOR),$@.new)
	mv $@.new $@

pcc4-layout-checks: pcc4-detailed-route
	$(MAKE) --no-print-directory $(PCC4_DIR)/layout_checks.log THREADS=$(PCC4_THREADS)

# Timing of the routed layout from the layout checks' extraction
pcc4-final-timing: pcc4-layout-checks
	$(MAKE) --no-print-directory final-timing $(PCC4_VARS)

pcc4-own-checks: pcc4-detailed-route
	$(MAKE) --no-print-directory pcc4-layout-checks pcc4-check-floorplan pcc4-scan-check pcc4-reset-check
	$(MAKE) --no-print-directory pcc4-equiv
	$(MAKE) --no-print-directory equiv-step-bad $(PCC4_CHECK_VARS) EQUIV_STAGE=final
	$(MAKE) --no-print-directory pcc4-equiv-bad

# The floorplan check on settings that the layout does not meet, and the
# utilization check on a placement in an oversized die; both must fail
PCC4_OVERSIZED = $(PCC4_DIR)/oversized
.PHONY: pcc4-check-floorplan-bad pcc4-utilization-bad
pcc4-check-floorplan-bad: pcc4-detailed-route
	@if PCC_ODB=$(abspath $(PCC4_FLOW))/results/ihp-sg13g2/pcc/base/3_place.odb PCC_SDC=$(abspath $(PCC4_FLOW))/results/ihp-sg13g2/pcc/base/3_place.sdc \
	    PCC_LIBS="$(SLOW_LIBS)" PCC_SETTINGS=tests/cases/pcc4/floorplan/bad_settings.mk \
	    $(PNR_TOOL) -threads $(PCC4_THREADS) -exit scripts/check_floorplan_pcc4.tcl > $(PCC4_FLOW)/check_floorplan_bad.log 2>&1; then \
	    echo "pcc4: FAIL, the floorplan check passes settings that the layout does not meet"; exit 1; fi
	@grep '^check: FAIL' $(PCC4_FLOW)/check_floorplan_bad.log
	@grep -q '^check: FAIL  .*u_table_late/u_macro at column' $(PCC4_FLOW)/check_floorplan_bad.log \
	    || { echo "pcc4: FAIL, the floorplan check did not report the misplaced table"; exit 1; }
	@echo "pcc4: the floorplan check fails on the misplaced table, as it must"

# The floorplan check on a placement with the first layout's settings, whose
# memories' data stood far from their pins; it must fail on that
PCC4_FIRST_PASS = $(PCC4_DIR)/first_pass
PCC4_FIRST_PASS_ODB = $(abspath $(PCC4_FIRST_PASS))/results/ihp-sg13g2/pcc/base/3_place.odb
.PHONY: pcc4-check-floorplan-first-pass
pcc4-check-floorplan-first-pass: $(PCC4_SRC)/applied
	$(MAKE) --no-print-directory place $(PCC4_VARS) BUILD=$(PCC4_FIRST_PASS) \
	    ORFS_DESIGN=$(abspath tests/cases/pcc4/floorplan/first_pass.mk)
	@if PCC_ODB=$(PCC4_FIRST_PASS_ODB) PCC_SDC=$(abspath $(PCC4_FIRST_PASS))/results/ihp-sg13g2/pcc/base/3_place.sdc \
	    PCC_LIBS="$(SLOW_LIBS)" PCC_SETTINGS=tests/cases/pcc4/floorplan/first_pass.mk \
	    $(PNR_TOOL) -threads $(PCC4_THREADS) -exit scripts/check_floorplan_pcc4.tcl > $(PCC4_FIRST_PASS)/check_floorplan.log 2>&1; then \
	    echo "pcc4: FAIL, the floorplan check passes the first layout's placement"; exit 1; fi
	@grep '^check: FAIL' $(PCC4_FIRST_PASS)/check_floorplan.log
	@grep -q '^check: FAIL  u_delay_line/g_bank\[[45]\].u_bank/u_macro: read data' $(PCC4_FIRST_PASS)/check_floorplan.log \
	    || { echo "pcc4: FAIL, the floorplan check did not report the lowest banks' read data"; exit 1; }
	@echo "pcc4: the floorplan check fails on the first layout's read data, as it must"

pcc4-utilization-bad: $(PCC4_SRC)/applied
	$(MAKE) --no-print-directory place $(PCC4_VARS) BUILD=$(PCC4_OVERSIZED) \
	    ORFS_DESIGN=$(abspath tests/cases/pcc4/floorplan/oversized.mk)
	@if env $(CHECK_ENV) PCC_ODB=$(abspath $(PCC4_OVERSIZED))/results/ihp-sg13g2/pcc/base/3_place.odb \
	    PCC_UTILIZATION_FLOOR=$(PCC4_UTILIZATION_FLOOR) $(CHECK_RUN) scripts/check_utilization.tcl \
	    > $(PCC4_OVERSIZED)/utilization.log 2>&1; then \
	    cat $(PCC4_OVERSIZED)/utilization.log; echo "pcc4: FAIL, the utilization check passes an oversized die"; exit 1; fi
	@grep '^utilization: FAIL' $(PCC4_OVERSIZED)/utilization.log
	@echo "pcc4: the utilization check fails on the oversized die, as it must"

# The tables in one column, the arrangement compared at placement, through
# the clock tree stage, with its table paths and pictures
PCC4_COLUMN = $(PCC4_DIR)/column
PCC4_COLUMN_VARS = $(PCC4_VARS) BUILD=$(PCC4_COLUMN) ORFS_DESIGN=$(abspath flow/pcc4/column.mk) \
    FLOORPLAN_INPUTS="$(PCC4_FLOORPLAN_INPUTS) flow/pcc4/column.mk" SETTINGS=flow/pcc4/column.mk
.PHONY: pcc4-column-trial
pcc4-column-trial: $(PCC4_SRC)/applied
	$(MAKE) --no-print-directory cts $(PCC4_COLUMN_VARS)
	$(MAKE) --no-print-directory $(PCC4_COLUMN)/table_paths.txt $(PCC4_COLUMN)/pcc_place.png PCC4_FLOW=$(PCC4_COLUMN)

# Congestion map of the clock tree stage's placement, routed globally by
# OpenROAD, for comparing arrangements whose global route may not finish
%/congestion_cts.png: %/stamps/cts.done flow/pcc4/congestion_picture.tcl flow/routing_layers.tcl
	PCC_DEF=$*/pcc_cts.def PCC_PNG=$@ PCC_REPORT=$*/congestion_cts.rpt \
	    PCC_LEFS="$(LEF_FILES)" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 QT_QPA_PLATFORM=offscreen \
	    $(VIEW_TOOL) -threads 2 -no_init -exit flow/pcc4/congestion_picture.tcl > $*/congestion_cts.log 2>&1 \
	    || { tail -5 $*/congestion_cts.log; exit 1; }

# Flow against sign-off slack on the sign-off run's worst paths of the
# derivative's routed layout, from the layout checks' extraction
PCC4_SIGNOFF_DIR ?= build/signoff/pcc4
.PHONY: pcc4-correlation
pcc4-correlation: pcc4-layout-checks
	$(MAKE) --no-print-directory correlation $(PCC4_VARS) SIGNOFF_SLACK_DIR=$(PCC4_SIGNOFF_DIR)

# Hand-off views of the derivative and their read-back, with the released
# recipes on its layout and its sign-off run, in a folder of its own
PCC4_HANDOFF_DIR = $(PCC4_DIR)/handoff
PCC4_HANDOFF_VARS = $(PCC4_VARS) HANDOFF_DIR=$(PCC4_HANDOFF_DIR) HANDOFF_SIGNOFF=build/signoff/pcc4/report.json \
    HANDOFF_MISSES=tests/handoff/pcc4_view_misses.txt HANDOFF_STEPS=tools/pcc4_handoff_steps.txt \
    HANDOFF_SCAN_TABLE=$(PCC4_DIR)/checks/scan/chains.txt HANDOFF_LEVEL=pcc4
.PHONY: pcc4-handoff pcc4-handoff-bad
pcc4-handoff: pcc4-detailed-route
	$(MAKE) --no-print-directory handoff-layout $(PCC4_HANDOFF_VARS)

# Bad inputs of the derivative's hand-off, the released level's abstract
# among them, after make handoff
pcc4-handoff-bad: pcc4-detailed-route
	$(MAKE) --no-print-directory handoff-bad-layout $(PCC4_HANDOFF_VARS) HANDOFF_OTHER_LEF=build/handoff/pcc.lef
