# ============================================================================
# synth_top.tcl  Whole-image synthesis for the LFE5U-85F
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
# Synthesize
# ----------------------------------------------------------------------------

synth_ecp5 -top qemt_top -nowidelut
check -assert

# ----------------------------------------------------------------------------
# Write and report
# ----------------------------------------------------------------------------

write_json $build/qemt_top.json
tee -q -o $build/qemt_top.stat.txt stat
