# ---------------------------------------------------------------------------
# scan.tcl  TAP clock flops restored, then top scan chains stitched
# ---------------------------------------------------------------------------
# Runs after global placement. The scan swap of the floorplan also turned
# the TAP's tck status synchronizers into scan flops. They go back to plain
# flops here, under the same names, because every tck flop stays off the
# chains and a plain flop cannot be stitched or shifted by mistake.

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# tck scan flops back to plain flops
# ---------------------------------------------------------------------------
set tck_net [[$block findBTerm tap_tck] getNet]
set restored 0
foreach iterm [$tck_net getITerms] {
  set inst [$iterm getInst]
  set scan_name [[$inst getMaster] getName]
  if {![regsub {^SDFHx([0-9])} $scan_name {DFFHQNx\1} plain_name]} {
    continue
  }
  regsub {x4_} $plain_name {x3_} plain_name
  set plain_master [$db findMaster $plain_name]
  if {$plain_master eq "NULL"} {
    error "scan.tcl: no plain flop $plain_name for [$inst getName]"
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set plain_inst [odb::dbInst_create $block $plain_master $name]
  $plain_inst setOrient $orient
  $plain_inst setLocation {*}$location
  $plain_inst setPlacementStatus PLACED
  dict for {pin net} $nets {
    [$plain_inst findITerm $pin] connect $net
  }
  incr restored
}
global_connect
puts "tck flops restored to plain flops: $restored"

# ---------------------------------------------------------------------------
# Top chains
# ---------------------------------------------------------------------------
# The scan ports hold the top's own chains first, then each tile's chains,
# which the RTL already wires to the tile pins. Only the top's own are
# stitched here, from the clk flops of the spine.
set tile_master [$db findMaster lpm_tile]
set tile_chains 0
foreach mterm [$tile_master getMTerms] {
  if {[string match {scan_in\[*\]} [$mterm getName]]} {
    incr tile_chains
  }
}
set tiles 0
set scan_ports 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tile_master} {
    incr tiles
  }
}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr scan_ports
  }
}
set ::env(SCAN_CHAINS) [expr {$scan_ports - $tiles * $tile_chains}]
puts "Top chains: $::env(SCAN_CHAINS) of $scan_ports scan ports, $tiles tiles of $tile_chains chains"

source $::env(SCAN_STITCH_TCL)
