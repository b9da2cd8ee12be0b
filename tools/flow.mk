# Tool invocations of the Vizela-PCC flow

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

SYNTH_TOOL = gatesyn
PNR_TOOL = /usr/local/bin/laypnr
VIEW_TOOL = openroad
THREADS = 8
SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c

BUILD ?= build/flow
RTL_LIST ?= rtl/files.f
FINGERS ?=
BUILD_DIR := $(abspath $(BUILD))
STAMPS = $(BUILD_DIR)/stamps
NETLIST = $(BUILD_DIR)/synth/pcc.v

ORFS_DESIGN = $(abspath flow/config.mk)
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
ORFS_RESULTS = $(BUILD_DIR)/results/ihp-sg13g2/pcc/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(ORFS_DESIGN) WORK_HOME=$(BUILD_DIR) \
    OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) \
    PRE_GLOBAL_PLACE_SKIP_IO_TCL=$(abspath tools/pnr_settings.tcl) \
    SYNTH_NETLIST_FILES=$(NETLIST)

# Sources named by the file list, as the synthesis script resolves them
RTL_DIR = $(dir $(RTL_LIST))
RTL_SOURCES = $(foreach f,$(shell sed -e 's@//.*@@' -e 's/\#.*//' $(RTL_LIST) 2>/dev/null | grep -v '^[[:space:]]*[-+]'),\
    $(if $(wildcard $(f)),$(f),$(RTL_DIR)$(f)))

SYNTH_INPUTS = $(RTL_LIST) $(RTL_SOURCES) tools/synth.tcl tools/flow.mk constraints/pcc_func.sdc
FLOORPLAN_INPUTS = flow/config.mk flow/parasitics.tcl flow/spef_scale.tcl flow/plan.tcl flow/macros.tcl flow/clock_roots.tcl flow/pins.tcl \
    flow/pdn.tcl flow/scan_replace.tcl flow/post_floorplan.tcl flow/tie_share.tcl flow/tracks.tcl flow/routing_layers.tcl
PLACE_INPUTS = flow/scan_stitch.tcl flow/report_timing.tcl tools/pnr_settings.tcl
CTS_INPUTS = flow/post_cts.tcl flow/reset_bound.tcl flow/shift_repair.tcl flow/func_check.tcl
ROUTE_INPUTS = flow/post_grt.tcl

# Clock tree options of laypnr. CTS_ARGS replaces the flow's own options,
# so the cluster size of 8 that the cells' fanout limit needs is repeated.
# -max_skew bounds the skew that the tree builder may otherwise spend on
# data paths. At 0.4 ns it clocked three coefficient tables up to 0.38 ns
# ahead of their read registers, over the 0.3 ns that the floorplan
# allows. At 0.3 ns the routed and extracted tree had 0.17 ns more skew
# than the tree builder's estimate, and two tables led by 0.34 ns, so the
# bound is 0.2 ns.
# Sinks are clustered up to 16 to a leaf. With 8 the routed design of the
# repaired RTL filled 63.05% of the core. With 16 the tree builder made more
# leaves (3,067 against 2,617), but the repair after it took less area, and
# the routed design filled 62.94% (runs/repairs.rst).
CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 16 -max_skew 0.2

# Sessions of one mode between the flow's stages
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $(SRAM_VIEWS)/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
SLOW_VIEWS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(SRAM_VIEWS)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
MODE_ENV = FLOW_HOME=$(FLOW_HOME) PCC_SLOW_LIBS="$(SLOW_VIEWS)" PCC_FAST_LIBS="$(FAST_LIBS)" \
    PCC_DONT_USE="$(DONT_USE)" PCC_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN) PCC_SCAN_FREE=1 \
    PCC_SHIFT_SDC=constraints/pcc_shift.sdc PCC_FUNC_SDC=constraints/pcc_func.sdc
SHIFT_HOLD_MARGIN = 0.03

# laypnr's option that limits setup repair to the cells of failing paths,
# for the sessions that repair one mode after the other has been repaired
MODE_ENV += PCC_FEW_CELLS=-few_cells

# Repair on the routed layout, in each mode with sign-off's extraction.
# The flow reads hold up to 0.032 ns better than sign-off on the routed
# layout (runs/rc-correlation.rst), so the routed repair keeps 0.03 ns.
ECO_ENV = PCC_ECO_SETUP_MARGIN=0.03 PCC_ECO_HOLD_MARGIN=0.03 \
    PCC_RCX=$(PLATFORM_DIR)/rcx_patterns.rules PCC_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2"

# Run-time copies of the memories' timing views (see flow/config.mk)
SRAM_VIEWS = $(BUILD_DIR)/lib
SRAM_LIBS = $(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
    $(foreach c,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(SRAM_VIEWS)/$(m)_$(c).lib))

