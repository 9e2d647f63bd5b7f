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

.PHONY: all synth floorplan pdn place ci-flow check-floorplan early clean-flow FORCE

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage is redone when the content of its sources changes, not their dates.
STAMPS = $(BUILD_DIR)/stamps

SOURCES_views     = flow/macro_views.py flow/settings.mk
SOURCES_synth     = flow/synth.tcl flow/abc.script flow/synth_report.py flow/settings.mk $(RTL_FILES)
SOURCES_floorplan = flow/floorplan.tcl flow/scan_replace.tcl flow/common.tcl flow/settings.mk constraints/*.sdc constraints/*.tcl
SOURCES_pdn       = flow/pdn.tcl
SOURCES_gpl       = flow/global_place.tcl flow/scan_stitch.tcl
SOURCES_place     = flow/place.tcl

$(STAMPS)/%.sha: FORCE
	@python3 scripts/stamp.py $@ $(SOURCES_$*)

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

MACRO_LIBS  = $(foreach m,$(SRAM_MACROS),$(BUILD_DIR)/lib/$(m).lib)
MACRO_LEFS  = $(foreach m,$(SRAM_MACROS),$(BUILD_DIR)/lib/$(m).lef)
MACRO_VIEWS = $(MACRO_LIBS) $(MACRO_LEFS)

$(MACRO_VIEWS) &: $(STAMPS)/views.sha
	mkdir -p $(BUILD_DIR)/lib
	python3 flow/macro_views.py --sram-dir $(SRAM_DIR) --out $(BUILD_DIR)/lib $(SRAM_MACROS)

# The views are rewritten only when their content changes, so a change of
# the LEF copies remakes the layout and not the synthesis.
$(BUILD_DIR)/synth.v: $(STAMPS)/synth.sha $(MACRO_LIBS)
	mkdir -p $(LOG_DIR)
	$(RUN_TIME) $(YOSYS) -q -l $(LOG_DIR)/synth.log -c flow/synth.tcl

$(BUILD_DIR)/floorplan.odb: $(STAMPS)/floorplan.sha $(BUILD_DIR)/synth.v $(MACRO_LEFS)
	$(RUN_TIME) $(OR_RUN) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/pdn.odb: $(STAMPS)/pdn.sha $(BUILD_DIR)/floorplan.odb
	$(RUN_TIME) $(OR_RUN) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/pdn.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/global_place.odb: $(STAMPS)/gpl.sha $(BUILD_DIR)/pdn.odb
	$(RUN_TIME) $(OR_RUN) flow/global_place.tcl 2>&1 | tee $(LOG_DIR)/global_place.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/place.odb: $(STAMPS)/place.sha $(BUILD_DIR)/global_place.odb
	$(RUN_TIME) $(OR_RUN) flow/place.tcl 2>&1 | tee $(LOG_DIR)/place.log; test $${PIPESTATUS[0]} -eq 0

synth:     $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn:       $(BUILD_DIR)/pdn.odb
place:     $(BUILD_DIR)/place.odb

# ------------------------------------------------------------------------------
# Clock tree, routing, finish and views
# ------------------------------------------------------------------------------

.PHONY: cts grt route-clock route eco eco-patch finish gds views update-views clock-report

export HOLD_MARGIN_NS       ?= 0.12
export ROUTE_SETUP_FLOOR_NS ?= -0.10
export ROUTE_HOLD_FLOOR_NS  ?= -0.02
ROUTE_THREADS              ?= 10

SOURCES_cts         = flow/cts.tcl flow/clock_tree.tcl flow/figures.tcl
SOURCES_grt         = flow/route.tcl flow/clock_tree.tcl flow/figures.tcl
SOURCES_route_clock = flow/route_clock.tcl flow/hold.tcl flow/clock_tree.tcl
SOURCES_route       = flow/route_detail.tcl flow/figures.tcl
SOURCES_eco         = flow/eco.tcl flow/figures.tcl flow/clock_tree.tcl flow/hold.tcl
SOURCES_finish      = flow/finish.tcl
SOURCES_gds         = flow/gds.py
SOURCES_hand        = flow/views.tcl flow/common.tcl flow/settings.mk constraints/*.sdc constraints/*.tcl

$(BUILD_DIR)/cts.odb: $(STAMPS)/cts.sha $(BUILD_DIR)/place.odb
	$(RUN_TIME) $(OR_RUN) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/cts.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/grt.odb: $(STAMPS)/grt.sha $(BUILD_DIR)/cts.odb
	$(RUN_TIME) $(OR_RUN) flow/route.tcl 2>&1 | tee $(LOG_DIR)/grt.log; test $${PIPESTATUS[0]} -eq 0

# The clock branch nets are detail-routed alone first, then everything else
# in a new session, because a second detailed route in one session stops
# with DRT-0218 on the nets that were special in the first.
$(BUILD_DIR)/route_clock.odb: $(STAMPS)/route_clock.sha $(BUILD_DIR)/grt.odb
	$(RUN_TIME) env THREADS=$(ROUTE_THREADS) \
	    $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/route_clock.tcl 2>&1 \
	    | tee $(LOG_DIR)/route_clock.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/route.odb: $(STAMPS)/route.sha $(BUILD_DIR)/route_clock.odb
	$(RUN_TIME) env THREADS=$(ROUTE_THREADS) \
	    $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/route_detail.tcl 2>&1 \
	    | tee $(LOG_DIR)/route.log; test $${PIPESTATUS[0]} -eq 0

# Timing ECO on the routed database in two passes: slew, setup and hold
# repair on extracted parasitics, with the new and resized cells routed again.
# A pass that changes more than ECO_FRESH_ROUTE_CELLS cells routes every
# signal net again from its guides, but the clock branch nets.
export ECO_SETUP_MARGIN_NS   ?= 0.10
export ECO_HOLD_MARGIN_NS    ?= 0.05
export ECO_REROUTE_MARGIN_PCT ?= 40
export ECO_FRESH_ROUTE_CELLS ?= 500

# Early clock leaves are delayed until the skew with the derates, late at
# the latest sink and early at theirs, fits the skew cap less 0.06 ns for the
# wire of the leaf nets routed again. The early ratio is that of the SDC's
# derates. A delayed leaf stays the guard short of the latest.
export ECO_CLOCK_SKEW_NS   ?= 0.54
export ECO_CLOCK_EARLY     ?= 0.95/1.05
export ECO_CLOCK_GUARD_NS  ?= 0.08
export ECO_CLOCK_SLEW_NS   ?= 0.18
ECO_ROUTE_RETRIES          ?= 3

# A pass whose detailed route stops on DRT-1231 (a pin without access point)
# is run again in a new session from the database written before that route,
# at most ECO_ROUTE_RETRIES times. Any other failure ends it at once. Every
# attempt appends to the pass's log, from which eco.tcl reads the pins.
define eco_pass
	mkdir -p $(LOG_DIR)
	: > $(LOG_DIR)/$(2).log
	for attempt in $$(seq 0 $(ECO_ROUTE_RETRIES)); do \
	    start=$$(wc -l < $(LOG_DIR)/$(2).log); \
	    $(RUN_TIME) env ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_ATTEMPT=$$attempt ECO_LOG=$(LOG_DIR)/$(2).log \
	        $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/eco.tcl 2>&1 \
	        | tee -a $(LOG_DIR)/$(2).log; \
	    status=$${PIPESTATUS[0]}; \
	    test $$status -eq 0 && exit 0; \
	    tail -n +$$((start + 1)) $(LOG_DIR)/$(2).log | grep -q '^Error: .*DRT-1231$$' || exit $$status; \
	    echo "$(2): attempt $$attempt stopped on DRT-1231"; \
	done; \
	echo "$(2): DRT-1231 after $(ECO_ROUTE_RETRIES) new attempts"; \
	exit 1
endef

$(BUILD_DIR)/eco_first.odb: $(STAMPS)/eco.sha $(BUILD_DIR)/route.odb
	$(call eco_pass,route,eco_first)

$(BUILD_DIR)/eco.odb: $(STAMPS)/eco.sha $(BUILD_DIR)/eco_first.odb
	$(call eco_pass,eco_first,eco)

# Last fixes on the ECO's routed database: detoured repeater chains on
# setup paths, macro outputs over their load, antennas at macro inputs,
# slew at a driver, and clock branch nets on met1 and met2 away from their
# pins. PATCH_ACCESS_UM is held 1 um inside the clock report's 10 um, and
# PATCH_CLEAR_UM is the reach around such wire within which signal nets are
# routed again.
export PATCH_REPEATER_UM    ?= 200
export PATCH_SLEW_GUARD_PCT ?= 5
export PATCH_ACCESS_UM      ?= 9
export PATCH_CLEAR_UM       ?= 2
SOURCES_patch = flow/eco_patch.tcl flow/figures.tcl flow/clock_tree.tcl

$(BUILD_DIR)/eco_patch.odb: $(STAMPS)/patch.sha $(BUILD_DIR)/eco.odb
	$(RUN_TIME) env THREADS=$(ROUTE_THREADS) \
	    $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/eco_patch.tcl 2>&1 \
	    | tee $(LOG_DIR)/eco_patch.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v &: $(STAMPS)/finish.sha $(BUILD_DIR)/eco_patch.odb
	$(RUN_TIME) $(OR_RUN) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/finish.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/final.gds: $(STAMPS)/gds.sha $(BUILD_DIR)/final.def
	$(RUN_TIME) klayout -b -r flow/gds.py -rd def=$(BUILD_DIR)/final.def -rd out=$@ \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(foreach m,$(SRAM_MACROS),$(BUILD_DIR)/lib/$(m).lef)" \
	    -rd gds="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)" \
	    -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt 2>&1 | tee $(LOG_DIR)/gds.log; test $${PIPESTATUS[0]} -eq 0

# One session for each mode's constraints, each corner's parasitics and each
# timing model, so that each view holds only its own mode and corner.
VIEWS        = $(BUILD_DIR)/views
VIEW_MODES   = func shift
VIEW_CORNERS = slow fast typical
VIEW_MODELS  = $(foreach c,$(VIEW_CORNERS),$(DESIGN)_$(c).lib $(DESIGN)_shift_$(c).lib)
VIEW_FILES   = $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).sdc $(VIEWS)/$(DESIGN)_shift.sdc \
               $(addprefix $(VIEWS)/,$(VIEW_MODELS)) $(foreach c,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(c).spef)

$(VIEW_FILES) &: $(STAMPS)/hand.sha $(BUILD_DIR)/final.odb
	mkdir -p $(VIEWS) $(LOG_DIR)
	$(RUN_TIME) env VIEW_STEP=abstract $(OR_RUN) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_abstract.log; test $${PIPESTATUS[0]} -eq 0
	for mode in $(VIEW_MODES); do \
	    env VIEW_STEP=constraints VIEW_MODE=$$mode $(OR_RUN) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_$$mode.log; \
	    test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	    env VIEW_STEP=parasitics VIEW_CORNER=$$corner $(OR_RUN) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_$${corner}_rc.log; \
	    test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	    for mode in $(VIEW_MODES); do \
	        env VIEW_STEP=timing VIEW_MODE=$$mode VIEW_CORNER=$$corner $(OR_RUN) flow/views.tcl 2>&1 \
	            | tee $(LOG_DIR)/views_$${mode}_$$corner.log; \
	        test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	    done; \
	done

eco:         $(BUILD_DIR)/eco.odb
eco-patch:   $(BUILD_DIR)/eco_patch.odb
cts:         $(BUILD_DIR)/cts.odb
grt:         $(BUILD_DIR)/grt.odb
route-clock: $(BUILD_DIR)/route_clock.odb
route:       $(BUILD_DIR)/route.odb
finish:      $(BUILD_DIR)/final.odb
gds:         $(BUILD_DIR)/final.gds
views:       $(VIEW_FILES)

# The LEF, SDC and Liberty are committed under views/, and the sign-off
# compares them with the ones just built.
HANDOFF = $(DESIGN).lef $(DESIGN).sdc $(DESIGN)_shift.sdc $(VIEW_MODELS)

update-views: $(VIEW_FILES)
	mkdir -p views
	cp $(addprefix $(VIEWS)/,$(HANDOFF)) views/

# Skew and insertion of every domain at each corner, and the layers of the
# clock branch nets, from the routed database
clock-report: $(BUILD_DIR)/eco_patch.odb
	status=0; \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/clock_report.tcl 2>&1 \
	    | tee $(LOG_DIR)/clock_report.log; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(OPENROAD) -no_init -no_splash -exit -python scripts/clock_layers.py $(BUILD_DIR)/eco_patch.odb 2>&1 \
	    | tee $(LOG_DIR)/clock_layers.log; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$status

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

# ------------------------------------------------------------------------------
# Verification
# ------------------------------------------------------------------------------

.PHONY: bench model-test model ci signoff

SIGNOFF_CONFIG = signoff/$(DESIGN).toml

# The signoff command exits 0 on PASS, OPEN and PARTIAL, 1 on FAIL.
# Coverage joined at RTL freeze.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

model-test:
	python3 -m pytest -q model/test_model.py

include model/murphi/model.mk
include scripts/sim_checks.mk
include scripts/scan_checks.mk

# Registers that survive a reset but are loaded, in their own clock domain,
# from a register that this reset clears
.PHONY: reset-crossings
reset-crossings:
	python3 scripts/reset_crossings.py --out $(BUILD_DIR)/checks/reset_crossings

# Pushes of the response FIFO against mixed samples of its flushed pointer
.PHONY: flush-mix
flush-mix:
	python3 scripts/flush_mix.py

# What CI runs on every landing.
ci: model-test bench media-reset reset-crossings flush-mix ci-flow lines-range

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

.PHONY: check-routed ir-figures own-checks

# Floorplan rules, utilization over the L and the chains on the final database
check-routed: $(BUILD_DIR)/final.odb
	$(OPENROAD) -no_init -no_splash -exit -python scripts/check_floorplan.py --scan $(BUILD_DIR)/final.odb

# Static drop of each rail, as the sign-off run measured it, against the
# block's share of the 3% limit (the controller grid keeps the rest)
IR_SHARE_PCT ?= 1
ir-figures:
	python3 scripts/ir_figures.py --limit $(IR_SHARE_PCT) build/signoff/$(DESIGN)/report.json

# The project's own checks, each of which the sign-off command does not make
own-checks:
	status=0; \
	for check in clock-report check-routed reset-x reset-crossings loop-bound resume scan-shift ir-figures; do \
	    $(MAKE) --no-print-directory $$check || { echo "OWN CHECK FAIL: $$check"; status=1; }; \
	done; \
	exit $$status

# From a clean checkout to GDS and views, then the sign-off run and the own
# checks. Both always run, and either one failing fails the target. The
# sign-off run gets every core. Its DRC deck runs on two threads either way
# and sets the run's length: 46 min on signoff-14, against 56 without -j on
# signoff-13.
SIGNOFF_JOBS ?= $(shell nproc)
signoff: $(BUILD_DIR)/final.gds $(VIEW_FILES)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
