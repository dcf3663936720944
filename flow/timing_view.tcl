foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ODB)

# Settings of the timer that the make rule gives, so that the model reads delays as
# sign-off does.
if {[info exists ::env(TIMING_SETUP)]} {
  source $::env(TIMING_SETUP)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
write_timing_model -library_name $::env(LIBRARY_NAME) $::env(LIBERTY_OUT)
