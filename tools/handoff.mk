# Hand-off views of the routed block, their read-back, and the release run

HANDOFF_DIR = build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_ODB = $(ORFS_RESULTS)/6_final.odb
HANDOFF_DEF = $(BUILD_DIR)/pcc_final.def
HANDOFF_CORNERS = slow fast
HANDOFF_MODES = func shift
HANDOFF_SIGNOFF = build/signoff/pcc/report.json
HANDOFF_MISSES = tests/handoff/view_misses.txt
HANDOFF_STEPS = tools/handoff_steps.txt
HANDOFF_OTHER_LEF =
# The scan check's table of the same layout, and the level's name
HANDOFF_SCAN_TABLE = build/checks/scan/chains.txt
HANDOFF_LEVEL = pcc
RELEASE_DIR = build/signoff/release
RELEASE_CONFIG = signoff/pcc.toml

# Layout that the views come from: by default the flow's, or another
# layout's stamp, layout checks target and log on the command line
HANDOFF_LAYOUT = $(STAMPS)/notch.done
HANDOFF_CHECKS_TARGET = layout-checks
HANDOFF_CHECKS_LOG = $(BUILD_DIR)/layout_checks.log
TIMER = sta

# Fill and decap cells join no signal net and are left out of the netlist.
# The antenna diodes stay: they sit on signal nets, the SPEF holds their
# pins, and the chip's layout-versus-schematic needs them.
HANDOFF_PHYSICAL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 \
    sg13g2_decap_4 sg13g2_decap_8

HANDOFF_SETS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_VIEWS = $(HANDOFF_DIR)/pcc.gds $(HANDOFF_DIR)/pcc.lef $(HANDOFF_DIR)/pcc.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/pcc_$(corner).spef) \
    $(foreach set,$(HANDOFF_SETS),$(HANDOFF_DIR)/pcc_$(set).sdc $(HANDOFF_DIR)/pcc_$(set).lib) \
    $(HANDOFF_DIR)/pcc_clock_tree.rpt $(HANDOFF_DIR)/pcc_crossing_skew.rpt $(HANDOFF_DIR)/pcc_scan_chains.txt
HANDOFF_READBACK_LOGS = $(foreach set,$(HANDOFF_SETS),$(foreach name,flat source view,$(HANDOFF_WORK)/readback/$(name)_$(set).log))

# Keep the view SDCs for the record
.SECONDARY: $(foreach set,$(HANDOFF_SETS),$(HANDOFF_WORK)/views_$(set).sdc)

# Mode and corner of a set name such as func_slow
set_mode = $(word 1,$(subst _, ,$(1)))
set_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: handoff-layout handoff-views handoff-readback handoff-bad-layout release-level

handoff-views: $(HANDOFF_VIEWS)

handoff-readback: $(HANDOFF_DIR)/readback.txt

# Layout checks of the hand-off layout
# The SPEF and the clock reports come from the layout checks, so they are
# run again unless the record names the checksum of this layout's DEF.
$(HANDOFF_WORK)/layout_checks.log: $(HANDOFF_LAYOUT) FORCE
	@mkdir -p $(dir $@)
	@sum=$$(sha256sum < $(HANDOFF_DEF) | cut -d' ' -f1); \
	if [ -f $@ ] && [ "$$(head -1 $@)" = "layout $$sum" ] \
	    && [ "$$(sha256sum < $(BUILD_DIR)/pcc_final.slow.spef | cut -d' ' -f1)" = "$$(sed -n 's/^spef slow //p' $@)" ] \
	    && [ "$$(sha256sum < $(BUILD_DIR)/pcc_final.fast.spef | cut -d' ' -f1)" = "$$(sed -n 's/^spef fast //p' $@)" ]; then \
	    echo "handoff: layout checks already ran on this layout"; exit 0; fi; \
	$(MAKE) --no-print-directory $(HANDOFF_CHECKS_TARGET); \
	{ echo "layout $$sum"; \
	  for corner in slow fast; do echo "spef $$corner $$(sha256sum < $(BUILD_DIR)/pcc_final.$$corner.spef | cut -d' ' -f1)"; done; \
	  cat $(HANDOFF_CHECKS_LOG); } > $@.new; \
	if [ $$(grep -c '^clock tree: all passed in mode' $@.new) -ne 4 ] \
	    || [ $$(grep -c '^crossing skew: all passed in mode' $@.new) -ne 2 ] \
	    || ! grep -q '^utilization: pass' $@.new; then \
	    echo "handoff: the layout checks' log lacks a passed check; FAIL"; exit 1; fi; \
	mv $@.new $@

