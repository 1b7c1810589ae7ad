# SYNTHESIS, LAYOUT, SIMULATION AND EQUIVALENCE TOOLS
# Only this file and the others in tools/ name the tools; the Makefile and flow/flow.mk use these variables.

SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQCHECK ?= eqcheck

# The layout flow runs OpenROAD's scripts on the place-and-route tool; its own options
# and commands are in the hooks, which the flow sources from PNR_HOOKS.
PNR_EXE ?= $(shell command -v $(PNR))
PNR_HOOKS ?= tools/hooks

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      ?= $(PLATFORM_DIR)/lib/NLDM

SYNTH_THREADS ?= 4
SYNTH_VT      ?= LVT RVT

# Slow-corner Liberty of each threshold flavour in use, the SRAM last.
vt_libs = $(foreach vt,$(1),$(addprefix $(LIB_DIR)/asap7sc7p5t_,SIMPLE_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
SLOW_LIBS = $(call vt_libs,RVT LVT SLVT) $(LIB_DIR)/fakeregfile_128x64.lib

TOOL_VERSIONS = { $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQCHECK) --version; } 2>&1

# $(call synth_netlist,OUT_DIR,LANE_FIFO_DEPTH or empty,RTL_LIST,SDC)
define synth_netlist
mkdir -p $(1)
$(SYNTH) tools/synth.tcl out=$(1) files=$(3) sdc=$(4) platform=$(PLATFORM_DIR) threads=$(SYNTH_THREADS) vt="$(SYNTH_VT)" $(if $(2),depth=$(2)) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
grep -E 'FLOW-04[0-2]' $(1)/synth.log || true
cat $(1)/reports/cells.txt
endef

# $(call equiv_inputs,DIR,REFERENCE,NETLIST,TOP,SPARE OPTIONS) lays out the job: the reference is the RTL as
# synthesis read it, in word-level cells with the netlist's register names, so the registers pair one
# to one. The netlist's copy leaves out the spares that the options name, by default every instance
# with the spare prefix.
EQUIV_JOB := tools/eqcheck/job.yaml.in

define equiv_inputs
rm -rf $(1)/in
mkdir -p $(1)/in
python3 scripts/ci_remove_ports.py $(2) $(1)/in/reference.v --top $(4) --port scan_out
python3 scripts/ci_remove_ports.py $(3) $(1)/in/netlist.v --top $(4) --port scan_out $(or $(5),--spare-prefix '$(SPARE_PREFIX)')
sed -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,\]|]|" -e "s|@TOP@|$(4)|g" \
    -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" $(EQUIV_JOB) > $(1)/job.yaml
endef

EQUIV_BUDGET_S ?= 1200
EQUIV_THREADS  ?= 4

# $(call equiv_run,DIR): the checker refuses linked paths, so it runs in the real folder. Its pass
# is taken only with every register paired, because it lets registers that nothing reads go unpaired.
equiv_run = dir=$$(cd $(1) && pwd -P) && cd "$$dir" && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; \
  [ $$status -ne 0 ] || python3 -c 'import json, sys; golden, candidate = json.load(open("report.json"))["registers"]["unpaired"]; \
  print(f"registers without a partner: {golden} in the reference, {candidate} in the netlist"); sys.exit(1 if golden or candidate else 0)' \
  || status=1; exit $$status; }
