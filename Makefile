# =============================================================================
# Makefile  Implementation flow of the WDB
# =============================================================================
SHELL       := bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
NUM_CORES ?= 8

.PHONY: FORCE

# =============================================================================
# Decode partition wdb_dec
# =============================================================================
DEC_CONFIG  := flow/wdb_dec/config.mk
DEC_BUILD   := build/wdb_dec
DEC_STAMPS  := $(DEC_BUILD)/stamps
DEC_RESULTS := $(DEC_BUILD)/results/asap7/wdb_dec/base
DEC_LOGS    := $(DEC_BUILD)/logs/asap7/wdb_dec/base

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin. Scan flops stay usable, so that repair can
# size up the SDFHx1 that drive the lanes' pointer loops. Synthesis never maps
# to them, since their next state is a mux.
DEC_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
DEC_ORFS     := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(DEC_CONFIG) NUM_CORES=$(NUM_CORES) \
                DONT_USE_CELLS='$(DEC_DONT_USE)'
DEC_TOOLS    := $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)

# Stage inputs. Each stage also depends on the stamp of the stage before it.
DEC_IN_synth     := --sources-in $(DEC_CONFIG) constraints/wdb_dec \
                    --text "$(DEC_TOOLS)" --text "$(DEC_DONT_USE)"
DEC_IN_floorplan := $(DEC_STAMPS)/synth.hash flow/common/scan.tcl flow/common/pin_tracks.tcl \
                    flow/wdb_dec/floorplan.tcl flow/wdb_dec/macros.tcl \
                    flow/wdb_dec/taps.tcl flow/wdb_dec/pdn.tcl flow/wdb_dec/pins.tcl
DEC_IN_place     := $(DEC_STAMPS)/floorplan.hash flow/wdb_dec/place.tcl \
                    flow/wdb_dec/detail_place.tcl
DEC_IN_cts       := $(DEC_STAMPS)/place.hash flow/common/clock.tcl flow/wdb_dec/pre_cts.tcl flow/wdb_dec/cts.tcl
DEC_IN_route     := $(DEC_STAMPS)/cts.hash
DEC_IN_final     := $(DEC_STAMPS)/route.hash flow/wdb_dec/final.tcl flow/common/supply_patches.tcl
DEC_IN_eco        = $(DEC_STAMPS)/final.hash flow/common/eco.tcl scripts/clock_tree.tcl constraints/wdb_dec \
                    --text "$(DEC_ECO_ARGS)"
DEC_IN_abstract  := $(DEC_STAMPS)/eco.hash flow/wdb_dec/views.tcl constraints/wdb_dec

# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a new date alone.
$(DEC_STAMPS)/%.hash: FORCE
	@$(PYTHON) flow/common/stamp.py $@ $(DEC_IN_$*)

$(DEC_STAMPS)/floorplan.hash: $(DEC_STAMPS)/synth.hash
$(DEC_STAMPS)/place.hash:     $(DEC_STAMPS)/floorplan.hash
$(DEC_STAMPS)/cts.hash:       $(DEC_STAMPS)/place.hash
$(DEC_STAMPS)/route.hash:     $(DEC_STAMPS)/cts.hash
$(DEC_STAMPS)/final.hash:     $(DEC_STAMPS)/route.hash
$(DEC_STAMPS)/eco.hash:       $(DEC_STAMPS)/final.hash
$(DEC_STAMPS)/abstract.hash:  $(DEC_STAMPS)/eco.hash

