# EQUIVALENCE OF THE ECO NETLIST
# Functional sign-off never holds test_mode at 1, so capture gets a run of its own.

include tools/eco_equiv.mk

ECO_NETLIST          ?= $(ECO_DIR)/layout/final/$(TOP).v
ECO_ORIGINAL_NETLIST ?= build/layout/final/$(TOP).v
ECO_EQUIV_DIR        := $(ECO_DIR)/equiv

.PHONY: eco-netlist-present eco-equiv-test eco-equiv-test-bad eco-equiv-test-scan-en eco-equiv-test-original eco-equiv-1.0 eco-equiv-1.0-bad

eco-netlist-present:
	@test -f $(ECO_NETLIST) || { echo "$(ECO_NETLIST) is missing: the ECO layout has not been built"; exit 1; }

# TEST MODE AGAINST THE PATCHED RTL
eco-equiv-test: $(ECO_EQUIV_DIR)/test/passed

$(ECO_EQUIV_DIR)/test/inputs.sha256: $(ECO_SYNTH_WORDS) FORCE | eco-netlist-present
	@$(call stamp,$@,$(ECO_NETLIST) $(ECO_SYNTH_WORDS) $(ECO_EQUIV_TEST_JOB) tools/eco_equiv.mk tools/tools.mk scripts/ci_remove_ports.py,budget=$(ECO_EQUIV_BUDGET_S))

$(ECO_EQUIV_DIR)/test/passed: $(ECO_EQUIV_DIR)/test/inputs.sha256
	rm -f $@
	$(call eco_equiv_test_inputs,$(ECO_EQUIV_DIR)/test,$(ECO_SYNTH_WORDS),$(ECO_NETLIST))
	$(call eco_equiv_run,$(ECO_EQUIV_DIR)/test)
	touch $@

# Bad inputs: the ECO netlist with its gates on scan_en, and the 1.0 netlist, which has no gates.
eco-equiv-test-bad: eco-equiv-test-scan-en eco-equiv-test-original

eco-equiv-test-scan-en: $(ECO_SYNTH_WORDS) | eco-netlist-present
	rm -rf $(ECO_EQUIV_DIR)/test-scan-en
	mkdir -p $(ECO_EQUIV_DIR)/test-scan-en
	python3 scripts/eco_rewire_gates.py $(ECO_NETLIST) $(ECO_ORIGINAL_NETLIST) $(ECO_EQUIV_DIR)/test-scan-en/$(TOP).v \
	  > $(ECO_EQUIV_DIR)/test-scan-en/moved.txt
	tail -1 $(ECO_EQUIV_DIR)/test-scan-en/moved.txt
	$(call eco_equiv_test_inputs,$(ECO_EQUIV_DIR)/test-scan-en,$(ECO_SYNTH_WORDS),$(ECO_EQUIV_DIR)/test-scan-en/$(TOP).v)
	$(call eco_equiv_must_differ,$@,$(ECO_EQUIV_DIR)/test-scan-en)

eco-equiv-test-original: $(ECO_SYNTH_WORDS)
	rm -rf $(ECO_EQUIV_DIR)/test-original
	mkdir -p $(ECO_EQUIV_DIR)/test-original
	$(call eco_equiv_test_inputs,$(ECO_EQUIV_DIR)/test-original,$(ECO_SYNTH_WORDS),$(ECO_ORIGINAL_NETLIST))
	$(call eco_equiv_must_differ,$@,$(ECO_EQUIV_DIR)/test-original)

# FUNCTIONAL MODE AGAINST THE 1.0 NETLIST
eco-equiv-1.0: $(ECO_EQUIV_DIR)/1.0/passed

$(ECO_EQUIV_DIR)/1.0/inputs.sha256: FORCE | eco-netlist-present
	@$(call stamp,$@,$(ECO_NETLIST) $(ECO_ORIGINAL_NETLIST) $(ECO_EQUIV_NETLISTS_JOB) tools/eco_equiv.mk tools/tools.mk,budget=$(ECO_EQUIV_BUDGET_S))

$(ECO_EQUIV_DIR)/1.0/passed: $(ECO_EQUIV_DIR)/1.0/inputs.sha256
	rm -f $@
	$(call eco_equiv_netlists_inputs,$(ECO_EQUIV_DIR)/1.0,$(ECO_ORIGINAL_NETLIST),$(ECO_NETLIST))
	$(call eco_equiv_run,$(ECO_EQUIV_DIR)/1.0)
	touch $@

# Bad input: the ECO netlist with its gates on the complement of test_mode, so that they act in
# functional mode.
eco-equiv-1.0-bad: | eco-netlist-present
	rm -rf $(ECO_EQUIV_DIR)/1.0-inverted
	mkdir -p $(ECO_EQUIV_DIR)/1.0-inverted
	python3 scripts/eco_rewire_gates.py $(ECO_NETLIST) $(ECO_ORIGINAL_NETLIST) $(ECO_EQUIV_DIR)/1.0-inverted/$(TOP).v \
	  --target test_mode --inverted > $(ECO_EQUIV_DIR)/1.0-inverted/moved.txt
	tail -1 $(ECO_EQUIV_DIR)/1.0-inverted/moved.txt
	$(call eco_equiv_netlists_inputs,$(ECO_EQUIV_DIR)/1.0-inverted,$(ECO_ORIGINAL_NETLIST),$(ECO_EQUIV_DIR)/1.0-inverted/$(TOP).v)
	$(call eco_equiv_must_differ,$@,$(ECO_EQUIV_DIR)/1.0-inverted)