# Rewrite a stage's checksum only when the content of its inputs changes,
# so that a stage reruns on new content and never on a new date alone
define checksum
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.sum: FORCE
	@test -f $(RTL_LIST) || { echo "flow: no file list $(RTL_LIST)"; exit 1; }
	$(call checksum,$(SYNTH_INPUTS))

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.sum FORCE
	$(call checksum,$(STAMPS)/synth.sum $(FLOORPLAN_INPUTS))

$(STAMPS)/place.sum: $(STAMPS)/floorplan.sum FORCE
	$(call checksum,$(STAMPS)/floorplan.sum $(PLACE_INPUTS))

$(STAMPS)/cts.sum: $(STAMPS)/place.sum FORCE
	$(call checksum,$(STAMPS)/place.sum $(CTS_INPUTS) tools/flow.mk)

$(STAMPS)/route.sum: $(STAMPS)/cts.sum FORCE
	$(call checksum,$(STAMPS)/cts.sum $(ROUTE_INPUTS))

$(STAMPS)/detail.sum: $(STAMPS)/route.sum FORCE
	$(call checksum,$(STAMPS)/route.sum flow/eco.tcl flow/reset_bound.tcl)

# Memories' views with the read data's limit at the end of its tables
$(SRAM_VIEWS)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(SRAM_VIEWS)
	sed -e 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	@grep -q 'max_capacitance  : "0.064"' $@ || { echo "flow: no read-data limit found in $<"; exit 1; }

# Synthesis
$(STAMPS)/synth.done: $(STAMPS)/synth.sum $(SRAM_LIBS)
	@mkdir -p $(BUILD_DIR)/synth
	FLOW_HOME=$(FLOW_HOME) $(if $(FINGERS),FINGERS=$(FINGERS)) \
	    $(SYNTH_TOOL) --run-record $(BUILD_DIR)/synth/run.json tools/synth.tcl \
	    $(RTL_LIST) $(NETLIST) $(BUILD_DIR)/synth 2>&1 | tee $(BUILD_DIR)/synth/synth.log
	rm -rf $(ORFS_RESULTS)/[1-6]_*
	$(ORFS) synth
	touch $@

# Floorplan, macros, scan flops and power grid
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum $(STAMPS)/synth.done
	$(ORFS) do-floorplan
	$(ORFS) 2_floorplan.odb.def
	cp $(ORFS_RESULTS)/2_floorplan.odb.def $(BUILD_DIR)/pcc_floorplan.def
	touch $@

# Placement with scan stitching, then timing at the slow corner
$(STAMPS)/place.done: $(STAMPS)/place.sum $(STAMPS)/floorplan.done
	$(ORFS) do-place
	$(ORFS) 3_place.odb.def
	cp $(ORFS_RESULTS)/3_place.odb.def $(BUILD_DIR)/pcc_place.def
	PCC_ODB=$(ORFS_RESULTS)/3_place.odb PCC_SDC=$(ORFS_RESULTS)/3_place.sdc PCC_LIBS="$(SLOW_LIBS)" \
	    $(PNR_TOOL) -threads $(THREADS) -exit flow/report_timing.tcl 2>&1 | tee $(BUILD_DIR)/place_timing.txt
	touch $@

# Clock tree, then timing repair against the built tree
$(STAMPS)/cts.done: $(STAMPS)/cts.sum $(STAMPS)/place.done
	rm -rf $(ORFS_RESULTS)/[4-6]_* $(ORFS_RESULTS)/route.guide
	$(ORFS) CTS_ARGS="$(CTS_ARGS)" do-cts
	$(MODE_ENV) PCC_ODB_IN=$(ORFS_RESULTS)/4_1_cts.odb PCC_ODB_OUT=$(ORFS_RESULTS)/4_cts.odb \
	    $(PNR_TOOL) -threads $(THREADS) -exit flow/shift_repair.tcl 2>&1 | tee $(BUILD_DIR)/cts_shift.txt
	$(MODE_ENV) PCC_ODB_IN=$(ORFS_RESULTS)/4_cts.odb \
	    $(PNR_TOOL) -threads $(THREADS) -exit flow/func_check.tcl 2>&1 | tee $(BUILD_DIR)/cts_func.txt
	$(ORFS) 4_cts.odb.def
	cp $(ORFS_RESULTS)/4_cts.odb.def $(BUILD_DIR)/pcc_cts.def
	PCC_ODB=$(ORFS_RESULTS)/4_cts.odb PCC_SDC=$(ORFS_RESULTS)/4_cts.sdc PCC_LIBS="$(SLOW_LIBS)" \
	    $(PNR_TOOL) -threads $(THREADS) -exit flow/report_timing.tcl 2>&1 | tee $(BUILD_DIR)/cts_timing.txt
	touch $@

