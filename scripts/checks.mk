# =============================================================================
# checks.mk  Own checks of the targets that sign-off does not measure
# =============================================================================
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

CHECKS_OUT      ?= build/checks
CHECKS_THREADS  ?= 3
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# =============================================================================
# Inputs
# =============================================================================
# The final databases by default. An empty SPEF makes the clock check
# estimate parasitics from placement, for a database before routing.
CHECKS_DEC_FINAL ?= build/wdb_dec/results/asap7/wdb_dec/eco
CHECKS_WDB_FINAL ?= build/wdb/results/asap7/wdb/eco

CHECKS_DEC_DB   ?= $(CHECKS_DEC_FINAL)/6_final.odb
CHECKS_DEC_SPEF ?= $(CHECKS_DEC_FINAL)/6_final.spef
CHECKS_WDB_DB   ?= $(CHECKS_WDB_FINAL)/6_final.odb
CHECKS_WDB_SPEF ?= $(CHECKS_WDB_FINAL)/6_final.spef
CHECKS_DEC_VIEW ?= $(wildcard $(CHECKS_DEC_FINAL)/wdb_dec_slow.lib)

# Liberty files of one level ($(1)) and corner ($(2): SLOW or FAST), as its
# flow configuration lists them, without the partition's timing model
checks_libs = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=flow/$(1)/config.mk WDB_DEC_SLOW_LIB= WDB_DEC_FAST_LIB= \
                print-$(2)_LIB_FILES | sed 's/^[A-Z_]*: //')

CHECKS_ENV = CHECK_THREADS=$(CHECKS_THREADS) CHECK_PLATFORM_DIR=$(CHECKS_PLATFORM) \
             CHECK_FLOW_DIR=flow/wdb

# =============================================================================
# Own checks by level
# =============================================================================
.PHONY: own-checks-dec own-checks-wdb own-checks-selftest
own-checks-dec:
	mkdir -p $(CHECKS_OUT)
	set -o pipefail; $(CHECKS_ENV) CHECK_DB=$(CHECKS_DEC_DB) CHECK_NAMES="utilization slvt clocks" \
	  CHECK_LIBS="$(call checks_libs,wdb_dec,SLOW)" CHECK_SDC=constraints/wdb_dec/func.sdc \
	  CHECK_SPEF="$(CHECKS_DEC_SPEF)" \
	  openroad -exit -no_splash -threads $(CHECKS_THREADS) scripts/own_checks.tcl 2>&1 | tee $(CHECKS_OUT)/wdb_dec.log

own-checks-wdb:
	mkdir -p $(CHECKS_OUT)
	set -o pipefail; $(CHECKS_ENV) CHECK_DB=$(CHECKS_WDB_DB) CHECK_NAMES="slvt channels north clocks" \
	  CHECK_LIBS="$(call checks_libs,wdb,SLOW) $(CHECKS_DEC_VIEW)" CHECK_SDC=constraints/wdb/func.sdc \
	  CHECK_SPEF="$(CHECKS_WDB_SPEF)" \
	  openroad -exit -no_splash -threads $(CHECKS_THREADS) scripts/own_checks.tcl 2>&1 | tee $(CHECKS_OUT)/wdb.log

# Each check on a bad input: limits it cannot meet, or a database copy with
# cells swapped to SLVT or a partition moved
own-checks-selftest:
	$(CHECKS_ENV) SELFTEST_OUT=$(CHECKS_OUT)/selftest \
	  CHECK_DEC_DB=$(CHECKS_DEC_DB) CHECK_WDB_DB=$(CHECKS_WDB_DB) \
	  CHECK_DEC_LIBS="$(call checks_libs,wdb_dec,SLOW)" CHECK_DEC_SDC=constraints/wdb_dec/func.sdc \
	  CHECK_DEC_SPEF="$(CHECKS_DEC_SPEF)" \
	  bash scripts/checks_selftest.sh own

