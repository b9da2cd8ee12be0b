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
    SYNTH_NETLIST_FILES=$(NETLIST)

# Sources named by the file list, as the synthesis script resolves them
RTL_DIR = $(dir $(RTL_LIST))
RTL_SOURCES = $(foreach f,$(shell sed -e 's@//.*@@' -e 's/\#.*//' $(RTL_LIST) 2>/dev/null | grep -v '^[[:space:]]*[-+]'),\
    $(if $(wildcard $(f)),$(f),$(RTL_DIR)$(f)))

SYNTH_INPUTS = $(RTL_LIST) $(RTL_SOURCES) tools/synth.tcl tools/flow.mk constraints/pcc_func.sdc
FLOORPLAN_INPUTS = flow/config.mk flow/plan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
    flow/scan_replace.tcl flow/tracks.tcl flow/routing_layers.tcl
PLACE_INPUTS = flow/scan_stitch.tcl flow/report_timing.tcl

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

# Synthesis
$(STAMPS)/synth.done: $(STAMPS)/synth.sum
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

# Tool versions
versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) --version
	@$(VIEW_TOOL) -version