# Global route with repair
$(STAMPS)/route.done: $(STAMPS)/route.sum $(STAMPS)/cts.done
	rm -rf $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_* $(ORFS_RESULTS)/route.guide
	$(ORFS) do-grt
	$(ORFS) 5_1_grt.odb.def
	cp $(ORFS_RESULTS)/5_1_grt.odb.def $(BUILD_DIR)/pcc_grt.def
	touch $@

# Detailed route with antenna repair, fill, final report and GDS
$(STAMPS)/detail.done: $(STAMPS)/detail.sum $(STAMPS)/route.done
	rm -rf $(ORFS_RESULTS)/5_[2-3]_* $(ORFS_RESULTS)/5_route.* $(ORFS_RESULTS)/6_*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/5_route.pre_eco.odb
	@mkdir -p $(BUILD_DIR)/eco
	$(MODE_ENV) $(ECO_ENV) PCC_MODE_SDC=constraints/pcc_shift.sdc PCC_ECO_SETUP=0 \
	    PCC_ODB_IN=$(ORFS_RESULTS)/5_route.pre_eco.odb PCC_ODB_OUT=$(BUILD_DIR)/eco/shift.odb \
	    $(PNR_TOOL) -threads $(THREADS) -exit flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco_shift.txt
	$(MODE_ENV) $(ECO_ENV) PCC_MODE_SDC=constraints/pcc_func.sdc PCC_ECO_SETUP=1 PCC_ECO_RECOVER_MARGIN=0.05 PCC_RESET_BOUND=1 \
	    PCC_ODB_IN=$(BUILD_DIR)/eco/shift.odb PCC_ODB_OUT=$(BUILD_DIR)/eco/func.odb \
	    $(PNR_TOOL) -threads $(THREADS) -exit flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco_func.txt
	cp $(BUILD_DIR)/eco/func.odb $(ORFS_RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.def $(BUILD_DIR)/pcc_final.def
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD_DIR)/pcc_final.gds
	touch $@

# Layout checks
$(BUILD_DIR)/check_floorplan.log: $(STAMPS)/place.done scripts/check_floorplan.tcl FORCE
	PCC_ODB=$(ORFS_RESULTS)/3_place.odb PCC_SDC=$(ORFS_RESULTS)/3_place.sdc PCC_LIBS="$(SLOW_LIBS)" \
	    PCC_SETTINGS=$(or $(SETTINGS),flow/config.mk) \
	    $(PNR_TOOL) -threads $(THREADS) -exit scripts/check_floorplan.tcl 2>&1 | tee $@

# Picture of the placed layout
$(BUILD_DIR)/pcc_place.png: $(STAMPS)/place.done flow/picture.tcl
	PCC_DEF=$(BUILD_DIR)/pcc_place.def PCC_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    PCC_LEFS="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_*64_c2_bm_bist.lef)" \
	    $(VIEW_TOOL) -no_init -exit flow/picture.tcl

# Picture of the routed layout, small enough for the documents
# OpenROAD leaves out cells under a few pixels, so the picture is drawn at
# 2.5 um a pixel and then scaled down to 900 pixels and 32 colours.
$(BUILD_DIR)/pcc_final.png: $(STAMPS)/detail.done flow/picture.tcl
	PCC_DEF=$(BUILD_DIR)/pcc_final.def PCC_PNG=$(BUILD_DIR)/pcc_final_full.png PCC_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	    PCC_LEFS="$(LEF_FILES)" \
	    $(VIEW_TOOL) -threads $(THREADS) -no_init -exit flow/picture.tcl
	convert $(BUILD_DIR)/pcc_final_full.png -resize 900x -colors 32 PNG8:$@

# Congestion map of the global route, routed again by OpenROAD from the DEF
$(BUILD_DIR)/congestion.png: $(STAMPS)/route.done flow/congestion_picture.tcl flow/routing_layers.tcl
	PCC_DEF=$(BUILD_DIR)/pcc_grt.def PCC_PNG=$@ PCC_REPORT=$(BUILD_DIR)/congestion_picture.rpt \
	    PCC_LEFS="$(LEF_FILES)" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 QT_QPA_PLATFORM=offscreen \
	    $(VIEW_TOOL) -threads 1 -no_init -exit flow/congestion_picture.tcl

