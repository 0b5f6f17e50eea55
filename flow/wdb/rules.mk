# =============================================================================
# rules.mk  Top-level flow targets
# =============================================================================
WDB_CONFIG  := flow/wdb/config.mk
WDB_BUILD   := build/wdb
WDB_STAMPS  := $(WDB_BUILD)/stamps
WDB_RESULTS := $(WDB_BUILD)/results/asap7/wdb/base
WDB_LOGS    := $(WDB_BUILD)/logs/asap7/wdb/base
WDB_REPORTS := $(WDB_BUILD)/reports/asap7/wdb/base
WDB_BUMPS   := signoff/wdb_bumps.toml

# =============================================================================
# Partition views
# =============================================================================
# The top is laid out against the partition's final views (WDB_VIEWS=final),
# or against estimated views from the partition's clock-tree database
# (WDB_VIEWS=early), which let the top start before the partition is routed.
# The early abstract reserves the same layers and pins as the final one, so a
# top built on it stays valid with the final views, against which sign-off
# times it. The abstract drawn from the partition's floorplan serves the
# early sign-off check of the top's netlist.
WDB_VIEWS     ?= final
DEC_PLAN_LEF  := $(WDB_BUILD)/partition/wdb_dec.lef
DEC_EARLY     := $(DEC_BUILD)/views_cts
ifeq ($(WDB_VIEWS),early)
DEC_VIEW_DIR  := $(DEC_EARLY)
DEC_VIEWS_ON  := $(DEC_EARLY)/views.done
else
DEC_VIEW_DIR  := $(DEC_FINAL)
DEC_VIEWS_ON  := $(DEC_STAMPS)/abstract.done
endif
# Expanded when a stage runs, once the views it depends on are built. The top's
# synthesis may run before them and reads only the ports.
WDB_DEC_LEF    = $(or $(wildcard $(DEC_VIEW_DIR)/wdb_dec.lef),$(DEC_PLAN_LEF))
WDB_DEC_SLOW   = $(wildcard $(DEC_VIEW_DIR)/wdb_dec_slow.lib)
WDB_DEC_FAST   = $(wildcard $(DEC_VIEW_DIR)/wdb_dec_fast.lib)
WDB_DEC_GDS    = $(wildcard $(DEC_FINAL)/6_final.gds)

$(DEC_EARLY)/views.done: $(DEC_STAMPS)/cts.done flow/wdb_dec/views.tcl
	for view in lef slow typical fast; do \
	  $(DEC_ORFS) run RUN_SCRIPT=flow/wdb_dec/views.tcl RUN_LOG_NAME_STEM=views_cts_$$view \
	    DEC_VIEW=$$view DEC_VIEW_SOURCE=4_cts DEC_VIEW_DIR=$(DEC_EARLY) $$([ $$view = lef ] || echo CORNERS=$$view) \
	    $(DEC_TYPICAL_LIBS); \
	done
	touch $@

$(DEC_PLAN_LEF): $(DEC_RESULTS)/2_floorplan.odb flow/wdb/partition_lef.tcl
	mkdir -p $(dir $@)
	WDB_PARTITION_ODB=$< WDB_PARTITION_LEF=$@ \
	  openroad -exit -no_splash -no_init flow/wdb/partition_lef.tcl

# =============================================================================
# Flow
# =============================================================================
# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line, as for the partition
WDB_ORFS   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(WDB_CONFIG) NUM_CORES=$(NUM_CORES) \
             DONT_USE_CELLS='$(DEC_DONT_USE)' \
             WDB_DEC_LEF=$(WDB_DEC_LEF) WDB_DEC_SLOW_LIB='$(WDB_DEC_SLOW)' \
             WDB_DEC_FAST_LIB='$(WDB_DEC_FAST)' WDB_DEC_GDS='$(WDB_DEC_GDS)'

# Stage inputs. Each stage also depends on the stamp of the stage before it.
WDB_FLOW_SDC     := $(addprefix constraints/wdb/,flow.sdc func.sdc ocv.sdc interfaces.sdc \
                      crossings.sdc register_crossing.sdc)
WDB_IN_synth     := --sources-in $(WDB_CONFIG) $(WDB_FLOW_SDC) flow/wdb/synth_hooks.tcl \
                    --text "$(DEC_TOOLS)" --text "$(DEC_DONT_USE)"
