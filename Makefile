# Vizela-PCC build

BUILD ?= build/flow
RTL_LIST ?= rtl/files.f

include tools/flow.mk
include tools/equiv.mk
include tools/checks.mk

.PHONY: synth floorplan place cts route detailed-route picture check-floorplan cts-checks layout-checks congestion-picture final-timing versions

synth: $(STAMPS)/synth.done

floorplan: $(STAMPS)/floorplan.done

place: $(STAMPS)/place.done

cts: $(STAMPS)/cts.done

route: $(STAMPS)/route.done

detailed-route: $(STAMPS)/detail.done

picture: $(BUILD_DIR)/pcc_place.png

check-floorplan: $(BUILD_DIR)/check_floorplan.log

congestion-picture: $(BUILD_DIR)/congestion.png

final-timing: $(BUILD_DIR)/final_timing_slow.txt $(BUILD_DIR)/final_timing_fast.txt

.PHONY: equiv

equiv: $(EQUIV_DIR)/$(EQUIV_NAME).pass
