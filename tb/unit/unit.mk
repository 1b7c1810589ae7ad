ifndef SIM
include tools/tools.mk
endif

UNIT_DIR     ?= build/unit
UNIT_THREADS ?= 2
UNIT_CPUS    ?=

UNIT_RTL        := rtl/sync_2ff.sv rtl/clock_gate.sv rtl/lane_fifo.sv rtl/out_fifo.sv
UNIT_CELL_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: unit unit-xprop unit-fifo

unit: unit-xprop unit-fifo

# $(call unit_run,NAME,TOP,BENCH FILES,VERDICT): the simulator's hook runs the bench in its own folder,
# and the run passes only if it ends with 0 and prints the verdict line.
define unit_run
@rm -rf $(UNIT_DIR)/$(1)
@mkdir -p $(UNIT_DIR)/$(1)
@printf '%s\n' $(abspath $(UNIT_RTL)) $(UNIT_CELL_MODEL) $(abspath $(3)) > $(UNIT_DIR)/$(1)/files.f
@start=$$(date +%s); status=0; \
SIM=$(SIM) SIM_THREADS=$(UNIT_THREADS) $(if $(UNIT_CPUS),taskset -c $(UNIT_CPUS)) tools/netlist_sim.sh $(UNIT_DIR)/$(1) $(2) || status=$$?; \
grep -E '^[a-z_]+ [^:]*: (PASS|FAIL|ERROR)|^$(4) ' $(UNIT_DIR)/$(1)/sim.log | head -40; \
if [ $$status -ne 0 ] || ! grep -q '^$(4) PASS' $(UNIT_DIR)/$(1)/sim.log; then \
  echo "$(1): FAIL, see $(UNIT_DIR)/$(1)/sim.log"; status=1; \
else \
  echo "$(1): PASS"; \
fi; \
echo "$(1): $$(( $$(date +%s) - start )) s"; \
exit $$status
endef

# FOUR-STATE RESET ORDERS
unit-xprop:
	$(call unit_run,xprop,fifo_xprop_tb,tb/unit/fifo_xprop_tb.sv,FIFO XPROP)

# LANE FIFO AT FOUR DEPTHS
unit-fifo:
	$(call unit_run,fifo,lane_fifo_depths_tb,tb/unit/lane_fifo_tb.sv tb/unit/lane_fifo_depths_tb.sv,LANE FIFO)
