ifndef PNR
include tools/tools.mk
endif

TOP    ?= saharsa_mpr
PYTHON ?= python3

# DATABASE
# The routed database once it exists, with parasitics extracted here. Before that the placed or
# clocked one, with parasitics estimated from the placement.
CHECK_DIR        ?= build/checks
CHECK_FINAL_DIR  ?= build/layout/final
CHECK_CTS_DIR    ?= build/layout/4_cts
CHECK_PLACED_DIR ?= build/layout/3_place
CHECK_START_DEF  ?= build/layout/2_scan/$(TOP).def
CHECK_STAGE      ?= $(firstword $(foreach dir,$(CHECK_FINAL_DIR) $(CHECK_CTS_DIR) $(CHECK_PLACED_DIR),$(if $(wildcard $(dir)/$(TOP).def),$(dir))) $(CHECK_FINAL_DIR))
CHECK_DEF        ?= $(CHECK_STAGE)/$(TOP).def
CHECK_NETLIST    ?= $(FINAL_NETLIST)
CHECK_SDC        ?= constraints/func.sdc
CHECK_SPEF       ?= $(if $(filter $(CHECK_FINAL_DIR),$(CHECK_STAGE)),$(CHECK_DIR)/$(TOP).spef)
CHECK_TREE       ?= $(if $(filter $(CHECK_PLACED_DIR),$(CHECK_STAGE)),0,1)
CHECK_LANE_DOC   ?= doc/lane_capture.rst
CHECK_LANE_RUN   ?=
CHECK_SRAM_MODEL ?= sim/fakeregfile_128x64.v

CHECK_THREADS  ?= 4
CHECK_CPUS     ?= 11-14
CHECK_TIMEOUT  ?= 3600
CHECK_XPROP_NS ?= 1000

# NETLISTS
# The netlist checks read the routed netlist and compare it with the synthesis of the RTL.
FINAL_NETLIST   ?= build/layout/final/$(TOP).v
SYNTH_REFERENCE ?= build/synth/$(TOP).words.v

# SPARE CELLS
# Every spare instance carries the prefix of the layout settings. The spare table of the views marks
# the spares that an ECO uses, and the own checks leave out the others and accept the ECO's registers
# of SPARE_REGISTERS, if any, as plain flops. With SPARE_TABLE empty they leave out every instance
# with the prefix. Each check must fail on a copy with one unused spare flop renamed out of the
# prefix, by default the first by name, and on a copy in which a cell that stays reads an unused
# spare.
CHECK_SETTINGS ?= flow/settings.tcl
setting = $(shell awk '$$1 == "set" && $$2 == "$(1)" { gsub(/[{}]/, "", $$3); print $$3 }' $(CHECK_SETTINGS))
ifeq ($(origin SPARE_PREFIX),undefined)
SPARE_PREFIX := $(call setting,spare_prefix)
endif
ifeq ($(origin SPARE_FLOP),undefined)
SPARE_FLOP := $(call setting,spare_flop)
endif
SPARE_TABLE     ?= build/views/spare_cells.csv
SPARE_REGISTERS ?=
SPARE_RENAMED   ?=
spare_options = --spare-prefix '$(SPARE_PREFIX)' $(if $(1),--spare-table $(1) $(if $(SPARE_REGISTERS),--used-flops $(SPARE_REGISTERS)))
CHECK_SPARE_OPTIONS = $(call spare_options,$(SPARE_TABLE))

CHECK_SPARE_DIR = $(CHECK_DIR)/spare_renamed
CHECK_SPARE_READ_DIR = $(CHECK_DIR)/spare_read
CHECK_SPARE_TARGETS := check-floorplan-spare-renamed check-scan-spare-renamed check-xprop-spare-renamed equivalence-spare-renamed \
  check-scan-spare-read check-xprop-spare-read equivalence-spare-read

# $(call rename_spare,SOURCE,COPY,SPARE TABLE)
rename_spare = $(PYTHON) scripts/rename_spare.py $(1) $(2) --prefix '$(SPARE_PREFIX)' \
  $(if $(SPARE_RENAMED),--instance $(SPARE_RENAMED),--master '$(SPARE_FLOP)') $(if $(3),--spare-table $(3))
