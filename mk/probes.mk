# Measurements outside the bench and sign-off. A probe prints figures for the
# documents and run records, and passes or fails nothing.

PROBES = build/probes
PROBE_LANES = 4 6 8

.PHONY: probe-close-bound

# how soon a crossing closes once the store holds 256 crossings, at each lane count
probe-close-bound: tb/probes/close_bound_tb.sv $(RTL_FILES)
	@mkdir -p $(PROBES)
	@for lanes in $(PROBE_LANES); do \
	  printf '%s\n' +define+FUNCTIONAL '+define+UNIT_DELAY=#1' +define+PROBE_LANES=$$lanes \
	    $(abspath $(BENCH_CASE_MODELS) $(RTL_FILES) tb/probes/close_bound_tb.sv) \
	    > $(PROBES)/close_bound_$$lanes.f; \
	  $(BENCH_CASE_SIMULATE) $(PROBES)/close_bound_$$lanes.f close_bound_tb $(PROBES)/close_bound_$$lanes.log & \
	done; \
	wait; \
	for lanes in $(PROBE_LANES); do \
	  log=$(PROBES)/close_bound_$$lanes.log; \
	  grep -q '^summary lanes' $$log || { echo "probe-close-bound: no summary in $$log"; exit 1; }; \
	  grep -E '^(skipped|summary)' $$log; \
	done