# Layout, abstract and netlist
$(HANDOFF_DIR)/pcc.gds: $(HANDOFF_LAYOUT)
	@mkdir -p $(dir $@)
	cp $(BUILD_DIR)/pcc_final.gds $@

$(HANDOFF_DIR)/pcc.lef: $(HANDOFF_LAYOUT) scripts/write_abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	PCC_ODB=$(HANDOFF_ODB) PCC_VIEW=$@ \
	    $(PNR_TOOL) -threads $(THREADS) -exit scripts/write_abstract.tcl > $(HANDOFF_WORK)/lef.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/lef.log; rm -f $@; exit 1; }
	@grep -q '^MACRO pcc' $@ || { echo "handoff: no MACRO pcc in $@; FAIL"; rm -f $@; exit 1; }

$(HANDOFF_DIR)/pcc.v: $(HANDOFF_LAYOUT) scripts/write_netlist.tcl
	@mkdir -p $(HANDOFF_WORK)
	PCC_ODB=$(HANDOFF_ODB) PCC_NETLIST=$@ PCC_PHYSICAL_CELLS="$(HANDOFF_PHYSICAL_CELLS)" \
	    $(PNR_TOOL) -threads $(THREADS) -exit scripts/write_netlist.tcl > $(HANDOFF_WORK)/netlist.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/netlist.log; rm -f $@; exit 1; }
	@if grep -q -E '^ *sg13g2_(fill|decap)_' $@; then echo "handoff: fill or decap cells in $@; FAIL"; rm -f $@; exit 1; fi

# Self-contained constraints of each mode and corner, with every port
# budget as a number against its clock, and the same without driving cells
# for the timing views. A driving cell on the clock port is counted into
# every arc of the view, which a top would count again.
$(HANDOFF_DIR)/pcc_%.sdc: $(HANDOFF_DIR)/pcc.v $(HANDOFF_DIR)/pcc_slow.spef $(HANDOFF_DIR)/pcc_fast.spef \
        $(CHECK_SDC_func) $(CHECK_SDC_shift) scripts/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)
	env PCC_LIBS="$(CHECK_LIBS_$(call set_corner,$*))" PCC_NETLIST=$(HANDOFF_DIR)/pcc.v \
	    PCC_SPEF=$(HANDOFF_DIR)/pcc_$(call set_corner,$*).spef PCC_SDC=$(CHECK_SDC_$(call set_mode,$*)) \
	    PCC_MODE=$(call set_mode,$*) PCC_CORNER=$(call set_corner,$*) PCC_OUT=$@.new \
	    $(TIMER) -no_init -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	    || { grep '^hand-off sdc' $(HANDOFF_WORK)/sdc_$*.log; tail -5 $(HANDOFF_WORK)/sdc_$*.log; rm -f $@.new; exit 1; }
	@grep '^hand-off sdc' $(HANDOFF_WORK)/sdc_$*.log
	@if grep -q -E '^[[:space:]]*source[[:space:]]|at_mean_arrival|reference_pin' $@.new; then echo "handoff: $@ still needs the helper; FAIL"; exit 1; fi
	@mv $@.new $@

$(HANDOFF_WORK)/views_%.sdc: $(HANDOFF_DIR)/pcc_%.sdc
	@mkdir -p $(dir $@)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@if grep -q 'set_driving_cell' $@ || cmp -s $< $@; then echo "handoff: driving cells not taken out of $<; FAIL"; exit 1; fi

