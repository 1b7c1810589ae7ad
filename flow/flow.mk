ifndef PNR
include tools/tools.mk
endif

# LAYOUT SETTINGS
DESIGN          ?= saharsa_mpr
LAYOUT_DIR      ?= build/layout
SYNTH_NETLIST   ?= build/synth/$(DESIGN).synth.v
FUNC_SDC        ?= constraints/func.sdc
# The layout's functional SDC: the flow places, builds the trees, repairs and routes against the
# 1.2 GHz grade's core period, whose SDC holds every constraint of FUNC_SDC with a shorter core
# period, so that one layout meets both grades. Synthesis and the views keep FUNC_SDC, and the
# grade's hand-off SDC is written from this one (doc/plan.rst, "One layout for two grades").
GRADE_FUNC_SDC  ?= constraints/func_1200mhz.sdc
LAYOUT_FUNC_SDC ?= $(GRADE_FUNC_SDC)
SHIFT_SDC       ?= constraints/shift.sdc
CAPTURE_SDC     ?= constraints/capture.sdc
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS  ?= 8
LAYOUT_CPUS     ?= 0-7
PYTHON          ?= python3

export LAYOUT_DIR SYNTH_NETLIST FUNC_SDC LAYOUT_FUNC_SDC SHIFT_SDC CAPTURE_SDC PLATFORM_DIR LAYOUT_THREADS PNR_HOOKS

# Each stage is one batch run of the router on pinned cores, with its log in logs/ under
# the stage's name or the second argument, and the environment that the third adds.
define run_layout
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(or $(2),$(1))"
	@$(3) taskset -c $(LAYOUT_CPUS) $(PNR) -exit flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(or $(2),$(1)).log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/logs/$(or $(2),$(1)).log; echo "layout: $(or $(2),$(1)) failed, see $(LAYOUT_DIR)/logs/$(or $(2),$(1)).log"; exit 1; }
endef

