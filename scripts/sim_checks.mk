# ------------------------------------------------------------------------------
# sim_checks.mk    reset, loop-bound, resume and LINES range checks
# ------------------------------------------------------------------------------

# Included from the top Makefile, so paths are relative to the repository root.

BUILD_DIR        ?= build/pvce
CHECKS_DIR        = $(BUILD_DIR)/checks
CHECK_THREADS    ?= 4

# Limits: core cycles from the last readback beat to the PROGRAM push, counted
# inclusively, and cycles of the restarted domain.
LOOP_BOUND_LIMIT ?= 6
RESUME_LIMIT     ?= 16

# Bench tests of design.json measured by each check
LOOP_RUNS        ?= workload remap
RESUME_RUNS      ?= stops resets minreset

# Sizes and tests of the LINES range runs. The floor is the specification's
# 1.9 at LINES = 2 scaled to 95% of LINES, and can only be raised.
LINES_RANGE_SIZES     ?= 1 3
LINES_RANGE_TESTS     ?= workload
LINES_RANGE_FLOOR_PCT ?= 95

# Bench defines for a seen-to-fail run, e.g. SKIP_RESET=2 or LOOP_DELAY=1
RESET_X_DEFINES  ?=
MEASURE_DEFINES  ?=

MEASURE = python3 scripts/loop_bound.py --out $(CHECKS_DIR)/measure --threads $(CHECK_THREADS) \
          --loop-runs "$(LOOP_RUNS)" --resume-runs "$(RESUME_RUNS)" \
          --loop-limit $(LOOP_BOUND_LIMIT) --resume-limit $(RESUME_LIMIT) \
          $(foreach d,$(MEASURE_DEFINES),--define $(d))

.PHONY: reset-x loop-bound resume sim-checks lines-range

reset-x:
	python3 scripts/reset_x.py --out $(CHECKS_DIR)/reset_x $(foreach d,$(RESET_X_DEFINES),--define $(d))

loop-bound:
	$(MEASURE) --check loop

resume:
	$(MEASURE) --check resume

sim-checks:
	python3 scripts/reset_x.py --out $(CHECKS_DIR)/reset_x
	$(MEASURE) --check loop --check resume

lines-range:
	python3 scripts/lines_range.py --out $(CHECKS_DIR)/lines_range --threads $(CHECK_THREADS) \
	    --lines $(LINES_RANGE_SIZES) --tests "$(LINES_RANGE_TESTS)" --floor-pct $(LINES_RANGE_FLOOR_PCT)

# Media resets in every step of a link transfer. Each seed must pass, and each
# fault that the bench exists to catch must fail it.
MEDIA_RESET_SEEDS  ?= $(shell seq 1 20)
MEDIA_RESET_FAULTS ?= no_and core_only split async late no_wait
MEDIA_RESET_RTL     = pvce_core_reset pvce_media_link pvce_async_fifo pvce_reset_sync pvce_sync \
                      pvce_media_sequencer pvce_clock_gate

.PHONY: media-reset

media-reset:
	mkdir -p $(CHECKS_DIR)/media_reset
	iverilog -g2012 -s pvce_media_reset_tb -o $(CHECKS_DIR)/media_reset/bench.vvp \
	    tb/pvce_media_reset_tb.sv tb/pvce_sim_models.sv $(foreach m,$(MEDIA_RESET_RTL),rtl/$(m).sv)
	status=0; \
	for seed in $(MEDIA_RESET_SEEDS); do \
	    vvp -n $(CHECKS_DIR)/media_reset/bench.vvp +seed=$$seed > $(CHECKS_DIR)/media_reset/seed_$$seed.log 2>&1; \
	    if grep -q '^BENCH PASS$$' $(CHECKS_DIR)/media_reset/seed_$$seed.log; then echo "seed $$seed: pass"; \
	    else echo "seed $$seed: FAIL"; status=1; fi; \
	done; \
	for fault in $(MEDIA_RESET_FAULTS); do \
	    vvp -n $(CHECKS_DIR)/media_reset/bench.vvp +seed=1 +inject=$$fault > $(CHECKS_DIR)/media_reset/fault_$$fault.log 2>&1; \
	    if grep -q '^BENCH FAIL' $(CHECKS_DIR)/media_reset/fault_$$fault.log; then echo "fault $$fault: caught"; \
	    else echo "fault $$fault: NOT CAUGHT"; status=1; fi; \
	done; \
	test $$status -eq 0 && echo "MEDIA RESET PASS" || { echo "MEDIA RESET FAIL"; exit 1; }
