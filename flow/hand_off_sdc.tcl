# BOTH CORNERS
# The reference register is picked with both corners loaded, so that it lies near the
# mean arrival at each of them.
foreach lef $::env(LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach liberty $::env(LIBERTY_SLOW) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(LIBERTY_FAST) {
  read_liberty -corner fast $liberty
}
read_def $::env(DEF)
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# REFERENCE REGISTERS
# The constraints count the port budgets from the register nearest the mean clock
# arrival, which a helper of the sign-off tool finds. The hand-off copy names that
# register instead, so it reads without the helper.
set source_file [open $::env(SDC)]
set text [read $source_file]
close $source_file

set notes {}
foreach clock [lsort -unique [regexp -all -inline {\[at_mean_arrival \S+\]} $text]] {
  set name [string range [lindex $clock 1] 0 end-1]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "at_mean_arrival $name gave '$words', not a reference register"
  }
  set pin [get_full_name [lindex $words 3]]
  set slow [format %.1f [mean_clock_arrival $name slow]]
  set fast [format %.1f [mean_clock_arrival $name fast]]
  lappend notes "# $name: mean arrival $slow ps at SS and $fast ps at FF, nearest at $pin"
  set text [string map [list $clock "\[list -clock $name -reference_pin \[get_pins {$pin}\]\]"] $text]
}

set text [regsub -all -line {^source /opt/signoff/sdc\.tcl\n} $text ""]
foreach pattern {{(^|[;\[])\s*source\s} {\m(at_mean_arrival|mean_clock_arrival)\M}} {
  if {[regexp -line "^(.*$pattern.*)$" $text -> line]} {
    error "the hand-off constraints still need the helper: $line"
  }
}

set out [open $::env(SDC_OUT) w]
puts $out "# Written by flow/hand_off_sdc.tcl from [file tail $::env(SDC)] on [file tail $::env(DEF)]\
  with [file tail $::env(SPEF_SLOW)] and [file tail $::env(SPEF_FAST)]."
puts $out "# Port budgets count from the register nearest the mean clock arrival at both corners:"
puts $out [join $notes "\n"]
puts $out ""
puts -nonewline $out $text
puts $out ""
puts $out "# CLOCK TREE"
puts $out "# The tree is built, and the budgets above count from its arrivals."
puts $out {set_propagated_clock [all_clocks]}
close $out
