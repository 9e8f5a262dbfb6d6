# Bench of release 1.4 and its failing cases

.PHONY: eco-model eco-unit eco-bench-cases

# Model test and tracker unit bench
# Both are built from the patched copies into folders of their own, so that
# they never share a build with make model or make unit. A file list names
# its testbench, whose top module has the list's name.
ECO_SIM = $(ECO_BUILD)/sim

eco_verilate_and_run = mkdir -p $(ECO_SIM) && ( $(VERILATOR_LIMITS) verilator $(VERILATOR_FLAGS) -f $(1) \
	--top-module $(basename $(notdir $(1))) -Mdir $(ECO_SIM)/$(basename $(notdir $(1))) ) && \
	timeout 600 $(ECO_SIM)/$(basename $(notdir $(1)))/V$(basename $(notdir $(1)))

eco-model: eco-sources
	$(call eco_verilate_and_run,$(ECO_SOURCES)/model/model_test.f)

eco-unit: eco-sources
	$(call eco_verilate_and_run,$(ECO_SOURCES)/tests/unit/best_tracker_tb.f)

# Failing cases of the bench
# The locked bench, with the frozen model, must fail on release 1.3's RTL in
# its all-invalid step, and release 1.3's bench must fail on release 1.2's
# tracker in the steps that are new or revised. Release 1.4's bench must fail
# on release 1.3's register block, capture FIFO, averager and top in its core
# reset sweep and in its DSP reset while averaging. Each case is built as
# sign-off builds the bench and judged as it judges a run, by its last line.
# A case passes only when the run fails, with no error before its first
# marker and an error after each marker.
ECO_CASES = $(ECO_BUILD)/bench_cases
ECO_BENCH_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique -j $(THREADS)

# $(1) is the case, $(2) its file list
eco_bench_build = mkdir -p $(ECO_CASES)/$(1) && \
	( $(VERILATOR_LIMITS) verilator $(ECO_BENCH_FLAGS) -f $(2) --top-module sarez_lto_tb \
		-Mdir $(ECO_CASES)/$(1)/obj > $(ECO_CASES)/$(1)/build.log 2>&1 ) \
	|| { tail -n 20 $(ECO_CASES)/$(1)/build.log; echo "FAIL eco-bench-cases: $(1) does not build"; exit 1; }

# $(1) is the case, $(2) the test, and $(3) and $(4) the notes or labels
# that mark the steps which must fail, in their order in the log.
define eco_bench_fail
log=$(ECO_CASES)/$(1)/$(2).log; \
start=$$(date +%s.%N); \
timeout 120 $(ECO_CASES)/$(1)/obj/Vsarez_lto_tb +verilator+seed+1 +test=$(2) +period_ns=0.7092 > $$log 2>&1 || true; \
seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
if [ "$$(grep -v '^$$' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	echo "case $(1): test $(2) passed in $$seconds s, see $$log"; exit 1; \
fi; \
grep -q '^BENCH FAIL' $$log || { tail -n 5 $$log; echo "case $(1): test $(2) ended without BENCH FAIL, see $$log"; exit 1; }; \
awk -v first='$(3)' -v second='$(4)' ' \
	index($$0, first) && step == 0 { step = 1 } \
	second != "" && index($$0, second) && step == 1 { step = 2 } \
	/^ERROR / { errors[step]++; if (errors[step] == 1) line[step] = $$0 } \
	END { \
		if (errors[0] > 0) { print "case $(1): " errors[0] " errors before the step, the first: " line[0]; exit 1 } \
		if (errors[1] == 0) { print "case $(1): no error in the step marked " first; exit 1 } \
		if (second != "" && errors[2] == 0) { print "case $(1): no error in the step marked " second; exit 1 } \
		print "case $(1): test $(2) failed as it must, first error: " line[1]; \
		if (second != "") print "case $(1): test $(2), first error after " second ": " line[2] \
	}' $$log; \
echo "case $(1): test $(2) ran $$seconds s"
endef

eco-bench-cases: eco-sources
	@$(call eco_bench_build,locked,tests/cases/eco_bench_locked.f)
	@$(call eco_bench_fail,locked,registers,] all invalid,)
	@$(call eco_bench_build,tracker_1_2,tests/cases/eco_bench_tracker_1_2.f)
	@$(call eco_bench_fail,tracker_1_2,order,] invalid first:,] one invalid:)
	@$(call eco_bench_fail,tracker_1_2,registers,] all invalid:,)
	@$(call eco_bench_build,rtl_1_3,tests/cases/eco_bench_rtl_1_3.f)
	@$(call eco_bench_fail,rtl_1_3,reset_access,] core reset sweep:,)
	@$(call eco_bench_fail,rtl_1_3,dsp_restart,] dsp reset while averaging:,)
