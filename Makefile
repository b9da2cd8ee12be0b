# Vizela-PCC build

BUILD ?= build/flow
RTL_LIST ?= rtl/files.f

include tools/flow.mk

.PHONY: synth floorplan place picture check-floorplan versions

synth: $(STAMPS)/synth.done

floorplan: $(STAMPS)/floorplan.done

place: $(STAMPS)/place.done

picture: $(BUILD_DIR)/pcc_place.png

check-floorplan: $(BUILD_DIR)/check_floorplan.log
