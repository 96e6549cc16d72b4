FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_DIR)/stages.mk

# synthesis, floorplan through detailed placement, global route, and the floorplan check
.PHONY: synth floorplan place groute place-timing check-floorplan check-floorplan-fails flow-images
synth floorplan place groute place-timing check-floorplan check-floorplan-fails flow-images:
	$(FLOW_MAKE) $@
