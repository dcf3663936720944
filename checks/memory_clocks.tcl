set out $::env(REPORT_DIR)
file mkdir $out
set report [open $out/memory_clocks.txt w]
fconfigure $report -buffering line

# DESIGN
# In a flow stage the design is loaded already, with ideal clocks before the tree. Given
# a DEF, the routed design is read with its extracted parasitics and the clocks propagated.
if {[info exists ::env(DEF)]} {
  source $::env(PROJECT_DIR)/checks/timing_design.tcl
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set corner_args {}
if {[info exists ::env(PATH_CORNER)]} { set corner_args [list -corner $::env(PATH_CORNER)] }
set block [ord::get_db_block]
set ideal [info exists ::env(IDEAL_CLOCKS)]

proc name {object} {
  string map {\\ {}} [get_full_name $object]
}

proc ps {value} {
  format %.1f [expr {$value * $::to_ps}]
}

# Slack and capture clock latency of the worst setup path, with its ends.
proc worst_path {args} {
  set paths [find_timing_paths -path_delay max {*}$::corner_args -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} { return [list - - - -] }
  set path [lindex $paths 0]
  list [format %.1f [sta::time_sta_ui [$path slack]]] [format %.1f [sta::time_sta_ui [$path target_clk_delay]]] \
    [name [get_property $path startpoint]] [name [get_property $path endpoint]]
}

proc late {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

if {$ideal} { puts $report "ideal clocks: the memory clock pins and gates take the offset table's latencies" }

# NOMINAL ARRIVALS
# The mean late arrival at the flops of each clock, memories and clock gates left out.
set nominal {}
foreach clock {mclk fclk} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match fake* $master] || [string match ICG* $master]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  dict set nominal $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {!$ideal} { puts $report "nominal $clock: [ps [dict get $nominal $clock]] ps over [llength $arrivals] flops" }
}

# MEMORY CLOCK PINS
# Each pin of the offset table with its gate, the gate's delay, and its offset from the
# nominal arrival of its clock. Before the tree (IDEAL_CLOCKS) the arrivals are not
# judged, since the paths take the offsets as ideal latency.
set pins [open $out/memory_pins.tsv w]
puts $pins [join {group instance pin gate clock intent_ps arrival_ps offset_ps error_ps gate_clock_ps gate_delay_ps} \t]
set stream [open $::env(OFFSET_TABLE)]
set count 0
set failures 0
set arrival_of {}
set gate_of {}
set group_of {}
foreach line [lrange [split [read $stream] \n] 1 end] {
  if {$line eq ""} continue
  lassign [split $line ,] group pattern pin offset
  set pattern [string map [list "\[" "\\\[" "\]" "\\\]"] $pattern]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set gate ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} { set gate [$other getInst] }
    }
    set pin_name "[$inst getName]/$pin"
    dict set group_of [string map {\\ {}} $pin_name] $group
    if {$gate ne ""} { dict set gate_of [string map {\\ {}} $pin_name] [$gate getName] }
    incr count
    if {$ideal} continue
    set clocks [get_property [get_pins $pin_name] clocks]
    if {[llength $clocks] != 1} {
      puts $report "FAIL  $pin_name has [llength $clocks] clocks"
      incr failures
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    set arrival [late $pin_name]
    set actual [expr {$arrival - [dict get $nominal $clock]}]
    set error [expr {$actual * $::to_ps - $offset}]
    set gate_clock -
    set gate_delay -
    set gate_name -
    if {$gate ne ""} {
      set gate_name [name [get_cells [$gate getName]]]
      set gate_arrival [late "[$gate getName]/CLK"]
      set gate_clock [ps $gate_arrival]
      set gate_delay [ps [expr {$arrival - $gate_arrival}]]
    }
    dict set arrival_of [string map {\\ {}} $pin_name] $arrival
    puts $pins [join [list $group [string map {\\ {}} [$inst getName]] $pin $gate_name $clock $offset [ps $arrival] \
      [ps $actual] [format %.1f $error] $gate_clock $gate_delay] \t]
    if {$arrival * $::to_ps > 350.0} {
      puts $report "FAIL  insertion at $pin_name is [ps $arrival] ps, over 350 ps"
      incr failures
    }
    if {abs($error) > 25.0} {
      puts $report "FAIL  $pin_name is [format %.1f $error] ps off its intent of $offset ps"
      incr failures
    }
  }
}
close $stream
close $pins
set expected 18
if {[info exists ::env(MEMORY_CLOCK_PINS)]} { set expected $::env(MEMORY_CLOCK_PINS) }
if {$count != $expected} {
  puts $report "FAIL  $count memory clock pins match the offset table, not $expected"
  incr failures
}

