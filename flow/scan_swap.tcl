# Scan flop swap: every DFFHQN becomes the SDFHx1 of its threshold flavour

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
  error "port $scan_enable_port drives nothing in the netlist"
}
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp $scan_flop_pattern [[$inst getMaster] getName] -> vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_scan]
  }
  $inst rename ${name}_unscanned
  set scan_flop [odb::dbInst_create $block [$db findMaster [format $scan_flop_master $vt]] $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net

  # SI loops back to the flop's own QN until the chains are stitched after placement, so it
  # is driven without a tie net of ten thousand loads, and QN already carries one SI load.
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
lappend figures "scan flops swapped $swapped"
if {$swapped != $scan_flop_count} {
  error "swapped $swapped scan flops of $scan_flop_count"
}