# SPEF of each corner: sign-off's own extraction of the same layout, so
# that flat chip timing with the views reads what sign-off read. The flow's
# extraction read fast-corner hold 0.011 ns worse at pcc4.
HANDOFF_SPEF_slow = slow_1p08V_125C
HANDOFF_SPEF_fast = fast_1p32V_m40C
$(HANDOFF_DIR)/pcc_%.spef: $(HANDOFF_SIGNOFF) $(HANDOFF_LAYOUT)
	@mkdir -p $(dir $@)
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    sys.exit(0 if report["verdict"] == "PASS" and sys.argv[2] in report["inputs"].values() else 1)' \
	    $(HANDOFF_SIGNOFF) $$(sha256sum < $(HANDOFF_DEF) | cut -d' ' -f1) \
	    || { echo "handoff: $(HANDOFF_SIGNOFF) is not a passed sign-off of $(HANDOFF_DEF); FAIL"; exit 1; }
	@test -s $(dir $(HANDOFF_SIGNOFF))parasitics/$(HANDOFF_SPEF_$*).spef \
	    || { echo "handoff: sign-off left no $(HANDOFF_SPEF_$*).spef; FAIL"; exit 1; }
	cp $(dir $(HANDOFF_SIGNOFF))parasitics/$(HANDOFF_SPEF_$*).spef $@

# Liberty of each mode and corner, one session each
$(HANDOFF_DIR)/pcc_%.lib: $(HANDOFF_WORK)/views_%.sdc $(HANDOFF_DIR)/pcc_slow.spef $(HANDOFF_DIR)/pcc_fast.spef \
        scripts/write_timing_view.tcl scripts/load_timing.tcl
	env $(CHECK_ENV) PCC_DEF=$(HANDOFF_DEF) PCC_MODE=$(call set_mode,$*) PCC_CORNER=$(call set_corner,$*) \
	    PCC_SDC=$< PCC_LIBS="$(CHECK_LIBS_$(call set_corner,$*))" PCC_PARASITICS=$(HANDOFF_DIR)/pcc_$(call set_corner,$*).spef \
	    PCC_VIEW=$@ $(PNR_TOOL) -threads $(THREADS) -exit scripts/write_timing_view.tcl > $(HANDOFF_WORK)/lib_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/lib_$*.log; rm -f $@; exit 1; }
	@grep -q 'cell *( *"\?pcc"\? *)' $@ || { echo "handoff: no cell pcc in $@; FAIL"; rm -f $@; exit 1; }

# Insertion delay and skew of every clock, and the crossing skew between
# clk_core and each divided clock, from the layout checks of both modes
$(HANDOFF_DIR)/pcc_clock_tree.rpt: $(HANDOFF_WORK)/layout_checks.log
	@{ echo "# Insertion delay and skew of every clock of pcc, each mode at each corner,"; \
	   echo "# from make layout-checks on the layout with DEF sha256 $$(head -1 $< | cut -d' ' -f2)"; \
	   grep -E '^(timing|clock tree):' $<; } > $@
	@test $$(grep -c '^clock tree: all passed in mode' $@) -eq 4 || { echo "handoff: $@ lacks a mode or corner; FAIL"; exit 1; }

$(HANDOFF_DIR)/pcc_crossing_skew.rpt: $(HANDOFF_WORK)/layout_checks.log
	@{ echo "# Clock skew between launch and capture registers of every path between"; \
	   echo "# clk_core and clk_div2 or clk_div4, mode func at each corner, from make"; \
	   echo "# layout-checks on the layout with DEF sha256 $$(head -1 $< | cut -d' ' -f2)"; \
	   grep -E '^timing:.*mode func|^crossing skew:' $<; } > $@
	@test $$(grep -c '^crossing skew: all passed in mode func' $@) -eq 2 || { echo "handoff: $@ lacks a corner; FAIL"; exit 1; }

# Scan-chain description: each chain traced in the hand-off netlist, the
# clock of its flops in each mode as the timer finds it with the hand-off
# SDC, and its length and end flops checked against those that the scan
# check shifted through the same layout
$(HANDOFF_WORK)/scan_clocks_%.txt: $(HANDOFF_DIR)/pcc.v $(HANDOFF_DIR)/pcc_%_slow.sdc scripts/scan_clocks.tcl
	@mkdir -p $(dir $@)
	env PCC_LIBS="$(CHECK_LIBS_slow)" PCC_NETLIST=$(HANDOFF_DIR)/pcc.v PCC_SDC=$(HANDOFF_DIR)/pcc_$*_slow.sdc \
	    PCC_MODE=$* PCC_OUT=$@.new $(TIMER) -no_init -exit scripts/scan_clocks.tcl > $(HANDOFF_WORK)/scan_clocks_$*.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/scan_clocks_$*.log; rm -f $@.new; exit 1; }
	@grep '^scan clocks: mode' $(HANDOFF_WORK)/scan_clocks_$*.log || { echo "handoff: no clocks of mode $*; FAIL"; exit 1; }
	@mv $@.new $@

