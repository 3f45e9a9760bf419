# Periphery and pins with the solver stand-in

The four tiles do not fit the device (`runs/synth/01-full-image.md`), so the
periphery, the host port, every crossing and every pin were placed and routed
with the solver replaced by the stand-in of `syn/standin/solver_core.sv`. It
keeps the ports, the step timebase and a register echo of the solver, so the
register fabric, the sample crossing, the source generators and the DAC path
see the same traffic shape. `make pnr-periphery` synthesizes this image
(`SOLVER_STANDIN=1`) and runs nextpnr-ecp5 with the release settings
(`--placer static`, no allow option), then checks the clocks and crossing
bounds of doc/clocks.rst with `syn/flow/report_top.py`.

## Result

The netlist of commit 04477d2 plus the stand-in flow, routed with seed 3:

    Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 167.76 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock                '$glbnet$clk_gate': 182.02 MHz (PASS at 150.01 MHz)
    Info: Max frequency for clock                '$glbnet$clk_host': 135.52 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock              '$glbnet$clk_solver': 98.33 MHz (PASS at 90.00 MHz)
    Info: Max frequency for clock                 '$glbnet$clk_dac': 180.21 MHz (PASS at 50.00 MHz)
    Info: Router1 time 120.04s

`scripts/check_pnr_report.py` found no hold violation, and every one of the
14 crossing bounds of section 6.5 held (largest 2.56 ns of 5.00 ns, clk_gate
to clk_solver). The image used 17,617 TRELLIS_COMB, 12,076 flip-flops, 19
DP16KD, 4 MULT18X18D and 235 I/O.

| Clock | Target MHz | Seed 3 MHz | Earlier netlist, seed 1 MHz |
|---|---:|---:|---:|
| clk_solver | 90 | 98.3 | 104.7 |
| clk_gate | 150 | 182.0 | 181.0 |
| clk_host | 125 | 135.5 | 158.6 |
| clk_rx | 125 | 167.8 | 175.3 |
| clk_dac | 50 | 180.2 | 172.4 |

The earlier netlist is the periphery before its last source generator
edits, routed with the same stand-in logic. Five timing fixes had led to it:
the source converter in two stages, a register on the solver-side register
responses, a split normalize stage in the DAC mapper, registered CORDIC load
flags and a registered step_start with a bypass.

The placement picture is `periphery-placement.png`, drawn by
`scripts/placement_png.py` from the routed design: host port blue, gate
capture green, source generators purple, DAC mapper and bus orange, solver
stand-in red. The four source generators take the largest share.

## Failed and unchecked

Seed 1 of the present netlist did not finish routing. After 3,100 s of
router1 about 11,500 wires were still overused, and the run was stopped.
Seed 2 was still routing when this record was written. The clk_host margin
is 0.62 ns on seed 3 against 1.6 ns on the earlier netlist. The RGMII and
SDRAM pad timing against the PHY and the memory is budgeted in section 11
and not checked by nextpnr. None of this says anything about the solver
domain with the real tiles.

## After the source generator rebuild

`make pnr-periphery` ran again on commit 016c5a1, with the source generator
of b83dedc and the flip-flop mapping of `syn/flow/synth_ecp5_minsrst.tcl`,
static placer, seed 1, router1:

    Info: Max frequency for clock              '$glbnet$clk_solver': 113.33 MHz (PASS at 90.00 MHz)
    Info: Router1 time 411.56s

| Clock | Target MHz | 016c5a1, seed 1 MHz | Slack ns |
|---|---:|---:|---:|
| clk_solver | 90 | 113.3 | +2.287 |
| clk_gate | 150 | 168.0 | +0.712 |
| clk_host | 125 | 140.9 | +0.901 |
| clk_rx | 125 | 176.5 | +2.334 |
| clk_dac | 50 | 217.3 | +15.399 |

`scripts/check_pnr_report.py` found no hold violation, and all 14 crossing
bounds held (largest 2.80 ns of 5.00 ns, clk_gate to clk_solver). The image
used 11,191 TRELLIS_COMB, 7,692 flip-flops and 19 DP16KD, and
`periphery-placement.png` now shows this run. Only seed 1 was run.
