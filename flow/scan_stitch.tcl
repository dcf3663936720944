set block [ord::get_db_block]
set chain_count [llength [get_ports scan_in*]]

source $::env(PROJECT_DIR)/flow/clock_port.tcl

# The flop that a first synchronizer stage feeds, through one inverter at most.
proc next_stage {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach load [[lindex $nets $i] getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[string match INV* [[$inst getMaster] getName]] && [llength $nets] == 1} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# FLOPS BY DOMAIN
# A first synchronizer stage travels with its second stage, so that no chain ends on
# it and its output feeds the next stage alone.
set units {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match *.stage1* [$inst getName]]} {
    set second [next_stage $inst]
    if {$second ne ""} {
      dict set first_stages [$second getName] $inst
      continue
    }
  }
  set domain [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend units $domain [list $x $y $inst]
}

# CHAINS PER DOMAIN
# Each domain gets one chain, and the rest go one at a time to the domain whose
# chains would be longest.
set chains_of {}
dict for {domain members} $units { dict set chains_of $domain 1 }
for {set k [dict size $chains_of]} {$k < $chain_count} {incr k} {
  set longest ""
  dict for {domain count} $chains_of {
    set length [expr {double([llength [dict get $units $domain]]) / $count}]
    if {$longest eq "" || $length > $best} { set longest $domain; set best $length }
  }
  dict incr chains_of $longest
}

# ORDER BY LOCATION
# A domain is cut into vertical slices of equal flop count, one per chain, and each
# slice is walked in a snake of 10 um bands from south to north.
set band [ord::microns_to_dbu 10.0]
set chains {}
dict for {domain count} $chains_of {
  set members [lsort -integer -index 0 [dict get $units $domain]]
  set size [expr {int(ceil(double([llength $members]) / $count))}]
  for {set c 0} {$c < $count} {incr c} {
    set keyed {}
    foreach unit [lrange $members [expr {$c * $size}] [expr {($c + 1) * $size - 1}]] {
      lassign $unit x y
      set row [expr {$y / $band}]
      lappend keyed [list [expr {$row * 1000000000 + ($row % 2 ? -$x : $x)}] {*}$unit]
    }
    set flops {}
    foreach unit [lsort -integer -index 0 $keyed] {
      set flop [lindex $unit 3]
      if {[dict exists $first_stages [$flop getName]]} {
        lappend flops [dict get $first_stages [$flop getName]]
      }
      lappend flops $flop
    }
    lassign [[lindex $flops 0] getLocation] start_x
    lappend chains [list $start_x $domain $flops]
  }
}

# STITCH
# Chains go to the scan ports in order along the south edge, west to east.
set chains [lsort -integer -index 0 $chains]
set ports [lsort -dictionary [lmap port [get_ports scan_in*] { get_name $port }]]
set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $listing "chain\tdomain\tlength\tfirst\tlast"
set index 0
foreach chain $chains {
  lassign $chain x domain flops
  set previous [[$block findBTerm [lindex $ports $index]] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The scan output is tied low in the netlist, behind its port buffer. The chain's
  # last flop takes the tie's place.
  set sink [$block findBTerm [string map {scan_in scan_out} [lindex $ports $index]]]
  set net [$sink getNet]
  while {true} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {[string match TIE* [[$driver getMaster] getName]]} break
    set sink [$driver findITerm A]
    set net [$sink getNet]
  }
  $sink disconnect
  $sink connect $previous
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  set last [lindex $flops end]
  puts $listing "$index\t$domain\t[llength $flops]\t[[lindex $flops 0] getName]\t[$last getName]"
  incr index
}
close $listing

# PORT BUFFERS
# The port buffers were placed before the chains existed, and ports under case
# analysis get none from the flow, so scan_en would drive every scan flop itself.
foreach port [concat $ports scan_en scan_mode] {
  set net [[$block findBTerm $port] getNet]
  set stem [string map {[ _ ] {}} $port]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
    -buffer_name ${stem}_buffer -net_name ${stem}_buffered
}

utl::info FLW 720 "[llength $chains] scan chains stitched, listed in scan_chains.tsv"
