============================
8 Reference Comparison
============================

8.1 Double-precision reference
==============================

The double-precision reference (``qemt.reference``) solves the same
discretized circuit as the tiles, written from the compiled map, in its
direct form. In every step n it forms the injection::

    J(n) = src(n) - C Ih(n) - Ihl(n)

solves G[state(n)] v(n) = J(n) in double precision, and then updates every
element from its own companion model. No K matrix is formed and no value is
rounded to binary32. The element current is i_e(n) = G_e u_e(n) + Ih_e(n),
and the line value is L(n) = -2Y v_p(n) - Ihl(n), which the partner takes as
Ihl(n+1). The solver starts from rest and src(0) is not applied, as in the
tile (doc/tile.rst section 2.1).

The following table gives the history update of each element.

===================  =========================
Element and rule     Ih_e(n+1)
===================  =========================
L, trapezoidal       i_e(n) + G_e u_e(n)
L, backward Euler    i_e(n)
C, trapezoidal       -(i_e(n) + G_e u_e(n))
C, backward Euler    -G_e u_e(n)
===================  =========================

A DC channel takes its value in double precision. A sine channel takes
A sin(2 pi P(n) / 2^32), where P(n) = PHASE0 + n x STEP modulo 2^32 is the
phase word of the source generator (doc/units.rst section 3.1) and A is the
amplitude of the netlist. The reference thus differs from the generator only
by the CORDIC and its rounding, which stay within 2.4 x 10^-6 of A.

The reference runs in one of two modes, which the following table gives.

=============  ===========================================================
Mode           Switch states
=============  ===========================================================
Lockstep       state(n) of every tile is read from the tile trace of the
               bit-exact model or the RTL (doc/formats.rst section 4.4)
Free-running   Gated parts take the gate level sampled in step n-1, from
               the gate trace or from the stimulus at 700 ns. Diode parts
               are found within the step, as below.
=============  ===========================================================

In free-running mode a diode part starts from its state of the previous
step. After each solution every off diode with v_anode > v_cathode is turned
on and every on diode with v_anode < v_cathode is turned off, and the step is
solved again until no diode changes or 20 solutions have been made. The
number of tile steps that end at this limit is reported. A Q switch whose
gate is on conducts without iteration. state(0) is INIT_STATE in both modes.

Note that the tile decides state(n+1) from v(n) and i(n) of the step before
(doc/tile.rst section 2.6), so diodes change one step later than in the
free-running reference. Free-running results are reported beside the
lockstep results and carry no bar.

8.2 Full scale and error
========================

Every node voltage v(n) of a node named in the map and every element current
i(n) of a used element slot is compared, for every step of the trace. Trace
step n is compared with reference step n.

The full scale of a signal is the largest magnitude that the reference
signal takes over the whole run. The error of a signal is the largest
magnitude of the model value minus the reference value over the run, and its
fraction is the error divided by the full scale. A signal whose full scale is
zero passes only when the model value is zero in every step.

In lockstep mode the fraction must be at most 0.001 for every signal over
100 ms (100,000 steps) of each test circuit. ``qemt.compare`` exits with 0
when every signal passes, 1 when one misses, and 2 when a file is missing or
any trace line does not parse.

8.3 Test circuits
=================

The test circuits are kept in ``tests/cases``. The following table gives
them.

============  =====  ==========================================================
Netlist       Tiles  Circuit
============  =====  ==========================================================
main.net      0, 1   Three-phase inverter on a split 800 V link (six Q
                     switches, 20 kHz carrier, 1 us dead time) with an LCL
                     filter (1 mH, 10 uF with 1 ohm, 0.5 mH) onto a 400 V
                     50 Hz grid. The grid side is on tile 1, reached through
                     three lines of 1 ohm.
main.net      2      Three-phase diode bridge on the 400 V grid with damped
                     0.2 mH line reactors, a 2 mH choke, a 470 uF link
                     (backward Euler), a 20 ohm load and two 47 uF
                     common-mode capacitors.
main.net      3      Boost stage from 400 V to 800 V (1 mH reference inductor,
                     switch as the diode's partner, 470 uF, 64 ohm, RC
                     snubber), duty ramped from 0 to 0.5 in 20 ms.
slow.net      0      1.024 mF charged to 800 V through a relay in 200 us, then
                     discharged by 0.06 A. The voltage falls by 5.85 V in the
                     rest of the 100 ms, and without the readout remainder
                     (doc/arithmetic.rst section 1.7) it does not move.
hub.net       0, 1   One node joined to 24 elements, 4 sources and a line.
hub26.net     0, 1   The same node with 26 elements, compiled for the later
                     release (``--elements 26``).
============  =====  ==========================================================

The gate inputs of ``main.net`` and ``slow.net`` come from ``main.pwm`` and
``slow.pwm`` through ``qemt.stimulus``, which moves every edge that falls in
[700, 960) ns of a step to 960 ns.

8.4 Tools
=========

The tools are run as ``PYTHONPATH=host python3 -m qemt.<tool>``. The
following table gives them.

==============  ============================================================
Tool            Use
==============  ============================================================
compile         ``NETLIST -o IMAGE -m MAP [--elements 24|26] [--tile wide|present]
                [--arith present|aligned]``, the wide-lane tile of chapter 18
                by default
stimulus        ``PARAMETERS -n STEPS -o STIMULUS``
reference       ``MAP (--lockstep TILETRACE | --gates GATETRACE |
                --stimulus STIMULUS) [-n STEPS] -o OUTPUT.npz``
compare         ``MAP TILETRACE REFERENCE.npz [--json FILE]``
run             ``NETLIST -n STEPS -o DIRECTORY [--pwm PARAMETERS]
                [--tile wide|present]``
                compiles, runs the bit-exact model and both references,
                and compares
results         tabulates the runs of ``make full-host`` into
                ``runs/reference/results.md``
==============  ============================================================

8.5 Circuit conditioning
========================

A node voltage is the sum of products Ginv x J, each carried with a 28-bit
significand and stored in binary32. A subnetwork that reaches ground only
through off-state resistances or through inductors has inverse entries far
larger than the conductance of the capacitors inside it, and the large and
opposite injections at the capacitor terminals then cancel in the sum. The
error of the tile grows with the ratio of the capacitor conductance 2C/dt to
the conductance that ties the subnetwork to ground. Without its common-mode
capacitors the diode bridge of ``main.net`` reaches ground only through the
line reactors, and the bit-exact model leaves the 0.001 bar after 2,550
steps in lockstep. Once every diode blocks (step 3,478) the link floats, and
its values grow until they saturate.
A diode bridge whose link reaches ground through a resistor alone loses the
bar once the ratio of 2C/dt of the link capacitor to the conductance of that
resistor reaches about 200. Over 3,000 steps every bridge of the reference
runs at a ratio of 40 stayed within it, one of four at 200 left it, and 22 of
28 at ratios of 2,000 to 2,000,000 left it, by up to 0.77 of full scale,
with no overflow bit set (runs/reference/record.md). Every test circuit
therefore ties each subnetwork to ground through a source, a capacitor or a
resistor below this ratio in every switch state.

The current of a trapezoidal capacitor is the sum of two terms near
2 (2C/dt) u, so it is resolved to about 2^-23 (2C/dt)|u|. For the DC-link
capacitors of the test circuits this is 0.03 A to 0.3 A, and their full scale
is set by the charging current at start.
