# TEST-MODE EQUIVALENCE
# tests/test_mode.mk includes this file and reaches the checker only through these recipes.

TEST_MODE_EQUIV_JOB      := tools/eqcheck/test_mode.yaml.in
TEST_MODE_EQUIV_BUDGET_S ?= 600

# $(call test_mode_equiv_inputs,DIR,REFERENCE,NETLIST,SPARE OPTIONS): the RTL's word-level reference and a
# netlist, both without scan_out, under test_mode 1 and scan_en 0. The netlist's copy leaves out the
# spares that the options name, by default every instance with the spare prefix.
define test_mode_equiv_inputs
@rm -rf $(1)/in
@mkdir -p $(1)/in
@sha256sum $(2) $(3) > $(1)/inputs.txt
@$(PYTHON) scripts/ci_remove_ports.py $(2) $(1)/in/reference.v --top $(TOP) --port scan_out
@$(PYTHON) scripts/ci_remove_ports.py $(3) $(1)/in/netlist.v --top $(TOP) --port scan_out $(or $(4),--spare-prefix '$(SPARE_PREFIX)')
@sed -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,\]|]|" -e "s|@TOP@|$(TOP)|g" \
    -e "s|@BUDGET@|$(TEST_MODE_EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(TEST_MODE_THREADS)|" $(TEST_MODE_EQUIV_JOB) > $(1)/job.yaml
endef

# $(call test_mode_equiv_run,DIR) exits with the checker's status: 0 equivalent, 1 not equivalent,
# 2 no answer (a spent budget among them), 3 to 5 refused or not run. The checker refuses linked
# paths, so it runs in the real folder. A proof counts only with every register paired, because
# the checker lets registers that nothing reads go unpaired.
define test_mode_equiv_run
dir=$$(cd $(1) && pwd -P) && cd "$$dir" && { \
  start=$$(date +%s.%N); \
  taskset -c $(TEST_MODE_CPUS) $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  awk -v start=$$start -v end=$$(date +%s.%N) -v status=$$status 'BEGIN { printf "exit %d in %.1f s\n", status, end - start }' > result.txt; \
  grep -m 1 'Verdict:' run.log | sed 's/^.*\] //' >> result.txt || echo "no verdict" >> result.txt; \
  [ $$status -ne 0 ] || python3 -c 'import json, sys; golden, candidate = json.load(open("report.json"))["registers"]["unpaired"]; \
    print(f"registers without a partner: {golden} in the reference, {candidate} in the netlist"); sys.exit(1 if golden or candidate else 0)' \
    >> result.txt || status=1; \
  cat result.txt; exit $$status; }
endef

# $(call test_mode_equiv_differs,NAME,DIR) passes only on the verdict NOT-EQUIVALENT with exit 1 in
# DIR/run.log. A proof, a spent budget, a refusal and a crash all fail it.
define test_mode_equiv_differs
if [ -f $(2)/run.log ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(2)/run.log; then \
  grep -m 1 'diagnosis: points that differ' $(2)/run.log | sed 's/^.*\] diagnosis: //' | cut -c1-240; \
  echo "$(1): rejected the bad input, as it must"; \
else \
  tail -5 $(2)/run.log 2>/dev/null; echo "$(1): not the verdict that the designs differ"; exit 1; \
fi
endef