$(HANDOFF_DIR)/pcc_scan_chains.txt: $(HANDOFF_DIR)/pcc.v $(HANDOFF_WORK)/scan_clocks_func.txt $(HANDOFF_WORK)/scan_clocks_shift.txt \
        $(HANDOFF_SCAN_TABLE) scripts/scan_chains.py
	python3 scripts/scan_chains.py $(HANDOFF_DIR)/pcc.v --describe $@.new --level $(HANDOFF_LEVEL) \
	    --func-clocks $(HANDOFF_WORK)/scan_clocks_func.txt --shift-clocks $(HANDOFF_WORK)/scan_clocks_shift.txt \
	    --checked $(HANDOFF_SCAN_TABLE) > $(HANDOFF_WORK)/scan_chains.log || { cat $(HANDOFF_WORK)/scan_chains.log; rm -f $@.new; exit 1; }
	@tail -n 1 $(HANDOFF_WORK)/scan_chains.log
	@mv $@.new $@

# Read-back: the netlist with each SDC and the corner's SPEF in the timer,
# once with the hand-off SDC and once with the constraints it was made
# from, and the abstract with each view in the layout tool
$(HANDOFF_WORK)/readback/flat_%.log: $(HANDOFF_DIR)/pcc.v $(HANDOFF_DIR)/pcc_slow.spef $(HANDOFF_DIR)/pcc_fast.spef \
        $(HANDOFF_DIR)/pcc_%.sdc scripts/readback_flat.tcl scripts/readback_paths.tcl
	@mkdir -p $(dir $@)
	env PCC_NAME=flat PCC_MODE=$(call set_mode,$*) PCC_CORNER=$(call set_corner,$*) PCC_LIBS="$(CHECK_LIBS_$(call set_corner,$*))" \
	    PCC_NETLIST=$(HANDOFF_DIR)/pcc.v PCC_SPEF=$(HANDOFF_DIR)/pcc_$(call set_corner,$*).spef PCC_SDC=$(HANDOFF_DIR)/pcc_$*.sdc \
	    $(TIMER) -no_init -exit scripts/readback_flat.tcl > $@.new 2>&1 \
	    || { grep '^read-back' $@.new; tail -20 $@.new; exit 1; }
	@grep -q '^read-back .*: done' $@.new || { echo "handoff: read-back $* did not end; FAIL"; exit 1; }
	@mv $@.new $@

$(HANDOFF_WORK)/readback/source_%.log: $(HANDOFF_DIR)/pcc.v $(HANDOFF_DIR)/pcc_slow.spef $(HANDOFF_DIR)/pcc_fast.spef \
        $(CHECK_SDC_func) $(CHECK_SDC_shift) scripts/readback_flat.tcl scripts/readback_paths.tcl
	@mkdir -p $(dir $@)
	env PCC_NAME=source PCC_MODE=$(call set_mode,$*) PCC_CORNER=$(call set_corner,$*) PCC_LIBS="$(CHECK_LIBS_$(call set_corner,$*))" \
	    PCC_NETLIST=$(HANDOFF_DIR)/pcc.v PCC_SPEF=$(HANDOFF_DIR)/pcc_$(call set_corner,$*).spef PCC_SDC=$(CHECK_SDC_$(call set_mode,$*)) \
	    $(TIMER) -no_init -exit scripts/readback_flat.tcl > $@.new 2>&1 \
	    || { grep '^read-back' $@.new; tail -20 $@.new; exit 1; }
	@grep -q '^read-back .*: done' $@.new || { echo "handoff: read-back $* from the constraints did not end; FAIL"; exit 1; }
	@mv $@.new $@

