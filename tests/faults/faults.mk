include tools/tools.mk

TOP           ?= saharsa_mpr
FAULT_DIR     ?= build/faults
FAULT_NETLIST ?= build/synth/$(TOP).synth.v
FAULT_DEF     ?= build/layout/final/$(TOP).def
FAULT_THREADS ?= 2

.PHONY: netlist-def capture-moved

# The synthesized netlist, unplaced, stands in for the routed layout where a fault only needs
# the checks that read the netlist. It replaces the layout of the copy that the fault is planted in.
netlist-def:
	@mkdir -p $(FAULT_DIR) $(dir $(FAULT_DEF))
	FAULT_NETLIST=$(FAULT_NETLIST) FAULT_DEF=$(FAULT_DEF) FAULT_TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) -exit tests/faults/netlist_def.tcl > $(FAULT_DIR)/netlist_def.log 2>&1 \
	  || { tail -20 $(FAULT_DIR)/netlist_def.log; exit 1; }
	@ls -l $(FAULT_DEF)

# One lane 3 capture register leaves its fence for the north-east corner of the core, and its
# nets are routed again, in the routed layout.
MOVED_REGISTER ?= g_lane[3].u_lane.u_capture.low_half[0]$$_DFF_P_
MOVED_TO       ?= 265 100

capture-moved:
	@mkdir -p $(FAULT_DIR)
	FAULT_DEF=$(FAULT_DEF) FAULT_INST='$(MOVED_REGISTER)' FAULT_X=$(word 1,$(MOVED_TO)) FAULT_Y=$(word 2,$(MOVED_TO)) \
	  FAULT_THREADS=$(FAULT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) -threads $(FAULT_THREADS) -exit tests/faults/move_capture.tcl > $(FAULT_DIR)/capture_moved.log 2>&1 \
	  || { tail -20 $(FAULT_DIR)/capture_moved.log; exit 1; }
	@grep -E '^moved |nets rerouted' $(FAULT_DIR)/capture_moved.log
