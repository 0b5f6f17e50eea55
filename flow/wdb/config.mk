# =============================================================================
# config.mk  Top-level flow settings
# =============================================================================
export DESIGN_NAME     = wdb
export DESIGN_NICKNAME = wdb
export PLATFORM        = asap7
export WORK_HOME       = build/wdb
export WDB_FLOW_DIR    = flow/wdb

# The partition's RTL is read for its ports only: it is a black box here, and
# its abstract and timing model stand in the layout. The reader still resolves
# every module below it, the lane table SRAM's view included.
export VERILOG_FILES = rtl/wdb_pkg.sv \
                       rtl/wdb.sv \
                       rtl/wdb_inslice.sv \
                       rtl/wdb_ingress.sv \
                       rtl/wdb_split.sv \
                       rtl/wdb_mcast.sv \
                       rtl/wdb_cbstore.sv \
                       rtl/wdb_regs.sv \
                       rtl/wdb_cdc.sv \
                       rtl/wdb_pwrseq.sv \
                       rtl/wdb_clamp.sv \
                       rtl/wdb_rstsync.sv \
                       rtl/wdb_sync.sv \
                       rtl/wdb_cg.sv \
                       rtl/wdb_sram_256x128.sv \
                       rtl/wdb_sram_256x64.sv \
                       rtl/wdb_dec.sv \
                       rtl/wdb_lane.sv \
                       rtl/wdb_pack.sv \
                       rtl/wdb_sram_256x32.sv
export SYNTH_BLACKBOXES       = wdb_dec
export SYNTH_CANONICALIZE_TCL = flow/wdb/synth_hooks.tcl

# The flow times the functional mode with scan_en free. WDB_SDC_FILE is read
# again once the clock tree is built, when SDC_FILE is no longer set.
export SDC_FILE     = constraints/wdb/flow.sdc
export WDB_SDC_FILE = constraints/wdb/flow.sdc

# The partition's abstract and timing models come from the project Makefile
# (WDB_DEC_LEF, WDB_DEC_SLOW_LIB, WDB_DEC_FAST_LIB).
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(WDB_DEC_LEF)
export SRAM_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# =============================================================================
# Corners
# =============================================================================
# The SRAMs have one typical view, which both corners read. The partition has
# a view for each corner, which only the layout stages read: synthesis keeps
# the partition a black box of its RTL ports.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(WDB_DEC_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(WDB_DEC_FAST_LIB)

# =============================================================================
# Synthesis
# =============================================================================
# Units keep their boundaries, and smaller modules are flattened into them
# with their instance path in each cell's name, so that placement regions,
# clamp placement and timing exceptions find cells by name. Keeping the
# smallest modules too gives module names with brackets, which the timer's
# netlist reader rejects (stoi).
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

# Flops keep the stock map, as in the partition, so that each stores its RTL
# register's value (sign-off compares registers one to one with the RTL).
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# =============================================================================
# Floorplan
# =============================================================================
# Die and core follow from the partition outline in the floorplan hook.
export PRE_FLOORPLAN_TCL   = flow/wdb/floorplan.tcl
export POST_FLOORPLAN_TCL  = flow/wdb/scan_swap.tcl
export FOOTPRINT_TCL       = flow/wdb/pins.tcl
export MACRO_PLACEMENT_TCL = flow/wdb/macros.tcl
export TAPCELL_TCL         = flow/wdb/taps.tcl
export PDN_TCL             = flow/wdb/pdn.tcl
export POST_PDN_TCL        = flow/wdb/clamps.tcl

# Rows stop this far from every macro (um)
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# =============================================================================
# Routing layers
# =============================================================================
# Signals to M7, which over the partitions carries the ingress bus and the
# supply drops to the partitions' M6 pins. M8 and M9 hold the grid only.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# =============================================================================
# Placement
# =============================================================================
# Timing-driven global placement is off: its trial repairs left the clock
# gates' scan_en pins inside kept modules on a net without a driver
# (u_ingress/scan_en), and the guides and clamp placement carry the data flow.
export PLACE_DENSITY              = 0.55
export GPL_TIMING_DRIVEN          = 0
export GPL_ROUTABILITY_DRIVEN     = 1

# Repair aims 25% under the slew limit and 20% under the capacitance limits,
# as in the partition, since routed wires come out slower than estimated
export SLEW_MARGIN = 25
export CAP_MARGIN  = 20
export POST_GLOBAL_PLACE_TCL        = flow/wdb/place.tcl
export POST_DETAIL_PLACE_TCL        = flow/wdb/detail_place.tcl

# =============================================================================
# Clock tree
# =============================================================================
# Repair happens in the hook, once the constraints can see the tree. The hold
# margin covers the difference between the partitions' timing models and
# flat timing.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/wdb/pre_cts.tcl
export POST_CTS_TCL           = flow/wdb/cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 20
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# =============================================================================
# Final report and GDS
# =============================================================================
# The partition's layout comes from its own flow; the SRAMs have none.
export PRE_FINAL_REPORT_TCL = flow/wdb/final.tcl
export ADDITIONAL_GDS       = $(WDB_DEC_GDS)
