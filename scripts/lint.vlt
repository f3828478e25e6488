`verilator_config
// ---------------------------------------------------------------------------
// lint.vlt  Lint waivers for the RTL check
// ---------------------------------------------------------------------------

// Kit cell models, read only for the clock gate
lint_off -file "*/asap7sc7p5t_*"

// The top's own scan inputs are stitched in layout, not in the RTL
lint_off -rule UNUSEDSIGNAL -file "*lpm_top.sv" -match "*scan_in*"

// Assertion-only flags start at zero by their declaration
lint_off -rule PROCASSINIT -file "rtl/*" -match "*checks_on*"