# =============================================================================
# Flat timing
# =============================================================================
# One sta session for each mode and corner, then one table of them all.
# FLAT_TOP_REPORT may name the top's sign-off report.json, whose slack the
# table shows beside the flat figures.
FLAT_MODES       ?= func off shift
FLAT_CORNERS     ?= slow fast
FLAT_TOP_NETLIST ?= $(CHECKS_WDB_FINAL)/6_final.v
FLAT_DEC_NETLIST ?= $(CHECKS_DEC_FINAL)/6_final.v
FLAT_TOP_SPEF    ?= $(CHECKS_WDB_SPEF)
FLAT_DEC_SPEF    ?= $(CHECKS_DEC_SPEF)
FLAT_TOP_REPORT  ?=
FLAT_CLOCK_TREE  ?= 1
FLAT_OUT         := $(CHECKS_OUT)/flat
FLAT_RESULTS     := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner).txt))

flat_libs = $(sort $(call checks_libs,wdb,$(1)) $(call checks_libs,wdb_dec,$(1)))
flat_env  = FLAT_LIBS="$(call flat_libs,$(1))" FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
            FLAT_DEC_NETLIST=$(FLAT_DEC_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
            FLAT_DEC_SPEF=$(FLAT_DEC_SPEF) FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE)
FLAT_LIBS_slow := SLOW
FLAT_LIBS_fast := FAST

$(FLAT_OUT)/%.txt: $(FLAT_TOP_NETLIST) $(FLAT_DEC_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_DEC_SPEF) \
                   scripts/flat_timing.tcl scripts/clock_tree.tcl $(wildcard constraints/wdb/*.sdc)
	mkdir -p $(FLAT_OUT)
	rm -f $@
	$(call flat_env,$(FLAT_LIBS_$(word 2,$(subst _, ,$*)))) \
	  FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_SDC=constraints/wdb/$(word 1,$(subst _, ,$*)).sdc FLAT_OUT=$@ \
	  sta -no_splash -exit scripts/flat_timing.tcl >$(FLAT_OUT)/$*.log 2>&1 \
	  || { tail -n 5 $(FLAT_OUT)/$*.log; exit 1; }

.PHONY: flat-timing flat-timing-selftest flat-views
flat-timing: $(FLAT_RESULTS)
	set -o pipefail; $(PYTHON) scripts/flat_summary.py $(FLAT_RESULTS) \
	  $(if $(FLAT_TOP_REPORT),--top-report $(FLAT_TOP_REPORT)) | tee $(FLAT_OUT)/summary.txt

# A missing and a misread SPEF, and a result with a hold miss
flat-timing-selftest:
	$(call flat_env,SLOW) FLAT_CORNER=slow FLAT_SDC=constraints/wdb/func.sdc \
	  SELFTEST_OUT=$(CHECKS_OUT)/selftest bash scripts/checks_selftest.sh flat

# Netlists and SPEF estimated from placement, for flat timing before routing:
#   make flat-views flat-timing FLAT_TOP_NETLIST=build/checks/views/wdb.v ...
VIEWS_DEC_DB ?= $(CHECKS_DEC_FINAL)/4_cts.odb
VIEWS_WDB_DB ?= $(CHECKS_WDB_FINAL)/4_cts.odb
flat-views:
	mkdir -p $(CHECKS_OUT)/views
	VIEWS_LIBS="$(call checks_libs,wdb_dec,SLOW)" VIEWS_DB=$(VIEWS_DEC_DB) PLATFORM_DIR=$(CHECKS_PLATFORM) \
	  VIEWS_NETLIST=$(CHECKS_OUT)/views/wdb_dec.v VIEWS_SPEF=$(CHECKS_OUT)/views/wdb_dec.spef \
	  openroad -exit -no_splash scripts/write_views.tcl
	VIEWS_LIBS="$(call checks_libs,wdb,SLOW)" VIEWS_DB=$(VIEWS_WDB_DB) PLATFORM_DIR=$(CHECKS_PLATFORM) \
	  VIEWS_NETLIST=$(CHECKS_OUT)/views/wdb.v VIEWS_SPEF=$(CHECKS_OUT)/views/wdb.spef \
	  openroad -exit -no_splash scripts/write_views.tcl
