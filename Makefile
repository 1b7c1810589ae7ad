TOP := saharsa_mpr

include tools/tools.mk

# SOURCES
RTL_LIST  := rtl/files.f
RTL_FILES := $(shell sed -e 's://.*::' -e '/^[[:space:]]*\#/d' $(RTL_LIST) 2>/dev/null)
FUNC_SDC  := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
CAPTURE_SDC := constraints/capture.sdc
SIGNOFF   := signoff/$(TOP).toml
# The 1.2 GHz grade signs off the same layout against its own limits.
SIGNOFF_GRADE := signoff/$(TOP)_1200mhz.toml

# Empty keeps the RTL's default.
LANE_FIFO_DEPTH ?=

# LAYOUT FLOW
LAYOUT_MK           ?= flow/flow.mk
PLACE_TARGET        ?= layout-place
FINAL_TARGET        ?= final
VIEWS_TARGET        ?= views
FLOW_CHECK_TARGET   ?= check-place
FLOORPLAN_TARGET    ?= check-floorplan
PLACED_DIR          ?= build/layout/3_place
PLACED_DEF          ?= $(PLACED_DIR)/$(TOP).def
PLACED_NETLIST      ?= $(PLACED_DIR)/$(TOP).v

SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).synth.v
SYNTH_WORDS   := $(SYNTH_DIR)/$(TOP).words.v
EQ_DIR        := build/equivalence
VIEWS_DIR     := build/views

.PHONY: all synth synth-trial synth-trial-sdc place check-place check-floorplan equivalence early signoff views spare-table check-views check-views-bad handoff design ci tool-versions clean FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(SYNTH_DIR)/depth%/inputs.sha256 $(SYNTH_DIR)/depth%/$(TOP).synth.v

all: synth

# $(call stamp,FILE,INPUTS,WORDS) rewrites FILE only when the content of the inputs or the words change.
define stamp
mkdir -p $(dir $(1))
{ sha256sum $(2); echo '$(3)'; $(TOOL_VERSIONS); } > $(1).new
if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	@$(call stamp,$@,$(SYNTH_INPUTS),depth=$(LANE_FIFO_DEPTH) vt=$(SYNTH_VT))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synth_netlist,$(SYNTH_DIR),$(LANE_FIFO_DEPTH),$(RTL_LIST),$(FUNC_SDC))

$(SYNTH_WORDS): $(SYNTH_NETLIST)

# Trial builds at another lane FIFO depth: make synth-trial DEPTH=10
synth-trial:
	@test -n "$(DEPTH)" || { echo "give DEPTH, an even number from 4 to 16"; exit 1; }
	$(MAKE) $(SYNTH_DIR)/depth$(DEPTH)/$(TOP).synth.v

$(SYNTH_DIR)/depth%/inputs.sha256: FORCE
	@$(call stamp,$@,$(SYNTH_INPUTS),depth=$* vt=$(SYNTH_VT))

$(SYNTH_DIR)/depth%/$(TOP).synth.v: $(SYNTH_DIR)/depth%/inputs.sha256
	$(call synth_netlist,$(SYNTH_DIR)/depth$*,$*,$(RTL_LIST),$(FUNC_SDC))

# Trial build against another functional SDC, into a folder named after it:
# make synth-trial-sdc SDC=constraints/func_1200mhz.sdc
synth-trial-sdc:
	@test -f "$(SDC)" || { echo "give SDC, a functional constraint file"; exit 1; }
	$(call synth_netlist,$(SYNTH_DIR)/$(basename $(notdir $(SDC))),$(LANE_FIFO_DEPTH),$(RTL_LIST),$(SDC))

# LAYOUT
place: synth
	$(MAKE) -f $(LAYOUT_MK) $(PLACE_TARGET)

# The flow log holds no unconstrained endpoint, unmatched constraint, illegal macro or unconnected supply.
check-place:
	$(MAKE) -f $(LAYOUT_MK) $(FLOW_CHECK_TARGET)

check-floorplan:
	$(MAKE) -f $(LAYOUT_MK) $(FLOORPLAN_TARGET)

