# ----------------------------------------------------------------------------
# config.mk    ORFS design settings for tnr
# ----------------------------------------------------------------------------

TNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TNR_FLOW := $(TNR_ROOT)/flow/lib

export DESIGN_NAME     = tnr
export DESIGN_NICKNAME = tnr
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

TNR_RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TNR_ROOT)/design.json"))["files"]))')
export VERILOG_FILES      = $(if $(TNR_SCRATCH_RTL),$(TNR_SCRATCH_RTL),$(addprefix $(TNR_ROOT)/,$(TNR_RTL_FILES)))
export SYNTH_HDL_FRONTEND = slang

# Every array in the RTL is made of flops (the SRAMs are macros), and
# arrays written on several gated clocks can't be mapped as memories
export SYNTH_SLANG_ARGS   = --no-implicit-memories
export SDC_FILE           = $(TNR_ROOT)/constraints/tnr_func.sdc
export TNR_SDC_FILE       = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first Vt named gives the flops and the clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

TNR_SRAMS = fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeram7_128x64
TNR_SRAM_LIBS = $(foreach sram,$(TNR_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LEFS = $(foreach sram,$(TNR_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(TNR_SRAM_LIBS)

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TNR_SRAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TNR_SRAM_LIBS)

# DONT_USE_CELLS is set on make's command line (Makefile), because the
# platform assigns it after this file is read

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE         =
export SYNTH_HIERARCHICAL     = 0

# Every register keeps its RTL name and encoding, for the sign-off rtl check
export SYNTH_ARGS             = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(TNR_FLOW)/synth_names.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is fixed at RTL freeze: the square die that 52% starting
# utilization gave then. A later synthesis must not move it, so
# flow/lib/size.tcl only reports the utilization on it.
export DIE_AREA          = 0 0 299.16 299.16
export CORE_AREA         = 2.16 2.16 297.00 297.00
export TNR_UTILIZATION   = 52
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.08
export TNR_ROW_MIN_WIDTH = 6.0

export FOOTPRINT_TCL       = $(TNR_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(TNR_FLOW)/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(TNR_FLOW)/macros.tcl
export TAPCELL_TCL         = $(TNR_FLOW)/tapcell.tcl
export PDN_TCL             = $(TNR_FLOW)/pdn.tcl
export LAYER_PARASITICS_FILE = $(TNR_FLOW)/setup.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY        = 0.62
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TNR_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TNR_FLOW)/place_post.tcl
export TNR_SCAN_CHAINS      = 32
export TNR_SCAN_MAX_LENGTH  = 500

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

# Hold is repaired to 12 ps beyond the SDC's 8 ps uncertainty, which covers
# the gap between global-route parasitics and extraction. At 5 ps the
# extracted layout missed by up to 13 ps at the scan inputs and 7 ps at the
# SRAM inputs. At 20 ps nearly every scan input of the 17,600 core flops
# fell inside the margin.
export HOLD_SLACK_MARGIN      = 12

# Run 13 read +5.5 ps of setup slack after global route and -17.3 ps once
# extracted, on the same fine-lane paths. The repairs keep 25 ps, which
# covers that 22.8 ps gap.
export SETUP_SLACK_MARGIN     = 25

# Extracted, run 13 had 59 pins between 200 and 234 ps of slew that the
# flow's parasitics showed under the 200 ps limit, so repair_design aims
# 20% under the limits
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 10
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL            = $(TNR_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(TNR_FLOW)/cts_post.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(TNR_FLOW)/route_pre.tcl
export PRE_FINAL_REPORT_TCL  = $(TNR_FLOW)/setup.tcl
export SKIP_REPORT_METRICS   = 1
