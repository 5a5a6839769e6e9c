# Timing model of a routed rebec_prs at one corner

set_thread_count $::env(HANDOFF_THREADS)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# The constraints come before the parasitics, since a load set after
# read_spef is timed wrongly until the SPEF is read again.
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_CELL) $::env(HANDOFF_LIB)