# Timing of the routed layout from the layout checks' extraction, per corner
$(BUILD_DIR)/final_timing_%.txt: $(STAMPS)/detail.done flow/report_timing.tcl
	PCC_ODB=$(ORFS_RESULTS)/6_final.odb PCC_SDC=$(CHECK_SDC_func) PCC_LIBS="$(CHECK_LIBS_$*)" \
	    PCC_SPEF=$(BUILD_DIR)/pcc_final.$*.spef PCC_CORNER=$* \
	    $(PNR_TOOL) -threads $(THREADS) -exit flow/report_timing.tcl 2>&1 | tee $@

# Tool versions
versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) --version
	@$(VIEW_TOOL) -version

# Own layout measurements: utilization, clock tree and crossing skew, each
# mode at each corner in a session of its own
LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
CHECK_LIBS_slow = $(SLOW_LIBS)
CHECK_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
CHECK_SDC_func = constraints/pcc_func.sdc
CHECK_SDC_shift = constraints/pcc_shift.sdc
CHECK_ENV = PCC_RC=$(PLATFORM_DIR)/setRC.tcl PCC_RCX=$(PLATFORM_DIR)/rcx_patterns.rules PCC_LEFS="$(LEF_FILES)"
CHECK_RUN = $(PNR_TOOL) -threads $(THREADS) -exit

# $(1): layout settings, $(2): log
define layout_checks
	@failed=0; \
	env $(CHECK_ENV) $(1) $(CHECK_RUN) scripts/check_utilization.tcl 2>&1 | grep '^utilization:' | tee $(2) || failed=1; \
	for mode in func shift; do for corner in slow fast; do \
	    case $$mode-$$corner in func-slow) sdc="$(CHECK_SDC_func)"; libs="$(CHECK_LIBS_slow)";; \
	        func-fast) sdc="$(CHECK_SDC_func)"; libs="$(CHECK_LIBS_fast)";; \
	        shift-slow) sdc="$(CHECK_SDC_shift)"; libs="$(CHECK_LIBS_slow)";; \
	        shift-fast) sdc="$(CHECK_SDC_shift)"; libs="$(CHECK_LIBS_fast)";; esac; \
	    env $(CHECK_ENV) $(1) PCC_MODE=$$mode PCC_CORNER=$$corner PCC_SDC="$$sdc" PCC_LIBS="$$libs" \
	        $(CHECK_RUN) scripts/check_clock_tree.tcl 2>&1 | grep '^clock tree:\|^timing:\|Error' | tee -a $(2) || failed=1; \
	    if [ $$mode = func ]; then \
	        env $(CHECK_ENV) $(1) PCC_MODE=$$mode PCC_CORNER=$$corner PCC_SDC="$$sdc" PCC_LIBS="$$libs" \
	            $(CHECK_RUN) scripts/check_crossing_skew.tcl 2>&1 | grep '^crossing skew:\|Error' | tee -a $(2) || failed=1; \
	    fi; \
	done; done; \
	if [ $$failed = 1 ]; then echo "layout checks: FAIL, see $(2)"; exit 1; fi; \
	echo "layout checks: all passed"
endef

# Checks of the tree, on the placement's wire estimates
cts-checks: $(STAMPS)/cts.done scripts/check_utilization.tcl scripts/check_clock_tree.tcl scripts/check_crossing_skew.tcl
	$(call layout_checks,PCC_ODB=$(ORFS_RESULTS)/4_cts.odb PCC_PARASITICS=placement,$(BUILD_DIR)/cts_checks.log)

# Checks of the routed layout, on extracted wires
layout-checks: $(STAMPS)/detail.done scripts/check_utilization.tcl scripts/check_clock_tree.tcl scripts/check_crossing_skew.tcl
	$(call layout_checks,PCC_DEF=$(BUILD_DIR)/pcc_final.def PCC_PARASITICS=extract,$(BUILD_DIR)/layout_checks.log)

# Flow against sign-off slack on sign-off's worst paths, from the layout
# checks' extraction of the routed layout
SIGNOFF_SLACK_DIR ?= build/signoff-slack
correlation: $(STAMPS)/detail.done scripts/correlate_timing.py scripts/endpoint_slack.tcl
	env $(CHECK_ENV) PCC_DEF=$(BUILD_DIR)/pcc_final.def PCC_SDC=$(CHECK_SDC_func) PCC_MODE=func \
	    PCC_LIBS_slow="$(CHECK_LIBS_slow)" PCC_LIBS_fast="$(CHECK_LIBS_fast)" \
	    PCC_SPEF_FORMAT=$(BUILD_DIR)/pcc_final.%corner%.spef \
	    python3 scripts/correlate_timing.py $(SIGNOFF_SLACK_DIR) $(BUILD_DIR)/correlation \
	    --runner "$(PNR_TOOL) -threads $(THREADS) -exit" 2>&1 | tee $(BUILD_DIR)/correlation.txt
