# ------------------------------------------------------------------------------
# settings.mk    flow settings of the pvce level, by stage
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Design and tools
# ------------------------------------------------------------------------------

export DESIGN        ?= pvce
export BUILD_DIR     ?= build/pvce
export THREADS       ?= 4
export PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/sky130hd
export KIT_LIB_DIR   ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SRAM_DIR      ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export TECH_LEF      ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF      ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export SRAM_MACROS   ?= sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# RTL from design.json when present
RTL_FILES ?= $(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || echo rtl/*.sv))
export RTL_FILES

# ------------------------------------------------------------------------------
# Corners and constraints
# ------------------------------------------------------------------------------

export SLOW_LIB      ?= $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB      ?= $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export TYPICAL_LIB   ?= $(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
export FLOW_SDC      ?= constraints/func.sdc
export SHIFT_SDC     ?= constraints/shift.sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_LIB        ?= $(SLOW_LIB)
export ABC_PERIOD_PS    ?= 12000
export ABC_DRIVER       ?= sky130_fd_sc_hd__buf_2
export ABC_LOAD_PF      ?= 0.010
export TIE_CELL         ?= sky130_fd_sc_hd__conb_1
export DONT_USE_CELLS   ?= sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
                           sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__*_16 \
                           sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* \
                           sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* \
                           sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfbbp_* \
                           sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfrtn_* \
                           sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* \
                           sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_* \
                           sky130_fd_sc_hd__sdlclkp_*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# die 2,946 x 2,104 um less a southeast notch of 1,031 x 842 um, derived
# from the routed area of run route-1 at 45% utilization
export DIE_WIDTH     ?= 2946
export DIE_HEIGHT    ?= 2104
export NOTCH_WIDTH   ?= 1031
export NOTCH_HEIGHT  ?= 842
export CORE_MARGIN   ?= 10
export MACRO_HALO    ?= 10
export CHANNEL_UM    ?= 80
export TAP_CELL      ?= sky130_fd_sc_hd__tapvpwrvgnd_1
export ENDCAP_CELL   ?= sky130_fd_sc_hd__decap_3
export TAP_DISTANCE  ?= 14
export PIN_H_LAYER   ?= met3
export PIN_V_LAYER   ?= met2

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY     ?= 0.55
export SLEW_MARGIN_PCT   ?= 20
export MAX_WIRE_UM       ?= 600
export CAP_MARGIN_PCT    ?= 20
export MIN_SIGNAL_LAYER  ?= met1
export MAX_SIGNAL_LAYER  ?= met4
export SRAM_PIN_SLEW_NS  ?= 0.5
