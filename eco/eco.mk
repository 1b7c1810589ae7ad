# RELEASE 1.1: SRAM READ DATA IN SCAN CAPTURE, AS AN ECO ON THE 1.0 LAYOUT
# The 1.0 RTL and layout scripts stay as they are. The RTL change is a patch that is
# applied to a copy of rtl/, and the layout change is a script on the routed 1.0 database.

ECO_DIR      := build/eco
ECO_RTL_DIR  := $(ECO_DIR)/rtl
ECO_RTL_LIST := $(ECO_RTL_DIR)/files.f
ECO_PATCH    := eco/test_mode.patch
ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).synth.v
ECO_SYNTH_WORDS   := $(ECO_SYNTH_DIR)/$(TOP).words.v

.PHONY: eco-rtl eco-synth

# PATCHED RTL
eco-rtl: $(ECO_RTL_LIST)

$(ECO_DIR)/rtl.sha256: FORCE
	@$(call stamp,$@,$(RTL_LIST) $(RTL_FILES) $(ECO_PATCH),)

$(ECO_RTL_LIST): $(ECO_DIR)/rtl.sha256
	rm -rf $(ECO_RTL_DIR) $(ECO_DIR)/patch
	mkdir -p $(ECO_DIR)/patch
	cp -r rtl $(ECO_DIR)/patch/
	patch -p1 -d $(ECO_DIR)/patch --no-backup-if-mismatch < $(ECO_PATCH)
	mv $(ECO_DIR)/patch/rtl $(ECO_RTL_DIR)
	rmdir $(ECO_DIR)/patch
	sed -e 's|^rtl/|$(ECO_RTL_DIR)/|' $(RTL_LIST) > $@

# PATCHED RTL, SYNTHESIZED AS THE REFERENCE
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_RTL_LIST) FORCE
	@$(call stamp,$@,$(ECO_RTL_LIST) $$(cat $(ECO_RTL_LIST)) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,depth=$(LANE_FIFO_DEPTH) vt=$(SYNTH_VT))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	$(call synth_netlist,$(ECO_SYNTH_DIR),$(LANE_FIFO_DEPTH),$(ECO_RTL_LIST),$(FUNC_SDC))

$(ECO_SYNTH_WORDS): $(ECO_SYNTH_NETLIST)

