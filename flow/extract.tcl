read_db $::env(ODB)

# PARASITICS
# The platform has one set of extraction rules, so the slow and the fast corner
# read the same parasitics.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach spef $::env(SPEFS) {
  write_spef $spef
}
