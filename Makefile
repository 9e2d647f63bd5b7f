# ------------------------------------------------------------------------------
# Makefile    build targets of the pvce engine
# ------------------------------------------------------------------------------

include flow/settings.mk

SHELL     := /bin/bash
OPENROAD  ?= openroad
YOSYS     ?= yosys
LOG_DIR    = $(BUILD_DIR)/logs
RUN_TIME   = /usr/bin/time -f "$@ %e s %M kB" -a -o $(BUILD_DIR)/run_times.txt
OR_RUN     = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all synth floorplan pdn place ci-flow check-floorplan early clean-flow

all: place

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

MACRO_VIEWS = $(foreach m,$(SRAM_MACROS),$(BUILD_DIR)/lib/$(m).lib $(BUILD_DIR)/lib/$(m).lef)

$(MACRO_VIEWS) &: flow/macro_views.py
	mkdir -p $(BUILD_DIR)/lib
	python3 flow/macro_views.py --sram-dir $(SRAM_DIR) --out $(BUILD_DIR)/lib $(SRAM_MACROS)

$(BUILD_DIR)/synth.v: flow/synth.tcl flow/abc.script flow/settings.mk $(RTL_FILES) $(MACRO_VIEWS)
	mkdir -p $(LOG_DIR)
	$(RUN_TIME) $(YOSYS) -q -l $(LOG_DIR)/synth.log -c flow/synth.tcl

$(BUILD_DIR)/floorplan.odb: flow/floorplan.tcl flow/scan_replace.tcl flow/common.tcl $(BUILD_DIR)/synth.v $(FLOW_SDC)
	$(RUN_TIME) $(OR_RUN) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/pdn.odb: flow/pdn.tcl $(BUILD_DIR)/floorplan.odb
	$(RUN_TIME) $(OR_RUN) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/pdn.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/global_place.odb: flow/global_place.tcl flow/scan_stitch.tcl $(BUILD_DIR)/pdn.odb
	$(RUN_TIME) $(OR_RUN) flow/global_place.tcl 2>&1 | tee $(LOG_DIR)/global_place.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/place.odb: flow/place.tcl $(BUILD_DIR)/global_place.odb
	$(RUN_TIME) $(OR_RUN) flow/place.tcl 2>&1 | tee $(LOG_DIR)/place.log; test $${PIPESTATUS[0]} -eq 0

synth:     $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn:       $(BUILD_DIR)/pdn.odb
place:     $(BUILD_DIR)/place.odb

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-floorplan: $(BUILD_DIR)/place.odb
	$(OPENROAD) -no_init -no_splash -exit -python scripts/check_floorplan.py --scan $(BUILD_DIR)/place.odb

early: $(BUILD_DIR)/place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/place.odb

# Through placement, then the floorplan rules and the constraints and taps
# before routing.
ci-flow: $(BUILD_DIR)/place.odb
	$(OPENROAD) -no_init -no_splash -exit -python scripts/check_floorplan.py --scan $(BUILD_DIR)/place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/place.odb

clean-flow:
	rm -rf $(BUILD_DIR)
