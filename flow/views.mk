# HAND-OFF VIEWS
# Liberty and SPEF are written one corner a session, the Liberty of each mode from its
# constraints without their input drivers, which the parent's own cells replace.
VIEWS_DIR       ?= $(LAYOUT_DIR)/views
VIEW_CORNERS    ?= slow typical fast
SHIFT_CORNERS   ?= slow fast
CAPTURE_CORNERS ?= $(SHIFT_CORNERS)

VIEW_GDS        = $(VIEWS_DIR)/gds/$(DESIGN).gds
VIEW_LEF        = $(VIEWS_DIR)/lef/$(DESIGN).lef
VIEW_NETLISTS   = $(VIEWS_DIR)/verilog/$(DESIGN).v $(VIEWS_DIR)/verilog/$(DESIGN)_power.v
VIEW_LIBS       = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/lib/$(DESIGN)_$(corner).lib) \
  $(foreach corner,$(SHIFT_CORNERS),$(VIEWS_DIR)/lib/$(DESIGN)_shift_$(corner).lib) \
  $(foreach corner,$(CAPTURE_CORNERS),$(VIEWS_DIR)/lib/$(DESIGN)_capture_$(corner).lib)
VIEW_SPEFS      = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/spef/$(DESIGN)_$(corner).spef)
# The hand-off SDCs: one for each mode, and the 1.2 GHz grade's functional one beside the
# specification's. One Liberty of functional mode serves both grades, since the block's timing
# at its pins does not depend on the core period.
VIEW_MODES      = func shift capture
VIEW_SDC_MODES  = func func_1200mhz shift capture
VIEW_BLOCK_SDC  = $(foreach mode,$(VIEW_SDC_MODES),$(VIEWS_DIR)/sdc/$(DESIGN).$(mode).sdc)
VIEW_PARENT_SDC = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/sdc/$(DESIGN).parent_$(mode).sdc)
SPARE_TABLE     = $(VIEWS_DIR)/spare_cells.csv
VIEW_FILES      = $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLISTS) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_BLOCK_SDC) $(VIEW_PARENT_SDC) \
  $(SPARE_TABLE)

# CONSTRAINTS OF THE TIMING VIEWS
# The timing model keeps no bound that ignores clock latency and times each raw reset against
# its own clock instead, so the views' constraints drop that bound, for the block's side of the
# view check too.
VIEW_FUNC_SDC    = $(VIEWS_DIR)/work/func.sdc
VIEW_SHIFT_SDC   = $(VIEWS_DIR)/work/shift.sdc
VIEW_CAPTURE_SDC = $(VIEWS_DIR)/work/capture.sdc
VIEW_RESET_LINE  = unset_path_exceptions -setup -from [get_ports {core_rst_n dsp_rst_n lane_rst_n*}]

define view_constraints
mkdir -p $(dir $@)
{ grep -v '^ *set_driving_cell' $<; printf '%s\n' '$(VIEW_RESET_LINE)'; } > $@
endef

$(VIEW_FUNC_SDC): $(FUNC_SDC) flow/views.mk
	$(view_constraints)

$(VIEW_SHIFT_SDC): $(SHIFT_SDC) flow/views.mk
	$(view_constraints)

$(VIEW_CAPTURE_SDC): $(CAPTURE_SDC) flow/views.mk
	$(view_constraints)

# TIMING AND PARASITICS
# The shift and capture sessions of a corner read the parasitics that the functional one extracted.
$(VIEWS_DIR)/lib/$(DESIGN)_%.lib $(VIEWS_DIR)/spef/$(DESIGN)_%.spef: $(FINAL_DEF) $(VIEW_FUNC_SDC) $(LAYOUT_COMMON) flow/views.tcl
	$(call run_layout,views,views_$*,VIEW_CORNER=$* VIEW_MODE=func VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEW_FUNC_SDC))

$(VIEWS_DIR)/lib/$(DESIGN)_shift_%.lib: $(VIEWS_DIR)/spef/$(DESIGN)_%.spef $(VIEW_SHIFT_SDC) $(LAYOUT_COMMON) flow/views.tcl
	$(call run_layout,views,views_shift_$*,VIEW_CORNER=$* VIEW_MODE=shift VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEW_SHIFT_SDC))

