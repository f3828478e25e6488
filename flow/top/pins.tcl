# ---------------------------------------------------------------------------
# pins.tcl  Pin sides of lpm_top
# ---------------------------------------------------------------------------

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] eq "SIGNAL" && [string match $pattern $name]} {
      lappend names $name
    }
  }
  if {$names eq ""} {
    error "no port matches $pattern"
  }
  return $names
}

proc bit_index {name} {
  regexp {\[([0-9]+)\]$} $name -> index
  return $index
}

proc edge_range {edge low high} {
  return [format "%s:%.3f-%.3f" $edge $low $high]
}

# Core, tiles and spine
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_y1 [expr {[[$block getCoreArea] yMax] / double($dbu)}]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lpm_tile"} {
    lappend tiles $inst
  }
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]

# Keep side pins off the tile corners
set corner_margin 2.0
set spine_low [expr {$core_y0 + $tile_height + $corner_margin}]
set spine_high [expr {$core_y1 - $tile_height - $corner_margin}]
set spine_centre [expr {($core_y0 + $core_y1) / 2.0}]

# ---------------------------------------------------------------------------
# West edge: clock, reset, test controls, row stream
# ---------------------------------------------------------------------------

set_io_pin_constraint -pin_names clk \
  -region [edge_range left [expr {$spine_centre - 0.5}] [expr {$spine_centre + 0.5}]]

set_io_pin_constraint -pin_names {rst_n test_mode scan_en} \
  -region [edge_range left [expr {$spine_centre - 8.0}] [expr {$spine_centre + 8.0}]]

# Row stream pins in byte lanes (eight data bits, then the lane's keep
# bit), evenly over the spine's height on each side of the clock and reset
# group, with the control pins next to that group. The input FIFO's entries
# are placed at their pins after global placement (entry_place.tcl), so the
# spacing here sets how densely they pack. Left to the pin placer, the pins
# gathered at 0.1 um in the north third, and the entries and their hold
# buffers beside them did not route.
set lane_pins {}
for {set lane 0} {$lane < 64} {incr lane} {
  set pins {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend pins "s_axis_row_tdata\[[expr {8 * $lane + $bit}]\]"
  }
  lappend pins "s_axis_row_tkeep\[$lane\]"
  lappend lane_pins $pins
}
set control_pins {s_axis_row_tvalid s_axis_row_tready s_axis_row_tlast s_axis_row_tuser[0] s_axis_row_tuser[1]}
set row_pins [concat {*}$lane_pins $control_pins]
if {[lsort $row_pins] ne [lsort [ports_matching s_axis_row_*]]} {
  error "pins.tcl: the row stream ports differ from the byte lanes"
}

set centre_gap 9.0
set south [concat {*}[lrange $lane_pins 0 31]]
set north [concat [lreverse $control_pins] {*}[lrange $lane_pins 32 end]]
set south [lreverse $south]

# Pins on the horizontal pin layer's tracks, drawn as the pin placer draws them
set pin_layer $::env(IO_PLACER_H)
set pin_size {0.084 0.024}
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridY]
set track_origin [lindex $tracks 0]
set track_step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
proc on_track {y origin step dbu} {
  set offset [expr {round(($y * $dbu - $origin) / double($step))}]
  return [expr {($origin + $offset * $step) / double($dbu)}]
}

# Southward from the gap, then northward from it
foreach {pins start end} [list $south [expr {$spine_centre - $centre_gap}] $spine_low \
                              $north [expr {$spine_centre + $centre_gap}] $spine_high] {
  set pitch [expr {($end - $start) / double([llength $pins])}]
  set index 0
  foreach name $pins {
    set y [on_track [expr {$start + ($index + 0.5) * $pitch}] $track_origin $track_step $dbu]
    place_pin -pin_name $name -layer $pin_layer -location [list [expr {[lindex $pin_size 0] / 2}] $y] \
      -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}

# ---------------------------------------------------------------------------
# East edge: bitmap stream and TAP
# ---------------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports_matching m_axis_bm_*] \
  -region [edge_range right $spine_low $spine_high]

set_io_pin_constraint -pin_names [ports_matching tap_*] \
  -region [edge_range right $spine_low $spine_high]

# ---------------------------------------------------------------------------
# North and south edges: scan ports over the tile channels
# ---------------------------------------------------------------------------

# Scan ports count the top level's chains first, then each tile's chains in
# tile order, and the stitching follows that order
set tile_chains 0
foreach mterm [$tile_master getMTerms] {
  if {[string match {scan_in\[*\]} [$mterm getName]]} {
    incr tile_chains
  }
}
set scan_ports [ports_matching {scan_in*}]
set top_chains [expr {[llength $scan_ports] - [llength $tiles] * $tile_chains}]

# Channel k lies east of tile column k
set columns {}
foreach inst $tiles {
  lappend columns [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
}
set columns [lsort -real -unique $columns]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set channel_margin 1.0
set channels {}
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
  lappend channels [list [expr {$west + $tile_width + $channel_margin}] [expr {$east - $channel_margin}]]
}

# Tile columns 0 to 3 use channels 0, 1, 2 and 2, the top level's chains channel 1
foreach direction {in out} {
  set groups [dict create]
  foreach name [ports_matching scan_${direction}*] {
    set chain [bit_index $name]
    if {$chain < $top_chains} {
      set edge [expr {$chain < $top_chains / 2 ? "top" : "bottom"}]
      set channel 1
    } else {
      set tile [expr {($chain - $top_chains) / $tile_chains}]
      set edge [expr {$tile < 4 ? "top" : "bottom"}]
      set channel [expr {min($tile % 4, 2)}]
    }
    dict lappend groups [list $edge $channel] $name
  }
  dict for {key names} $groups {
    lassign $key edge channel
    set_io_pin_constraint -pin_names $names -region [edge_range $edge {*}[lindex $channels $channel]]
  }
}
