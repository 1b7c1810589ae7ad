# EQUIVALENCE RUNS OF THE ECO NETLIST
# eco/equiv.mk includes this file after tools.mk and reaches the checker only through these recipes.

ECO_EQUIV_TEST_JOB     := tools/eqcheck/eco_test_mode.yaml.in
ECO_EQUIV_NETLISTS_JOB := tools/eqcheck/eco_netlists.yaml.in
ECO_EQUIV_BUDGET_S     ?= 600
ECO_EQUIV_CPUS         ?= 10-11

# $(call eco_equiv_job,TEMPLATE,DIR)
eco_equiv_job = sed -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,\]|]|" \
    -e "s|@TOP@|$(TOP)|g" -e "s|@BUDGET@|$(ECO_EQUIV_BUDGET_S)|" $(1) > $(2)/job.yaml

# $(call eco_equiv_test_inputs,DIR,REFERENCE,NETLIST): the patched RTL's reference and a netlist,
# both without scan_out, under test_mode 1 and scan_en 0.
define eco_equiv_test_inputs
rm -rf $(1)/in
mkdir -p $(1)/in
sha256sum $(2) $(3) > $(1)/inputs.txt
python3 scripts/ci_remove_ports.py $(2) $(1)/in/reference.v --top $(TOP) --port scan_out
python3 scripts/ci_remove_ports.py $(3) $(1)/in/netlist.v --top $(TOP) --port scan_out
$(call eco_equiv_job,$(ECO_EQUIV_TEST_JOB),$(1))
endef

# $(call eco_equiv_netlists_inputs,DIR,ORIGINAL,NETLIST): two routed netlists, scan_out kept,
# under test_mode 0 and scan_en 0.
define eco_equiv_netlists_inputs
rm -rf $(1)/in
mkdir -p $(1)/in
sha256sum $(2) $(3) > $(1)/inputs.txt
cp $(2) $(1)/in/original.v
cp $(3) $(1)/in/netlist.v
$(call eco_equiv_job,$(ECO_EQUIV_NETLISTS_JOB),$(1))
endef

# $(call eco_equiv_run,DIR) exits with the checker's status: 0 equivalent, 1 not equivalent,
# 2 no answer (a spent budget among them), 3 to 5 refused or not run. The checker refuses
# linked paths, so it runs in the real folder.
define eco_equiv_run
dir=$$(cd $(1) && pwd -P) && cd "$$dir" && { \
  start=$$(date +%s.%N); \
  taskset -c $(ECO_EQUIV_CPUS) $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  awk -v start=$$start -v end=$$(date +%s.%N) -v status=$$status 'BEGIN { printf "exit %d in %.1f s\n", status, end - start }' > result.txt; \
  grep -m 1 'Verdict:' run.log | sed 's/^.*\] //' >> result.txt || echo "no verdict" >> result.txt; \
  cat result.txt; exit $$status; }
endef

# $(call eco_equiv_must_differ,NAME,DIR) passes only on the verdict NOT-EQUIVALENT with exit 1.
# A proof, a spent budget, a refusal and a crash all fail it.
define eco_equiv_must_differ
@( $(call eco_equiv_run,$(2)) ); status=$$?; \
if [ $$status -eq 1 ] && grep -q '^Verdict: NOT-EQUIVALENT (exit 1)' $(2)/result.txt; then \
  grep -m 1 'diagnosis: points that differ' $(2)/run.log | sed 's/^.*\] diagnosis: //' | cut -c1-240; \
  echo "$(1): rejected the bad input, as it must"; \
else \
  tail -5 $(2)/run.log; echo "$(1): exit $$status, not the verdict that the designs differ"; exit 1; \
fi
endef
