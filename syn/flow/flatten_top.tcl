# ============================================================================
# flatten_top.tcl  Flat netlist before mapping, for structural checks
# ============================================================================

yosys -import

set build  $::env(TOP_BUILD)
set datdir [exec yosys-config --datdir]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_slang --empty-blackboxes --top qemt_top \
    -v $datdir/ecp5/cells_bb.v -v syn/flow/ecp5_io_cells.v \
    {*}[lsort [glob rtl/*/*.sv]]
hierarchy -check -top qemt_top

# ----------------------------------------------------------------------------
# Processes to cells, one module
# ----------------------------------------------------------------------------

yosys proc
flatten
opt_clean

write_json $build/qemt_top.flat.json