WDB_IN_floorplan  = $(WDB_STAMPS)/synth.hash $(WDB_DEC_LEF) $(WDB_DEC_SLOW) $(WDB_DEC_FAST) \
                    flow/common/scan.tcl flow/common/pin_tracks.tcl flow/wdb/plan.tcl \
                    flow/wdb/floorplan.tcl flow/wdb/scan_swap.tcl flow/wdb/pins.tcl \
                    flow/wdb/macros.tcl flow/wdb/taps.tcl flow/wdb/pdn.tcl flow/wdb/clamps.tcl
WDB_IN_place     := $(WDB_STAMPS)/floorplan.hash flow/wdb/place.tcl flow/wdb/scan_stitch.tcl \
                    flow/wdb/detail_place.tcl flow/wdb/supplies.tcl
WDB_IN_cts       := $(WDB_STAMPS)/place.hash flow/common/clock.tcl flow/wdb/pre_cts.tcl \
                    flow/wdb/partition_clock.tcl flow/wdb/cts.tcl
# Global routing opens M7 over the partitions and closes the inner channels
# below M6 (global_route.tcl). Resistance-aware routing of the critical tenth
# of the nets took the tree database of wdb_route_7 from -302.1 to -13.3 ps at
# global route with no overflow, but in wdb_route_8 the repair after it
# stopped in its incremental reroute (GRT-0183, heap underflow in 3D maze
# routing on a net that repair had just buffered), so it stays off.
WDB_ROUTE_ARGS := PRE_GLOBAL_ROUTE_TCL=flow/wdb/global_route.tcl \
                  POST_GLOBAL_ROUTE_TCL=flow/wdb/post_global_route.tcl
WDB_IN_route     := $(WDB_STAMPS)/cts.hash flow/wdb/plan.tcl flow/wdb/global_route.tcl \
                    flow/wdb/post_global_route.tcl --text "$(WDB_ROUTE_ARGS)"
WDB_IN_final      = $(WDB_STAMPS)/route.hash flow/wdb/final.tcl flow/common/supply_patches.tcl $(WDB_DEC_GDS)
WDB_IN_eco_route  = $(WDB_STAMPS)/final.hash flow/common/eco.tcl flow/wdb/leaf_parent.tcl \
                    scripts/clock_tree.tcl constraints/wdb --text "$(WDB_ECO_ARGS)"
WDB_IN_eco        = $(WDB_STAMPS)/eco_route.hash flow/common/eco.tcl flow/wdb/clock_balance.tcl \
                    scripts/clock_tree.tcl constraints/wdb --text "$(WDB_ECO_ARGS) $(WDB_BALANCE_ARGS)"

$(WDB_STAMPS)/%.hash: FORCE
	@$(PYTHON) flow/common/stamp.py $@ $(WDB_IN_$*)

$(WDB_STAMPS)/floorplan.hash: $(DEC_VIEWS_ON)
$(WDB_STAMPS)/final.hash:     $(DEC_STAMPS)/gds.done
$(WDB_STAMPS)/floorplan.hash: $(WDB_STAMPS)/synth.hash
$(WDB_STAMPS)/place.hash:     $(WDB_STAMPS)/floorplan.hash
$(WDB_STAMPS)/cts.hash:       $(WDB_STAMPS)/place.hash
$(WDB_STAMPS)/route.hash:     $(WDB_STAMPS)/cts.hash
$(WDB_STAMPS)/final.hash:     $(WDB_STAMPS)/route.hash
$(WDB_STAMPS)/eco_route.hash: $(WDB_STAMPS)/final.hash
$(WDB_STAMPS)/eco.hash:       $(WDB_STAMPS)/eco_route.hash

