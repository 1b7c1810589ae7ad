# HAND-OFF VIEWS
# Liberty and SPEF are written one corner a session, the Liberty from the functional
# constraints without their input drivers, which the parent's own cells replace.
VIEWS_DIR    ?= $(LAYOUT_DIR)/views
VIEW_CORNERS ?= slow fast
VIEW_SDC      = $(LAYOUT_DIR)/final/$(DESIGN).views.sdc
VIEW_FILES    = $(VIEWS_DIR)/gds/$(DESIGN).gds $(VIEWS_DIR)/lef/$(DESIGN).lef $(VIEWS_DIR)/verilog/$(DESIGN).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/lib/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/spef/$(DESIGN)_$(corner).spef)

$(VIEW_SDC): $(FUNC_SDC)
	mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $(FUNC_SDC) > $@

$(VIEWS_DIR)/lib/$(DESIGN)_%.lib $(VIEWS_DIR)/spef/$(DESIGN)_%.spef: $(FINAL_DEF) $(VIEW_SDC) $(LAYOUT_COMMON) flow/views.tcl
	$(call run_layout,views,views_$*,VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEW_SDC))

$(VIEWS_DIR)/lef/$(DESIGN).lef: $(FINAL_DEF) $(LAYOUT_COMMON) flow/abstract.tcl
	$(call run_layout,abstract,,VIEWS_DIR=$(VIEWS_DIR))

$(VIEWS_DIR)/gds/$(DESIGN).gds: $(FINAL_GDS)
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/verilog/$(DESIGN).v: $(FINAL_DEF)
	mkdir -p $(dir $@)
	cp $(LAYOUT_DIR)/final/$(DESIGN).v $@
