set block [ord::get_db_block]
set die [$block getDieArea]
lassign $::notch notch_x notch_y

# Spreads ports evenly over one stretch of an edge, alternating between two layers,
# each pin on a track of its own layer. Pins on the notch edges lie inside the die
# and end exactly at the notch, so their shapes are given outright.
proc spread_pins {ports layers edge from to} {
  set block [ord::get_db_block]
  set count [llength $ports]
  set step [expr {double($to - $from) / $count}]
  set depth 0.384
  set side [expr {[lindex $edge 0] in {west notch_west} ? "y" : "x"}]
  set i 0
  foreach port $ports {
    set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$i % [llength $layers]}]]]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$side eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    set target [expr {round($from + ($i + 0.5) * $step)}]
    set track [lindex $tracks [expr {min([llength $tracks] - 1, max(0, [lsearch -sorted -integer -bisect $tracks $target]))}]]
    set along [ord::dbu_to_microns $track]
    set width [ord::dbu_to_microns [$layer getWidth]]
    lassign $edge name line
    set line [ord::dbu_to_microns $line]
    switch $name {
      west  { set location [list [expr {$line + $depth / 2}] $along]; set size [list $depth $width] }
      south { set location [list $along [expr {$line + $depth / 2}]]; set size [list $width $depth] }
      notch_west  { set location [list [expr {$line - $depth / 2}] $along]; set size [list $depth $width] }
      notch_south { set location [list $along [expr {$line - $depth / 2}]]; set size [list $width $depth] }
    }
    place_pin -pin_name $port -layer [$layer getName] -location $location -pin_size $size
    incr i
  }
}

proc ports_named {patterns} {
  set found {}
  foreach pattern $patterns {
    lappend found {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return $found
}

set west [list west [$die xMin]]
set south [list south [$die yMin]]
set notch_west [list notch_west $notch_x]
set notch_south [list notch_south $notch_y]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]

# Stretches from the specification, section Floorplan, for an L of 167.4 um, scaled
# with the notch.
set scale [expr {double($notch_x - $x0) / [ord::microns_to_dbu 83.7]}]
proc at {microns} {
  upvar 1 scale scale
  expr {round([ord::microns_to_dbu $microns] * $scale)}
}

# FABRIC AND FCLK
# West edge, lower half, beside the index FIFO and the drain.
spread_pins [ports_named {fab_out_valid fab_out_ready fab_out_last fab_out_keep* fab_out_data*}] {M4 M6} $west \
  [expr {$y0 + [at 2.0]}] [expr {$y0 + [at 40.0]}]
spread_pins [ports_named {fclk frst_n}] {M4 M6} $west \
  [expr {$y0 + [at 40.0]}] [expr {$y0 + [at 43.0]}]
spread_pins [ports_named {fab_idx_valid fab_idx_ready fab_idx_last fab_idx_keep* fab_idx_data*}] {M4 M6} $west \
  [expr {$y0 + [at 43.0]}] [expr {$y0 + [at 81.0]}]

# REGISTER PORT, RCLK AND SCAN
# South edge, west part, beside the register file.
spread_pins [ports_named {rclk rrst_n reg_req reg_ack reg_write reg_addr* reg_wdata* reg_rdata*}] {M5 M7} $south \
  [expr {$x0 + [at 2.0]}] [expr {$x0 + [at 45.0]}]
spread_pins [ports_named {scan_mode scan_en scan_in* scan_out*}] {M5 M7} $south \
  [expr {$x0 + [at 45.0]}] [expr {$x0 + [at 60.0]}]

# CONTROLLER RETURN
# The south edge of the notch, right above the return register.
spread_pins [ports_named {mem_rsp_valid mem_rsp_ready mem_rsp_tag* mem_rsp_data*}] {M5 M7} $notch_south \
  [expr {$notch_x + [at 1.0]}] [expr {$x1 - [at 1.0]}]

# CONTROLLER REQUEST AND MCLK
# The lower part of the notch's west edge, near the inner corner and the miss queue.
spread_pins [ports_named {mclk mrst_n}] {M4 M6} $notch_west \
  [expr {$notch_y + [at 1.0]}] [expr {$notch_y + [at 3.0]}]
spread_pins [ports_named {mem_req_valid mem_req_ready mem_req_tag* mem_req_addr*}] {M4 M6} $notch_west \
  [expr {$notch_y + [at 3.0]}] [expr {$notch_y + [at 26.3]}]
