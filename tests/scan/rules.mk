# =============================================================================
# rules.mk  Scan shift simulation of both levels
# =============================================================================
# Each level is simulated on its final database, after the closing ECO. The
# chain reports are written at stitching, before placement, and the check
# holds every link of them against the database's own connectivity.
SCAN_DEC_ODB     = $(DEC_FINAL)/6_final.odb
SCAN_DEC_CHAINS  = build/wdb_dec/reports/asap7/wdb_dec/base/scan_chains.txt
SCAN_WDB_ODB     = $(WDB_FINAL)/6_final.odb
SCAN_WDB_CHAINS  = build/wdb/reports/asap7/wdb/base/scan_chains_clk.txt \
                   build/wdb/reports/asap7/wdb/base/scan_chains_cfg_clk.txt
SCAN_WORK       ?= build/scan
SCAN_THREADS    ?= 4
SCAN_SIM        := $(or $(PYTHON),python3) tests/scan/scan_sim.py --threads $(SCAN_THREADS)
SCAN_DEC_ARGS    = --level wdb_dec --odb $(SCAN_DEC_ODB) --chains $(SCAN_DEC_CHAINS) \
                   --work $(SCAN_WORK)/wdb_dec

# The top's netlist holds the partitions as black boxes, which the
# partition's own netlist fills
SCAN_WDB_ARGS    = --level wdb --odb $(SCAN_WDB_ODB) --chains $(SCAN_WDB_CHAINS) \
                   --dec-odb $(SCAN_DEC_ODB) --dec-chains $(SCAN_DEC_CHAINS) \
                   --work $(SCAN_WORK)/wdb

# Databases
# The targets never build a flow stage. A missing database stops them here,
# so that no earlier database of the level is simulated in its place.
$(sort $(SCAN_DEC_ODB) $(SCAN_WDB_ODB)):
	@echo "scan: no database $@, which the flow writes (make dec-eco, make wdb-eco)" >&2
	@exit 1

.PHONY: scan-sim-dec scan-sim-wdb
scan-sim-dec: $(SCAN_DEC_ODB)
	$(SCAN_SIM) $(SCAN_DEC_ARGS)

scan-sim-wdb: $(SCAN_WDB_ODB) $(SCAN_DEC_ODB)
	$(SCAN_SIM) $(SCAN_WDB_ARGS)

# Each level with one chain link moved in a copy of its netlist, then with
# two flops swapped in the chain order, and the top with test_mode low. The
# check must fail on each, and only on the chain that was changed.
.PHONY: scan-sim-selftest scan-sim-selftest-dec scan-sim-selftest-wdb
scan-sim-selftest: scan-sim-selftest-dec scan-sim-selftest-wdb

scan-sim-selftest-dec: $(SCAN_DEC_ODB)
	$(SCAN_SIM) $(SCAN_DEC_ARGS) --selftest

scan-sim-selftest-wdb: $(SCAN_WDB_ODB) $(SCAN_DEC_ODB)
	$(SCAN_SIM) $(SCAN_WDB_ARGS) --selftest
