# Equivalence of the flow's netlists with the RTL

EQUIV_TOOL = eqcheck
EQUIV_THREADS = 8
EQUIV_WALL = 2400
HINT_THREADS = 4

# eqcheck refuses paths through a symbolic link, and build/ is one
EQUIV_DIR := $(shell realpath -m build/equiv)

# Stage to prove, by default the most advanced one present when make starts
# The stage names targets, so it is fixed once for the whole make. A make
# that builds the layout first, as make signoff does, names the stage itself.
LAYOUT_ODB_place = 3_place.odb
LAYOUT_ODB_cts = 4_cts.odb
LAYOUT_ODB_route = 5_route.odb
LAYOUT_ODB_final = 6_final.odb
ifndef EQUIV_STAGE
EQUIV_STAGE := $(firstword $(foreach stage,final route cts place,\
    $(if $(wildcard $(ORFS_RESULTS)/$(LAYOUT_ODB_$(stage))),$(stage))) synth)
endif
EQUIV_NETLIST ?= $(if $(filter synth,$(EQUIV_STAGE)),$(NETLIST),$(EQUIV_DIR)/layout/$(EQUIV_STAGE).v)
EQUIV_NAME = $(if $(filter command line,$(origin EQUIV_NETLIST)),custom,$(EQUIV_STAGE))

PHYSICAL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 \
    sg13g2_decap_4 sg13g2_decap_8 sg13g2_antennanp
SCAN_OUTPUTS = scan_out
EQUIV_SOURCES = $(RTL_LIST) $(RTL_SOURCES) tools/synth.tcl tools/synth_stages.tcl constraints/pcc_func.sdc

# Rewrite the checksum of the sources only when their content changes
$(EQUIV_DIR)/stamps/rtl.sum: FORCE
	@mkdir -p $(dir $@)
	@test -f $(RTL_LIST) || { echo "equiv: no file list $(RTL_LIST)"; exit 1; }
	@sha256sum $(EQUIV_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "equiv: sources changed"; fi

# Synthesize again for the stages that guide the search
# The stages leave the netlist as it is, so this run's netlist matches the
# flow's whenever both come from the same sources.
$(EQUIV_DIR)/stages/ladder.txt: $(EQUIV_DIR)/stamps/rtl.sum
	@echo "equiv: synthesis for the stages on $(HINT_THREADS) threads"
	rm -rf $(EQUIV_DIR)/stages $(EQUIV_DIR)/hints
	mkdir -p $(EQUIV_DIR)/hints
	FLOW_HOME=$(FLOW_HOME) HINT_THREADS=$(HINT_THREADS) $(if $(FINGERS),FINGERS=$(FINGERS)) \
	    $(SYNTH_TOOL) --run-record $(EQUIV_DIR)/hints/run.json tools/synth_stages.tcl \
	    $(RTL_LIST) $(EQUIV_DIR)/hints/pcc.v $(EQUIV_DIR)/hints $(EQUIV_DIR)/stages \
	    > $(EQUIV_DIR)/hints/synth.log 2>&1 || { tail -20 $(EQUIV_DIR)/hints/synth.log; exit 1; }
	@if cmp -s $(EQUIV_DIR)/hints/pcc.v $(NETLIST); then \
	    echo "equiv: the stages run matches $(NETLIST)"; \
	else echo "equiv: note that the stages run differs from $(NETLIST), so the stages guide less"; fi

# Write the reference from the RTL
$(EQUIV_DIR)/ref/pcc.v: $(EQUIV_DIR)/stamps/rtl.sum
	@echo "equiv: reference from $(RTL_LIST)"
	@mkdir -p $(dir $@)
	$(SYNTH_TOOL) ref --top pcc --names flat $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	    $(if $(FINGERS),-G FINGERS=$(FINGERS)) $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) \
	    --threads $(HINT_THREADS) --findings $(EQUIV_DIR)/ref/pcc.findings -o $@ $(RTL_SOURCES) \
	    > $(EQUIV_DIR)/ref/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref/ref.log; exit 1; }

# Write the netlist of a layout stage
$(EQUIV_DIR)/layout/%.v: FORCE
	@test -f $(ORFS_RESULTS)/$(LAYOUT_ODB_$*) || { echo "equiv: no layout $(ORFS_RESULTS)/$(LAYOUT_ODB_$*)"; exit 1; }
	@mkdir -p $(dir $@)
	PCC_ODB=$(ORFS_RESULTS)/$(LAYOUT_ODB_$*) PCC_NETLIST=$@ PCC_PHYSICAL_CELLS="$(PHYSICAL_CELLS)" \
	    $(PNR_TOOL) -threads $(HINT_THREADS) -exit scripts/write_netlist.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }

# Copy the netlist without its scan outputs
$(EQUIV_DIR)/netlist/$(EQUIV_NAME).v: $(EQUIV_NETLIST) FORCE
	@mkdir -p $(dir $@)
	python3 scripts/remove_port.py $< $@ $(foreach port,$(SCAN_OUTPUTS),--port $(port))

# Check that the netlist was synthesized from these sources
# A netlist of older RTL fails here at once, rather than after a long search.
# A netlist named on the command line is proved as it is, against any RTL.
$(EQUIV_DIR)/stamps/current: $(EQUIV_DIR)/stamps/rtl.sum FORCE
	@if [ "$(EQUIV_NAME)" = custom ]; then echo "equiv: $(EQUIV_NETLIST) is proved against the RTL as it stands"; touch $@; exit 0; fi; \
	for source in $(RTL_SOURCES); do \
	    hash=$$(sha256sum < $$source | cut -d' ' -f1); \
	    grep -q "^$$hash " $(STAMPS)/synth.sum || { \
	        echo "equiv: $$source differs from the RTL that $(NETLIST) was synthesized from; run make synth"; exit 1; }; \
	done
	@touch $@

# Write the job
# Reads past the end of an array give x in the reference, and the netlist
# may hold any value there, so x of the reference is taken as don't-care.
# That needs free registers, so registers are matched from the reset on.
# The divided and engine clocks come from clock gate cells, which are read
# as enables of the three input clocks.
#
# A layout's netlist is proved in two steps: the synthesized netlist against
# the RTL with the stages as hints, then the layout's netlist against the
# synthesized one. At full size the repaired RTL's routed netlist gave no
# answer in 2,400 s against the RTL, while the two steps took about a
# minute each (runs/repairs.rst).
EQUIV_STEP = $(if $(filter place cts route final,$(EQUIV_NAME)),yes)
EQUIV_GOLDEN = $(if $(EQUIV_STEP),netlist/synth.v,ref/pcc.v)