$(VIEWS_DIR)/lib/$(DESIGN)_capture_%.lib: $(VIEWS_DIR)/spef/$(DESIGN)_%.spef $(VIEW_CAPTURE_SDC) $(LAYOUT_COMMON) flow/views.tcl
	$(call run_layout,views,views_capture_$*,VIEW_CORNER=$* VIEW_MODE=capture VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEW_CAPTURE_SDC))

# ABSTRACT AND NETLISTS
$(VIEW_LEF) $(VIEW_NETLISTS) &: $(FINAL_DEF) $(LAYOUT_COMMON) flow/abstract.tcl
	$(call run_layout,abstract,,VIEWS_DIR=$(VIEWS_DIR))

# LAYOUT
# The kit gives the SRAM no layout, so the merged GDS of the final stage holds it as an empty cell.
$(VIEW_GDS): $(FINAL_GDS)
	mkdir -p $(dir $@)
	cp $< $@

# BLOCK CONSTRAINTS
# The hand-off SDC of each mode stands alone. The line that loads the sign-off procedures is
# left out, and each at_mean_arrival is written as the clock and reference pin that it gives on
# the final layout with the views' SPEF and every corner loaded, so one pin serves all corners.
VIEW_SDC_CORNERS ?= $(VIEW_CORNERS)

define write_view_sdc
@mkdir -p $(LAYOUT_DIR)/logs
@echo "layout: view_sdc_$(1)"
@VIEW_MODE_SDC=$(2) VIEW_SDC=$@ VIEW_DEF=$(FINAL_DEF) VIEW_CORNERS="$(VIEW_SDC_CORNERS)" VIEWS_DIR=$(VIEWS_DIR) \
  taskset -c $(LAYOUT_CPUS) $(PNR) -exit scripts/write_view_sdc.tcl > $(LAYOUT_DIR)/logs/view_sdc_$(1).log 2>&1 \
  || { tail -30 $(LAYOUT_DIR)/logs/view_sdc_$(1).log; echo "layout: view_sdc_$(1) failed, see $(LAYOUT_DIR)/logs/view_sdc_$(1).log"; exit 1; }
@grep '^VIEW SDC' $(LAYOUT_DIR)/logs/view_sdc_$(1).log
endef

$(VIEWS_DIR)/sdc/$(DESIGN).func.sdc: $(FUNC_SDC) $(FINAL_DEF) $(VIEW_SPEFS) $(LAYOUT_COMMON) scripts/write_view_sdc.tcl
	$(call write_view_sdc,func,$(FUNC_SDC))

$(VIEWS_DIR)/sdc/$(DESIGN).func_1200mhz.sdc: $(GRADE_FUNC_SDC) $(FINAL_DEF) $(VIEW_SPEFS) $(LAYOUT_COMMON) scripts/write_view_sdc.tcl
	$(call write_view_sdc,func_1200mhz,$(GRADE_FUNC_SDC))

$(VIEWS_DIR)/sdc/$(DESIGN).shift.sdc: $(SHIFT_SDC) $(FINAL_DEF) $(VIEW_SPEFS) $(LAYOUT_COMMON) scripts/write_view_sdc.tcl
	$(call write_view_sdc,shift,$(SHIFT_SDC))

$(VIEWS_DIR)/sdc/$(DESIGN).capture.sdc: $(CAPTURE_SDC) $(FINAL_DEF) $(VIEW_SPEFS) $(LAYOUT_COMMON) scripts/write_view_sdc.tcl
	$(call write_view_sdc,capture,$(CAPTURE_SDC))

# CONSTRAINTS FOR A PARENT
$(VIEWS_DIR)/sdc/$(DESIGN).parent_%.sdc: flow/parent/block_%.sdc
	mkdir -p $(dir $@)
	cp $< $@

