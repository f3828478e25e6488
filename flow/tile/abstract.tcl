# ---------------------------------------------------------------------------
# abstract.tcl  Tile LEF and timing view of one corner
# ---------------------------------------------------------------------------
# Run in the layout flow's environment with CORNERS set to the one corner
# of the view. ABSTRACT_STAGE names the database, ABSTRACT_SDC the
# constraints, ABSTRACT_LIB and ABSTRACT_LEF the files written.

set corner [lindex $::env(CORNERS) 0]
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# The clock is propagated once the tree is built
set stage_number [scan $::env(ABSTRACT_STAGE) %d]
set ::clock_tree_built [expr {$stage_number >= 4}]
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef
if {$stage_number >= 6 && [file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------
# The clock port has no source latency of its own, so the view's clock
# arcs hold the tile's insertion alone.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(ABSTRACT_LIB)

# ---------------------------------------------------------------------------
# Register clock arrivals
# ---------------------------------------------------------------------------
# The view gives the earliest and the latest register only. The top
# balances the mean arrival at the tile's registers against its own, so the
# mean's place between those two is written beside the view. Each arrival
# is midway between early and late, as the flat clock check reads it.
if {[info exists ::env(ABSTRACT_CLOCK)]} {
    sta::worst_slack_cmd max
    set registers [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins]
    set sum 0.0
    set earliest inf
    set latest -inf
    foreach pin $registers {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set sum [expr {$sum + ($early + $late) / 2.0}]
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
    }
    if {[llength $registers] == 0} {
        error "abstract.tcl: clk reaches no register"
    }
    set mean [expr {$sum / [llength $registers]}]
    set channel [open $::env(ABSTRACT_CLOCK) w]
    puts $channel "# Tile register clock arrivals at the $corner corner, ps from the clk pin"
    puts $channel [format "registers   %d" [llength $registers]]
    puts $channel [format "earliest    %.2f" $earliest]
    puts $channel [format "latest      %.2f" $latest]
    puts $channel [format "mean        %.2f" $mean]
    puts $channel [format "mean_offset %.2f" [expr {$mean - ($earliest + $latest) / 2.0}]]
    close $channel
}

# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
# Every layer that the tile uses is blocked over its whole outline
if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
