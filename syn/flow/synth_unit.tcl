# ============================================================================
# synth_unit.tcl  Out-of-context synthesis of one periphery unit
# ============================================================================

yosys -import

set build  $::env(TOP_BUILD)
set unit   $::env(UNIT)
set datdir [exec yosys-config --datdir]

read_slang --empty-blackboxes --top $unit \
    -v $datdir/ecp5/cells_bb.v -v syn/flow/ecp5_io_cells.v \
    {*}[lsort [glob rtl/common/*.sv rtl/clock/*.sv rtl/regbus/*.sv rtl/source/*.sv \
                    rtl/gate/*.sv rtl/dac/*.sv]]
hierarchy -check -top $unit

source syn/flow/synth_ecp5_minsrst.tcl
synth_ecp5_minsrst $unit
check -assert

tee -q -o $build/units/$unit.stat.txt stat
