`verilator_config
// ============================================================================
// lint.vlt  Verilator waivers for vendor cell declarations
// ============================================================================

lint_off -file "*yosys/ecp5/cells_bb.v"
lint_off -file "*ecp5_io_cells.v"
