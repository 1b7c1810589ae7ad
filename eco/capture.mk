# CAPTURE SIMULATION
# The chains are loaded with a seeded pattern in which every forward select is 0 and every flush and
# tracker word is pending, so each of the 12 SRAMs would reach its scan flops in 1.0. Every SRAM read
# is unknown, and the scan flops are checked after one capture pulse and after two more.

CAPTURE_DIR         ?= $(ECO_DIR)/capture
CAPTURE_NETLIST     ?= $(ECO_DIR)/layout/final/$(TOP).v
CAPTURE_NETLIST_1_0 ?= build/layout/final/$(TOP).v
CAPTURE_SRAM_MODEL  ?= sim/fakeregfile_128x64_unknown.v
CAPTURE_SEED        ?= 1
CAPTURE_CPUS        ?= 8-9
CAPTURE_THREADS     ?= 2
CAPTURE_TIMEOUT     ?= 1800

CAPTURE_HOLD = test_mode=1 core_rst_n=1 dsp_rst_n=1 $(foreach lane,$(CHECK_LANES),lane_rst_n$(lane)=1)
CAPTURE_LOAD = '*.forward$$_*=0' '*.flush_pending$$_*=1' '*.tracker_pending$$_*=1'

# $(call capture_run,NETLIST,DIR)
capture_run = rm -rf $(2) && sha256sum $(1) \
  && $(PYTHON) scripts/capture_sim.py $(1) --top $(TOP) --out $(2) --platform-dir $(PLATFORM_DIR) \
     --model $(CAPTURE_SRAM_MODEL) --seed $(CAPTURE_SEED) $(addprefix --hold ,$(CAPTURE_HOLD)) $(addprefix --load ,$(CAPTURE_LOAD)) \
  && SIM=$(SIM) SIM_THREADS=$(CAPTURE_THREADS) timeout $(CAPTURE_TIMEOUT) taskset -c $(CAPTURE_CPUS) tools/netlist_sim.sh $(2) capture_tb \
  && grep -q 'CAPTURE PASSED' $(2)/sim.log && grep -E '^(after|scan_out)' $(2)/sim.log && echo "capture_sim: PASS" \
  || { grep -E '^(after|scan_out|  )|CAPTURE FAILED' $(2)/sim.log; echo "capture_sim: FAIL"; exit 1; }

.PHONY: capture-sim capture-sim-1.0

capture-sim:
	$(call check_verdict,capture_sim,$(call capture_run,$(CAPTURE_NETLIST),$(CAPTURE_DIR)/eco),$(CAPTURE_DIR)/eco.log,$(CAPTURE_NETLIST))

# The 1.0 netlist must fail with unknowns in all three register groups after the first capture.
CAPTURE_1_0_FINDING = ^after capture 1: [0-9]+ of [0-9]+ scan flops unknown \(written_count [1-9][0-9]*, flush_data [1-9][0-9]*, tracker_data [1-9]

capture-sim-1.0:
	$(call check_must_fail,capture_sim-1.0,$(call capture_run,$(CAPTURE_NETLIST_1_0),$(CAPTURE_DIR)/1.0),$(CAPTURE_DIR)/1.0.log,$(CAPTURE_1_0_FINDING))

# A fault for sign-off: the ECO's forward-select gates take scan_en in place of test_mode, in the
# routed netlist that the capture simulation reads.
.PHONY: eco-fault-forward-scan-en

eco-fault-forward-scan-en:
	$(PYTHON) scripts/eco_rewire_gates.py $(CAPTURE_NETLIST) $(CAPTURE_NETLIST_1_0) $(CAPTURE_NETLIST).fault --only '_forward$$'
	mv $(CAPTURE_NETLIST).fault $(CAPTURE_NETLIST)