read_unused_spare = $(if $(SPARE_TABLE),$(PYTHON) scripts/read_unused_spare.py $(1) $(2) --prefix '$(SPARE_PREFIX)' \
  --spare-table $(SPARE_TABLE),{ echo "no spare table: SPARE_TABLE is empty"; false; })

CHECK_LANES := 0 1 2 3 4 5 6 7
CHECK_TARGETS := check-clocks check-lanes check-gray check-cells check-outline-pins check-scan check-xprop check-views
CHECK_BAD_TARGETS := check-clocks-bad check-lanes-bad check-gray-bad check-cells-bad check-outline-pins-bad check-scan-bad \
  check-xprop-bad check-views-bad check-view-sdc-bad $(CHECK_SPARE_TARGETS)

.PHONY: checks checks-bad lane-table path-classes $(CHECK_TARGETS) $(CHECK_BAD_TARGETS)

export PLATFORM_DIR
check_timing_env = CHECK_DEF=$(1) CHECK_SPEF=$(2) CHECK_TREE=$(3) CHECK_RESULT=$(4) FUNC_SDC=$(CHECK_SDC) \
  CHECK_THREADS=$(CHECK_THREADS) CHECK_LANE_DOC=$(dir $(4))lane_capture.rst \
  CHECK_RUN="$(notdir $(patsubst %/,%,$(dir $(1)))) database (DEF sha256 $$(sha256sum $(1) | cut -c1-12))"
check_timing = $(call check_timing_env,$(1),$(2),$(3),$(4)) timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS) \
  $(PNR) -threads $(CHECK_THREADS) -exit scripts/$(5).tcl

# $(call check_verdict,NAME,COMMAND,LOG,INPUT): a check passes only if its command ends with 0 and says PASS.
define check_verdict
@mkdir -p $(dir $(3))
@start=$$(date +%s); status=0; ( $(2) ) > $(3) 2>&1 || status=$$?; \
if [ $$status -eq 0 ] && grep -q '^$(1): PASS' $(3); then \
  grep '^$(1): PASS' $(3); \
else \
  grep '^$(1): FAIL' $(3) || { tail -15 $(3); echo "$(1): FAIL (ended with $$status before a verdict)"; }; \
  status=1; \
fi; \
echo "$(1): $$(( $$(date +%s) - start )) s on $(4), log $(3)"; \
exit $$status
endef

# $(call check_must_fail,NAME,COMMAND,LOG,PATTERN): the command must fail, and say why in PATTERN.
define check_must_fail
@mkdir -p $(dir $(3))
@if ( $(2) ) > $(3) 2>&1; then \
  echo "$(1): passed a bad input, see $(3)"; exit 1; \
elif grep -Eq '$(4)' $(3); then \
  echo "$(1): rejected the bad input, as it must"; grep -E '$(4)' $(3) | head -3 | cut -c1-300; \
else \
  tail -15 $(3); echo "$(1): failed without the expected finding ($(4))"; exit 1; \
fi
endef

