# Reference Comparison Runs

`make full-host` ran each circuit of `tests/cases` for 100,000 steps (100 ms)
on the bit-exact model built from `model/` and compared it with the
double-precision reference in lockstep and free-running mode. The table that
`qemt.results` wrote is `results.md` beside this record. Every circuit meets
the 0.001 bar in lockstep. With the framed fixed-point arithmetic of
doc/arithmetic.rst the worst signal is the boost output capacitor current at
5.84 x 10^-4 of its full scale. The figures come from the model and frames of
commit 908dee8.

The first 100 ms runs used the earlier lane program (two accumulator banks,
product copies for the element currents) and the earlier switch rule. The
runs in `results.md` use the program of one bank with shared buses and the
switch rule in which a gated partner turns its diode off (doc/tile.rst
sections 2.5 and 2.6).

## Diode bridge conditioning

Without common-mode capacitors the link of the diode bridge reaches ground
only through the damped line reactors (about 0.05 S) while the link
capacitor conducts 470 S, and while every diode blocks only through the
off-state resistances. The tile then sums large and opposite injections
through large inverse entries. In lockstep the model leaves the bar after
2,550 steps, and after the first step with every diode blocking (3,478) its
link values grow until the overflow bit of tile 2 is set.

    2  v:x                 21992     5.03e+31  2.287e+27    18095  MISS
    2  i:cdc              1595.7    2.145e+34  1.344e+31     7676  MISS

Two 22 uF common-mode capacitors with a trapezoidal link capacitor removed
the divergence, but their own currents stayed above the bar (1.38 x 10^-3 in
2,000 steps), because the binary32 injection at the link is resolved to about
0.06 A. The circuit that landed uses 47 uF common-mode capacitors and the
backward Euler rule for the link capacitor, which quarters its injection.

The following table gives the diode bridge of `main.net` before and after.

| Link capacitor            | Common-mode capacitors | Steps   | Worst lockstep signal | Fraction     |
|---------------------------|------------------------|--------:|-----------------------|-------------:|
| 470 uF, backward Euler    | none                   |  20,000 | 2:i:cdc               | 1.3 x 10^31  |
| 470 uF, trapezoidal       | 2 x 22 uF              |   2,000 | 2:i:cyp               | 1.38 x 10^-3 |
| 470 uF, backward Euler    | 2 x 47 uF              | 100,000 | 2:i:cyp               | 6.0 x 10^-4  |

## Diode bridge grounded through a resistor

`make tie-sweep` (`qemt.tie_sweep`) ran 40 bridges for 3,000 steps each on
the bit-exact model of the wide tile and compared them with the reference in
lockstep. Each bridge has a three-phase 326.6 V source behind 2 or 10 ohm, six
diodes of 20 mohm on and 10 kohm off, a link capacitor of 20 or 100 uF with a
load of 20 or 200 ohm, and the negative rail tied to ground by a resistor of
1 ohm to 10 kohm and nothing else. `resistive-tie-table.md` beside this
record holds the table that the script wrote.

| Ratio 2C/dt over tie conductance | Circuits | Above 0.001 | Worst fraction |
|---:|---:|---:|---:|
| 40 | 4 | 0 | 1.29e-04 |
| 200 | 4 | 1 | 1.28e-03 |
| 400 | 4 | 0 | 3.35e-04 |
| 2,000 to 2,000,000 | 28 | 22 | 7.69e-01 |

The error grows with the ratio and is larger behind 2 ohm than behind 10 ohm,
and no overflow bit is set. The figures come from the model of commit
a16e087.

## Free-running results and the switch rule

Under the earlier switch rule a Q switch whose diode freewheeled stayed on for
one step after its partner was gated on, because its diode part still saw
v_anode > v_cathode from the step before. The link was then shorted through
both devices for 1 us at every such commutation. In step 30 the model ran
tile 0 in state 1d, with q3 (diode) and q4 (gate) both on, while the
free-running reference found the diode blocked. The spikes also set the
lockstep full scale of the link capacitor currents.

    0  i:cdcp         3.1028e+05       0.1474  4.752e-07     2873  pass     (lockstep)
    0  i:cdcp              19672    3.103e+05  1.577e+01     1395  MISS     (free-running)
    3  i:cout             275.61    2.103e+05  7.630e+02    99963  MISS     (free-running)

With the partner rule the shorts are gone, and the full scale of the link
capacitor currents is their charging current. The following table gives the
main image before and after.

| Switch rule     | Lockstep worst      | Fraction     | Free-running misses | Tile steps with another state |
|-----------------|---------------------|-------------:|--------------------:|------------------------------:|
| earlier         | 2:i:cyp             | 5.70 x 10^-4 | 48 of 52            | 17,945                        |
| partner turns off | 3:v:x             | 6.62 x 10^-4 | 40 of 52            | 2,963                         |

The remaining free-running misses come from the step in which the tile
decides a diode one step later than the reference. A switch node then sits at
the other rail for one step (0:v:a, 799 V against a full scale of 400 V), and
the boost stage differs in 2,761 steps of its discontinuous snubber ringing.
Free-running carries no bar.

## Not checked

The RTL traces were not compared, because no RTL trace exists yet. The DAC
trace is written by every run and not compared. The slow circuit falls by
5.8475 V in the model and 5.8476 V in the reference. The loss without the
remainder was shown only in the double-precision interpreter of the image
(`qemt.execute`), where the voltage does not move.

## Framed arithmetic and the frame rule

The first lockstep runs of the framed arithmetic took the injection bound of
a node from the conductance row sum, which includes the 1 mOhm switch on
conductances, and paired it with the inverse of the state with every switch
off. Node c of tile 0 then got frame 289, in which one term can be off by
1 V, and main missed the bar on 14 of 52 signals.

    main.net lockstep 100000 steps: 14 of 52 signals above 0.001, worst 1:i:l2a 1.49e-02

The rule now bounds an injection in each state by the smaller of that
state's row sum and the sum of its own term bounds, and pairs it with the
inverse of the same state (doc/arithmetic.rst section 1.6). The same run then
gave the table below.

| Frame rule                        | main misses | main worst          | slow drop, model  |
|-----------------------------------|------------:|---------------------|------------------:|
| row sum of the largest state      | 14 of 52    | 1:i:l2a 1.49 x 10^-2 | 5.901 V           |
| own state, smaller of two bounds  | 0 of 52     | 3:i:cout 5.84 x 10^-4 | 5.7106 V          |
| floating block accumulator        | 0 of 52     | 3:v:x 6.62 x 10^-4   | 5.8475 V          |

The slow capacitor falls 5.7106 V in the model against 5.8476 V in the
reference, 1.7 x 10^-4 of its full scale. The 0.06 A load enters a J frame
sized for the 1.6 MA history current, where a term keeps 36 bits of the
frame's term limit, so its rounding is the same in every step and adds up.
This is within the bar and is listed as a weakness in the README.