$(EQUIV_DIR)/$(EQUIV_NAME).yaml: $(EQUIV_DIR)/ref/pcc.v FORCE
	@golden_x=free; \
	if [ -z "$(EQUIV_STEP)" ] && grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/ref/pcc.findings; then golden_x=dont_care; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['$(EQUIV_GOLDEN)', 'ref/pcc.v.boxes']"; \
	  echo "  - ['netlist/$(EQUIV_NAME).v', 'ref/pcc.v.boxes']"; \
	  echo "verilog_design1_top: 'pcc'"; \
	  echo "verilog_design2_top: 'pcc'"; \
	  libs=$$(printf "'%s', " $(SLOW_LIBS)); echo "liberty_files: [$${libs%, }]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'hclk', 'scan_clk']"; \
	  echo "clock_gates: as_enables"; \
	  echo "reset: {rst_n: 0, hresetn: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "control_rule: off"; \
	  $(if $(EQUIV_STEP),,echo "hints: ['stages']";) \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: '$(EQUIV_NAME).json'"; \
	  echo "log_file: '$(EQUIV_NAME).log'"; } > $@

# Prove the netlist
# Only exit 0 is a pass. Exit 2 is no answer, which can hide a real fault.
$(EQUIV_DIR)/$(EQUIV_NAME).pass: $(EQUIV_DIR)/$(EQUIV_NAME).yaml $(EQUIV_DIR)/netlist/$(EQUIV_NAME).v \
    $(EQUIV_DIR)/stages/ladder.txt $(EQUIV_DIR)/stamps/current FORCE
	@rm -f $@
	@if [ -n "$(EQUIV_STEP)" ]; then \
	    $(MAKE) --no-print-directory equiv EQUIV_STAGE=synth || { echo "equiv: the synthesized netlist is not proved; FAIL"; exit 1; }; \
	    echo "equiv: proving $(EQUIV_NETLIST) ($(EQUIV_NAME)) against the synthesized netlist $(NETLIST) on $(EQUIV_THREADS) threads"; \
	else echo "equiv: proving $(EQUIV_NETLIST) ($(EQUIV_NAME)) against $(RTL_LIST) on $(EQUIV_THREADS) threads"; fi
	@cd $(EQUIV_DIR) && start=$$(date +%s) && status=0 && \
	    { $(EQUIV_TOOL) --config $(EQUIV_NAME).yaml > $(EQUIV_NAME).out 2>&1 || status=$$?; } && \
	    grep -v 'search is at work' $(EQUIV_NAME).out | tail -12 && \
	    echo "equiv: $(EQUIV_TOOL) exit $$status after $$(( $$(date +%s) - start )) s" && \
	    test $$status -eq 0
	@touch $@

# Bad netlists that the proof must reject
# invert_port puts an inverter between EQUIV_BAD_PORT and its driver, so
# the port holds the complement of the RTL's value. change_next_state swaps
# the gate in front of EQUIV_BAD_REGISTER, a bit of the AHB slave's state,
# for its dual, so the handshake takes wrong states. change_gate turns the
# first NAND of the netlist into a NOR, which lands in the register file's
# read data, and the proof ends in no answer (exit 2). It is a listed miss,
# which make equiv-bad names but does not run.
EQUIV_BAD_CASES = invert_port change_next_state
EQUIV_BAD_MISSES = change_gate
EQUIV_BAD_CASE =
EQUIV_BAD_PORT = hrdata[0]
EQUIV_BAD_REGISTER = u_regfile/u_ahb_slave/state[0]
EQUIV_BAD_WALL = 600
EQUIV_BAD_SOURCE = $(NETLIST)
EQUIV_BAD_NETLIST = $(EQUIV_DIR)/bad/$(EQUIV_BAD_CASE).v
EQUIV_BAD_POINT_invert_port = $(EQUIV_BAD_PORT)
EQUIV_BAD_POINT_change_next_state = hreadyout
EQUIV_BAD_EXPECT_invert_port = difference at $(EQUIV_BAD_POINT_invert_port) (exit 1)
EQUIV_BAD_EXPECT_change_next_state = difference at $(EQUIV_BAD_POINT_change_next_state) (exit 1)
EQUIV_BAD_EXPECT_change_gate = no answer (exit 2), a listed miss
EQUIV_BAD_MISS_change_gate = no answer (exit 2) on the register file's read data \
    (u_regfile/u_core/response_rdata): no relation between the registers was found in 600 s, \
    and in 2400 s only a difference that needs the clocks out of step after the reset

# The bad netlists start from the synthesized netlist, which make equiv-bad
# alone in an empty build folder must first synthesize
$(NETLIST): $(STAMPS)/synth.done ;

# Write the bad netlists
$(EQUIV_DIR)/bad/invert_port.v: $(EQUIV_BAD_SOURCE) tests/cases/equiv/invert_port.py FORCE
	@mkdir -p $(dir $@)
	python3 tests/cases/equiv/invert_port.py $< $@ --port '$(EQUIV_BAD_PORT)'

$(EQUIV_DIR)/bad/change_next_state.v: $(EQUIV_BAD_SOURCE) tests/cases/equiv/change_next_state.py FORCE
	@mkdir -p $(dir $@)
	python3 tests/cases/equiv/change_next_state.py $< $@ --register '$(EQUIV_BAD_REGISTER)'

$(EQUIV_DIR)/bad/change_gate.v: $(EQUIV_BAD_SOURCE) tests/cases/equiv/change_gate.py FORCE
	@mkdir -p $(dir $@)
	python3 tests/cases/equiv/change_gate.py $< $@

# Prove every bad netlist, one after the other
# The cases run in sub-makes so that each names its own netlist. With
# EQUIV_BAD_CASE set, only that case runs.
.PHONY: equiv-bad equiv-bad-case
equiv-bad:
	@test -n "$(strip $(or $(EQUIV_BAD_CASE),$(EQUIV_BAD_CASES)))" || { echo "equiv-bad: FAIL, no case to run"; exit 1; }
	@failed=""; \
	for case in $(or $(EQUIV_BAD_CASE),$(EQUIV_BAD_CASES)); do \
	    $(MAKE) --no-print-directory equiv-bad-case EQUIV_BAD_CASE=$$case || failed="$$failed $$case"; \
	done; \
	$(if $(EQUIV_BAD_CASE),,$(foreach case,$(EQUIV_BAD_MISSES),\
	    echo "equiv-bad: $(case) is a listed miss and is not run: $(EQUIV_BAD_MISS_$(case))"; \
	    echo "equiv-bad: run it alone with EQUIV_BAD_CASE=$(case)";)) \
	if [ -n "$$failed" ]; then echo "equiv-bad: FAIL, not rejected as listed:$$failed"; exit 1; fi; \
	echo "equiv-bad: PASS, $(or $(EQUIV_BAD_CASE),$(EQUIV_BAD_CASES)) rejected"

# Prove one bad netlist with the job of make equiv
# Only exit 1 with the case's point among the differences passes. No
# answer fails, as it does in make equiv, even for the listed miss.
equiv-bad-case: $(EQUIV_BAD_NETLIST)
	@test -n "$(EQUIV_BAD_CASE)" || { echo "equiv-bad: no EQUIV_BAD_CASE given"; exit 1; }
	@rm -f $(EQUIV_DIR)/bad_$(EQUIV_BAD_CASE).json
	@echo "equiv-bad: case $(EQUIV_BAD_CASE), listed outcome: $(or $(EQUIV_BAD_EXPECT_$(EQUIV_BAD_CASE)),none)"
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(EQUIV_BAD_NETLIST) EQUIV_NAME=bad_$(EQUIV_BAD_CASE) \
	    EQUIV_WALL=$(EQUIV_BAD_WALL) || echo "equiv-bad: make equiv stopped with an error, and the report decides"
	@report=$(EQUIV_DIR)/bad_$(EQUIV_BAD_CASE).json; \
	test -f $$report || { echo "equiv-bad: FAIL, no report $$report"; exit 1; }; \
	status=$$(grep -o '"exit_code":[0-9]*' $$report | head -1 | cut -d: -f2 || true); \
	echo "equiv-bad: proof exit $${status:-none}"; \
	differences=$$(grep '^"comparison"' $$report || true); \
	points=$$(echo "$$differences" | grep -o '"candidate":"[^"]*"' | cut -d'"' -f4 | sort -u | tr '\n' ' ' || true); \
	echo "equiv-bad: points that differ: $${points:-none}"; \
	test "$$status" = 1 || { echo "equiv-bad: FAIL, $(EQUIV_BAD_CASE) must end in exit 1"; exit 1; }; \
	point='$(EQUIV_BAD_POINT_$(EQUIV_BAD_CASE))'; \
	test -n "$$point" || { echo "equiv-bad: FAIL, no point is listed for $(EQUIV_BAD_CASE)"; exit 1; }; \
	echo "$$differences" | grep -qF "\"candidate\":\"$$point\"" || { \
	    echo "equiv-bad: FAIL, the differences do not name $$point"; exit 1; }; \
	echo "equiv-bad: PASS, $(EQUIV_BAD_NETLIST) rejected at $$point"

# The second step must reject a layout netlist with an inverted port
# It runs the step's job on a copy of the layout netlist whose
# EQUIV_BAD_PORT is inverted, and passes only on exit 1 with that port
# among the differences.
.PHONY: equiv-step-bad
equiv-step-bad:
	@test -f $(EQUIV_DIR)/$(EQUIV_STAGE).yaml || { echo "equiv-step-bad: FAIL, no job $(EQUIV_STAGE).yaml, run make equiv first"; exit 1; }
	@test -n "$(EQUIV_STEP)" || { echo "equiv-step-bad: FAIL, stage $(EQUIV_STAGE) has no second step"; exit 1; }
	@mkdir -p $(EQUIV_DIR)/step_bad
	python3 tests/cases/equiv/invert_port.py $(EQUIV_DIR)/netlist/$(EQUIV_STAGE).v $(EQUIV_DIR)/step_bad/layout.v --port '$(EQUIV_BAD_PORT)'
	@sed -e "s@'netlist/$(EQUIV_STAGE).v'@'step_bad/layout.v'@" -e "s@^budget_wall_s: .*@budget_wall_s: $(EQUIV_BAD_WALL)@" \
	    -e "s@'$(EQUIV_STAGE).json'@'step_bad.json'@" -e "s@'$(EQUIV_STAGE).log'@'step_bad.log'@" \
	    $(EQUIV_DIR)/$(EQUIV_STAGE).yaml > $(EQUIV_DIR)/step_bad.yaml
	@grep -q "step_bad/layout.v" $(EQUIV_DIR)/step_bad.yaml || { echo "equiv-step-bad: FAIL, the job does not name the bad netlist"; exit 1; }
	@rm -f $(EQUIV_DIR)/step_bad.json
	@cd $(EQUIV_DIR) && status=0 && { $(EQUIV_TOOL) --config step_bad.yaml > step_bad.out 2>&1 || status=$$?; } && \
	    echo "equiv-step-bad: proof exit $$status" && \
	    test -f step_bad.json || { echo "equiv-step-bad: FAIL, no report"; exit 1; }
	@cd $(EQUIV_DIR) && status=$$(grep -o '"exit_code":[0-9]*' step_bad.json | head -1 | cut -d: -f2); \
	if [ "$$status" = 1 ] && grep -q -F '"candidate":"$(EQUIV_BAD_PORT)"' step_bad.json; then \
	    echo "equiv-step-bad: PASS, the inverted $(EQUIV_BAD_PORT) was rejected"; \
	else echo "equiv-step-bad: FAIL, exit $${status:-none} without a difference at $(EQUIV_BAD_PORT)"; exit 1; fi
