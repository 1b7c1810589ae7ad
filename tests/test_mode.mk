# INPUTS AND CPUS
TEST_MODE_DIR        ?= build/test_mode
TEST_MODE_NETLIST    ?= $(FINAL_NETLIST)
TEST_MODE_REFERENCE  ?= $(SYNTH_REFERENCE)
TEST_MODE_MUTANT_DIR ?= tb/mutants/test_mode
TEST_MODE_CPUS       ?= 8-10
TEST_MODE_THREADS    ?= 3
TEST_MODE_TIMEOUT    ?= 1800

include tools/test_mode_equiv.mk

.PHONY: test-mode-checks test-mode-capture test-mode-mutants capture-sim capture-sim-bad capture-sim-spare-renamed \
  capture-sim-spare-read test-mode-equiv test-mode-equiv-bad test-mode-equiv-spare-renamed test-mode-equiv-spare-read \
  equivalence-bad-test-mode fault-test-mode-on-scan-en test-mode-netlist-present test-mode-reference-present

test-mode-netlist-present:
	@test -f $(TEST_MODE_NETLIST) || { echo "$(TEST_MODE_NETLIST) is missing: run the layout first"; exit 1; }

# ALL CHECKS AND THEIR BAD INPUTS
TEST_MODE_CHECKS = test-mode-mutants capture-sim capture-sim-bad capture-sim-spare-renamed capture-sim-spare-read test-mode-equiv \
  test-mode-equiv-bad test-mode-equiv-spare-renamed test-mode-equiv-spare-read equivalence-bad-test-mode

