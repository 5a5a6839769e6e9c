# Constraints of one mode, written out with every value resolved

set_thread_count $::env(HANDOFF_THREADS)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The constraints take their mode from SIGNOFF_MODE. With the tree built,
# each port budget counts from the register nearest the mean clock arrival,
# which the written file then names as its reference pin.
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC_FILES) {
  read_sdc $sdc
}
write_sdc $::env(HANDOFF_SDC)
