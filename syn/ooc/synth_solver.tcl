# ============================================================================
# synth_solver.tcl  Out-of-context synthesis of one solver unit
# ============================================================================

yosys -import

set unit $::env(UNIT)
set out  $::env(OUT)

read_slang --top $unit {*}[lsort [glob rtl/solver/*.sv]]
hierarchy -check -top $unit

synth_ecp5 -top $unit -nowidelut
check -assert

tee -q -o $out/$unit.stat.txt stat
write_json $out/$unit.json
