# the testbench against RTL with a known fault: each run must report wrong results

BENCH_CASES = build/bench_cases
BENCH_CASE_SIMULATE = SIMULATION_THREADS=4 tools/hooks/simulate_threads.sh
BENCH_CASE_PATCH = patch -p1 -s --fuzz=0 --no-backup-if-mismatch
BENCH_CASE_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                    $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v)

.PHONY: check-cases-bench

# a copy of the RTL with one case patch applied; a patch that no longer applies exactly stops the build
$(BENCH_CASES)/%/rtl: tests/cases/%.patch $(RTL_FILES)
	rm -rf $(BENCH_CASES)/$*
	mkdir -p $(BENCH_CASES)/$*
	cp -R rtl $(BENCH_CASES)/$*/
	$(BENCH_CASE_PATCH) -d $(BENCH_CASES)/$* < $<

# The bench must fail in each named case. A run that stops without the bench's own case
# lines and error lines shows no failure and fails the target.
define bench_expect_failure
	@printf '%s\n' +define+FUNCTIONAL '+define+UNIT_DELAY=\#1' $(abspath $(BENCH_CASE_MODELS)) \
	  $(abspath $(patsubst rtl/%,$(BENCH_CASES)/$(1)/rtl/%,$(RTL_FILES))) $(abspath tb/tha_model.sv tb/alrakis_tha_tb.sv) \
	  > $(BENCH_CASES)/$(1)/files.f
	@log=$(BENCH_CASES)/$(1)/$(2).log; \
	$(BENCH_CASE_SIMULATE) $(BENCH_CASES)/$(1)/files.f alrakis_tha_tb $$log +test=$(2) || true; \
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

# the strict cut of Release 1.2, and an inclusive cut that also scores the absent hit
check-cases-bench: $(BENCH_CASES)/exclusive_cut/rtl $(BENCH_CASES)/inclusive_cut_absent_scored/rtl
	$(call bench_expect_failure,exclusive_cut,inclusive_cut,saturated_alone saturated_with_others half_pair at_cut cut_zero cut_change)
	$(call bench_expect_failure,inclusive_cut_absent_scored,inclusive_cut,half_pair)
