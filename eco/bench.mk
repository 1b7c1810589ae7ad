# RELEASE 1.1 TESTBENCH
# The 1.0 bench stays as it is. eco/bench.patch is applied to a copy of tb/, which runs on the patched RTL.

ECO_BENCH_PATCH := eco/bench.patch
ECO_TB_DIR      := $(ECO_DIR)/tb
ECO_BENCH_DIR   := $(ECO_DIR)/bench
ECO_CAPTURE_RUN := +test=capture
ECO_MUTANTS     := $(basename $(notdir $(wildcard eco/mutants/*.patch)))

.PHONY: eco-tb eco-bench eco-bench-1.0 eco-bench-mutants eco-bench-cases $(addprefix eco-bench-mutant-,$(ECO_MUTANTS) 1.0)

# $(call eco_bench_build,FOLDER,RTL LIST)
define eco_bench_build
rm -rf $(1)/obj
mkdir -p $(1)
$(BENCH_TASKSET) verilator $(BENCH_FLAGS) -j $(BENCH_JOBS) -Mdir $(1)/obj -o bench sim/fakeregfile_128x64.v $(ECO_TB_DIR)/cell_models.sv \
  $$(sed -e 's://.*::' -e '/^[[:space:]]*#/d' $(2)) $(ECO_TB_DIR)/saharsa_mpr_tb.sv $(ECO_TB_DIR)/saharsa_mpr_checks.sv > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; exit 1; }
endef

# $(call eco_capture_run,FOLDER) runs the capture run alone.
define eco_capture_run
echo '$(ECO_CAPTURE_RUN)' > $(1)/runs.txt
$(BENCH_TASKSET) $(ECO_TB_DIR)/run_bench.sh $(1)/obj/bench $(1)/runs $(1)/runs.txt tests/cases $(BENCH_PERIOD)
endef

# PATCHED BENCH
eco-tb:
	rm -rf $(ECO_TB_DIR) $(ECO_DIR)/tb-patch
	mkdir -p $(ECO_DIR)/tb-patch
	cp -r tb $(ECO_DIR)/tb-patch/
	patch -p1 -d $(ECO_DIR)/tb-patch --no-backup-if-mismatch < $(ECO_BENCH_PATCH)
	mv $(ECO_DIR)/tb-patch/tb $(ECO_TB_DIR)
	rmdir $(ECO_DIR)/tb-patch

# The capture run's stimulus and expectations, written again from the model.
eco-bench-cases:
	python3 eco/gen_capture.py

# EVERY RUN ON THE PATCHED RTL
eco-bench: eco-rtl eco-tb
	$(call eco_bench_build,$(ECO_BENCH_DIR)/patched,$(ECO_RTL_LIST))
	$(BENCH_TASKSET) $(ECO_TB_DIR)/run_bench.sh $(ECO_BENCH_DIR)/patched/obj/bench $(ECO_BENCH_DIR)/patched/runs $(ECO_TB_DIR)/runs.txt tests/cases $(BENCH_PERIOD)

# The 1.0 RTL must fail the capture run.
eco-bench-1.0: eco-tb
	$(call eco_bench_build,$(ECO_BENCH_DIR)/1.0,$(RTL_LIST))
	$(call eco_capture_run,$(ECO_BENCH_DIR)/1.0)

# MUTANTS OF THE TEST-MODE GATES
# Each mutant is applied on top of the patched RTL and must fail the capture run, as must the 1.0 RTL.
# $(call eco_bench_caught,FOLDER,NAME) notes the run that failed and its first error.
define eco_bench_caught
echo '$(ECO_CAPTURE_RUN)' > $(1)/runs.txt
! $(BENCH_TASKSET) $(ECO_TB_DIR)/run_bench.sh $(1)/obj/bench $(1)/runs $(1)/runs.txt tests/cases $(BENCH_PERIOD) > $(1)/result.txt
cat $(1)/result.txt
{ grep -m 1 '^FAIL' $(1)/result.txt | awk '{ print "$(2): caught by " $$2 }'; grep -m 1 'ERROR' $(1)/result.txt; } > $(1)/caught
endef

eco-bench-mutants: $(addprefix eco-bench-mutant-,$(ECO_MUTANTS) 1.0)
	@cat $(foreach name,$(ECO_MUTANTS) 1.0,$(ECO_BENCH_DIR)/mutants/$(name)/caught)

$(addprefix eco-bench-mutant-,$(ECO_MUTANTS)): eco-bench-mutant-%: eco-rtl eco-tb
	rm -rf $(ECO_BENCH_DIR)/mutants/$*
	mkdir -p $(ECO_BENCH_DIR)/mutants/$*
	cp -r $(ECO_RTL_DIR) $(ECO_BENCH_DIR)/mutants/$*/rtl
	patch -p1 -d $(ECO_BENCH_DIR)/mutants/$* --no-backup-if-mismatch < eco/mutants/$*.patch
	sed -e 's|^$(ECO_RTL_DIR)/|$(ECO_BENCH_DIR)/mutants/$*/rtl/|' $(ECO_RTL_LIST) > $(ECO_BENCH_DIR)/mutants/$*/files.f
	$(call eco_bench_build,$(ECO_BENCH_DIR)/mutants/$*,$(ECO_BENCH_DIR)/mutants/$*/files.f)
	$(call eco_bench_caught,$(ECO_BENCH_DIR)/mutants/$*,mutant $*)

eco-bench-mutant-1.0: eco-tb
	rm -rf $(ECO_BENCH_DIR)/mutants/1.0
	$(call eco_bench_build,$(ECO_BENCH_DIR)/mutants/1.0,$(RTL_LIST))
	$(call eco_bench_caught,$(ECO_BENCH_DIR)/mutants/1.0,1.0 RTL)
