# Tool invocations of ECO 1 on the released routed layout

ECO1_BASE = $(abspath build/flow)
ECO1_BASE_RESULTS = $(ECO1_BASE)/results/ihp-sg13g2/pcc/base
ECO1_RESULTS = $(ECO1_FLOW)/results/ihp-sg13g2/pcc/base
ECO1_STAMPS = $(ECO1_FLOW)/stamps
ECO1_NETLIST = $(ECO1_FLOW)/synth/pcc.v

# Synthesis of the patched RTL, with the released script and settings
# The sub-make reruns synthesis only when its inputs' content changes, and
# the checksum of its netlist tells the later stages whether it did
$(ECO1_DIR)/synth.sum: $(ECO1_SRC)/applied FORCE
	@$(MAKE) --no-print-directory synth BUILD=$(ECO1_DIR)/flow RTL_LIST=$(ECO1_SRC)/rtl/files.f
	@sha256sum $(ECO1_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1: patched netlist changed"; fi

.PHONY: eco1-synth eco1-layout
eco1-synth: $(ECO1_DIR)/synth.sum

# Patch of the routed layout: new cells, placement on freed filler sites,
# scan stitch, incremental global and detailed route
$(ECO1_DIR)/layout.sum: $(ECO1_BASE)/stamps/detail.sum FORCE
	@mkdir -p $(ECO1_DIR)
	@sha256sum $(ECO1_BASE)/stamps/detail.sum flow/eco1.tcl flow/parasitics.tcl flow/spef_scale.tcl constraints/pcc_func.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1: layout inputs changed"; fi

$(ECO1_LAYOUT)/done: $(ECO1_DIR)/layout.sum $(ECO1_BASE)/stamps/detail.done
	rm -rf $(ECO1_LAYOUT)
	@mkdir -p $(ECO1_LAYOUT)
	$(MODE_ENV) $(ECO_ENV) PCC_ODB_IN=$(ECO1_BASE_RESULTS)/6_final.odb PCC_ECO1_WORK=$(ECO1_LAYOUT) $(if $(ECO1_STOP),PCC_ECO1_STOP=$(ECO1_STOP)) \
	    $(PNR_TOOL) -threads $(THREADS) -exit flow/eco1.tcl 2>&1 | tee $(ECO1_LAYOUT)/eco1.log
	touch $@

eco1-layout: $(ECO1_LAYOUT)/done

# Final report, extraction and GDS of the patched layout, by the flow's
# own finishing steps in a folder of its own
ORFS_ECO1 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(ORFS_DESIGN) WORK_HOME=$(ECO1_FLOW) \
    OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) \
    PRE_GLOBAL_PLACE_SKIP_IO_TCL=$(abspath tools/pnr_settings.tcl) \
    SYNTH_NETLIST_FILES=$(ECO1_NETLIST)

$(ECO1_LAYOUT)/final.done: $(ECO1_LAYOUT)/done $(ECO1_DIR)/synth.sum
	rm -f $(ECO1_RESULTS)/6_*
	cp $(ECO1_LAYOUT)/4_route.odb $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_BASE_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_BASE_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ORFS_ECO1) do-6_report
	$(ORFS_ECO1) do-gds
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_FLOW)/pcc_final.def
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_FLOW)/pcc_final.gds
	touch $@

.PHONY: eco1-final
eco1-final: $(ECO1_LAYOUT)/final.done

# Own checks of the patched layout, each with the released check's recipe
# on the ECO's build folder, file list and netlist
ECO1_EQUIV_DIR := $(shell realpath -m $(ECO1_DIR)/equiv)
ECO1_VARS = BUILD=$(ECO1_DIR)/flow RTL_LIST=$(ECO1_SRC)/rtl/files.f
ECO1_CROSSING_WATCH = u_regfile/u_core/clip_status*

.PHONY: eco1-equiv eco1-equiv-bad eco1-scan-check eco1-reset-check eco1-layout-checks eco1-frozen eco1-own-checks

eco1-equiv: $(ECO1_LAYOUT)/final.done
	$(MAKE) --no-print-directory equiv $(ECO1_VARS) EQUIV_STAGE=final EQUIV_DIR=$(ECO1_EQUIV_DIR)

eco1-equiv-bad: $(ECO1_DIR)/synth.sum
	$(MAKE) --no-print-directory equiv-bad $(ECO1_VARS) EQUIV_STAGE=final EQUIV_DIR=$(ECO1_EQUIV_DIR)

eco1-scan-check: $(ECO1_LAYOUT)/final.done
	$(MAKE) --no-print-directory scan-check $(ECO1_VARS) CHECKS_DIR=$(ECO1_DIR)/checks

eco1-reset-check: $(ECO1_LAYOUT)/final.done
	$(MAKE) --no-print-directory reset-check $(ECO1_VARS) CHECKS_DIR=$(ECO1_DIR)/checks

$(ECO1_DIR)/layout_checks.log: $(ECO1_LAYOUT)/final.done
	$(call layout_checks,PCC_DEF=$(ECO1_FLOW)/pcc_final.def PCC_PARASITICS=extract PCC_CROSSING_WATCH='$(ECO1_CROSSING_WATCH)',$@.new)
	mv $@.new $@

eco1-layout-checks: $(ECO1_DIR)/layout_checks.log

# The frozen exceptions and derived goals of signoff/pcc_eco1.toml follow
# the ECO's record; eco1-frozen writes them, the own checks compare them
eco1-frozen: $(ECO1_LAYOUT)/done
	python3 scripts/eco1_frozen.py $(ECO1_LAYOUT) signoff/pcc_eco1.toml --write

eco1-own-checks: $(ECO1_LAYOUT)/final.done
	python3 scripts/eco1_frozen.py $(ECO1_LAYOUT) signoff/pcc_eco1.toml
	$(MAKE) --no-print-directory eco1-layout-checks eco1-scan-check eco1-reset-check
	$(MAKE) --no-print-directory eco1-equiv
	$(MAKE) --no-print-directory eco1-equiv-bad