# ALL CHECKS
checks:
	@passed=0; failed=0; \
	for check in $(CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

checks-bad:
	@passed=0; failed=0; \
	for check in $(CHECK_BAD_TARGETS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# PARASITICS
$(CHECK_DIR)/$(TOP).spef: $(CHECK_FINAL_DIR)/$(TOP).def scripts/check_extract.tcl
	@mkdir -p $(CHECK_DIR)
	@echo "extracting $@"
	@rm -f $@
	@CHECK_DEF=$< CHECK_SPEF=$@.tmp CHECK_THREADS=$(CHECK_THREADS) timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS) \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/check_extract.tcl > $(CHECK_DIR)/extract.log 2>&1 \
	  || { tail -15 $(CHECK_DIR)/extract.log; echo "extraction failed, see $(CHECK_DIR)/extract.log"; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

# TIMING
CHECK_TIMING_INPUTS = $(CHECK_DEF) $(CHECK_SPEF) $(CHECK_SDC) scripts/check_session.tcl

check-clocks: $(CHECK_TIMING_INPUTS)
	$(call check_verdict,check_clocks,$(call check_timing,$(CHECK_DEF),$(CHECK_SPEF),$(CHECK_TREE),$(CHECK_DIR)/clocks.txt,check_clocks),$(CHECK_DIR)/clocks.log,$(CHECK_DEF))

check-lanes: $(CHECK_TIMING_INPUTS)
	$(call check_verdict,check_lanes,$(call check_timing,$(CHECK_DEF),$(CHECK_SPEF),$(CHECK_TREE),$(CHECK_DIR)/lanes.txt,check_lanes),$(CHECK_DIR)/lanes.log,$(CHECK_DEF))

# SETUP MISSES BY PATH CLASS: a report, not one of the checks. For the grade's study:
# make path-classes CHECK_SDC=constraints/func_1200mhz.sdc CHECK_DIR=DIR (the routed database), or with
# CHECK_DEF=build/layout/3_place/saharsa_mpr.def CHECK_SPEF= CHECK_TREE=0 (the placement).
path-classes: $(CHECK_TIMING_INPUTS)
	$(call check_verdict,path_classes,$(call check_timing,$(CHECK_DEF),$(CHECK_SPEF),$(CHECK_TREE),$(CHECK_DIR)/path_classes.txt,path_classes),$(CHECK_DIR)/path_classes.log,$(CHECK_DEF))

check-gray: $(CHECK_TIMING_INPUTS)
	$(call check_verdict,check_gray,$(call check_timing,$(CHECK_DEF),$(CHECK_SPEF),$(CHECK_TREE),$(CHECK_DIR)/gray.txt,check_gray),$(CHECK_DIR)/gray.log,$(CHECK_DEF))

# The hand-off table is written by the lane check, whatever its verdict. CHECK_LANE_RUN names the
# layout run in it, as in make lane-table CHECK_LANE_RUN="run 010".
lane-table:
	@rm -f $(CHECK_DIR)/lane_capture.rst
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-lanes
	@test -s $(CHECK_DIR)/lane_capture.rst || { echo "no lane table was written"; exit 1; }
	cp $(CHECK_DIR)/lane_capture.rst $(CHECK_LANE_DOC)

# CELLS AND OUTLINE
check-cells:
	$(call check_verdict,check_cells,$(PYTHON) scripts/check_cells.py $(CHECK_DEF) --start $(CHECK_START_DEF) --lef-dir $(PLATFORM_DIR)/lef --result $(CHECK_DIR)/cells.txt,$(CHECK_DIR)/cells.log,$(CHECK_DEF))

# The outline, the pins and their order on every edge are those of release 1.1's block LEF, in the
# final DEF and in the built LEF where the views have been written.
CHECK_OUTLINE_REFERENCE ?= handoff/1.1/lef/$(TOP).lef
CHECK_VIEWS_LEF         ?= $(or $(VIEWS_DIR),build/views)/lef/$(TOP).lef
CHECK_OUTLINE_INPUTS    ?= $(strip $(CHECK_FINAL_DIR)/$(TOP).def $(wildcard $(CHECK_VIEWS_LEF)))
check_outline_pins = $(PYTHON) scripts/check_outline_pins.py $(1) --reference $(CHECK_OUTLINE_REFERENCE) --top $(TOP)

check-outline-pins:
	$(call check_verdict,check_outline_pins,$(call check_outline_pins,$(CHECK_OUTLINE_INPUTS)),$(CHECK_DIR)/outline_pins.log,$(CHECK_OUTLINE_INPUTS))

# SIMULATIONS
# The simulator's own command stands in its hook, which runs the testbench in the folder given.
check_sim = SIM=$(SIM) SIM_THREADS=$(CHECK_THREADS) timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS) tools/netlist_sim.sh $(1) $(2)

CHECK_SCAN_HOLD  = test_mode=1 scan_en=1 core_rst_n=1 dsp_rst_n=1 $(foreach lane,$(CHECK_LANES),lane_rst_n$(lane)=1)
CHECK_SCAN_TABLE = $(wildcard $(dir $(CHECK_NETLIST))scan_chains.tsv)
check_scan_bench = $(PYTHON) scripts/scan_shift_sim.py $(or $(3),$(CHECK_NETLIST)) --top $(TOP) --out $(1) --platform-dir $(PLATFORM_DIR) \
  --model $(CHECK_SRAM_MODEL) $(if $(CHECK_SCAN_TABLE),--chains $(CHECK_SCAN_TABLE)) $(addprefix --hold ,$(CHECK_SCAN_HOLD)) \
  $(CHECK_SPARE_OPTIONS) $(2)
check_scan_run = $(call check_scan_bench,$(1),$(2),$(3)) && $(call check_sim,$(1),scan_shift_tb) \
  && grep -q 'SCAN SHIFT PASSED' $(1)/sim.log && cat $(1)/scan_shift.txt && echo "scan_shift: PASS, $$(cat $(1)/spares.txt)" \
  || { grep -E 'chain [0-9]+:|SCAN SHIFT FAILED' $(1)/sim.log; echo "scan_shift: FAIL"; exit 1; }

check-scan:
	$(call check_verdict,scan_shift,$(call check_scan_run,$(CHECK_DIR)/scan),$(CHECK_DIR)/scan.log,$(CHECK_NETLIST))

CHECK_XPROP_ARGS = --clock core_clk=941 --clock dsp_clk=1250 $(foreach lane,$(CHECK_LANES),--clock lane_clk$(lane)=2352) \
  --reset core_rst_n=core_clk --reset dsp_rst_n=dsp_clk $(foreach lane,$(CHECK_LANES),--reset lane_rst_n$(lane)=lane_clk$(lane)) \
  --hold test_mode=0 --hold scan_en=0 --hold scan_clk=0 --hold scan_in=0 \
  $(foreach lane,$(CHECK_LANES),--random lane_data$(lane)=lane_clk$(lane) --random lane_valid$(lane)=lane_clk$(lane)) \
  --random hist_ready=dsp_clk --known hist_valid --qualified hist_data=hist_valid --watch-clock dsp_clk
check_xprop_run = $(PYTHON) scripts/xprop_sim.py $(or $(3),$(CHECK_NETLIST)) --top $(TOP) --out $(1) --platform-dir $(PLATFORM_DIR) \
  --model $(CHECK_SRAM_MODEL) $(CHECK_XPROP_ARGS) $(CHECK_SPARE_OPTIONS) $(2) && $(call check_sim,$(1),xprop_tb) \
  && grep -q 'XPROP PASSED' $(1)/sim.log && cat $(1)/xprop.txt && echo "xprop: PASS, $$(cat $(1)/spares.txt)" \
  || { grep -E 'unknown output|XPROP FAILED' $(1)/sim.log; cat $(1)/xprop.txt; echo "xprop: FAIL"; exit 1; }

check-xprop:
	$(call check_verdict,xprop,$(call check_xprop_run,$(CHECK_DIR)/xprop,--run-ns $(CHECK_XPROP_NS)),$(CHECK_DIR)/xprop.log,$(CHECK_NETLIST))

# BAD INPUTS
# A copy of the checked layout with a few registers moved across the die: a lane 3 capture flop
# and bit 0 of lane 5's write pointer to the north-east corner, that pointer's first synchronizer
# stage and a histogram port register to the north-west. Its parasitics are estimated.
CHECK_BAD_DIR   = $(CHECK_DIR)/bad
CHECK_BAD_DEF   = $(CHECK_BAD_DIR)/$(TOP).def
CHECK_BAD_MOVES = g_lane\[3\].u_lane.u_capture.low_half\[0\]$$_DFF_P_ 270000 105000 \
  g_lane\[5\].u_lane.u_fifo.write_gray\[0\]$$_DFFE_PP_ 270000 105000 \
  g_lane\[5\].u_lane.u_fifo.u_write_gray_sync.stage1\[0\]$$_DFF_P_ 5000 105000 \
  u_hist_port.frame_number\[0\]$$_DFFE_PP_ 5000 105000

# Made afresh each time, from whichever database is checked.
.PHONY: $(CHECK_BAD_DEF)
$(CHECK_BAD_DEF): $(CHECK_DEF)
	@mkdir -p $(CHECK_BAD_DIR)
	@MOVES='$(CHECK_BAD_MOVES)' awk 'BEGIN { count = split(ENVIRON["MOVES"], words, " "); \
	    for (i = 1; i <= count; i += 3) { x[words[i]] = words[i + 1]; y[words[i]] = words[i + 2] } } \
	  $$1 == "-" && ($$2 in x) && sub(/(PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \)/, "PLACED ( " x[$$2] " " y[$$2] " )") { moved++ } \
	  { print } \
	  END { if (moved != count / 3) { print "moved " moved + 0 " of " count / 3 " registers" > "/dev/stderr"; exit 1 } }' \
	  $(CHECK_DEF) > $@.tmp && mv $@.tmp $@

check-clocks-bad: $(CHECK_BAD_DEF)
	$(call check_must_fail,check_clocks-bad,$(call check_timing,$(CHECK_BAD_DEF),,1,$(CHECK_BAD_DIR)/clocks.txt,check_clocks),$(CHECK_BAD_DIR)/clocks.log,^check_clocks: FAIL .*dsp_clk)

check-lanes-bad: $(CHECK_BAD_DEF)
	$(call check_must_fail,check_lanes-bad,$(call check_timing,$(CHECK_BAD_DEF),,1,$(CHECK_BAD_DIR)/lanes.txt,check_lanes),$(CHECK_BAD_DIR)/lanes.log,^check_lanes: FAIL .*lane 3 )

check-gray-bad: $(CHECK_BAD_DEF)
	$(call check_must_fail,check_gray-bad,$(call check_timing,$(CHECK_BAD_DEF),,1,$(CHECK_BAD_DIR)/gray.txt,check_gray),$(CHECK_BAD_DIR)/gray.log,^check_gray: FAIL .*g_lane\[5\]\.u_lane\.u_fifo\.write_gray)

check-cells-bad:
	$(call check_must_fail,check_cells-bad,$(PYTHON) scripts/check_cells.py tests/cases/checks/cells_bad.def --start tests/cases/checks/cells_bad.def --lef-dir $(PLATFORM_DIR)/lef --result $(CHECK_BAD_DIR)/cells.txt,$(CHECK_BAD_DIR)/cells.log,^check_cells: FAIL .*SLVT.*utilization.*outline)

# The real netlist with one chain cut in the middle.
check-scan-bad:
	$(call check_must_fail,scan_shift-bad,$(call check_scan_run,$(CHECK_BAD_DIR)/scan,--cut-chain 3),$(CHECK_BAD_DIR)/scan.log,^chain 3: [0-9]+ of)

# The real netlist with the gate that drives hist_valid given an open input, in a short run.
check-xprop-bad:
	$(call check_must_fail,xprop-bad,$(call check_xprop_run,$(CHECK_BAD_DIR)/xprop,--run-ns 100 --break-driver hist_valid),$(CHECK_BAD_DIR)/xprop.log,unknown output at .*hist_valid=x)

# 1.1's block LEF with lane_clk3 and lane_valid3 swapped and scan_en moved one pitch north.
outline_pins_bad_finding = ^check_outline_pins: FAIL south edge out of order, 3 pins differ \(lane_clk3, lane_valid3, scan_en\)
check-outline-pins-bad:
	$(call check_must_fail,check_outline_pins-bad,$(call check_outline_pins,tests/cases/layout/outline_pins_bad.lef),$(CHECK_BAD_DIR)/outline_pins.log,$(outline_pins_bad_finding))

# SPARE RENAMED
# Copies of the checked layout and netlists with one unused spare flop renamed out of the prefix,
# which every check must report as a flop outside scan or, in equivalence, as a register without a
# partner. Every spare of the placed layout is unused.
CHECK_SPARE_PLACED_DEF = $(CHECK_PLACED_DIR)/$(TOP).def
CHECK_EQUIV_NETLIST   ?= $(FINAL_NETLIST)
CHECK_EQUIV_REFERENCE ?= $(SYNTH_REFERENCE)
spare_renamed_finding = flops are not scan flops, first [^a-z]*x$(SPARE_PREFIX)

check-floorplan-spare-renamed:
	@mkdir -p $(CHECK_SPARE_DIR)
	$(call check_must_fail,check_floorplan-spare-renamed,$(call rename_spare,$(CHECK_SPARE_PLACED_DEF),$(CHECK_SPARE_DIR)/placed.def) \
	  && $(PYTHON) scripts/check_floorplan.py --settings $(CHECK_SETTINGS) --start $(CHECK_START_DEF) $(CHECK_SPARE_DIR)/placed.def,$(CHECK_SPARE_DIR)/floorplan.log,^FAIL 1 $(spare_renamed_finding))

check-scan-spare-renamed:
	@mkdir -p $(CHECK_SPARE_DIR)
	$(call check_must_fail,scan_shift-spare-renamed,$(call rename_spare,$(CHECK_NETLIST),$(CHECK_SPARE_DIR)/scan.v,$(SPARE_TABLE)) \
	  && $(call check_scan_run,$(CHECK_SPARE_DIR)/scan,,$(CHECK_SPARE_DIR)/scan.v),$(CHECK_SPARE_DIR)/scan.log,^scan_shift_sim: 1 $(spare_renamed_finding))

check-xprop-spare-renamed:
	@mkdir -p $(CHECK_SPARE_DIR)
	$(call check_must_fail,xprop-spare-renamed,$(call rename_spare,$(CHECK_NETLIST),$(CHECK_SPARE_DIR)/xprop.v,$(SPARE_TABLE)) \
	  && $(call check_xprop_run,$(CHECK_SPARE_DIR)/xprop,--run-ns 100,$(CHECK_SPARE_DIR)/xprop.v),$(CHECK_SPARE_DIR)/xprop.log,^xprop_sim: 1 $(spare_renamed_finding))

# The equivalence job of make equivalence on the netlist with the renamed spare, which has no
# partner in the reference.
equivalence_spare_finding = registers without a partner: 0 in the reference, 1 in the netlist

equivalence-spare-renamed:
	@mkdir -p $(CHECK_SPARE_DIR)/equivalence
	$(call rename_spare,$(CHECK_EQUIV_NETLIST),$(CHECK_SPARE_DIR)/netlist.v,$(SPARE_TABLE))
	$(call equiv_inputs,$(CHECK_SPARE_DIR)/equivalence,$(CHECK_EQUIV_REFERENCE),$(CHECK_SPARE_DIR)/netlist.v,$(TOP),$(CHECK_SPARE_OPTIONS))
	$(call check_must_fail,equivalence-spare-renamed,$(call equiv_run,$(CHECK_SPARE_DIR)/equivalence),$(CHECK_SPARE_DIR)/equivalence.log,$(equivalence_spare_finding))

# SPARE READ
# Copies of the checked netlist in which a cell outside the spares reads the output of a spare that
# the table marks unused, a twin of the used spare that it read. Each check must stop before it
# simulates or compares.
spare_read_finding = reads unused_spare_output, an output of the unused spare $(SPARE_PREFIX)

check-scan-spare-read:
	@mkdir -p $(CHECK_SPARE_READ_DIR)
	$(call check_must_fail,scan_shift-spare-read,$(call read_unused_spare,$(CHECK_NETLIST),$(CHECK_SPARE_READ_DIR)/scan.v) \
	  && $(call check_scan_run,$(CHECK_SPARE_READ_DIR)/scan,,$(CHECK_SPARE_READ_DIR)/scan.v),$(CHECK_SPARE_READ_DIR)/scan.log,^scan_shift_sim: .*$(spare_read_finding))

check-xprop-spare-read:
	@mkdir -p $(CHECK_SPARE_READ_DIR)
	$(call check_must_fail,xprop-spare-read,$(call read_unused_spare,$(CHECK_NETLIST),$(CHECK_SPARE_READ_DIR)/xprop.v) \
	  && $(call check_xprop_run,$(CHECK_SPARE_READ_DIR)/xprop,--run-ns 100,$(CHECK_SPARE_READ_DIR)/xprop.v),$(CHECK_SPARE_READ_DIR)/xprop.log,^xprop_sim: .*$(spare_read_finding))

# Through make equivalence itself, whose copy of the netlist must stop.
equivalence-spare-read:
	@mkdir -p $(CHECK_SPARE_READ_DIR)
	$(call check_must_fail,equivalence-spare-read,$(call read_unused_spare,$(CHECK_EQUIV_NETLIST),$(CHECK_SPARE_READ_DIR)/netlist.v) \
	  && $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence PLACED_NETLIST=$(CHECK_SPARE_READ_DIR)/netlist.v \
	  SYNTH_WORDS=$(CHECK_EQUIV_REFERENCE) EQ_SPARE_TABLE=$(SPARE_TABLE) EQ_DIR=$(CHECK_SPARE_READ_DIR)/equivalence,$(CHECK_SPARE_READ_DIR)/equivalence.log,$(spare_read_finding))
