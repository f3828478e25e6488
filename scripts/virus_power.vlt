// ---------------------------------------------------------------------------
// virus_power.vlt  Simulator settings of the netlist bench
// ---------------------------------------------------------------------------
`verilator_config

// One copy of the tile's code for its eight instances
no_inline -module "lpm_tile"
