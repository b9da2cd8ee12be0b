# Hand-off views of the routed block

HANDOFF_DIR = build/handoff
HANDOFF_ODB = $(ORFS_RESULTS)/6_final.odb
HANDOFF_CORNERS = slow fast
HANDOFF_VIEWS = $(HANDOFF_DIR)/pcc.gds $(HANDOFF_DIR)/pcc.lef $(HANDOFF_DIR)/pcc.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/pcc_$(corner).lib $(HANDOFF_DIR)/pcc_$(corner).spef) \
    $(HANDOFF_DIR)/pcc_func.sdc $(HANDOFF_DIR)/pcc_shift.sdc

.PHONY: handoff

# Extraction of each corner, written by the layout checks
$(BUILD_DIR)/pcc_final.%.spef:
	@echo "handoff: no $@, run make layout-checks; FAIL"; exit 1

# Layout, abstract and netlist
$(HANDOFF_DIR)/pcc.gds: $(STAMPS)/detail.done
	@mkdir -p $(dir $@)
	cp $(BUILD_DIR)/pcc_final.gds $@

$(HANDOFF_DIR)/pcc.lef: $(STAMPS)/detail.done scripts/write_abstract.tcl
	@mkdir -p $(HANDOFF_DIR)/work
	PCC_ODB=$(HANDOFF_ODB) PCC_VIEW=$@ \
	    $(PNR_TOOL) -threads $(THREADS) -exit scripts/write_abstract.tcl > $(HANDOFF_DIR)/work/lef.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/work/lef.log; exit 1; }
	@grep -q '^MACRO pcc' $@ || { echo "handoff: no MACRO pcc in $@; FAIL"; exit 1; }

$(HANDOFF_DIR)/pcc.v: $(STAMPS)/detail.done scripts/write_netlist.tcl
	@mkdir -p $(HANDOFF_DIR)/work
	PCC_ODB=$(HANDOFF_ODB) PCC_NETLIST=$@ PCC_PHYSICAL_CELLS="$(PHYSICAL_CELLS)" \
	    $(PNR_TOOL) -threads $(THREADS) -exit scripts/write_netlist.tcl > $(HANDOFF_DIR)/work/netlist.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/work/netlist.log; exit 1; }

# Constraints of both modes, and the functional ones without driving cells
# for the timing views. A driving cell on the clock port is counted into
# every arc of the view, which a top would count again.
$(HANDOFF_DIR)/pcc_%.sdc: constraints/pcc_%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/work/pcc_views.sdc: $(CHECK_SDC_func)
	@mkdir -p $(dir $@)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@if grep -q 'set_driving_cell' $@ || cmp -s $< $@; then echo "handoff: driving cells not taken out of $<; FAIL"; exit 1; fi

# SPEF and Liberty of each corner, one laypnr session a corner
$(HANDOFF_DIR)/pcc_%.spef: $(BUILD_DIR)/pcc_final.%.spef $(STAMPS)/detail.done
	@test $< -nt $(BUILD_DIR)/pcc_final.def || { echo "handoff: $< is older than the layout, run make layout-checks; FAIL"; exit 1; }
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/pcc_%.lib: $(HANDOFF_DIR)/pcc_%.spef $(HANDOFF_DIR)/work/pcc_views.sdc scripts/write_timing_view.tcl scripts/load_timing.tcl
	env $(CHECK_ENV) PCC_DEF=$(BUILD_DIR)/pcc_final.def PCC_MODE=func PCC_CORNER=$* \
	    PCC_SDC=$(HANDOFF_DIR)/work/pcc_views.sdc PCC_LIBS="$(CHECK_LIBS_$*)" PCC_PARASITICS=$< PCC_VIEW=$@ \
	    $(PNR_TOOL) -threads $(THREADS) -exit scripts/write_timing_view.tcl > $(HANDOFF_DIR)/work/lib_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/work/lib_$*.log; exit 1; }
	@grep -q 'cell *( *"\?pcc"\? *)' $@ || { echo "handoff: no cell pcc in $@; FAIL"; exit 1; }

# Manifest, with the commit and the producing step of every file
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_VIEWS)
	@{ echo "Vizela-PCC hand-off views"; \
	  echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl flow constraints scripts tools || echo ', working tree changed')"; \
	  echo "layout $(BUILD_DIR)/pcc_final.def of $$(date -r $(BUILD_DIR)/pcc_final.def '+%Y-%m-%d %H:%M:%S')"; \
	  echo; \
	  for file in $(notdir $(HANDOFF_VIEWS)); do \
	    case $$file in \
	      pcc.gds) step="make detailed-route, GDS of the routed layout";; \
	      pcc.lef) step="make handoff, $(notdir $(PNR_TOOL)) write_abstract_lef from 6_final.odb";; \
	      pcc.v) step="make handoff, $(notdir $(PNR_TOOL)) write_verilog from 6_final.odb, without fill, decap and antenna cells";; \
	      pcc_*.lib) step="make handoff, $(notdir $(PNR_TOOL)) write_timing_model, mode func, SDC without set_driving_cell";; \
	      pcc_*.spef) step="make layout-checks, $(notdir $(PNR_TOOL)) extract_parasitics of pcc_final.def";; \
	      pcc_*.sdc) step="constraints/$$file as committed";; \
	    esac; \
	    printf '%-16s %12s  %s  %s\n' $$file $$(stat -c %s $(HANDOFF_DIR)/$$file) \
	        $$(sha256sum < $(HANDOFF_DIR)/$$file | cut -c1-16) "$$step"; \
	  done; } > $@
	@cat $@