# READ-TO-WRITE CLOCK SKEW
# A two-port memory whose read and write clocks share an offset group (each table, and a
# two-port waiter memory) relies on both arriving together, since its same-edge bypass or
# the walk's repeated read is decided on one edge.
if {!$ideal} {
  puts $report "memory clock pins: $count, insertion [format %.1f [expr {[tcl::mathfunc::max {*}[dict values $arrival_of]] * $::to_ps}]] ps at most"
  set memories [lmap bank {0 1 2 3} { string cat "g_bank\[$bank\].u_bank_pipeline.u_table.u_macro" }]
  dict for {pin group} $group_of {
    lassign [split $pin /] memory clock_pin
    if {$clock_pin ne "rclk" || $memory in $memories || ![dict exists $group_of $memory/wclk]} continue
    if {[dict get $group_of $memory/wclk] eq $group} { lappend memories $memory }
  }
  set skews [open $out/table_skew.tsv w]
  puts $skews [join {memory rclk_ps wclk_ps skew_ps} \t]
  foreach memory [lsort -dictionary $memories] {
    if {![dict exists $arrival_of $memory/rclk] || ![dict exists $arrival_of $memory/wclk]} {
      puts $report "FAIL  no arrivals at the clock pins of $memory"
      incr failures
      continue
    }
    set read [dict get $arrival_of $memory/rclk]
    set write [dict get $arrival_of $memory/wclk]
    set skew [expr {($write - $read) * $::to_ps}]
    puts $skews [join [list $memory [ps $read] [ps $write] [format %.1f $skew]] \t]
    if {abs($skew) > 10.0} {
      puts $report "FAIL  $memory read-to-write clock skew [format %.1f $skew] ps, over 10 ps"
      incr failures
    }
  }
  close $skews
}

# ENABLE PATHS
# The worst setup path into the enables of each group's gates, at the gates' clock pins.
set enables [open $out/enable_paths.tsv w]
puts $enables [join {group slack_ps capture_latency_ps startpoint endpoint} \t]
set group_gates {}
dict for {pin gate} $gate_of {
  dict lappend group_gates [dict get $group_of $pin] $gate
}
dict for {group gates} $group_gates {
  set ends [lmap gate $gates { get_pins "$gate/ENA" }]
  puts $enables [join [concat $group [worst_path -to $ends]] \t]
}
close $enables

# LOOPS
# The bank loop from a table to its own ports and to its arm's waiter memory, and the
# walk loop from each waiter memory to itself.
set loops [open $out/loops.tsv w]
puts $loops [join {loop from to slack_ps capture_latency_ps startpoint endpoint} \t]
foreach bank {0 1 2 3} {
  set table [get_cells "g_bank\[$bank\].u_bank_pipeline.u_table.u_macro"]
  set waiter [get_cells "g_pair\[[expr {$bank / 2}]\].u_waiter_store.u_memory.u_macro"]
  puts $loops [join [concat bank [name $table] [name $table] [worst_path -from $table -to $table]] \t]
  puts $loops [join [concat bank [name $table] [name $waiter] [worst_path -from $table -to $waiter]] \t]
}
foreach pair {0 1} {
  set waiter [get_cells "g_pair\[$pair\].u_waiter_store.u_memory.u_macro"]
  puts $loops [join [concat walk [name $waiter] [name $waiter] [worst_path -from $waiter -to $waiter]] \t]
}
# The element from the waiter read data into the reorder write register, after the walk loop.
foreach pair {0 1} {
  set waiter [get_cells "g_pair\[$pair\].u_waiter_store.u_memory.u_macro"]
  set write_register [get_cells "g_pair\[$pair\].u_chain_walker.rob_write_data*"]
  puts $loops [join [concat element [name $waiter] "g_pair\[$pair\].u_chain_walker.rob_write_data" \
    [worst_path -from $waiter -to $write_register]] \t]
}
close $loops

puts $report [expr {$failures ? "FAIL  $failures misses" : "PASS"}]
close $report
