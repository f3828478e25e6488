# ---------------------------------------------------------------------------
# virus_power.tcl  Standard-cell power of each activity window
# ---------------------------------------------------------------------------
# Run in sta from the project's root. POWER_LIBS and POWER_NETLISTS give
# the design, POWER_TOP_SPEF and POWER_TILE_SPEF its
# parasitics (empty for none), POWER_SCOPE the design's place in the SAIF,
# and POWER_RUNS pairs of a run's name and its SAIF. Each run's table is
# written as POWER_WORK/NAME_power.tsv.

proc elapsed {step} {
  puts [format "TIME %-12s %6d s" $step [expr {[clock seconds] - $::started}]]
}
set started [clock seconds]

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design lpm_top
elapsed design

# ---------------------------------------------------------------------------
# Clocks, drivers and loads
# ---------------------------------------------------------------------------
# These are the values of constraints/lpm_top.sdc, in ps and fF. Its port
# budgets are left out, because they take a timing pass over every
# register of the flat design and do not enter the power. A top without
# parasitics has no clock tree yet, so its clock ports are taken as ideal:
# a BUFx2 on 17,000 flops would give every clock pin a slew far off the
# Liberty tables.
create_clock -name clk -period 680 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tap_tck]
set_clock_groups -asynchronous -group clk -group tck
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {$::env(POWER_TOP_SPEF) ne ""} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk tap_tck}]
} else {
  set_input_transition 0 [get_ports {clk tap_tck}]
}
elapsed constraints

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
}
if {$::env(POWER_TILE_SPEF) ne ""} {
  foreach tile [get_cells u_tile_*] {
    read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
  }
}
elapsed parasitics

# ---------------------------------------------------------------------------
# Parts
# ---------------------------------------------------------------------------
# Each leaf counts to its tile instance, to the SRAMs or to the top's own
# cells.
set leaves {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  if {[string match {fake*} [get_property $inst ref_name]]} {
    set part macro
  } elseif {![regexp {^(u_tile_[0-9]+)/} $name -> part]} {
    set part top
  }
  lappend leaves $inst $part
}

# ---------------------------------------------------------------------------
# Power of each run
# ---------------------------------------------------------------------------
foreach {run saif} $::env(POWER_RUNS) {
  read_saif -scope $::env(POWER_SCOPE) $saif
  report_activity_annotation
  set parts [dict create]
  foreach {inst part} $leaves {
    if {![dict exists $parts $part]} {
      dict set parts $part {0 0 0 0 0}
    }
    set sums [lmap sum [dict get $parts $part] value [list {*}[sta::instance_power $inst [sta::cmd_scene]] 1] {
      expr {$sum + $value}
    }]
    dict set parts $part $sums
  }
  set table [open $::env(POWER_WORK)/${run}_power.tsv w]
  puts $table "part\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tcells"
  dict for {part sums} $parts {
    puts $table [join [list $part {*}$sums] \t]
  }
  close $table
  report_power
  elapsed $run
}
