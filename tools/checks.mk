# Own checks of scan shift and reset

CHECKS_DIR = build/checks
CHECKS_SIM = tools/four_state_sim.sh
CHECKS_SEED ?= 1
CHECKS_THREADS = 4
CHECKS_DEF = $(BUILD_DIR)/pcc_final.def
CHECKS_NETLIST = $(CHECKS_DIR)/layout/pcc_final.v
CHECKS_PHYSICAL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 \
    sg13g2_decap_4 sg13g2_decap_8 sg13g2_antennanp
CHECKS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS = $(KIT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(KIT_SRAMS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v

# Netlists to check, by default the one of the current layout
SCAN_NETLIST ?= $(CHECKS_NETLIST)
SCAN_RUN = $(CHECKS_DIR)/scan/$(if $(filter $(CHECKS_NETLIST),$(SCAN_NETLIST)),layout,custom)
RESET_RTL_LIST ?= $(RTL_LIST)
RESET_NETLIST ?= $(CHECKS_NETLIST)
RESET_RTL_RUN = $(if $(filter $(RTL_LIST),$(RESET_RTL_LIST)),rtl,rtl-custom)
RESET_NETLIST_RUN = $(if $(filter $(CHECKS_NETLIST),$(RESET_NETLIST)),netlist,netlist-custom)

.PHONY: scan-check reset-check checks-netlist

# Copy the current layout and write its netlist
# The layout can be rebuilt at any time, so the checks read a copy and name
# the checksum of the DEF that they ran on.
checks-netlist: $(CHECKS_NETLIST)

$(CHECKS_NETLIST): FORCE
	@test -f $(CHECKS_DEF) || { echo "checks: no layout $(CHECKS_DEF); FAIL"; exit 1; }
	@mkdir -p $(dir $@)
	@sum=$$(sha256sum < $(CHECKS_DEF) | cut -d' ' -f1); \
	if [ -f $@ ] && grep -q "^$$sum " $(CHECKS_DIR)/layout/source.txt 2>/dev/null; then \
	    echo "checks: layout unchanged, $$(cat $(CHECKS_DIR)/layout/source.txt)"; exit 0; fi; \
	cp -p $(CHECKS_DEF) $(CHECKS_DIR)/layout/pcc_final.def; \
	echo "checks: writing the netlist of $(CHECKS_DEF)"; \
	PCC_LEFS="$(CHECKS_LEFS)" PCC_DEF=$(CHECKS_DIR)/layout/pcc_final.def PCC_NETLIST=$@ \
	    PCC_PHYSICAL_CELLS="$(CHECKS_PHYSICAL_CELLS)" \
	    $(PNR_TOOL) -threads $(CHECKS_THREADS) -exit scripts/write_def_netlist.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; rm -f $@; echo "checks: netlist not written; FAIL"; exit 1; }; \
	echo "$$sum $(CHECKS_DEF) of $$(date -r $(CHECKS_DEF) '+%Y-%m-%d %H:%M:%S')" > $(CHECKS_DIR)/layout/source.txt; \
	echo "checks: layout $$(cat $(CHECKS_DIR)/layout/source.txt)"

# Chains of the layout, traced from each scan_out back to its scan_in
$(CHECKS_DIR)/scan/lengths.f: $(CHECKS_NETLIST) scripts/scan_chains.py
	@mkdir -p $(dir $@)
	python3 scripts/scan_chains.py $< --table $(CHECKS_DIR)/scan/chains.txt --plusargs $@

# Shift a pattern through every chain from a random start state
scan-check: $(CHECKS_DIR)/scan/lengths.f
	@test -f $(SCAN_NETLIST) || { echo "scan check: no netlist $(SCAN_NETLIST); FAIL"; exit 1; }
	@echo "scan check: shifting $(SCAN_NETLIST) against the chains of $(CHECKS_NETLIST)"
	@{ printf '%s\n' $(SRAM_MODELS) $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v \
	    $(SCAN_NETLIST) tests/checks/pcc_scan_tb.sv; } > $(SCAN_RUN).f
	@start=$$(date +%s); status=0; \
	$(CHECKS_SIM) pcc_scan_tb $(CHECKS_SEED) -nospecify -initreg random:$(CHECKS_SEED) \
	    -f $(SCAN_RUN).f -f $(CHECKS_DIR)/scan/lengths.f +pattern_seed=$(CHECKS_SEED) \
	    > $(SCAN_RUN).log 2>&1 || status=$$?; \
	grep '^scan check:' $(SCAN_RUN).log || true; \
	echo "scan check: simulator exit $$status after $$(( $$(date +%s) - start )) s, log $(SCAN_RUN).log"; \
	if [ $$status -ne 0 ] || ! grep -q '^scan check: PASS' $(SCAN_RUN).log; then \
	    grep -m 10 -i 'error' $(SCAN_RUN).log || true; echo "scan check: FAIL"; exit 1; fi

# Four-state run of the RTL and of the netlist from reset
# $(1): name, $(2): design files
define reset_run
	@mkdir -p $(CHECKS_DIR)/reset
	@{ printf '%s\n' $(SRAM_MODELS) $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v $(2) \
	    tests/checks/pcc_reset_tb.sv; } > $(CHECKS_DIR)/reset/$(1).f
	@start=$$(date +%s); status=0; \
	$(CHECKS_SIM) pcc_reset_tb $(CHECKS_SEED) -nospecify -f $(CHECKS_DIR)/reset/$(1).f \
	    > $(CHECKS_DIR)/reset/$(1).log 2>&1 || status=$$?; \
	grep '^reset check:' $(CHECKS_DIR)/reset/$(1).log | sed 's/^reset check:/reset check $(1):/' || true; \
	echo "reset check $(1): simulator exit $$status after $$(( $$(date +%s) - start )) s, log $(CHECKS_DIR)/reset/$(1).log"; \
	if [ $$status -ne 0 ] || ! grep -q '^reset check: PASS' $(CHECKS_DIR)/reset/$(1).log; then \
	    grep -m 10 -i 'error' $(CHECKS_DIR)/reset/$(1).log || true; echo "reset check $(1): FAIL"; \
	    touch $(CHECKS_DIR)/reset/failed; fi
endef

reset-check: $(if $(filter $(CHECKS_NETLIST),$(RESET_NETLIST)),$(CHECKS_NETLIST))
	@rm -f $(CHECKS_DIR)/reset/failed
	@test -f $(RESET_RTL_LIST) || { echo "reset check: no file list $(RESET_RTL_LIST); FAIL"; exit 1; }
	@test -f $(RESET_NETLIST) || { echo "reset check: no netlist $(RESET_NETLIST); FAIL"; exit 1; }
	$(call reset_run,$(RESET_RTL_RUN),-f $(RESET_RTL_LIST))
	$(call reset_run,$(RESET_NETLIST_RUN),$(RESET_NETLIST))
	@if [ -f $(CHECKS_DIR)/reset/failed ]; then echo "reset check: FAIL"; exit 1; fi
	@echo "reset check: PASS, RTL $(RESET_RTL_LIST) and netlist $(RESET_NETLIST)"