# VIEW CHECK
# A parent top level reads the LEF and each Liberty and times lane 0 on both edges, the
# histogram port and the resets in functional mode, the scan ports and resets in shift mode,
# and lane 0, the histogram port, the scan outputs and the resets in capture mode. The block
# times the same pins from its routed DEF with the views' SPEF and the mode's hand-off SDC,
# changed as the views' constraints are, and every figure must agree within the tolerance, in ps.
CHECK_VIEWS_DIR       ?= $(VIEWS_DIR)/check
CHECK_VIEWS_LIB_DIR   ?= $(VIEWS_DIR)/lib
CHECK_VIEWS_CASES     ?= $(addprefix func:,$(VIEW_CORNERS)) $(addprefix func_1200mhz:,$(VIEW_CORNERS)) \
  $(addprefix shift:,$(SHIFT_CORNERS)) $(addprefix capture:,$(CAPTURE_CORNERS))
CHECK_VIEWS_TOLERANCE ?= 2
PARENT_NETLIST         = flow/parent/saharsa_parent.v

check_views_env = CHECK_VIEWS_MODE=$$mode CHECK_VIEWS_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
  CHECK_VIEWS_THREADS=$(LAYOUT_THREADS) CHECK_VIEWS_FIGURES=$(CHECK_VIEWS_DIR)/$(1)_$${mode}_$$corner.tsv
check_views_session = rm -f $(CHECK_VIEWS_DIR)/$(1)_$${mode}_$$corner.tsv; \
  $(call check_views_env,$(1)) $(2) taskset -c $(LAYOUT_CPUS) $(PNR) -threads $(LAYOUT_THREADS) \
  -exit scripts/check_views_$(1).tcl > $(CHECK_VIEWS_DIR)/$(1)_$${mode}_$$corner.log 2>&1 \
  || { tail -5 $(CHECK_VIEWS_DIR)/$(1)_$${mode}_$$corner.log; echo "the $(1) session of $$mode $$corner failed"; }

.PHONY: check-views check-views-bad

check-views: check-view-sdc
	@mkdir -p $(CHECK_VIEWS_DIR)
	@cases=""; \
	for case in $(CHECK_VIEWS_CASES); do \
	  mode=$${case%%:*}; corner=$${case#*:}; \
	  case $$mode in func*) lib=$(CHECK_VIEWS_LIB_DIR)/$(DESIGN)_$$corner.lib;; \
	  *) lib=$(CHECK_VIEWS_LIB_DIR)/$(DESIGN)_$${mode}_$$corner.lib;; esac; \
	  sdc=$(CHECK_VIEWS_DIR)/block_$$mode.sdc; \
	  { grep -v '^ *set_driving_cell' $(VIEWS_DIR)/sdc/$(DESIGN).$$mode.sdc && printf '%s\n' '$(VIEW_RESET_LINE)'; } > $$sdc || rm -f $$sdc; \
	  echo "check_views: timing $$mode at $$corner"; \
	  $(call check_views_session,block,CHECK_VIEWS_DEF=$(FINAL_DEF) CHECK_VIEWS_SPEF=$(VIEWS_DIR)/spef/$(DESIGN)_$$corner.spef CHECK_VIEWS_SDC=$$sdc); \
	  $(call check_views_session,parent,CHECK_VIEWS_LEF=$(VIEW_LEF) CHECK_VIEWS_LIBERTY=$$lib CHECK_VIEWS_PARENT=$(PARENT_NETLIST) CHECK_VIEWS_SDC=flow/parent/parent_$$mode.sdc); \
	  cases="$$cases --case $$mode $$corner $$lib $(CHECK_VIEWS_DIR)/block_$${mode}_$$corner.tsv $(CHECK_VIEWS_DIR)/parent_$${mode}_$$corner.tsv flow/parent/parent_$$mode.sdc"; \
	done; \
	$(PYTHON) scripts/check_views.py --def $(FINAL_DEF) --lef $(VIEW_LEF) --tolerance $(CHECK_VIEWS_TOLERANCE) \
	  --table $(CHECK_VIEWS_DIR)/figures.tsv \
	  $(addprefix --view ,$(VIEW_GDS) $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_BLOCK_SDC) $(VIEW_PARENT_SDC) $(SPARE_TABLE)) $$cases

# The check must reject a copy of the slow Liberty of functional mode, and one of capture mode,
# that lacks the setup arc of lane_data0[3] against the falling edge of its clock, both as a
# missing arc and in the parent's timing.
CHECK_VIEWS_BAD_DIR = $(CHECK_VIEWS_DIR)/bad
CHECK_VIEWS_BAD     = func:lane_clk0 capture:scan_clk

