foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(PATCHED_DEF)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
