# testbench of the inclusive cut ECO, on patched copies of the frozen RTL and bench

ECO_SRC ?= build/alrakis_tha_inclusive_cut/src
ECO_PATCH_DIR = eco/inclusive_cut
ECO_BENCH = build/alrakis_tha_inclusive_cut/bench
ECO_BENCH_RUNS ?= inclusive_cut workload
ECO_SIMULATE = SIMULATION_THREADS=4 tools/hooks/simulate_threads.sh
ECO_PATCH_APPLY = patch -p1 -s --fuzz=0 --no-backup-if-mismatch

.PHONY: eco-src eco-bench check-cases-eco-bench

# Each folder is laid anew when its patch or a frozen source changes. A patch that no
# longer applies exactly stops the build, since the frozen files must not drift under it.
eco-src: $(ECO_SRC)/rtl $(ECO_SRC)/tb

$(ECO_SRC)/rtl: $(ECO_PATCH_DIR)/rtl.patch $(wildcard rtl/*.sv)
	rm -rf $@.new
	mkdir -p $@.new
	cp -R rtl $@.new/
	$(ECO_PATCH_APPLY) -d $@.new < $(ECO_PATCH_DIR)/rtl.patch
	rm -rf $@
	mv $@.new/rtl $@
	rmdir $@.new

$(ECO_SRC)/tb: $(ECO_PATCH_DIR)/tb.patch tb/alrakis_tha_tb.sv tb/tha_model.sv
	rm -rf $@.new
	mkdir -p $@.new/tb
	cp tb/alrakis_tha_tb.sv tb/tha_model.sv $@.new/tb/
	$(ECO_PATCH_APPLY) -d $@.new < $(ECO_PATCH_DIR)/tb.patch
	rm -rf $@
	mv $@.new/tb $@
	rmdir $@.new

# RTL that scores the absent hit 0xffff under an inclusive compare
$(ECO_BENCH)/absent_scored: $(wildcard rtl/*.sv) tests/cases/inclusive_cut_absent_scored.patch
	rm -rf $@.new
	mkdir -p $@.new
	cp -R rtl $@.new/
	$(ECO_PATCH_APPLY) -d $@.new < tests/cases/inclusive_cut_absent_scored.patch
	rm -rf $@
	mv $@.new/rtl $@
	rmdir $@.new

# file lists: cell and memory models, the RTL of the ECO's design file or of another folder, its bench
ECO_DESIGN_SRC = build/alrakis_tha_inclusive_cut/src
ECO_DESIGN_FILES = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(design["files"] + design["bench"]["files"]))' $(ECO_PATCH_DIR)/design.json)
ECO_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
             $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
             $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v)

eco_file_list = printf '%s\n' +define+FUNCTIONAL '+define+UNIT_DELAY=\#1' $(ECO_MODELS) \
  $(abspath $(patsubst $(ECO_DESIGN_SRC)/%,$(ECO_SRC)/%,$(patsubst $(ECO_DESIGN_SRC)/rtl/%,$(1)/%,$(ECO_DESIGN_FILES)))) > $(2)

# the directed run of the inclusive cut and the workload, on the patched RTL
eco-bench: eco-src
	mkdir -p $(ECO_BENCH)
	@$(call eco_file_list,$(ECO_SRC)/rtl,$(ECO_BENCH)/patched.f)
	@failed=""; \
	for run in $(ECO_BENCH_RUNS); do \
	  log=$(ECO_BENCH)/patched_$$run.log; \
	  status=0; \
	  $(ECO_SIMULATE) $(ECO_BENCH)/patched.f alrakis_tha_tb $$log +test=$$run || status=$$?; \
	  grep -E '^(case |FIGURE queries_per_kcycle|BENCH )' $$log || true; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
	    echo "eco-bench $$run: pass"; \
	  else \
	    grep -m5 -iE '(^|: )(error|fatal)|wrong result' $$log | cut -c1-240 || true; \
	    echo "eco-bench $$run: failed with status $$status (log $$log)"; \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-bench: failed:$$failed"; exit 1; fi

# The patched bench must report wrong results in each named case. A run that stops without
# the bench's own case lines and error lines shows no failure and fails the target.
define eco_expect_failure
	@$(call eco_file_list,$(2),$(ECO_BENCH)/$(1).f)
	@log=$(ECO_BENCH)/$(1).log; \
	$(ECO_SIMULATE) $(ECO_BENCH)/$(1).f alrakis_tha_tb $$log +test=inclusive_cut || true; \
	grep '^case ' $$log || true; \
	grep -m3 'wrong result at' $$log | cut -c1-240 || true; \
	seen=1; \
	grep -q '^BENCH FAIL' $$log || seen=0; \
	grep -q 'wrong result at' $$log || seen=0; \
	for name in $(3); do \
	  grep -Eq "^case $$name: [0-9]+ results, [1-9][0-9]* errors" $$log || seen=0; \
	done; \
	if [ $$seen -eq 1 ]; then echo "case $(1): the bench fails as expected in $(3)"; \
	else echo "case $(1): the bench did not fail in $(3) (log $$log)"; exit 1; fi
endef

ECO_RELEASE_FAILS = saturated_alone saturated_with_others half_pair at_cut cut_zero cut_change
ECO_ABSENT_FAILS = half_pair

check-cases-eco-bench: eco-src $(ECO_BENCH)/absent_scored
	$(call eco_expect_failure,release_1_2,rtl,$(ECO_RELEASE_FAILS))
	$(call eco_expect_failure,absent_scored,$(ECO_BENCH)/absent_scored,$(ECO_ABSENT_FAILS))