# EQUIVALENCE of the placed, scan-stitched netlist with the RTL
# Every spare of the placed netlist is unused, so the copy leaves out every instance with the spare
# prefix. With EQ_SPARE_TABLE, the views' spare table, it leaves out only the unused ones.
EQ_SPARE_TABLE ?=

equivalence: $(EQ_DIR)/passed

$(EQ_DIR)/inputs.sha256: FORCE
	@test -f $(PLACED_NETLIST) || { echo "$(PLACED_NETLIST) is missing: run make place"; exit 1; }
	@$(call stamp,$@,$(PLACED_NETLIST) $(SYNTH_WORDS) $(EQUIV_JOB) tools/tools.mk scripts/ci_remove_ports.py scripts/scan_shift_sim.py flow/settings.tcl $(if $(EQ_SPARE_TABLE),$(EQ_SPARE_TABLE) $(SPARE_REGISTERS)),budget=$(EQUIV_BUDGET_S))

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha256
	rm -f $@
	$(call equiv_inputs,$(EQ_DIR),$(SYNTH_WORDS),$(PLACED_NETLIST),$(TOP),$(call spare_options,$(EQ_SPARE_TABLE)))
	$(call equiv_run,$(EQ_DIR))
	touch $@

# SIGN-OFF
early:
	signoff run $(SIGNOFF) --early $(PLACED_DEF)

# Synthesis to GDS, the views, the sign-off of both grades and the own checks.
signoff: synth
	$(MAKE) -f $(LAYOUT_MK) $(FINAL_TARGET)
	$(MAKE) views
	signoff run $(SIGNOFF); status=$$?; signoff run $(SIGNOFF_GRADE) || status=1; \
	  $(MAKE) checks || status=1; $(MAKE) test-mode-checks || status=1; exit $$status

design:
	python3 scripts/ci_design_json.py

# HAND-OFF VIEWS
# The views of the final database under LAYOUT_DIR (or beside FINAL_DEF), written into
# VIEWS_DIR, as in make views LAYOUT_DIR=build/other/layout VIEWS_DIR=build/other/views. The final
# stage's input stamp is taken as old, so the views never start a layout stage.
ifeq ($(origin FINAL_DEF),command line)
LAYOUT_DIR ?= $(patsubst %/final/,%,$(dir $(FINAL_DEF)))
endif
LAYOUT_DIR ?= build/layout
FINAL_DEF  ?= $(LAYOUT_DIR)/final/$(TOP).def

views:
	@test $(FINAL_DEF) = $(LAYOUT_DIR)/final/$(TOP).def || { echo "the views read the database of $(LAYOUT_DIR)/final, not $(FINAL_DEF)"; exit 1; }
	@test -f $(FINAL_DEF) || { echo "$(FINAL_DEF) is missing: run the layout first"; exit 1; }
	$(MAKE) -f $(LAYOUT_MK) $(VIEWS_TARGET) -o $(LAYOUT_DIR)/stamps/final.sha256 \
	  LAYOUT_DIR=$(LAYOUT_DIR) FINAL_DEF=$(FINAL_DEF) VIEWS_DIR=$(abspath $(VIEWS_DIR))

spare-table:
	$(MAKE) views VIEWS_TARGET=spare-table

# The views timed in a parent against the routed block, the hand-off SDC read alone, their bad
# inputs, and the committed copy. The final stage's input stamp is taken as old, so they never start
# a layout stage.
check-views check-views-bad check-view-sdc check-view-sdc-bad handoff:
	$(MAKE) --no-print-directory -f $(LAYOUT_MK) $@ VIEWS_DIR=$(abspath $(VIEWS_DIR)) LAYOUT_CPUS=$(CHECK_CPUS) LAYOUT_THREADS=$(CHECK_THREADS) \
	  -o build/layout/stamps/final.sha256

ci:
	bash scripts/ci_steps.sh

tool-versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(EQ_DIR) $(VIEWS_DIR) build/ci build/signoff
	-$(MAKE) -f $(LAYOUT_MK) clean

# TARGET CHECKS
include checks.mk

# UNIT AND DEPTH BENCHES
-include tb/unit/unit.mk
-include tb/bench.mk

# TEST MODE PROOFS
include tests/test_mode.mk