check-views-bad:
	@status=0; \
	for case in $(CHECK_VIEWS_BAD); do \
	  mode=$${case%%:*}; clock=$${case#*:}; dir=$(CHECK_VIEWS_BAD_DIR)/$$mode; \
	  if [ $$mode = func ]; then lib=$(DESIGN)_slow.lib; else lib=$(DESIGN)_$${mode}_slow.lib; fi; \
	  mkdir -p $$dir/lib; \
	  $(PYTHON) scripts/check_views_drop_arc.py $(VIEWS_DIR)/lib/$$lib $$dir/lib/$$lib --pin 'lane_data0[3]' --type setup_falling || exit 1; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views CHECK_VIEWS_CASES=$$mode:slow \
	      CHECK_VIEWS_LIB_DIR=$$dir/lib CHECK_VIEWS_DIR=$$dir > $$dir/check.log 2>&1; then \
	    echo "check_views passed a $$mode Liberty without an arc, see $$dir/check.log"; status=1; \
	  elif grep -q "arc missing in the $$mode slow Liberty: lane_data0\[3\] setup_falling" $$dir/check.log \
	      && grep -q "required late lane_data0\[3\] $$clock rise .* differs by" $$dir/check.log; then \
	    echo "check_views rejected the $$mode Liberty without an arc, as it must"; \
	    grep -E '^(FAIL|check_views: FAIL)' $$dir/check.log; \
	  else \
	    tail -15 $$dir/check.log; echo "check_views failed on the $$mode Liberty without the expected findings"; status=1; \
	  fi; \
	done; \
	exit $$status

# STANDALONE BLOCK CONSTRAINTS
# The timer reads the block's netlist and each hand-off SDC in a fresh session, which knows no
# sign-off procedures and refuses every source, and must report no error and no query that
# matches nothing.
CHECK_VIEW_SDC_NETLIST ?= $(VIEWS_DIR)/verilog/$(DESIGN).v

check_view_sdc = CHECK_VIEW_SDC=$(1) CHECK_VIEW_NETLIST=$(CHECK_VIEW_SDC_NETLIST) PLATFORM_DIR=$(PLATFORM_DIR) \
  CHECK_VIEWS_THREADS=$(LAYOUT_THREADS) taskset -c $(LAYOUT_CPUS) $(PNR) -threads $(LAYOUT_THREADS) \
  -exit scripts/check_view_sdc.tcl > $(2) 2>&1

.PHONY: check-view-sdc check-view-sdc-bad

check-view-sdc:
	@mkdir -p $(CHECK_VIEWS_DIR)
	@status=0; \
	for mode in $(VIEW_SDC_MODES); do \
	  log=$(CHECK_VIEWS_DIR)/sdc_$$mode.log; \
	  if $(call check_view_sdc,$(VIEWS_DIR)/sdc/$(DESIGN).$$mode.sdc,$$log) && grep -q '^check_view_sdc: PASS' $$log; then \
	    grep '^check_view_sdc: PASS' $$log; \
	  else \
	    grep '^check_view_sdc: FAIL' $$log || { tail -5 $$log; echo "check_view_sdc: FAIL, the $$mode session ended without a verdict"; }; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# The check must reject five copies: the functional and the capture constraints as they stand,
# the functional ones with the line that loads the sign-off procedures pointed at a missing file,
# and without that line, and the functional hand-off SDC with reference pins that the netlist lacks.
CHECK_VIEW_SDC_BAD_DIR = $(CHECK_VIEWS_DIR)/bad_sdc
CHECK_VIEW_SDC_BAD     = unchanged:'source .*/sdc.tcl' capture:'source .*/sdc.tcl' missing:'source .*/missing/sdc.tcl' \
  removed:'at_mean_arrival' renamed:'matches nothing: get_pins .*missing_'

check-view-sdc-bad:
	@mkdir -p $(CHECK_VIEW_SDC_BAD_DIR)
	@grep -q '^source .*/sdc\.tcl$$' $(FUNC_SDC) || { echo "$(FUNC_SDC) loads no procedures, so the bad copies would be void"; exit 1; }
	@grep -q '^source .*/sdc\.tcl$$' $(CAPTURE_SDC) || { echo "$(CAPTURE_SDC) loads no procedures, so its bad copy would be void"; exit 1; }
	@cp $(FUNC_SDC) $(CHECK_VIEW_SDC_BAD_DIR)/unchanged.sdc
	@cp $(CAPTURE_SDC) $(CHECK_VIEW_SDC_BAD_DIR)/capture.sdc
	@sed 's|^source .*/sdc\.tcl$$|source $(abspath $(CHECK_VIEW_SDC_BAD_DIR))/missing/sdc.tcl|' $(FUNC_SDC) > $(CHECK_VIEW_SDC_BAD_DIR)/missing.sdc
	@sed '/^source .*\/sdc\.tcl$$/d' $(FUNC_SDC) > $(CHECK_VIEW_SDC_BAD_DIR)/removed.sdc
	@sed 's/-reference_pin \[get_pins {/&missing_/' $(VIEWS_DIR)/sdc/$(DESIGN).func.sdc > $(CHECK_VIEW_SDC_BAD_DIR)/renamed.sdc
	@grep -q 'get_pins {missing_' $(CHECK_VIEW_SDC_BAD_DIR)/renamed.sdc || { echo "$(VIEWS_DIR)/sdc/$(DESIGN).func.sdc has no reference pin to rename"; exit 1; }
	@status=0; \
	for case in $(CHECK_VIEW_SDC_BAD); do \
	  name=$${case%%:*}; finding=$${case#*:}; log=$(CHECK_VIEW_SDC_BAD_DIR)/$$name.log; \
	  if $(call check_view_sdc,$(CHECK_VIEW_SDC_BAD_DIR)/$$name.sdc,$$log); then \
	    echo "check_view_sdc passed the $$name copy, see $$log"; status=1; \
	  elif grep -q "^check_view_sdc: FAIL .*$$finding" $$log; then \
	    echo "check_view_sdc rejected the $$name copy, as it must"; grep '^check_view_sdc: FAIL' $$log | head -1; \
	  else \
	    tail -5 $$log; echo "check_view_sdc failed on the $$name copy without the expected finding"; status=1; \
	  fi; \
	done; \
	exit $$status

# SPARE CELLS
# The table lists every instance with the spare prefix, with the functional clock that reaches
# each spare flop.
define write_spare_table
@mkdir -p $(LAYOUT_DIR)/logs $(dir $@)
@echo "layout: spare_table"
@SPARE_DEF=$(FINAL_DEF) SPARE_TABLE=$@ taskset -c $(LAYOUT_CPUS) $(PNR) -exit scripts/spare_table.tcl > $(LAYOUT_DIR)/logs/spare_table.log 2>&1 \
  || { tail -30 $(LAYOUT_DIR)/logs/spare_table.log; echo "layout: spare_table failed, see $(LAYOUT_DIR)/logs/spare_table.log"; exit 1; }
@grep '^SPARE TABLE' $(LAYOUT_DIR)/logs/spare_table.log
endef

$(SPARE_TABLE): $(FINAL_DEF) $(FUNC_SDC) $(LAYOUT_COMMON) scripts/spare_table.tcl
	$(write_spare_table)

.PHONY: spare-table

spare-table: $(SPARE_TABLE)

# HAND-OFF COPY
# The LEF, Liberty and SDC views of release 1.5 and its spare table are committed in
# handoff/1.5, where sign-off compares them with the ones just built. Those of earlier releases
# stay where they are.
HANDOFF_DIR   ?= handoff/1.5
HANDOFF_FILES  = $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_BLOCK_SDC) $(SPARE_TABLE)

.PHONY: handoff

handoff:
	@for file in $(HANDOFF_FILES); do \
	  test -s $$file || { echo "$$file is missing: run make views"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/sdc
	cp $(VIEW_LEF) $(HANDOFF_DIR)/lef/
	cp $(VIEW_LIBS) $(HANDOFF_DIR)/lib/
	cp $(VIEW_BLOCK_SDC) $(HANDOFF_DIR)/sdc/
	cp $(SPARE_TABLE) $(HANDOFF_DIR)/
