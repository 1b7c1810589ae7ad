# CAPTURE TIMING
# Capture mode is an analysis and not yet a sign-off mode. Each corner is timed in a session of
# its own on the final DEF, and misses are reported, but a corner that was not timed completely
# fails the run.
CAPTURE_TIMING_DIR     ?= $(ECO_DIR)/capture_timing
CAPTURE_DEF            ?= $(ECO_DIR)/layout/final/$(TOP).def
CAPTURE_SPEF           ?=
CAPTURE_TIMING_SDC     ?= constraints/capture.sdc
CAPTURE_CORNERS        ?= slow fast
CAPTURE_TIMING_CPUS    ?= 14
CAPTURE_TIMING_THREADS ?= 1
CAPTURE_TIMING_TIMEOUT ?= 2400

# Every register, clock gate, SRAM pin and output is timed on scan_clk, except the 512 flush-data
# and 256 tracker-data registers, whose clock gates the ECO holds closed in capture.
CAPTURE_TIMING_UNCONSTRAINED ?= 0
CAPTURE_TIMING_HELD          ?= 768

.PHONY: capture-timing capture-timing-bad

# $(call capture_timing_session,CORNER,DEF,SPEF,SDC,DIR)
capture_timing_session = LAYOUT_DIR=$(5) LAYOUT_THREADS=$(CAPTURE_TIMING_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=$(PNR_HOOKS) \
  CAPTURE_DEF=$(2) CAPTURE_SPEF=$(3) CAPTURE_SDC=$(4) CAPTURE_CORNER=$(1) \
  CAPTURE_UNCONSTRAINED_LIMIT=$(CAPTURE_TIMING_UNCONSTRAINED) CAPTURE_HELD_LIMIT=$(CAPTURE_TIMING_HELD) \
  CAPTURE_RUN="$(2) (sha256 $$(sha256sum $(2) 2>/dev/null | cut -c1-64)), commit $$(git describe --always --dirty 2>/dev/null)" \
  timeout $(CAPTURE_TIMING_TIMEOUT) taskset -c $(CAPTURE_TIMING_CPUS) $(PNR) -threads $(CAPTURE_TIMING_THREADS) -exit scripts/capture_timing.tcl

# $(call capture_timing_corners,DEF,SPEF,SDC,DIR): a corner counts as timed only when its session ended
# with 0, said so, and left a report with its figures.
define capture_timing_corners
@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
@mkdir -p $(4)
@rm -f $(4)/summary.txt
@for corner in $(CAPTURE_CORNERS); do \
  mkdir -p $(4)/$$corner; rm -f $(4)/$$corner/report.txt $(4)/$$corner/paths.txt; \
  start=$$(date +%s); status=0; \
  ( $(call capture_timing_session,$$corner,$(1),$(2),$(3),$(4)) ) > $(4)/$$corner/session.log 2>&1 || status=$$?; \
  if [ $$status -ne 0 ] || ! grep -q "^CAPTURE $$corner: timed" $(4)/$$corner/session.log; then \
    grep -E '^Error|^CAPTURE' $(4)/$$corner/session.log || tail -15 $(4)/$$corner/session.log; \
    echo "capture timing: the $$corner session failed (status $$status), see $(4)/$$corner/session.log"; exit 1; \
  fi; \
  if [ "$$(grep -c '^FIGURE ' $(4)/$$corner/report.txt 2>/dev/null)" != 3 ] || ! grep -q '^CLASSES' $(4)/$$corner/report.txt \
    || [ ! -s $(4)/$$corner/paths.txt ]; then \
    echo "capture timing: the $$corner report is missing or incomplete, see $(4)/$$corner"; exit 1; \
  fi; \
  grep '^FIGURE ' $(4)/$$corner/report.txt | tee -a $(4)/summary.txt; \
  echo "capture timing: $$corner timed in $$(( $$(date +%s) - start )) s, report $(4)/$$corner/report.txt"; \
done
endef

capture-timing:
	$(call capture_timing_corners,$(CAPTURE_DEF),$(CAPTURE_SPEF),$(CAPTURE_TIMING_SDC),$(CAPTURE_TIMING_DIR))

# BAD INPUTS
# A DEF that is not there; the constraints without the tester's output strobes, which leaves
# the histogram and scan outputs open; and lane 3's scan clock cut at its first buffer, which
# holds the clock of all that lane's registers.
CAPTURE_TIMING_BAD_DIR = $(CAPTURE_TIMING_DIR)/bad
capture_timing_bad = $(MAKE) --no-print-directory capture-timing CAPTURE_CORNERS=fast CAPTURE_TIMING_DIR=$(CAPTURE_TIMING_BAD_DIR)/$(1)

capture-timing-bad:
	@mkdir -p $(CAPTURE_TIMING_BAD_DIR)
	@sed -e '/^set_output_delay/d' $(CAPTURE_TIMING_SDC) > $(CAPTURE_TIMING_BAD_DIR)/open.sdc
	@{ cat $(CAPTURE_TIMING_SDC); echo 'set_disable_timing [get_cells lane_clk3_scan_clock1]'; } > $(CAPTURE_TIMING_BAD_DIR)/cut.sdc
	$(call check_must_fail,capture_timing-absent,$(call capture_timing_bad,absent) CAPTURE_DEF=$(CAPTURE_TIMING_BAD_DIR)/absent.def,$(CAPTURE_TIMING_BAD_DIR)/absent.log,absent.def is missing)
	$(call check_must_fail,capture_timing-open,$(call capture_timing_bad,open) CAPTURE_TIMING_SDC=$(CAPTURE_TIMING_BAD_DIR)/open.sdc,$(CAPTURE_TIMING_BAD_DIR)/open.log,[0-9]+ unconstrained endpoints. over the limit of 0: .*hist_data)
	$(call check_must_fail,capture_timing-cut,$(call capture_timing_bad,cut) CAPTURE_TIMING_SDC=$(CAPTURE_TIMING_BAD_DIR)/cut.sdc,$(CAPTURE_TIMING_BAD_DIR)/cut.log,[0-9]+ registers with a held clock. over the limit of [0-9]+: .*g_lane\[3\])