LAYOUT_COMMON = flow/settings.tcl flow/common.tcl $(wildcard $(PNR_HOOKS)/*.tcl)

# STAGES
FLOORPLAN_ODB = $(LAYOUT_DIR)/1_floorplan/$(DESIGN).odb
SCAN_ODB      = $(LAYOUT_DIR)/2_scan/$(DESIGN).odb
PLACE_ODB     = $(LAYOUT_DIR)/3_place/$(DESIGN).odb
PLACE_DEF     = $(LAYOUT_DIR)/3_place/$(DESIGN).def
PLACE_CHECKED = $(LAYOUT_DIR)/3_place/checks.passed

# Each stage runs again when the content of one of its inputs changes, as a stamp of their
# sha256 and the router's version records. A newer date alone starts nothing.
STAMP_DIR = $(LAYOUT_DIR)/stamps

define stage_inputs
@mkdir -p $(STAMP_DIR)
@{ sha256sum $(1); $(PNR) --version 2>&1; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(LAYOUT_FUNC_SDC) $(LAYOUT_COMMON) flow/floorplan.tcl flow/pins.tcl flow/power_grid.tcl
SCAN_INPUTS      = $(FLOORPLAN_ODB) $(LAYOUT_COMMON) flow/scan_swap.tcl
PLACE_INPUTS     = $(SCAN_ODB) $(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/test_mode_tree.tcl flow/spares.tcl

$(STAMP_DIR)/floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call stage_inputs,$(FLOORPLAN_INPUTS))

$(FLOORPLAN_ODB): $(STAMP_DIR)/floorplan.sha256
	$(call run_layout,floorplan)

$(STAMP_DIR)/scan.sha256: $(FLOORPLAN_ODB) FORCE
	$(call stage_inputs,$(SCAN_INPUTS))

$(SCAN_ODB): $(STAMP_DIR)/scan.sha256
	$(call run_layout,scan_swap)

$(STAMP_DIR)/place.sha256: $(SCAN_ODB) FORCE
	$(call stage_inputs,$(PLACE_INPUTS))

$(PLACE_ODB): $(STAMP_DIR)/place.sha256
	$(call run_layout,place)

$(PLACE_DEF): $(PLACE_ODB)

CTS_ODB   = $(LAYOUT_DIR)/4_cts/$(DESIGN).odb
ROUTE_ODB = $(LAYOUT_DIR)/5_route/$(DESIGN).odb
ECO_ODB   = $(LAYOUT_DIR)/6_eco/$(DESIGN).odb
FINAL_DEF = $(LAYOUT_DIR)/final/$(DESIGN).def
FINAL_GDS = $(LAYOUT_DIR)/final/$(DESIGN).gds
LAYOUT_PNG = doc/layout.png

CTS_INPUTS   = $(PLACE_ODB) $(LAYOUT_FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(LAYOUT_COMMON) flow/cts.tcl flow/corner_report.tcl
ROUTE_INPUTS = $(CTS_ODB) $(LAYOUT_COMMON) flow/route.tcl
ECO_INPUTS   = $(ROUTE_ODB) $(LAYOUT_COMMON) flow/eco.tcl
FINAL_INPUTS = $(ECO_ODB) $(LAYOUT_COMMON) flow/final.tcl flow/corner_report.tcl flow/test_nets.tcl

# The tree stage and the final stage are timed again one corner a session, the typical one
# among them, where sign-off judges the clock pins' slew.
$(STAMP_DIR)/cts.sha256: $(PLACE_ODB) FORCE
	$(call stage_inputs,$(CTS_INPUTS))

$(CTS_ODB): $(STAMP_DIR)/cts.sha256
	$(call run_layout,cts)
	$(call run_layout,corner_report,cts_typical,REPORT_CORNER=typical REPORT_STAGE=4_cts)

$(STAMP_DIR)/route.sha256: $(CTS_ODB) FORCE
	$(call stage_inputs,$(ROUTE_INPUTS))

$(ROUTE_ODB): $(STAMP_DIR)/route.sha256
	$(call run_layout,route)

$(STAMP_DIR)/eco.sha256: $(ROUTE_ODB) FORCE
	$(call stage_inputs,$(ECO_INPUTS))

$(ECO_ODB): $(STAMP_DIR)/eco.sha256
	$(call run_layout,eco)

$(STAMP_DIR)/final.sha256: $(ECO_ODB) FORCE
	$(call stage_inputs,$(FINAL_INPUTS))

$(FINAL_DEF): $(STAMP_DIR)/final.sha256
	$(call run_layout,final)
	$(call run_layout,corner_report,final_slow,REPORT_CORNER=slow REPORT_STAGE=final)
	$(call run_layout,corner_report,final_typical,REPORT_CORNER=typical REPORT_STAGE=final)
	$(call run_layout,corner_report,final_fast,REPORT_CORNER=fast REPORT_STAGE=final)
	$(call run_layout,test_nets,test_nets_slow,REPORT_CORNER=slow REPORT_STAGE=final)
	$(call run_layout,test_nets,test_nets_typical,REPORT_CORNER=typical REPORT_STAGE=final)
	$(call run_layout,test_nets,test_nets_fast,REPORT_CORNER=fast REPORT_STAGE=final)
	@grep -h '^TEST NETS' $(foreach corner,slow typical fast,$(LAYOUT_DIR)/logs/test_nets_$(corner).log)

# GDS
# The router's own database format is not read by the open tools, so the GDS and the
# picture start from the DEF. The SRAM has no layout and stays an empty cell.
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KLAYOUT_PYTHON ?= $(PYTHON)

$(FINAL_GDS): $(FINAL_DEF) scripts/gds_merge.py
	taskset -c $(LAYOUT_CPUS) $(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fakeregfile_.*' --out $@

# The picture shows where each unit's registers were placed, the macros and the clock
# trunks, drawn from the final DEF without the power grid, with a ring round each spare island
# and a ring of another colour round each spare flop on dsp_clk or a lane clock.
$(LAYOUT_PNG): $(FINAL_DEF) scripts/layout_picture.py
	taskset -c $(LAYOUT_CPUS) $(KLAYOUT_PYTHON) scripts/layout_picture.py --def $(FINAL_DEF) \
	  $(addprefix --lef ,$(GDS_LEFS)) --mark '^spare_(c\d+_r\d+)_' --mark-new '^spare_(dsp_clk|lane_clk\d)_' --out $@

# HAND-OFF VIEWS
include flow/views.mk

# CHECKS
# The placed design stops the flow on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an open supply.
$(PLACE_CHECKED): $(PLACE_ODB) $(LAYOUT_FUNC_SDC) flow/place_checks.tcl
	@rm -f $@
	$(call run_layout,place_checks)
	@touch $@

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
  --start $(LAYOUT_DIR)/2_scan/$(DESIGN).def $(PLACE_DEF)

.PHONY: layout-floorplan layout-scan layout-place layout-cts layout-route layout-eco final layout-picture views check-place ci-place check-floorplan check-floorplan-bad clean

layout-floorplan: $(FLOORPLAN_ODB)
layout-scan: $(SCAN_ODB)
layout-place: $(PLACE_ODB)
layout-cts: $(CTS_ODB)
layout-route: $(ROUTE_ODB)
layout-eco: $(ECO_ODB)
final: $(FINAL_GDS)
layout-picture: $(LAYOUT_PNG)
views: $(VIEW_FILES)
check-place: $(PLACE_CHECKED)

ci-place: $(PLACE_CHECKED)
	$(CHECK_FLOORPLAN)

check-floorplan: $(PLACE_DEF)
	$(CHECK_FLOORPLAN)

# The floorplan check must reject a small hand-written layout that breaks its targets.
BAD_FLOORPLAN = tests/cases/layout/floorplan_bad.def

check-floorplan-bad:
	@test -f $(BAD_FLOORPLAN) || { echo "$(BAD_FLOORPLAN) is missing"; exit 1; }
	@if $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	    --start $(BAD_FLOORPLAN) $(BAD_FLOORPLAN); then \
	  echo "check_floorplan.py passed a bad layout"; exit 1; \
	else \
	  echo "check_floorplan.py rejected the bad layout, as it must"; \
	fi

# Hold buffers of the final database by the modes whose hold they serve, on estimated wires.
# HOLD_BY_MODE_ENDS (a regular expression of end instances) prints those ends' slack without
# their chains in every scene, as in make -f flow/flow.mk hold-by-mode HOLD_BY_MODE_ENDS=drop_backlog.
.PHONY: hold-by-mode
HOLD_BY_MODE_ENDS ?=
hold-by-mode: $(FINAL_DEF)
	@mkdir -p $(LAYOUT_DIR)/logs
	HOLD_BY_MODE_ENDS='$(HOLD_BY_MODE_ENDS)' REPORT_STAGE=final taskset -c $(LAYOUT_CPUS) $(PNR) -threads $(LAYOUT_THREADS) -exit scripts/hold_buffers_by_mode.tcl \
	  > $(LAYOUT_DIR)/logs/hold_by_mode.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/hold_by_mode.log; exit 1; }
	@grep '^HOLD BY MODE' $(LAYOUT_DIR)/logs/hold_by_mode.log | grep -v '^HOLD BY MODE END'
	@ends=$$(grep -c '^HOLD BY MODE END' $(LAYOUT_DIR)/logs/hold_by_mode.log || true); echo "$$ends ends printed, in the log"

# The limit check on the test_mode and scan_en nets must stop on the routed design with the
# test_mode tree taken out.
.PHONY: check-test-nets-bad
check-test-nets-bad: $(FINAL_DEF)
	@mkdir -p $(LAYOUT_DIR)/logs
	@if TEST_NETS_UNBUFFERED=1 REPORT_CORNER=slow REPORT_STAGE=final taskset -c $(LAYOUT_CPUS) $(PNR) -exit flow/test_nets.tcl \
	    > $(LAYOUT_DIR)/logs/test_nets_bad.log 2>&1; then \
	  grep '^TEST NETS' $(LAYOUT_DIR)/logs/test_nets_bad.log; echo "test_nets: passed the unbuffered test_mode net"; exit 1; \
	elif grep -q 'break a slew or capacitance limit' $(LAYOUT_DIR)/logs/test_nets_bad.log; then \
	  grep -E '^TEST NETS|limit broken' $(LAYOUT_DIR)/logs/test_nets_bad.log | head -5; \
	  echo "test_nets: stopped on the unbuffered test_mode net, as it must"; \
	else \
	  tail -15 $(LAYOUT_DIR)/logs/test_nets_bad.log; echo "test_nets: failed without the expected finding"; exit 1; \
	fi

clean:
	rm -rf $(LAYOUT_DIR)/stamps $(LAYOUT_DIR)/1_floorplan $(LAYOUT_DIR)/2_scan $(LAYOUT_DIR)/3_place $(LAYOUT_DIR)/4_cts \
	  $(LAYOUT_DIR)/5_route $(LAYOUT_DIR)/6_eco $(LAYOUT_DIR)/final $(LAYOUT_DIR)/logs
