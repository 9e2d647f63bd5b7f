# ------------------------------------------------------------------------------
# sim_checks.mk    reset, loop-bound and resume checks in simulation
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

# Bench defines for a seen-to-fail run, e.g. SKIP_RESET=2 or LOOP_DELAY=1
RESET_X_DEFINES  ?=
MEASURE_DEFINES  ?=

MEASURE = python3 scripts/loop_bound.py --out $(CHECKS_DIR)/measure --threads $(CHECK_THREADS) \
          --loop-runs "$(LOOP_RUNS)" --resume-runs "$(RESUME_RUNS)" \
          --loop-limit $(LOOP_BOUND_LIMIT) --resume-limit $(RESUME_LIMIT) \
          $(foreach d,$(MEASURE_DEFINES),--define $(d))

.PHONY: reset-x loop-bound resume sim-checks

reset-x:
	python3 scripts/reset_x.py --out $(CHECKS_DIR)/reset_x $(foreach d,$(RESET_X_DEFINES),--define $(d))

loop-bound:
	$(MEASURE) --check loop

resume:
	$(MEASURE) --check resume

sim-checks:
	python3 scripts/reset_x.py --out $(CHECKS_DIR)/reset_x
	$(MEASURE) --check loop --check resume
