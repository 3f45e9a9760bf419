# ============================================================================
# synth_ecp5_minsrst.tcl  ECP5 synthesis without small sync-reset groups
# ============================================================================

# A sync reset that drives fewer than eight flip-flops becomes logic,
# because flip-flops of small reset groups found no legal site near 90% of
# the LUTs (runs/pnr/03-reset-groups.md).
proc synth_ecp5_minsrst {top} {
    set min_reset_users 8

    yosys synth_ecp5 -top $top -nowidelut -run :map_ffs
    yosys dfflegalize -minsrst $min_reset_users \
        -cell {$_DFF_?_} 01 -cell {$_DFF_?P?_} r -cell {$_SDFF_?P?_} r \
        -cell {$_DFFE_??_} 01 -cell {$_DFFE_?P??_} r -cell {$_SDFFE_?P??_} r \
        -cell {$_DLATCH_?_} x
    yosys synth_ecp5 -top $top -nowidelut -run map_ffs:
}
