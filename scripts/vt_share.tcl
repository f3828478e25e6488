# ---------------------------------------------------------------------------
# vt_share.tcl  SLVT share of the cells, per level and whole
# ---------------------------------------------------------------------------
# sta -exit vt_share.tcl from the project's root, with FLAT_LIBS,
# FLAT_TOP_NETLIST and FLAT_TILE_NETLIST as for flat_timing.tcl, VT_REPORT
# (the report written) and VT_MAX_SHARE (percent). Ends with 1 if a level
# or the whole exceeds it.

proc setting {name {default ""}} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "vt_share: cannot read $path"
        exit 1
    }
    return $path
}

set max_share [setting VT_MAX_SHARE]
if {![string is double -strict $max_share]} {
    puts "vt_share: VT_MAX_SHARE must be a number"
    exit 1
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
suppress_msg 1212
foreach library [setting FLAT_LIBS] {
    read_liberty [need_file $library]
}
read_verilog [need_file [setting FLAT_TILE_NETLIST]]
read_verilog [need_file [setting FLAT_TOP_NETLIST]]
link_design lpm_top

# ---------------------------------------------------------------------------
# Counts by threshold
# ---------------------------------------------------------------------------
# Standard cells are the kit's *_ASAP7_75t_* cells that carry logic, so
# taps, fill and decap are left out if a netlist holds them. The suffix
# names the threshold: R, L, SL (and SRAM for the kit's SRAM-Vt cells).
proc count_cells {pattern} {
    set counts [dict create R 0 L 0 SL 0 SRAM 0 other 0]
    foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_*" $pattern] {
        set master [get_property $cell ref_name]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour] || ![dict exists $counts $flavour]} {
            set flavour other
        }
        dict incr counts $flavour
    }
    return $counts
}

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == lpm_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
    puts "vt_share: [llength $tiles] lpm_tile instances linked, 8 expected"
    exit 1
}

set top_counts [count_cells *]
set tile_counts {}
foreach tile $tiles {
    dict set tile_counts $tile [count_cells $tile/*]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set report [open [setting VT_REPORT /dev/stdout] w]
puts $report "Threshold flavours of the standard cells"
puts $report "  netlists [setting FLAT_TOP_NETLIST], [setting FLAT_TILE_NETLIST]"
puts $report ""
puts $report [format "%-10s %9s %9s %9s %9s %9s %7s %8s" level cells RVT LVT SLVT SRAM other "SLVT %"]

set failed 0
set whole [dict create R 0 L 0 SL 0 SRAM 0 other 0]
proc line {name counts} {
    global report failed max_share
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    if {!$cells} {
        puts $report "FAIL $name holds no standard cell"
        incr failed
        return
    }
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    set status [expr {$share <= $max_share ? "ok" : "FAIL"}]
    if {$status eq "FAIL"} {
        incr failed
    }
    puts $report [format "%-10s %9d %9d %9d %9d %9d %7d %8.2f  %s" $name $cells [dict get $counts R] \
        [dict get $counts L] [dict get $counts SL] [dict get $counts SRAM] [dict get $counts other] $share $status]
}

# The tile is one level, so each instance must hold the same cells
set first [lindex $tiles 0]
line tile [dict get $tile_counts $first]
line top $top_counts
foreach counts [concat [list $top_counts] [dict values $tile_counts]] {
    dict for {flavour count} $counts {
        dict incr whole $flavour $count
    }
}
line whole $whole
foreach tile $tiles {
    if {[dict get $tile_counts $tile] ne [dict get $tile_counts $first]} {
        puts $report "FAIL $tile holds other cells than $first"
        incr failed
    }
}
puts $report "The whole counts the top's own cells and each of the [llength $tiles] tile instances."
if {[dict get $whole other]} {
    puts $report "FAIL cells of no known flavour: [dict get $whole other]"
    incr failed
}

puts $report ""
puts $report "Limit: SLVT at most $max_share% of the standard cells at each level and in the whole"
puts $report "vt_share: [expr {$failed ? "FAIL" : "pass"}]"
close $report

if {$failed} {
    exit 1
}
