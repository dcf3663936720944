set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and Vt. The scan input stays open
# until the chains are stitched after global placement.
set swapped 0
foreach flop [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 701 "$swapped flops swapped to scan flops"
