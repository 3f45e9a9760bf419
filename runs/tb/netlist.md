# Smoke case on the synthesized netlist

`make netlist-tb` ran on the RTL of commit 744ef63 (first on 3d0a2d1,
with the same result). It synthesized the whole image with `synth-top`
(47,608 LUT4, 6,006 CCU2C, 56,926 TRELLIS_FF, 1,838 TRELLIS_DPR16X4, 198
DP16KD and 100 MULT18X18D), wrote the netlist as structural Verilog
without any other pass and simulated it in Verilator with the cell models
of `tb/README.md`, section 6. The image of the small case was loaded over
the RGMII pins, RUN was set through the host link, the gate pins followed
the case's stimulus and 400 steps of DAC lines were compared with the
bit-exact model.

    PASS  rtl-pins-small                 10.8 s  pins: 400 DAC lines matched, 402 step markers, 114 replies matched
    PASS  netlist-planted-trace         313.2 s  caught: FAIL: dac trace mismatch at step 250, c4: netlist 06ed, model 06ec (build/netlist/work/flipped.dac line 253)
    PASS  netlist-planted-lut           317.0 s  caught: FAIL: dac trace mismatch at step 0, c0: netlist 0001, model 0000 (build/tb/cases/small/dac.trace line 3)
    PASS  netlist-pins-small            335.8 s  pins: 400 DAC lines matched, 402 step markers, 114 replies matched
    4 passed, 0 failed

The planted netlist has the function of the LUT in front of one DAC data
pin inverted:

    dac_d[0] <- TRELLIS_FF dac_d_TRELLIS_FF_Q_111 <- LUT4 u_dac_bus.phase_LUT4_B: INIT f3c0 -> 0c3f

The target took about 47 minutes on four cores: 10 minutes of synthesis,
about 30 minutes for the two Verilator builds of the netlist side by side
and 5 minutes for the four runs. The netlist simulates about 8 steps per
second, 2.57 ms of simulated time per run including the image load.

## Not checked

Only the DAC pins and the host link replies are compared on the netlist.
The tile traces, gate traces, schedule and bus checks read signals inside
the design and run on the RTL only. The simulation has no delays and uses
the netlist before place and route, because no routed netlist of the
image exists. The DP16KD model covers the 9-, 18- and 36-bit ports that
the netlist uses (the 18-bit ones hold inverse words 0-1023 since
744ef63), and its narrower layouts are not exercised.
