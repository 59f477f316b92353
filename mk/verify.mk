# ============================================================================
# verify.mk : testbench, sign-off and continuous-integration targets
# ============================================================================

include checks/checks.mk

SIGNOFF  ?= signoff
CI_OUT   := $(BUILD)/ci
LEVELS   := $(PART) $(TOP)

.PHONY: test ci ci-bench-$(PART) ci-bench-$(TOP) ci-bench-$(PART_B) ci-bench-$(TOP_B) ci-bench-$(PART_D) ci-bench-$(TOP_D) \
        ci-early-$(PART) ci-early-$(TOP) ci-early-$(PART_C)

# ============================================================================
# Testbenches, mutants and coverage
# ============================================================================

# The sign-off command runs both testbenches in Verilator, with mutants and
# coverage, exactly as the sign-off run does.
test: ci-bench-$(PART) ci-bench-$(TOP) ci-bench-$(PART_B) ci-bench-$(TOP_B) ci-bench-$(PART_D) ci-bench-$(TOP_D) test-b-unit test-d-unit test-window-count

bench_checks := lock,design,bench,mutants,coverage

# Phony targets take no pattern rule, so each level has its own.
ci-bench-$(PART): stepping-a-source
	$(SIGNOFF) run signoff/$(PART).toml --only $(bench_checks) -j $(NUM_THREADS) --out $(CI_OUT)/bench_$(PART)

ci-bench-$(TOP): stepping-a-source
	$(SIGNOFF) run signoff/$(TOP).toml --only $(bench_checks) -j $(NUM_THREADS) --out $(CI_OUT)/bench_$(TOP)

# Stepping B's benches run on the patched copy. The top's mutants, which
# take ten minutes, are left to the whole sign-off of stepping B.
ci-bench-$(PART_B): stepping-b-source
	$(SIGNOFF) run signoff/$(PART_B).toml --only $(bench_checks) -j $(NUM_THREADS) --out $(CI_OUT)/bench_$(PART_B)

ci-bench-$(TOP_B): stepping-b-source
	$(SIGNOFF) run signoff/$(TOP_B).toml --only lock,design,bench,coverage -j $(NUM_THREADS) --out $(CI_OUT)/bench_$(TOP_B)

# Stepping D's benches run on its patched copy, without mutants and
# coverage, which its whole sign-off runs.
ci-bench-$(PART_D): stepping-d-source
	$(SIGNOFF) run signoff/$(PART_D).toml --only lock,design,bench -j $(NUM_THREADS) --out $(CI_OUT)/bench_$(PART_D)

ci-bench-$(TOP_D): stepping-d-source
	$(SIGNOFF) run signoff/$(TOP_D).toml --only lock,design,bench -j $(NUM_THREADS) --out $(CI_OUT)/bench_$(TOP_D)

# The bad layout of the reserved-track check places the partition by its
# abstract.
check-m7-tracks-fault: $(VIEWS_$(TOP))

# ============================================================================
# Early sign-off of constraints and taps
# ============================================================================

ci-early-$(PART): $(BUILD)/$(PART)/3_place.odb
	$(SIGNOFF) run signoff/$(PART).toml --early $(BUILD)/$(PART)/3_place.def -j $(NUM_THREADS) --out $(CI_OUT)/early_$(PART)

ci-early-$(TOP): $(BUILD)/$(TOP)/1_synth.v $(BUILD)/$(PART)/views/$(PART)_typical.lib
	$(SIGNOFF) run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/1_synth.v -j $(NUM_THREADS) --out $(CI_OUT)/early_$(TOP)

# Stepping C's partition, placed from its own synthesis at 909 ps
ci-early-$(PART_C): $(C_DIR)/3_place.odb
	$(SIGNOFF) run signoff/$(PART_C).toml --early $(C_DIR)/3_place.def -j $(NUM_THREADS) --out $(CI_OUT)/early_$(PART_C)

# ============================================================================
# Continuous integration
# ============================================================================

CI_STEPS := ci-bench-$(PART) ci-bench-$(TOP) ci-bench-$(PART_B) ci-bench-$(TOP_B) test-b-unit test-b-unit-fault \
            ci-bench-$(PART_D) ci-bench-$(TOP_D) test-d-unit test-d-unit-fault test-window-count test-window-count-fault \
            test-reset-abandoned test-reset-abandoned-fault \
            ci-flow floorplan-check-test check-own-faults check-released-fault ci-early-$(PART) ci-early-$(TOP) ci-early-$(PART_C)

ci:
	@bash .ci/steps.sh $(CI_STEPS)

# ============================================================================
# Setup margin for stepping B
# ============================================================================

noise_margin = BUILD_DIR=$(BUILD)/$(PART) MARGIN_PS=$(1) sta -no_splash -exit checks/noise_margin.tcl

.PHONY: check-noise-margin check-noise-margin-b check-noise-margin-fault
check-noise-margin: $(BUILD)/$(PART)/6_final.odb
	$(call noise_margin,75)

# Stepping B's layout, where the saturation has taken the margin, keeps the
# setup slack that the figure gives
check-noise-margin-b: $(B_DIR)/6_final.odb
	BUILD_DIR=$(B_DIR) MARGIN_PS=0 sta -no_splash -exit checks/noise_margin.tcl

# The same layout must fail a margin that it cannot have
check-noise-margin-fault: $(BUILD)/$(PART)/6_final.odb
	! $(call noise_margin,150)
