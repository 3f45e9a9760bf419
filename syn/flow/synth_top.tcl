# ============================================================================
# synth_top.tcl  Whole-image synthesis for the LFE5U-85F
# ============================================================================

yosys -import

set build  $::env(TOP_BUILD)
set datdir [exec yosys-config --datdir]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# The periphery run swaps the solver for its stand-in
set sources [lsort [glob rtl/*/*.sv]]
if {[info exists ::env(SOLVER_STANDIN)] && $::env(SOLVER_STANDIN) ne ""} {
    set sources [concat [lsearch -all -inline -not $sources rtl/solver/*] syn/standin/solver_core.sv]
}

read_slang --empty-blackboxes --top qemt_top \
    -v $datdir/ecp5/cells_bb.v -v syn/flow/ecp5_io_cells.v \
    {*}$sources
hierarchy -check -top qemt_top

# ----------------------------------------------------------------------------
# Synthesize
# ----------------------------------------------------------------------------

# A sync reset that drives fewer than eight flip-flops becomes logic,
# because flip-flops of small reset groups found no legal site near 90% of
# the LUTs (runs/pnr/03-reset-groups.md).
set min_reset_users 8

synth_ecp5 -top qemt_top -nowidelut -run :map_ffs
dfflegalize -minsrst $min_reset_users \
    -cell {$_DFF_?_} 01 -cell {$_DFF_?P?_} r -cell {$_SDFF_?P?_} r \
    -cell {$_DFFE_??_} 01 -cell {$_DFFE_?P??_} r -cell {$_SDFFE_?P??_} r \
    -cell {$_DLATCH_?_} x
synth_ecp5 -top qemt_top -nowidelut -run map_ffs:
check -assert

# ----------------------------------------------------------------------------
# Write and report
# ----------------------------------------------------------------------------

write_json $build/qemt_top.json
tee -q -o $build/qemt_top.stat.txt stat
