# GRADE CONSTRAINTS
# synth.tcl reads the part's constraints by name. The grade's file is read in their
# place, so that synth.tcl and the part's synthesis digest stay as they are.
rename read_sdc read_part_sdc
proc read_sdc {args} {
  read_part_sdc {*}[lrange $args 0 end-1] $::env(GRADE_SDC)
}

source tools/synth.tcl
