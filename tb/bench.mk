BENCH_DIR     ?= build/bench
BENCH_DEPTHS  ?= 8 16
BENCH_JOBS    ?= 3
BENCH_CPUS    ?=
BENCH_PERIOD  ?= 0.941

BENCH_RTL     := $(shell sed -e 's://.*::' -e '/^[[:space:]]*\#/d' rtl/files.f 2>/dev/null)
BENCH_SOURCES := sim/fakeregfile_128x64.v tb/cell_models.sv $(BENCH_RTL) tb/saharsa_mpr_tb.sv tb/saharsa_mpr_checks.sv
BENCH_FLAGS   := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
                 --x-initial unique --x-assign unique --top-module saharsa_mpr_tb
BENCH_TASKSET := $(if $(BENCH_CPUS),taskset -c $(BENCH_CPUS))

.PHONY: bench-checks bench-1200mhz bench-depths $(addprefix bench-depth,$(BENCH_DEPTHS)) mutant-proofs mutant-proof-output mutant-proofs-bad

# $(call bench_build,FOLDER,EXTRA FLAGS)
define bench_build
@mkdir -p $(1)
$(BENCH_TASKSET) verilator $(BENCH_FLAGS) $(2) -j $(BENCH_JOBS) -Mdir $(1)/obj -o bench $(BENCH_SOURCES) > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; exit 1; }
endef

# REGULAR RUNS WITH THE BOUND CHECKS
# The mincount run of release 1.4 and the flushwrite and configrate runs of release 1.5 follow the
# locked runs, one plusarg each.
BENCH_RUNS_ADDED := +test=mincount +test=flushwrite +test=configrate

bench-checks:
	$(call bench_build,$(BENCH_DIR)/built,)
	{ cat tb/runs.txt; printf '%s\n' $(BENCH_RUNS_ADDED); } > $(BENCH_DIR)/built/runs.txt
	$(BENCH_TASKSET) tb/run_bench.sh $(BENCH_DIR)/built/obj/bench $(BENCH_DIR)/built/runs $(BENCH_DIR)/built/runs.txt tests/cases $(BENCH_PERIOD)

# THE 1.2 GHZ GRADE
# Runs whose case files follow the core period read tests/cases/1200mhz, and the rest read tests/cases.
bench-1200mhz:
	$(call bench_build,$(BENCH_DIR)/1200mhz,)
	{ cat tb/runs.txt; echo +test=guard; printf '%s\n' $(BENCH_RUNS_ADDED); } > $(BENCH_DIR)/1200mhz/runs.txt
	$(BENCH_TASKSET) tb/run_bench.sh $(BENCH_DIR)/1200mhz/obj/bench $(BENCH_DIR)/1200mhz/runs $(BENCH_DIR)/1200mhz/runs.txt tests/cases/1200mhz 0.833

# EVERY RUN AT OTHER LANE FIFO DEPTHS
# Runs that follow the depth read tests/cases/depthN, and the rest read the cases of the built depth.
bench-depths: $(addprefix bench-depth,$(BENCH_DEPTHS))

$(addprefix bench-depth,$(BENCH_DEPTHS)): bench-depth%:
	$(call bench_build,$(BENCH_DIR)/depth$*,-DLANE_FIFO_DEPTH=$*)
	{ cat tb/runs.txt; echo +test=saturate; printf '%s\n' $(BENCH_RUNS_ADDED); } > $(BENCH_DIR)/depth$*/runs.txt
	$(BENCH_TASKSET) tb/run_bench.sh $(BENCH_DIR)/depth$*/obj/bench $(BENCH_DIR)/depth$*/runs $(BENCH_DIR)/depth$*/runs.txt tests/cases/depth$* $(BENCH_PERIOD)

# MUTANT PROOFS
# Survivors proved equal to the design from reset: folder, patch, top, resets, clocks and sources.
mutant-proofs:
	$(BENCH_TASKSET) tools/mutant_equiv.sh $(BENCH_DIR)/proofs/hist_port_trailer_last tb/mutants/hist_port_trailer_last.patch hist_port rst clk rtl/hist_port.sv

# The output FIFO's mutant with hist_data taken only while hist_valid is high. It found no answer in 900 s.
mutant-proof-output:
	BUDGET_S=900 $(BENCH_TASKSET) tools/mutant_equiv.sh $(BENCH_DIR)/proofs/out_fifo_read_held tb/mutants/out_fifo_read_held.patch output_path \
	  "core_rst dsp_rst" "core_clk dsp_clk" rtl/sync_2ff.sv rtl/clock_gate.sv rtl/out_fifo.sv rtl/hist_port.sv tb/mutants/output_path.sv

# A mutation that shows at the ports must fail the same proof.
mutant-proofs-bad:
	! $(BENCH_TASKSET) tools/mutant_equiv.sh $(BENCH_DIR)/proofs/hist_port_visible tests/cases/checks/hist_port_visible.patch hist_port rst clk rtl/hist_port.sv
