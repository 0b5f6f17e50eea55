# =============================================================================
# config.mk  Decode partition flow settings
# =============================================================================
export DESIGN_NAME     = wdb_dec
export DESIGN_NICKNAME = wdb_dec
export PLATFORM        = asap7
export WORK_HOME       = build/wdb_dec

export VERILOG_FILES = rtl/wdb_pkg.sv \
                       rtl/wdb_dec.sv \
                       rtl/wdb_lane.sv \
                       rtl/wdb_pack.sv \
                       rtl/wdb_cg.sv \
                       rtl/wdb_sram_256x32.sv \
                       rtl/wdb_sram_256x64.sv

# The flow times the functional clock with scan_en free. DEC_SDC_FILE is read
# again once the clock tree is built, when SDC_FILE is no longer set.
export SDC_FILE     = constraints/wdb_dec/flow.sdc
export DEC_SDC_FILE = constraints/wdb_dec/flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# =============================================================================
# Corners
# =============================================================================
# The SRAMs have one typical view, which both corners read.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# =============================================================================
# Synthesis
# =============================================================================
# LVT comes first, so flops and clock buffers are LVT; ABC picks the others by
# delay. RVT must stay in the list for the clock gate wrapper's cell.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# =============================================================================
# Floorplan
# =============================================================================
# Core 110.16 x 165.24 um (1:1.5) with a 1.08 um margin, sized from the
# synthesized cell area for 52% utilization at the end of the flow
export DIE_AREA  = 0 0 112.32 167.40
export CORE_AREA = 1.08 1.08 111.24 166.32

export POST_FLOORPLAN_TCL  = flow/wdb_dec/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/wdb_dec/macros.tcl
export TAPCELL_TCL         = flow/wdb_dec/taps.tcl
export PDN_TCL             = flow/wdb_dec/pdn.tcl
export POST_PDN_TCL        = flow/wdb_dec/pins.tcl

# Rows stop this far from every macro (um)
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

# M6 bands kept for the top's buses, as core-relative y ranges (um)
export DEC_M6_BANDS = 18.36 36.72 73.44 91.80 128.52 146.88

# =============================================================================
# Routing layers
# =============================================================================
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# =============================================================================
# Placement
# =============================================================================
export PLACE_DENSITY         = 0.60

# Repair at placement, after the tree and at global route works on estimated
# wires. Routed and extracted, the first run's nets came out up to 22% slower
# in transition than the 0.32 ns limit that repair had met (208 pins over, the
# worst an 85-load select net of lane 1), so repair aims 25% below the slew
# limit and 20% below the capacitance limits.
export SLEW_MARGIN = 25
export CAP_MARGIN  = 20
export POST_GLOBAL_PLACE_TCL = flow/wdb_dec/place.tcl
export POST_DETAIL_PLACE_TCL = flow/wdb_dec/detail_place.tcl

# =============================================================================
# Clock tree
# =============================================================================
# The stock repair runs before the constraints can see the tree, so repair
# happens in the hook instead. The hold margin covers the few picoseconds
# that flat timing of the top finds worse than the block alone.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/wdb_dec/pre_cts.tcl
export POST_CTS_TCL           = flow/wdb_dec/cts.tcl
export HOLD_SLACK_MARGIN      = 10

# Setup repair aims 20 ps above zero, and hold repair never takes a path
# below that margin, so no hold buffer lands on a setup-critical path.
export SETUP_SLACK_MARGIN     = 20

# A tree of one buffer size, large enough for the M5 wire between clusters
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# =============================================================================
# Routing
# =============================================================================
# Detailed routing stops after 20 passes, with what is left listed in its
# report, rather than after the stock 64.
export DETAILED_ROUTE_END_ITERATION = 20