$(DEC_STAMPS)/synth.done: $(DEC_STAMPS)/synth.hash
	$(DEC_ORFS) clean_synth
	$(DEC_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(DEC_STAMPS)/floorplan.done: $(DEC_STAMPS)/floorplan.hash $(DEC_STAMPS)/synth.done
	$(DEC_ORFS) do-floorplan
	touch $@

$(DEC_STAMPS)/place.done: $(DEC_STAMPS)/place.hash $(DEC_STAMPS)/floorplan.done
	$(DEC_ORFS) do-place
	cp $(DEC_RESULTS)/3_place.odb $(DEC_BUILD)/place.odb
	touch $@

$(DEC_STAMPS)/cts.done: $(DEC_STAMPS)/cts.hash $(DEC_STAMPS)/place.done
	$(DEC_ORFS) do-cts
	touch $@

$(DEC_STAMPS)/route.done: $(DEC_STAMPS)/route.hash $(DEC_STAMPS)/cts.done
	$(DEC_ORFS) do-route
	touch $@

# The final report's hook (final.tcl) removes the supply patches that the
# floorplan's pin-track clearing leaves without a via. It is named here, not
# in the configuration, whose content every stage's stamp includes.
DEC_FINAL_HOOK := PRE_FINAL_REPORT_TCL=flow/wdb_dec/final.tcl

$(DEC_STAMPS)/final.done: $(DEC_STAMPS)/final.hash $(DEC_STAMPS)/route.done
	$(DEC_ORFS) $(DEC_FINAL_HOOK) do-finish
	touch $@

# Closing ECO on the routed database (flow/common/eco.tcl), in a flow
# variant of its own: threshold-voltage swaps only, so that no cell moves and
# no wire changes. A clock phase at the slow corner alone brings the local
# skew under its target; a timing phase at both corners fixes setup under
# the margin and hold misses. The flow's final report then writes the final
# database, netlist and SPEF of the variant, which is the partition's
# sign-off database (DEC_FINAL): its views, its GDS, sign-off and the top
# take it. Where nothing misses, the ECO swaps nothing and the variant equals
# the flow's final database. eco_args gives a level's ($(1)) settings.
eco_args = ECO_SPEF=$(2)/6_final.spef ECO_FUNC_SDC=constraints/$(1)/func.sdc ECO_SINK_SKIP=wdb_dec \
           ECO_SKEW_PS=44 ECO_SETUP_MARGIN_PS=5
DEC_FINAL     := $(DEC_BUILD)/results/asap7/wdb_dec/eco
DEC_ECO_ARGS  := $(call eco_args,wdb_dec,$(DEC_RESULTS))
DEC_ECO_ORFS   = $(DEC_ORFS) FLOW_VARIANT=eco

$(DEC_STAMPS)/eco.done: $(DEC_STAMPS)/eco.hash $(DEC_STAMPS)/final.done
	rm -rf $(DEC_FINAL)
	mkdir -p $(DEC_FINAL)
	cp $(DEC_RESULTS)/6_final.odb $(DEC_FINAL)/6_0_eco_in.odb
	cp $(DEC_RESULTS)/6_final.sdc $(DEC_FINAL)/6_0_eco_in.sdc
	$(DEC_ECO_ORFS) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_clock \
	  ECO_PHASE=clock CORNERS=slow $(DEC_ECO_ARGS)
	$(DEC_ECO_ORFS) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_timing \
	  ECO_PHASE=timing $(DEC_ECO_ARGS)
	$(DEC_ECO_ORFS) $(DEC_FINAL_HOOK) do-6_report
	touch $@

# The flow's finish step writes no GDS: stream it from the final DEF with the
# platform's layer map (SRAM layouts merged in).
$(DEC_STAMPS)/gds.done: $(DEC_STAMPS)/eco.done
	$(DEC_ECO_ORFS) do-gds
	touch $@

# The abstract and each corner's timing model are written in sessions of
# their own (views.tcl). The flow's corners are slow and fast; sign-off also
# times the top at the typical corner, whose libraries are named here.
DEC_TYPICAL_LIBS := TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(TC_NLDM_DFF_LIB_FILE) $$(ADDITIONAL_LIBS)'

$(DEC_STAMPS)/abstract.done: $(DEC_STAMPS)/abstract.hash $(DEC_STAMPS)/eco.done
	for view in lef slow typical fast; do \
	  $(DEC_ECO_ORFS) run RUN_SCRIPT=flow/wdb_dec/views.tcl RUN_LOG_NAME_STEM=7_views_$$view \
	    DEC_VIEW=$$view $$([ $$view = lef ] || echo CORNERS=$$view) $(DEC_TYPICAL_LIBS); \
	done
	touch $@

.PHONY: dec-synth dec-floorplan dec-place dec-cts dec-route dec-final dec-eco dec-gds dec-abstract
dec-synth dec-floorplan dec-place dec-cts dec-route dec-final dec-eco dec-gds dec-abstract: dec-%: $(DEC_STAMPS)/%.done

# Timing, area and congestion summary of a stage's database
.PHONY: dec-report
DEC_REPORT_STAGE ?= 3_place
dec-report:
	$(DEC_ORFS) run RUN_SCRIPT=flow/wdb_dec/report.tcl RUN_LOG_NAME_STEM=report_$(DEC_REPORT_STAGE) \
	  DEC_REPORT_STAGE=$(DEC_REPORT_STAGE) DEC_REPORT_ROUTE=1

# Placed partition: constraints of the sign-off modes and the flow, legality
# and supplies
.PHONY: ci-place
ci-place: dec-place
	for mode in func shift flow; do \
	  $(DEC_ORFS) run RUN_SCRIPT=flow/wdb_dec/check.tcl RUN_LOG_NAME_STEM=check_$$mode DEC_CHECK_MODE=$$mode; \
	done

# Placed partition against its floorplan and scan targets
.PHONY: check-plan
check-plan: dec-place
	openroad -exit -no_splash -python scripts/check_plan.py $(DEC_BUILD)/place.odb $(DEC_CONFIG)
	CHECK_PIN_DB=$(DEC_BUILD)/place.odb openroad -exit -no_splash scripts/check_pin_tracks.tcl

# The floorplan checks on a copy with two lane tables abutted, and on one
# with a supply via on a lane table's pin track, must fail
.PHONY: check-plan-selftest
check-plan-selftest: dec-place
	SELFTEST_OUT=build/checks/selftest CHECK_DEC_PLACED=$(DEC_BUILD)/place.odb \
	  CHECK_DEC_CONFIG=$(DEC_CONFIG) bash scripts/checks_selftest.sh plan

# Early sign-off check of the placed partition
.PHONY: dec-early
dec-early: dec-place
	signoff run signoff/wdb_dec.toml --early $(DEC_BUILD)/place.odb --out build/signoff/wdb_dec.early

-include flow/wdb/rules.mk
-include handoff/rules.mk
-include tests/scan/rules.mk
-include tests/xsim/rules.mk
-include scripts/checks.mk

# =============================================================================
# Landing checks
# =============================================================================
.PHONY: ci
ci:
	bash scripts/ci.sh

# =============================================================================
# Sign-off of both levels
# =============================================================================
# Builds every level to GDS, then runs
# the sign-off command at each level and the project's own checks, the
# four-state runs and the clamp proof on the final netlists. Every step runs;
# the target fails if any of them failed.
SIGNOFF_STEPS := signoff-dec signoff-wdb own-checks-dec own-checks-wdb flat-timing \
                 scan-sim-dec scan-sim-wdb xsim-reset xsim-power clamp-proof

.PHONY: signoff signoff-build signoff-dec signoff-wdb
signoff-build: dec-abstract wdb-gds

signoff-dec:
	signoff run signoff/wdb_dec.toml -j $(NUM_CORES) --record

signoff-wdb:
	signoff run signoff/wdb.toml -j $(NUM_CORES) --record

signoff: signoff-build
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step XSIM_NETLIST=$(WDB_FINAL)/6_final.v \
	    XSIM_DEC_NETLIST=$(DEC_FINAL)/6_final.v || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# =============================================================================
# Layout pictures
# =============================================================================
# The flow's final routing image of each level, reduced for the run records
.PHONY: layout-pictures
layout-pictures:
	mkdir -p build/pictures
	convert $(DEC_BUILD)/reports/asap7/wdb_dec/eco/final_routing.webp.png \
	  -resize 300x -strip -colors 64 build/pictures/wdb_dec_routing.png
	convert $(WDB_BUILD)/reports/asap7/wdb/eco/final_routing.webp.png \
	  -resize 400x -strip -colors 64 build/pictures/wdb_routing.png