# Synthesis reads the partition's abstract: the final one where it is built,
# else the one drawn from the partition's floorplan.
$(WDB_STAMPS)/synth.done: $(WDB_STAMPS)/synth.hash | $(DEC_PLAN_LEF)
	$(WDB_ORFS) clean_synth
	$(WDB_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# The flow's database of the netlist holds the partition's abstract as it was
# when the netlist was read. It is read again here, so that the layout is
# built on the abstract that the floorplan's inputs name (a top built on an
# older abstract differs from it in the implant-layer obstructions).
$(WDB_STAMPS)/floorplan.done: $(WDB_STAMPS)/floorplan.hash $(WDB_STAMPS)/synth.done
	$(WDB_ORFS) do-1_synth
	$(WDB_ORFS) do-floorplan
	touch $@

$(WDB_STAMPS)/place.done: $(WDB_STAMPS)/place.hash $(WDB_STAMPS)/floorplan.done
	$(WDB_ORFS) do-place
	touch $@

$(WDB_STAMPS)/cts.done: $(WDB_STAMPS)/cts.hash $(WDB_STAMPS)/place.done
	$(WDB_ORFS) do-cts
	touch $@

$(WDB_STAMPS)/route.done: $(WDB_STAMPS)/route.hash $(WDB_STAMPS)/cts.done
	$(WDB_ORFS) do-route $(WDB_ROUTE_ARGS)
	touch $@

$(WDB_STAMPS)/final.done: $(WDB_STAMPS)/final.hash $(WDB_STAMPS)/route.done
	$(WDB_ORFS) do-finish
	touch $@

# Closing ECO on the routed top, as for the partition; its variant is the
# top's sign-off database (WDB_FINAL). The route phase comes first: late
# clock leaves move to a nearer branch (flow/wdb/leaf_parent.tcl; in
# wdb_route_16 six leaves clocked the multicast's column 0 port registers
# 57 to 59 ps after the port registers' mean at SS, with every cell on their
# path at SL), the drivers of pins over their slew limit get faster flavors
# and nets still over WDB_SPACE_SLEW_PS take a wider spacing rule; these
# nets and those that the route stage's marker report names are routed
# again, and the result is extracted for the phases after it. Late branches
# of the tree are then made faster (flow/wdb/clock_balance.tcl), within a
# window around the sinks' mean (WDB_BALANCE_ARGS: 20 ps after it, 25 ps
# before it, the window of 545 and 500 ps about wdb_route_15's mean of
# 523.8 ps). The local-skew phase follows, as
# in the partition: on the database of wdb_route_13 it took the local skew
# from 91.8 to 77.9 ps and the latest sink from 613.7 to about 599 ps with
# 31 clock cells, and stalled with the master codebook SRAM's leaf already
# at SL (a trial, runs/wdb_clock_1.rst). The port phase then brings the
# port registers of clk within
# WDB_PORT_SKEW_PS of their mean, one corner a session, in the functional
# mode at SS, TT and FF and in mode off at SS, as sign-off measures it:
# wdb_signoff_3 read 54.3 ps at SS (52.8 in mode off) and 50.5 at TT
# against 50. The timing phase then starts from that database, makes the
# drivers of pins over their slew limit faster first (ECO_SLEW), and fixes
# setup and hold by flavor.
WDB_FINAL    := $(WDB_BUILD)/results/asap7/wdb/eco
WDB_PORT_SKEW_PS := 40
# A moved leaf can leave a path short of hold; the hook puts a delay cell
# ahead of each pin under 10 ps at SS (in a trial on wdb_route_16's final
# database, one HB2xp67 took u_cbstore/holding[5]/SI from -22.7 ps to over
# 10). Detailed routing of wdb_eco_2 kept 126 markers on 67 nets from its
# 23rd pass to its last, so a second round routes again every net that a
# marker names.

# The spacing rule takes nets over the sign-off slew limit (0.32 ns at SS).
# At 305 ps it took 8 nets in wdb_route_16, and detailed routing of them
# stalled at 521 markers in a trial; wdb_route_15's two converged.
WDB_SPACE_SLEW_PS := 320
WDB_ECO_ARGS := $(call eco_args,wdb,$(WDB_RESULTS)) ECO_PORT_CLOCK=clk \
                ECO_PORT_SKEW_PS=$(WDB_PORT_SKEW_PS) ECO_SLEW=1 ECO_SPACE_SLEW_PS=$(WDB_SPACE_SLEW_PS) \
                ECO_MARKERS=$(WDB_REPORTS)/5_route_drc.rpt \
                ECO_ROUTE_HOOK=flow/wdb/leaf_parent.tcl ECO_LEAF_REACH_UM=30 \
                ECO_HOLD_CELL=HB2xp67_ASAP7_75t_R ECO_HOLD_MARGIN_PS=10 ECO_ROUTE_ROUNDS=2
# The phases after the route phase read its extraction
WDB_ECO_ROUTED := $(subst ECO_SPEF=$(WDB_RESULTS)/6_final.spef,ECO_SPEF=$(WDB_FINAL)/6_0_eco_route.spef,$(WDB_ECO_ARGS))
WDB_BALANCE_ARGS := BALANCE_LATE_PS=20 BALANCE_EARLY_PS=25
WDB_ECO_ORFS  = $(WDB_ORFS) FLOW_VARIANT=eco
WDB_TYPICAL_LIBS = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(TC_NLDM_DFF_LIB_FILE) $$(ADDITIONAL_LIBS) \
                   $(wildcard $(DEC_VIEW_DIR)/wdb_dec_typical.lib)'
WDB_PORT_SESSIONS := func:slow func:typical func:fast off:slow

# The route phase takes over an hour, so it is a stage of its own, and its
# database (6_0_eco_route.odb) is where the phases after it start again.
$(WDB_STAMPS)/eco_route.done: $(WDB_STAMPS)/eco_route.hash $(WDB_STAMPS)/final.done
	rm -rf $(WDB_FINAL)
	mkdir -p $(WDB_FINAL)
	cp $(WDB_RESULTS)/6_final.odb $(WDB_FINAL)/6_0_eco_in.odb
	cp $(WDB_RESULTS)/6_final.sdc $(WDB_FINAL)/6_0_eco_in.sdc
	$(WDB_ECO_ORFS) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
	  ECO_PHASE=route CORNERS=slow $(WDB_ECO_ARGS)
	cp $(WDB_FINAL)/6_0_eco_in.odb $(WDB_FINAL)/6_0_eco_route.odb
	touch $@

$(WDB_STAMPS)/eco.done: $(WDB_STAMPS)/eco.hash $(WDB_STAMPS)/eco_route.done
	cp $(WDB_FINAL)/6_0_eco_route.odb $(WDB_FINAL)/6_0_eco_in.odb
	$(WDB_ECO_ORFS) run RUN_SCRIPT=flow/wdb/clock_balance.tcl RUN_LOG_NAME_STEM=6_0_eco_balance \
	  CORNERS=slow $(WDB_ECO_ROUTED) $(WDB_BALANCE_ARGS)
	$(WDB_ECO_ORFS) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_clock \
	  ECO_PHASE=clock CORNERS=slow $(WDB_ECO_ROUTED)
	for session in $(WDB_PORT_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  $(WDB_ECO_ORFS) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_port_$${mode}_$$corner \
	    ECO_PHASE=port ECO_INPUT=6_0_eco_clock ECO_OUTPUT=6_0_eco_clock CORNERS=$$corner \
	    $(WDB_TYPICAL_LIBS) $(WDB_ECO_ROUTED) ECO_FUNC_SDC=constraints/wdb/$$mode.sdc || exit 1; \
	done
	$(WDB_ECO_ORFS) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_timing \
	  ECO_PHASE=timing $(WDB_ECO_ROUTED)
	$(WDB_ECO_ORFS) do-6_report
	touch $@

# GDS streamed from the final DEF, with the partition's and the SRAMs' layouts
$(WDB_STAMPS)/gds.done: $(WDB_STAMPS)/eco.done
	$(WDB_ECO_ORFS) do-gds
	touch $@

.PHONY: wdb-synth wdb-floorplan wdb-place wdb-cts wdb-route wdb-final wdb-eco wdb-gds wdb-eco-route
wdb-synth wdb-floorplan wdb-place wdb-cts wdb-route wdb-final wdb-eco wdb-gds: wdb-%: $(WDB_STAMPS)/%.done
wdb-eco-route: $(WDB_STAMPS)/eco_route.done

# =============================================================================
# Bump sources for sign-off
# =============================================================================
.PHONY: wdb-bumps
wdb-bumps: $(WDB_STAMPS)/floorplan.done
	WDB_FLOW_DIR=flow/wdb WDB_GRID_ODB=$(WDB_RESULTS)/2_floorplan.odb WDB_BUMPS_OUT=$(WDB_BUMPS) \
	  openroad -exit -no_splash -no_init flow/wdb/bumps.tcl

# =============================================================================
# Reports of the placed top
# =============================================================================
.PHONY: wdb-report
wdb-report: $(WDB_STAMPS)/place.done
	$(WDB_ORFS) run RUN_SCRIPT=flow/wdb/report.tcl RUN_LOG_NAME_STEM=report_place