# ECO STAGE
# The routed 1.0 database that make rebuilt is the start. The stage runs again when the
# content of its inputs changes.
ECO_START_ODB  := build/layout/final/$(TOP).odb
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_FINAL_DIR  := $(ECO_LAYOUT_DIR)/final
ECO_FINAL_ODB  := $(ECO_FINAL_DIR)/$(TOP).odb
ECO_FINAL_DEF  := $(ECO_FINAL_DIR)/$(TOP).def
ECO_FINAL_GDS  := $(ECO_FINAL_DIR)/$(TOP).gds
ECO_INPUTS      = $(ECO_START_ODB) eco/scan_capture.tcl flow/settings.tcl flow/common.tcl $(wildcard $(PNR_HOOKS)/*.tcl)
ECO_CPUS    ?= 0-5
ECO_THREADS ?= 6

.PHONY: eco-layout eco-design

eco-layout: $(ECO_FINAL_GDS)

$(ECO_LAYOUT_DIR)/inputs.sha256: FORCE
	@test -f $(ECO_START_ODB) || { echo "$(ECO_START_ODB) is missing: make the 1.0 layout first"; exit 1; }
	@$(call stamp,$@,$(ECO_INPUTS),)

$(ECO_FINAL_DEF): $(ECO_LAYOUT_DIR)/inputs.sha256
	@mkdir -p $(ECO_LAYOUT_DIR)/logs
	@echo "layout: ECO on the 1.0 database"
	@LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_THREADS=$(ECO_THREADS) ECO_START_ODB=$(ECO_START_ODB) PLATFORM_DIR=$(PLATFORM_DIR) \
	  PNR_HOOKS=$(PNR_HOOKS) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	  taskset -c $(ECO_CPUS) $(PNR) -exit eco/scan_capture.tcl > $(ECO_LAYOUT_DIR)/logs/eco.log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT_DIR)/logs/eco.log; echo "layout: ECO failed, see $(ECO_LAYOUT_DIR)/logs/eco.log"; exit 1; }

-include eco/capture.mk
-include eco/timing.mk
-include eco/equiv.mk

# The 1.0 flow's own recipes write the GDS and the views of the ECO's database, which
# they take as given.
ECO_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_CPUS=$(ECO_CPUS) -o $(ECO_FINAL_DEF)

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) scripts/gds_merge.py
	rm -f $@
	$(ECO_FLOW) $@

# DESIGN DESCRIPTION
# The bench and the checks of sign-off read the patched RTL copy.
ECO_DESIGN := $(ECO_DIR)/design.json

eco-design: $(ECO_DESIGN)

# The capture run toggles scan_clk at its 100 MHz.
$(ECO_DESIGN): design.json eco/design.py eco/eco.mk $(ECO_RTL_LIST) | eco-tb
	$(PYTHON) eco/design.py design.json $@ --rtl $(ECO_RTL_DIR) --bench $(ECO_TB_DIR) --run "+test=capture" \
	  --data tests/cases/capture.stim --data tests/cases/capture.exp --clock scan_clk=10

-include eco/bench.mk

# LAYOUT PICTURE
# The picture of 1.0 with the ECO's cells ringed.
ECO_LAYOUT_PNG := doc/layout_1.1.png
ECO_PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

.PHONY: eco-picture

eco-picture: $(ECO_LAYOUT_PNG)

$(ECO_LAYOUT_PNG): $(ECO_FINAL_DEF) scripts/layout_picture.py
	taskset -c $(ECO_CPUS) $(PYTHON) scripts/layout_picture.py --def $(ECO_FINAL_DEF) \
	  $(addprefix --lef ,$(ECO_PICTURE_LEFS)) --mark '^eco_' --out $@

# VIEWS OF RELEASE 1.1
ECO_VIEWS_DIR := $(ECO_DIR)/views

.PHONY: eco-views eco-checks eco-checks-bad eco-own-checks eco-signoff

eco-views: $(ECO_FINAL_GDS)
	$(MAKE) views LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) LAYOUT_CPUS=$(ECO_CPUS)

# CHECKS ON THE ECO LAYOUT
# The project's target checks of 1.0 run on the ECO's database and views, and the checks of
# the change itself follow.
ECO_CHECK_ARGS = CHECK_FINAL_DIR=$(ECO_FINAL_DIR) CHECK_DIR=$(ECO_DIR)/checks LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR)
ECO_OWN_CHECKS = capture-sim capture-sim-1.0 eco-equiv-test eco-equiv-test-bad eco-equiv-1.0 eco-equiv-1.0-bad \
  eco-bench eco-bench-mutants capture-timing

eco-checks:
	$(MAKE) --no-print-directory checks $(ECO_CHECK_ARGS)

eco-checks-bad:
	$(MAKE) --no-print-directory checks-bad $(ECO_CHECK_ARGS)

eco-own-checks:
	@passed=0; failed=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "$$check: FAILED"; fi; \
	done; \
	echo "release 1.1 checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SIGN-OFF OF RELEASE 1.1
ECO_SIGNOFF := signoff/saharsa_mpr_eco.toml

eco-signoff: eco-synth eco-layout eco-design eco-views eco-picture
	signoff run $(ECO_SIGNOFF); status=$$?; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	exit $$status

# HAND-OFF COPY OF RELEASE 1.1
# An ECO's routing can move wires beside a pin and change the Liberty views, so those of 1.1
# are committed apart, in handoff/1.1.
ECO_HANDOFF_DIR := handoff/1.1

.PHONY: eco-handoff

eco-handoff:
	@test -f $(ECO_VIEWS_DIR)/lef/$(TOP).lef || { echo "the views of release 1.1 are missing: run make eco-views"; exit 1; }
	mkdir -p $(ECO_HANDOFF_DIR)/lef $(ECO_HANDOFF_DIR)/lib
	cp $(ECO_VIEWS_DIR)/lef/$(TOP).lef $(ECO_HANDOFF_DIR)/lef/
	cp $(ECO_VIEWS_DIR)/lib/$(TOP)_*.lib $(ECO_HANDOFF_DIR)/lib/
