# =============================================================================
# write_sdc.tcl  One mode's constraints resolved on the final database
# =============================================================================
# The mode files source their parts by repository path and reference the
# registers nearest the mean clock arrival. The written file stands alone,
# with those registers named.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUT)