test-mode-checks:
	@passed=0; failed=0; \
	for check in $(TEST_MODE_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "$$check: FAILED"; fi; \
	done; \
	echo "test-mode checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# BAD NETLISTS
# Every test_mode load but the clock-mux selects, moved onto scan_en or onto the complement of
# test_mode. Made afresh each time from the routed netlist.
TEST_MODE_ON_SCAN_EN  = $(TEST_MODE_DIR)/on_scan_en/$(TOP).v
TEST_MODE_ON_INVERTED = $(TEST_MODE_DIR)/on_not_test_mode/$(TOP).v

.PHONY: $(TEST_MODE_ON_SCAN_EN) $(TEST_MODE_ON_INVERTED)

# $(call rewire_test_mode,ONTO,OUTPUT)
define rewire_test_mode
@mkdir -p $(dir $(2))
@$(PYTHON) scripts/rewire_test_mode.py $(TEST_MODE_NETLIST) $(2) --onto $(1) > $(2).txt || { cat $(2).txt; exit 1; }
@sed -n '1p;$$p' $(2).txt
endef

$(TEST_MODE_ON_SCAN_EN): | test-mode-netlist-present
	$(call rewire_test_mode,scan_en,$@)

$(TEST_MODE_ON_INVERTED): | test-mode-netlist-present
	$(call rewire_test_mode,not_test_mode,$@)

# CAPTURE RUN OF THE BENCH
# The bench built on an RTL list runs the capture run alone.
TEST_MODE_BENCH_DIR = $(TEST_MODE_DIR)/bench
TEST_MODE_MUTANTS  := $(sort $(basename $(notdir $(wildcard $(TEST_MODE_MUTANT_DIR)/*.patch))))

# $(call test_mode_bench,FOLDER,RTL LIST)
define test_mode_bench
@mkdir -p $(1)
@taskset -c $(TEST_MODE_CPUS) verilator $(BENCH_FLAGS) -j $(TEST_MODE_THREADS) -Mdir $(1)/obj -o bench sim/fakeregfile_128x64.v tb/cell_models.sv \
  $$(sed -e 's://.*::' -e '/^[[:space:]]*#/d' $(2)) tb/saharsa_mpr_tb.sv tb/saharsa_mpr_checks.sv > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; echo "$(1): the bench did not build"; exit 1; }
@echo '+test=capture' > $(1)/runs.txt
endef

test_mode_capture = taskset -c $(TEST_MODE_CPUS) tb/run_bench.sh $(1)/obj/bench $(1)/runs $(1)/runs.txt tests/cases $(BENCH_PERIOD) > $(1)/result.txt 2>&1

test-mode-capture:
	@rm -rf $(TEST_MODE_BENCH_DIR)/rtl
	$(call test_mode_bench,$(TEST_MODE_BENCH_DIR)/rtl,$(RTL_LIST))
	@$(call test_mode_capture,$(TEST_MODE_BENCH_DIR)/rtl) || { cat $(TEST_MODE_BENCH_DIR)/rtl/result.txt; exit 1; }
	@grep '^PASS' $(TEST_MODE_BENCH_DIR)/rtl/result.txt

# MUTANTS OF THE TEST-MODE CHANGE
# Eight mutants of the changed lines, and the change taken out, which gives the 1.0 RTL. Each is
# applied to a copy of rtl/ and must fail the capture run, which must pass on rtl/ itself.
test-mode-mutants: test-mode-capture
	@caught=0; \
	for name in $(TEST_MODE_MUTANTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) test-mode-mutant-$$name && caught=$$((caught + 1)); \
	done; \
	echo "test-mode mutants: $$caught of $(words $(TEST_MODE_MUTANTS)) caught by the capture run"; \
	[ $$caught -eq $(words $(TEST_MODE_MUTANTS)) ] && [ $$caught -gt 0 ]

$(addprefix test-mode-mutant-,$(TEST_MODE_MUTANTS)): test-mode-mutant-%:
	@rm -rf $(TEST_MODE_BENCH_DIR)/$*
	@mkdir -p $(TEST_MODE_BENCH_DIR)/$*
	@cp -r rtl $(TEST_MODE_BENCH_DIR)/$*/
	@patch -s -p1 -d $(TEST_MODE_BENCH_DIR)/$* --no-backup-if-mismatch < $(TEST_MODE_MUTANT_DIR)/$*.patch
	@sed -e 's|^rtl/|$(TEST_MODE_BENCH_DIR)/$*/rtl/|' $(RTL_LIST) > $(TEST_MODE_BENCH_DIR)/$*/files.f
	$(call test_mode_bench,$(TEST_MODE_BENCH_DIR)/$*,$(TEST_MODE_BENCH_DIR)/$*/files.f)
	@if $(call test_mode_capture,$(TEST_MODE_BENCH_DIR)/$*); then \
	  cat $(TEST_MODE_BENCH_DIR)/$*/result.txt; echo "mutant $*: survived"; exit 1; \
	elif grep -q '^FAIL ' $(TEST_MODE_BENCH_DIR)/$*/result.txt; then \
	  echo "mutant $*: caught by $$(awk '/^FAIL / { print $$2; exit }' $(TEST_MODE_BENCH_DIR)/$*/result.txt)," \
	    "$$(grep -m 1 -E 'ERROR|Assertion|%Error|BENCH FAIL' $(TEST_MODE_BENCH_DIR)/$*/result.txt | sed 's/^ *//' | cut -c1-200)"; \
	else \
	  cat $(TEST_MODE_BENCH_DIR)/$*/result.txt; echo "mutant $*: the capture run did not run"; exit 1; \
	fi

# CAPTURE SIMULATION
# The chains are loaded with a seeded pattern in which every forward select is 0 and every flush and
# tracker word is pending, so each of the 12 SRAMs would reach its scan flops without the test-mode
# change. Every SRAM read is unknown, and the scan flops are checked after one capture pulse and
# after two more.
TEST_MODE_SRAM_MODEL = sim/fakeregfile_128x64_unknown.v
TEST_MODE_HOLD = test_mode=1 core_rst_n=1 dsp_rst_n=1 $(foreach lane,$(CHECK_LANES),lane_rst_n$(lane)=1)
TEST_MODE_LOAD = '*.forward$$_*=0' '*.flush_pending$$_*=1' '*.tracker_pending$$_*=1'

# $(call capture_run,NETLIST,DIR)
capture_run = rm -rf $(2) && sha256sum $(1) \
  && $(PYTHON) scripts/capture_sim.py $(1) --top $(TOP) --out $(2) --platform-dir $(PLATFORM_DIR) --model $(TEST_MODE_SRAM_MODEL) \
     $(CHECK_SPARE_OPTIONS) $(addprefix --hold ,$(TEST_MODE_HOLD)) $(addprefix --load ,$(TEST_MODE_LOAD)) \
  && SIM=$(SIM) SIM_THREADS=$(TEST_MODE_THREADS) timeout $(TEST_MODE_TIMEOUT) taskset -c $(TEST_MODE_CPUS) tools/netlist_sim.sh $(2) capture_tb \
  && grep -q 'CAPTURE PASSED' $(2)/sim.log && grep -E '^(after|scan_out)' $(2)/sim.log && echo "capture_sim: PASS, $$(cat $(2)/spares.txt)" \
  || { grep -E '^(after|scan_out|  )|CAPTURE FAILED' $(2)/sim.log; echo "capture_sim: FAIL"; exit 1; }

capture-sim: | test-mode-netlist-present
	$(call check_verdict,capture_sim,$(call capture_run,$(TEST_MODE_NETLIST),$(TEST_MODE_DIR)/capture),$(TEST_MODE_DIR)/capture.log,$(TEST_MODE_NETLIST))

# On scan_en the forward selects follow the chain pattern and the flush and tracker gates open, so
# all three register groups take unknown SRAM words in the first capture.
TEST_MODE_UNKNOWN_FINDING = ^after capture 1: [0-9]+ of [0-9]+ scan flops unknown \(written_count [1-9][0-9]*, flush_data [1-9][0-9]*, tracker_data [1-9]

capture-sim-bad: $(TEST_MODE_ON_SCAN_EN)
	$(call check_must_fail,capture_sim-bad,$(call capture_run,$(TEST_MODE_ON_SCAN_EN),$(TEST_MODE_DIR)/capture_on_scan_en),$(TEST_MODE_DIR)/capture_on_scan_en.log,$(TEST_MODE_UNKNOWN_FINDING))

# The netlist with one unused spare flop renamed out of the spare prefix, and the netlist in which a
# cell outside the spares reads an unused spare.
TEST_MODE_SPARE_RENAMED = $(TEST_MODE_DIR)/spare_renamed/$(TOP).v
TEST_MODE_SPARE_READ    = $(TEST_MODE_DIR)/spare_read/$(TOP).v

capture-sim-spare-renamed: | test-mode-netlist-present
	@mkdir -p $(dir $(TEST_MODE_SPARE_RENAMED))
	$(call check_must_fail,capture_sim-spare-renamed,$(call rename_spare,$(TEST_MODE_NETLIST),$(TEST_MODE_SPARE_RENAMED),$(SPARE_TABLE)) \
	  && $(call capture_run,$(TEST_MODE_SPARE_RENAMED),$(TEST_MODE_DIR)/capture_spare_renamed),$(TEST_MODE_DIR)/capture_spare_renamed.log,^capture_sim: 1 $(spare_renamed_finding))

capture-sim-spare-read: | test-mode-netlist-present
	@mkdir -p $(dir $(TEST_MODE_SPARE_READ))
	$(call check_must_fail,capture_sim-spare-read,$(call read_unused_spare,$(TEST_MODE_NETLIST),$(TEST_MODE_SPARE_READ)) \
	  && $(call capture_run,$(TEST_MODE_SPARE_READ),$(TEST_MODE_DIR)/capture_spare_read),$(TEST_MODE_DIR)/capture_spare_read.log,^capture_sim: .*$(spare_read_finding))

# A fault for sign-off: the routed netlist that the capture simulation reads, overwritten by its
# copy with the test_mode loads on scan_en.
fault-test-mode-on-scan-en: | test-mode-netlist-present
	$(PYTHON) scripts/rewire_test_mode.py $(TEST_MODE_NETLIST) $(TEST_MODE_NETLIST).fault --onto scan_en
	mv $(TEST_MODE_NETLIST).fault $(TEST_MODE_NETLIST)

# Faults for sign-off's own gate simulation and functional equivalence, on the synthesized netlist
# that both read: the loads moved onto scan_en (the capture run must fail in gate simulation), and
# onto the complement of test_mode (the routed netlist must no longer equal it).
.PHONY: fault-synth-test-mode-on-scan-en fault-synth-test-mode-on-not-test-mode

fault-synth-test-mode-on-scan-en fault-synth-test-mode-on-not-test-mode: fault-synth-test-mode-on-%:
	@test -f $(SYNTH_NETLIST) || { echo "$(SYNTH_NETLIST) is missing: run make synth"; exit 1; }
	$(PYTHON) scripts/rewire_test_mode.py $(SYNTH_NETLIST) $(SYNTH_NETLIST).fault --onto $(subst -,_,$*)
	mv $(SYNTH_NETLIST).fault $(SYNTH_NETLIST)

# TEST-MODE EQUIVALENCE
# Functional equivalence holds test_mode at 0, so capture gets a run of its own against the RTL.
TEST_MODE_EQUIV_DIR = $(TEST_MODE_DIR)/equiv

test-mode-reference-present:
	@test -f $(TEST_MODE_REFERENCE) || { echo "$(TEST_MODE_REFERENCE) is missing: run make synth"; exit 1; }

test-mode-equiv: | test-mode-netlist-present test-mode-reference-present
	$(call test_mode_equiv_inputs,$(TEST_MODE_EQUIV_DIR)/netlist,$(TEST_MODE_REFERENCE),$(TEST_MODE_NETLIST),$(CHECK_SPARE_OPTIONS))
	@$(call test_mode_equiv_run,$(TEST_MODE_EQUIV_DIR)/netlist)

test-mode-equiv-bad: $(TEST_MODE_ON_SCAN_EN) | test-mode-reference-present
	$(call test_mode_equiv_inputs,$(TEST_MODE_EQUIV_DIR)/on_scan_en,$(TEST_MODE_REFERENCE),$(TEST_MODE_ON_SCAN_EN),$(CHECK_SPARE_OPTIONS))
	@( $(call test_mode_equiv_run,$(TEST_MODE_EQUIV_DIR)/on_scan_en) ) || true
	@$(call test_mode_equiv_differs,test-mode-equiv-bad,$(TEST_MODE_EQUIV_DIR)/on_scan_en)

# The netlist with one unused spare flop renamed out of the prefix, which finds no partner in the
# reference, and the netlist in which a cell outside the spares reads an unused spare, whose copy
# must stop in make test-mode-equiv itself.
test-mode-equiv-spare-renamed: | test-mode-netlist-present test-mode-reference-present
	@mkdir -p $(TEST_MODE_EQUIV_DIR)/spare_renamed
	@$(call rename_spare,$(TEST_MODE_NETLIST),$(TEST_MODE_EQUIV_DIR)/spare_renamed/$(TOP).v,$(SPARE_TABLE))
	$(call test_mode_equiv_inputs,$(TEST_MODE_EQUIV_DIR)/spare_renamed,$(TEST_MODE_REFERENCE),$(TEST_MODE_EQUIV_DIR)/spare_renamed/$(TOP).v,$(CHECK_SPARE_OPTIONS))
	$(call check_must_fail,test-mode-equiv-spare-renamed,$(call test_mode_equiv_run,$(TEST_MODE_EQUIV_DIR)/spare_renamed),$(TEST_MODE_EQUIV_DIR)/spare_renamed.log,registers without a partner: 0 in the reference, 1 in the netlist)

test-mode-equiv-spare-read: | test-mode-netlist-present test-mode-reference-present
	@mkdir -p $(dir $(TEST_MODE_SPARE_READ))
	$(call check_must_fail,test-mode-equiv-spare-read,$(call read_unused_spare,$(TEST_MODE_NETLIST),$(TEST_MODE_SPARE_READ)) \
	  && $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) test-mode-equiv TEST_MODE_NETLIST=$(TEST_MODE_SPARE_READ) \
	  TEST_MODE_DIR=$(TEST_MODE_DIR)/spare_read,$(TEST_MODE_EQUIV_DIR)/spare_read.log,$(spare_read_finding))

# The project's functional equivalence, on the copy whose loads read the complement of test_mode
# and so act in functional mode as in capture.
equivalence-bad-test-mode: $(TEST_MODE_ON_INVERTED)
	rm -rf $(TEST_MODE_EQUIV_DIR)/functional
	-taskset -c $(TEST_MODE_CPUS) $(MAKE) --silent --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence PLACED_NETLIST=$(TEST_MODE_ON_INVERTED) \
	  SYNTH_WORDS=$(TEST_MODE_REFERENCE) EQ_SPARE_TABLE=$(SPARE_TABLE) EQ_DIR=$(TEST_MODE_EQUIV_DIR)/functional
	@$(call test_mode_equiv_differs,equivalence-bad-test-mode,$(TEST_MODE_EQUIV_DIR)/functional)
