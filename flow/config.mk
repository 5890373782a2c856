# ------------------------------------------------------------------
# config.mk  ORFS settings of the noctule_wcp block
# ------------------------------------------------------------------

export NOCTULE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export NOCTULE_FLOW  = $(NOCTULE_ROOT)/flow

# base (requirement 13's outline) or compact (the derivative)
export NOCTULE_OUTLINE ?= base

# ==================================================================
# Design
# ==================================================================

export DESIGN_NAME     = noctule_wcp
export DESIGN_NICKNAME = noctule_wcp
export PLATFORM        = asap7

export VERILOG_FILES   = $(sort $(wildcard $(NOCTULE_ROOT)/rtl/*.sv))
export SDC_FILE        = $(NOCTULE_ROOT)/constraints/noctule_wcp.sdc

# The flow drops SDC_FILE after synthesis, and the clock tree step
# reads the constraints again under this name.
export NOCTULE_SDC     = $(SDC_FILE)

# ==================================================================
# Kit, corners and SRAM views
# ==================================================================

# The first flavour gives the flops, clock buffers, taps and fill.
export ASAP7_USE_VT    = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# The SRAM views are typical-only, so both corners read the same file.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the hand-off view (CORNERS=typical).
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ==================================================================
# Synthesis
# ==================================================================

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this
# period, so adders are left to ABC. With its speed script the adders of
# the multipliers stayed ripple chains of majority cells, about 200 ps
# over the period after placement. The script that ABC_AREA selects maps
# for delay with a standard-cell mapper.
export ADDER_MAP_FILE  =
export ABC_AREA        = 1
export ABC_CLOCK_PERIOD_IN_PS = 941

# Multipliers are Booth encoded.
export SYNTH_ARGS      = -noabc -booth

# Register arrays become flip-flops word by word before the memory passes,
# so that every flip-flop keeps the name of its RTL register.
export SYNTH_CANONICALIZE_TCL = $(NOCTULE_FLOW)/synth_canonical.tcl

# ==================================================================
# Floorplan
# ==================================================================

export CORE_ASPECT_RATIO = 0.1667
export CORE_MARGIN       = 1.0

# Band edges along the strip (control, predictor, memories, solver) in um
# of a reference strip whose length comes last, scaled to the core. The
# base keeps the plan's first bands. The derivative's are sized from the
# logic that each band holds at its mean row density (specification
# section 8.6), and its channel between the memory groups must be at
# least release 1.0's.
ifeq ($(NOCTULE_OUTLINE),compact)
export CORE_UTILIZATION     = 65.6
export NOCTULE_BANDS        = 8 77 309 394.0
export NOCTULE_CHANNEL_MIN  = 14.7
else
export CORE_UTILIZATION     = 52
export NOCTULE_BANDS        = 45 130 300 394.0
endif

export POST_FLOORPLAN_TCL  = $(NOCTULE_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(NOCTULE_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 1

# Every macro is fixed by floorplan.tcl, and the stock macro placer only
# checks that each fits with this halo. Its default of 10 um each way
# does not fit the 46.8 um weight store in the derivative's 65.61 um core.
ifeq ($(NOCTULE_OUTLINE),compact)
export MACRO_PLACE_HALO    = 2 1
endif
export PDN_TCL             = $(NOCTULE_FLOW)/pdn.tcl

# ==================================================================
# Placement
# ==================================================================

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(NOCTULE_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(NOCTULE_FLOW)/pins.tcl
export POST_DETAIL_PLACE_TCL         = $(NOCTULE_FLOW)/place_repair.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5

# Above the mean row density of the outline's cells after the flow (45%
# in the base, 63% in the derivative). In the derivative the cells take 66%
# of the free rows at placement, and a target of 0.70 spread every unit
# evenly over the strip: long wires at global route, and 1,143 hold
# buffers pushed cells up to 33 um (run K1, setup -241.7 ps). At 0.80 each
# unit packed (setup +19.5 ps after placement), but three hold buffers
# found no free site within 27 um at global route (run K2, DPL-0036).
# 0.75 leaves a quarter of each unit's rows free.
ifeq ($(NOCTULE_OUTLINE),compact)
export PLACE_DENSITY       = 0.75
else
export PLACE_DENSITY       = 0.60
endif
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT     = 100

# ==================================================================
# Clock tree
# ==================================================================

export PRE_CTS_TCL            = $(NOCTULE_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(NOCTULE_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# The compact outline repairs hold at global route only, and swaps Vt
# there after the hold buffers are legalized (post_cts.tcl, grt_repair.tcl).
ifeq ($(NOCTULE_OUTLINE),compact)
export NOCTULE_CTS_HOLD       = 0
export NOCTULE_GRT_RECOVER    = 1
endif

# ==================================================================
# Routing
# ==================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(NOCTULE_FLOW)/grt_repair.tcl

# ==================================================================
# Reports
# ==================================================================

# The stock metrics report times every path group from every port, which
# took over ten minutes a stage at this size. The project's own reports
# replace it.
export SKIP_REPORT_METRICS = 1

# ==================================================================
# Finish
# ==================================================================

# Cells return to RVT by slack on the filled database (make vt_recover),
# and the final stage applies the list ahead of its netlist and GDS.
export PRE_FINAL_REPORT_TCL = $(NOCTULE_FLOW)/vt_apply.tcl