$(HANDOFF_WORK)/pcc_top.v: $(HANDOFF_DIR)/pcc.v scripts/handoff_wrapper.py
	python3 scripts/handoff_wrapper.py $< $@ | tee $@.log

$(HANDOFF_WORK)/readback/view_%.log: $(HANDOFF_DIR)/pcc.lef $(HANDOFF_DIR)/pcc_%.lib $(HANDOFF_WORK)/pcc_top.v \
        $(HANDOFF_DIR)/pcc_%.sdc scripts/readback_view.tcl scripts/readback_paths.tcl
	@mkdir -p $(dir $@)
	env PCC_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef PCC_CELL_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef PCC_VIEW_LEF=$(HANDOFF_DIR)/pcc.lef \
	    PCC_CELL_LIB=$(firstword $(CHECK_LIBS_$(call set_corner,$*))) PCC_VIEW_LIB=$(HANDOFF_DIR)/pcc_$*.lib \
	    PCC_WRAPPER=$(HANDOFF_WORK)/pcc_top.v PCC_MODE=$(call set_mode,$*) PCC_CORNER=$(call set_corner,$*) PCC_SDC=$(HANDOFF_DIR)/pcc_$*.sdc \
	    PCC_DIE="$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit}' $(HANDOFF_DEF))" \
	    PCC_PORT_BITS=$$(sed -n 's/.* \([0-9]*\) bits,.*/\1/p' $(HANDOFF_WORK)/pcc_top.v.log) \
	    $(PNR_TOOL) -threads $(THREADS) -exit scripts/readback_view.tcl > $@.new 2>&1 \
	    || { grep '^read-back' $@.new; tail -20 $@.new; exit 1; }
	@grep -q '^read-back .*: done' $@.new || { echo "handoff: read-back of the $* view did not end; FAIL"; exit 1; }
	@mv $@.new $@

$(HANDOFF_DIR)/readback.txt: $(HANDOFF_READBACK_LOGS) $(HANDOFF_DIR)/pcc_slow.spef $(HANDOFF_DIR)/pcc_fast.spef \
        scripts/handoff_readback.py $(HANDOFF_MISSES)
	python3 scripts/handoff_readback.py --work $(HANDOFF_WORK)/readback --handoff $(HANDOFF_DIR) \
	    --signoff $(HANDOFF_SIGNOFF) --misses $(HANDOFF_MISSES) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

handoff-layout: $(HANDOFF_DIR)/MANIFEST.txt

# Manifest, with the commit, the sign-off run and the producing step of every file
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/readback.txt scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF_DIR) --def $(HANDOFF_DEF) --gds $(BUILD_DIR)/pcc_final.gds \
	    --signoff $(HANDOFF_SIGNOFF) --steps $(HANDOFF_STEPS) --layout-tool $(notdir $(PNR_TOOL)) --timer $(TIMER) > $@.new
	@mv $@.new $@
	@cat $@

# Release run: every sign-off check with the release bars, on the same
# layout, in a folder of its own
release-level: $(HANDOFF_LAYOUT)
	signoff run $(RELEASE_CONFIG) --release --out $(RELEASE_DIR) -j 8 2>&1 | tee $(RELEASE_DIR).log
	@tail -n 1 $(RELEASE_DIR).log | grep -q '^SIGNOFF PASS' || { echo "release: $(RELEASE_CONFIG) not signed off with the release bars; FAIL"; exit 1; }

# Bad inputs that the read-back and the manifest must reject
handoff-bad-layout: $(HANDOFF_DIR)/readback.txt $(HANDOFF_DIR)/pcc_scan_chains.txt
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_LIBS_slow="$(CHECK_LIBS_slow)" HANDOFF_MISSES=$(HANDOFF_MISSES) HANDOFF_STEPS=$(HANDOFF_STEPS) \
	    HANDOFF_OTHER_LEF=$(HANDOFF_OTHER_LEF) HANDOFF_SCAN_TABLE=$(HANDOFF_SCAN_TABLE) \
	    tests/handoff/run.sh $(HANDOFF_DIR) $(HANDOFF_DEF) $(HANDOFF_SIGNOFF) $(PNR_TOOL) $(TIMER)
