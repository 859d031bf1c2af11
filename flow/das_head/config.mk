# Head partition das_head, ORFS settings

export PLATFORM        = asap7
export DESIGN_NAME     = das_head
export DESIGN_NICKNAME = das_head

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_ROOT

# Sources
# The SDC finds derate.tcl beside itself, and through DERATE_TCL when ORFS reads its copy under
# build/.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE      = $(PROJECT_ROOT)/flow/sdc/das_head.sdc
export DERATE_TCL    = $(PROJECT_ROOT)/scripts/derate.tcl

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# Corners
# Synthesis maps at the slow corner (the platform's default is the fast one). Later stages load
# both corners, so hold repair sees the fast one. The macros have a typical view only, and it
# stands in both lists.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT first gives the flops and clock buffers. ABC sees no leakage, so it takes SLVT wherever it
# is as small as LVT (37% of cells in a first run, against the specification's 32%). Synthesis
# maps to LVT and RVT only, and SLVT is left to timing repair.
export ASAP7_USE_VT        = LVT RVT SLVT
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL

# Synthesis
# The stock adder map puts the lanes' adders on FAx1 and HAxp5, slow cells at the slow corner, so
# it is off, as is ABC inside Yosys's own synth. The final ABC run maps all the logic at the
# clock period.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = $(PROJECT_ROOT)/flow/synth/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_KEEP_MODULES      = das_lane das_reorder das_pending_table das_mshr_file \
                                 das_corner_weight das_input_queue das_admission
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

# An ICG is about the size of one flop and adds a tree sink, so groups under 8 flops keep their
# enable mux.
export CLOCK_GATE_MIN_FLOPS = 8

# Floorplan
# MACRO_HALO is the keep-out around every macro, in um. Rows are cut inside it, so the router
# reaches the macros' M4 pins without cells in the way.
export CORE_UTILIZATION = 53
export MACRO_HALO       = 2
export IO_PLACER_H      = M4
export IO_PLACER_V      = M5
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)

# Placement
# The target density sits a little above the 53% starting utilization, so connected logic
# clusters without crowding the routing.
export PLACE_DENSITY     = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Routing
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# Clock tree
# The SRAMs' clock pins are hung on the register tree after CTS. The tree is built of BUFx12
# and timed with M5 wire values, the lower of its trunk layers. The hold margin covers the 4 to
# 6 ps by which hold inside a partition reads worse in flat timing of the block.
export CTS_SRAM_MASTERS  = fakeram_256x64 fakeram7_64x28
export CTS_BUF_LIST      = BUFx12_ASAP7_75t_L
export CLOCK_WIRE_LAYER  = M5
export HOLD_SLACK_MARGIN = 10

# Global route
# Capacity reductions by layer, over the platform's 25% on every layer
export ROUTING_LAYER_ADJUSTMENTS = M2 0.45 M3 0.35
