============
11 Budgets
============

The budgets below derive every main rate, latency, size and pin timing of
the image from the fixed definitions of sections 1 to 5. A figure that comes
from a device outside the FPGA, or from the FPGA data sheet before a routed
report replaces it, is marked (assumed). A resource figure is an estimate
until a synthesis run of the unit replaces it.

11.1 Step schedule
==================

Every lane runs the template of section 2.5, so the step takes 90 cycles
whatever the circuit and the switch state. The template holds five element
slots per lane, 30 per tile, so 24 and 26 elements use the same cycles and
the same margins. The following table gives the issue slots of one lane per
step, grouped by the quantity that they build.

============================================  ===========  ======  ==================  ======
Work                                          Port 1       Issues  Port 2              Issues
============================================  ===========  ======  ==================  ======
Source, old-history and line-in terms         0-1, 26-41   18      0-1, 26-41, 53-76   42
v = Ginv J                                    2-25         24      none                0
-2Y v_p and -Ihl(n) into L(n)                 42           1       42                  1
G u into i(n)                                 43-52        10      none                0
-K v into J(n+1)                              53-76        24      none                0
Second update into Ih(n+1)                    77-86        10      none                0
Total                                                      87                          43
============================================  ===========  ======  ==================  ======

Port 1 is idle in 3 cycles (87-89) and port 2 in 47 (2-25, 43-52 and
77-89). A lane has 60 pass slots for its two rows, and the 56 of them from
cycle 14 can carry history terms, so a node joined to all 26 elements fits
with 30 history slots left for the other node of its lane.

The two lanes of a pair share one readout pipeline. The even lane reads out
at cycles 21 and 33 (v), 50 (L(n)), every second cycle from 52 to 60
(i(n)), at 72 and 84 (J(n+1)) and at 86, 88, 0, 2 and 4 (Ih(n+1) of slots
0 to 4, the last three in the first cycles of the next step). The odd lane
reads out one cycle after each, so the pipeline takes 30 readouts per step
and never two in one cycle. The ready and use margins of every value are
those of the table in section 2.5. The smallest are 0 cycles (v row 1 of
the odd lane at cycle 42, the line in at cycle 60 and the second J row),
1 cycle (Ih(n) of the odd lane's slot 4 at cycle 14), 2 cycles (state(n+1))
and 3 cycles (i(n) of the odd lane's slot 4 at the switch scan), and the
testbench asserts each of them.

The switch decision at cycle 86 uses the gate levels of the sample request
at cycle 80. Their round trip through clk_gate and its bound are given in
section 6.6.

11.2 Gate-to-DAC latency
========================

A gate edge must reach the DAC pins within 2.5 us. The worst case is an
edge whose filtered level changes just after a snapshot was taken, with the
glitch filter at its maximum of 16 ticks, seen on DAC channel 15. The last
probe value of a step to become readable is the current of slot 4 in an odd
lane, at cycle 69, so the DAC mapper must start its reads at cycle 69. The
following table gives the chain, with a clk_gate tick of 6.667 ns, a
clk_solver cycle of 11.111 ns and a clk_dac cycle of 20 ns.

=================================================================  ==========  ==========
Stage                                                              Time        Total
=================================================================  ==========  ==========
Two-flop synchronizer and filtered-level register, 3 ticks         20.0 ns     20.0 ns
Glitch filter, 16 ticks                                            106.7 ns    126.7 ns
Wait for the next snapshot, one step                               1,000.0 ns  1,126.7 ns
Earliest snapshot (913.3 ns) to the end of the step                86.7 ns     1,213.3 ns
Step start to the last probe readable at cycle 69                  766.7 ns    1,980.0 ns
Mapper, reads at cycles 69-84, codes and toggle by cycle 94        277.8 ns    2,257.8 ns
Crossing to clk_dac, 3 cycles and the routed bound of 5 ns         65.0 ns     2,322.8 ns
Bus writes, write strobe of the second channel in bus cycle 3      60.0 ns     2,382.8 ns
Output register to pin (assumed)                                   6.0 ns      2,388.8 ns
DAC data latency (assumed)                                         25.0 ns     2,413.8 ns
=================================================================  ==========  ==========

The margin is 86.2 ns (3.4%) at the DAC output and 111.2 ns at the FPGA
pins. The last read is issued at cycle 84 and its value arrives 2 cycles
later. The mapper pipeline then takes 7 cycles, and the buffer and its toggle
are written at the end of cycle 93, 25 cycles after the first read. The
figures do not depend on the element count.

11.3 SDRAM bandwidth
====================

Capture writes one 64-byte record per 1 us step, 64 MB/s, and a drain that
keeps up reads the same. The 16-bit SDRAM at 100 MHz peaks at 200 MB/s. The
following table compares the load with the usable rate.

========================================================  ==========
Item                                                      Value
========================================================  ==========
Write, 64 bytes x 1,000,000 steps/s                       64 MB/s
Read by the drain                                         64 MB/s
Total                                                     128 MB/s
Usable at 70% of 200 MB/s (budget rule)                   140 MB/s
Margin against the budget rule                            12 MB/s
========================================================  ==========

The controller moves each record as one 32-word burst within one row, one
column command per cycle with a burst length of 1. With tRCD, tWR and tRP
of 2 cycles each (assumed), a burst that opens and closes its row takes 38
cycles from one command choice to the next, or 84.2% efficiency. One auto
refresh of 7 cycles (tRFC 66 ns, assumed) falls due 701 cycles after the
last, so refreshes are 7.01 to 7.39 us apart against the 7.8 us of 8,192
rows in 64 ms (assumed), and they remove 1.0%, which leaves 83.4%, or
166.7 MB/s. A step of 100 clk_sdram cycles then needs one write burst and
one read burst and a share of refresh, 77 cycles on average, so 23 cycles
are spare. Section 12.7.2 gives the command schedule.

The ring holds 33,554,432 / 64 = 524,288 records, which is 0.524 s of steps
and covers the half second of the requirement.

11.4 Host link bandwidth
========================

The RGMII link carries 125 MB/s in each direction. Capture records (64 MB/s)
and edge events leave on the transmit side with the register responses, for
which 1 MB/s of link time is allowed. Every UDP frame costs 79 bytes of link
time besides its data: preamble and start delimiter (8), MAC header (14),
IPv4 (20) and UDP (8) headers, the 12-byte payload header of section 7.3,
the FCS (4) and the gap of 13 clk_host cycles that the transmitter leaves
(13). A capture frame of k records therefore takes 79 + 64 k bytes of link
time.

The event credit of section 7.9 counts the frame from the destination
address to the FCS, 58 + 8 n bytes for n events, so the preamble and gap (21
bytes) come on top of its 16 MB/s. The link time of the event stream is
largest when every frame carries one event, 16 x 87 / 66 = 21.1 MB/s, and
smallest per event with 128 events, 16 x 1,103 / 1,082 = 16.3 MB/s, which
carries 15.1 MB/s of events. The following table gives the transmit load at
full rate with that worst event stream, per capture frame size.

=======  ==========  ==========  ==========  ==========  ==========  ==========
Records  Efficiency  Capture     Events      Responses   Total       Spare
=======  ==========  ==========  ==========  ==========  ==========  ==========
1        44.8%       143.0 MB/s  21.1 MB/s   1.0 MB/s    165.1 MB/s  -40.1 MB/s
2        61.8%       103.5 MB/s  21.1 MB/s   1.0 MB/s    125.6 MB/s  -0.6 MB/s
3        70.8%       90.3 MB/s   21.1 MB/s   1.0 MB/s    112.4 MB/s  12.6 MB/s
4        76.4%       83.8 MB/s   21.1 MB/s   1.0 MB/s    105.8 MB/s  19.2 MB/s
8        86.6%       73.9 MB/s   21.1 MB/s   1.0 MB/s    96.0 MB/s   29.0 MB/s
16       92.8%       68.9 MB/s   21.1 MB/s   1.0 MB/s    91.0 MB/s   34.0 MB/s
=======  ==========  ==========  ==========  ==========  ==========  ==========

The budget closes when capture frames carry 3 records or more on average
(64 x (64 k + 79) / (64 k) <= 102.9 MB/s gives k >= 2.03). The port does
not choose k. A frame takes every record ready when it starts (section 7.8),
so while the link has time to spare the frames are small, and as soon as it
has none the records gather and the next frame is larger. At 3 records
waiting the capture stream alone leaves the link 12.6 MB/s faster than the
records arrive, so the backlog cannot grow beyond a few records plus those
that arrive while one event frame of 1,103 bytes (8.8 us, 9 records) holds
the link. The stream smoke test (tests/host_stream_smoke) measured a backlog
of at most 11 records, with capture at one record per 125 clk_host cycles
and events arriving at 25 MB/s, beyond the credit, which held them to 15.97
MB/s of frames. Most capture frames then carried one or two records, and
those sent after an event frame 4 to 10. The port reads a frame's
records at one byte per cycle, so it counts only records that the capture
unit holds whole (cap_count) and never waits for a word. The receive side
carries requests, block writes and acknowledgements only.

11.5 Resources
==============

The estimate is built bottom-up from bit widths. An adder, a comparator or a
two-way select costs one LUT4 per bit, an N-way select N/2 LUT4 per bit, a
barrel shifter one LUT4 per bit and stage, and a 16 x 4 distributed RAM
(DPR16X4) six LUT sites after packing. Logic then gets 50% for control,
enables and mapping. The measured figures are TRELLIS_COMB of out-of-context
placement (runs/ooc/04-framed-tile.md).

The following table gives one lane of a solver tile with framed
accumulation.

=====================================================  =====  ========  ========  =====  ======  ====
Item                                                   Bare   Estimate  Measured  FF     DP16KD  MULT
=====================================================  =====  ========  ========  =====  ======  ====
Two operand aligners (36-bit field, 6 stages, RNE)     592    888                 300    0       0
Product sum (four partials) and signs                  238    357                 260    0       4
Add loop (negate or clear, 3-input 70-bit add)         210    315                 100    0       0
Bank (18 DPR16X4), read port shared with readout       178    213                 80     0       0
Frame tables (6 DPR16X4)                               36     36                  0      0       0
v copy (24 DPR16X4) and bus operands                   240    288                 261    0       0
Program sequencing and coefficient reads               60     90                  430    5       0
Lane total                                             1,554  2,187     1,416     1,431  5       4
=====================================================  =====  ========  ========  =====  ======  ====

The port 2 aligner forms its shift as a product with a power of two on
two MULT18X18D and a select of three, which leaves 150 of its 242 LUT4
(out of context), so a lane synthesizes at 805 LUT4 and six MULT18X18D
against 884 and four, and packs at 1,337 sites against 1,416. The port 1
aligner keeps the LUT shift, because the device has no multipliers left
for it (runs/ooc/07-aligner-multipliers.md).

Every multiplier of a lane keeps its operand and product registers inside
the MULT18X18D, and the two outer partial products of the term also use
its pipeline register, so that the product sum waits there and not in the
fabric. A lane then synthesizes at 1,090 flip-flops against 1,421 and a
tile at 10,393 against 12,377, with the same LUT4 and LUT sites
(runs/ooc/08-multiplier-registers.md).

Each lane reads v from its own copy, three 4-word LUT RAMs that the three
readouts write, and the copy sits in the tile beside the lane, so the
measured lane total leaves it out (runs/ooc/06-v-copies-and-readout.md).
The 12:1 select over the tile's v registers that it replaced measured 282
LUT4 more per lane and took the 384 v nets of a tile into every lane.

A readout pipeline serves two lanes. It adds the 48-bit residual, finds the
leading one of 71 bits, shifts and rounds to 24 bits and forms the residual
from masks, about 520 LUT4 bare, 780 estimated and 1,017 measured with its
residual store of 24 DPR16X4. The low 36 bits of the residuals now sit in
one DP16KD per readout and the top 12 bits in a second one, and the search
for the leading one is split between R3 and R5, which leaves 691 LUT4 and
57 CCU2C in the synthesized readout (855 sites packed). A tile with six
lanes and their v copies, three readouts, the tile buses, the switch unit
and the register map packs at 15,135 with 45 DP16KD and 24 MULT18X18D,
small sync-reset groups included, against 16,091 before the residual change
and 15,741 before the v copies.

The following table gives the image per unit against the requirements and
the device. The synthesized figures count LUT4 + 2 CCU2C + 4 DPR16X4 of the
whole-image netlist (runs/synth/02-framed-image.md), SDRAM capture has the
figures of its out-of-context synthesis (runs/ooc/capture_unit.md), and the
unit not yet built carries the requirements' figures.

================================  ===========  ======  ======  ====  ===========================
Unit                              Synthesized  FF      DP16KD  MULT  Requirements (LUT/RAM/MULT)
================================  ===========  ======  ======  ====  ===========================
Solver (4 tiles, solver_core)     62,123       48,369  168     96    30,000 / 88 / 96
Source generators (4)             5,214        2,654   16      0     5,200 / 4 / 0
Gate capture                      702          475     0       0     2,000 / 2 / 0
DAC mapper and bus                1,484        1,396   0       4     2,000 / 2 / 4
Host port and register bus        2,268        2,816   2       0     3,500 / 8 / 0
SDRAM capture and trigger         2,689        2,367   4       0     3,000 / 6 / 0
Watchdog and flash update         1,500        n/a     2       0     1,500 / 2 / 0
Shipping image                    75,980       n/a     192     100   47,200 / 112 / 100
LFE5U-85F                         83,640       83,640  208     156
================================  ===========  ======  ======  ====  ===========================

With the host link streams the whole-image netlist charges 2,669 (LUT4 + 2
CCU2C) and 4 DP16KD to host_port, and 2,819 with the register bus and the
two clk_host bridges, against the requirements' 3,500 and 8. The gate unit
charges 1,726 and 2 DP16KD against 2,000 and 2, because its event FIFO and
the logic that feeds it are now read and no longer removed by synthesis.
The table above predates both.

The packed image without the two unbuilt units used 76,938 TRELLIS_COMB
(92%), 75,259 (90%) after the residual and line changes, and uses 72,764
(86%) and 198 DP16KD with the v copies (runs/pnr/04-routing-density.md).
With one bank read port per lane (section 2.4 of the tile) it packs at
71,993 (86%) and 150 DP16KD (runs/pnr/06-bank-read-port.md).
With the port 2 aligner on multipliers and the top residual bits in block
RAM it packs at 69,432 (83%), 162 DP16KD and 148 MULT18X18D, and a tile
out of context at 14,261 (runs/pnr/07-aligner-multipliers.md).
With the multiplier registers inside the MULT18X18D it packs at 69,281
(83%) and 50,290 flip-flops against 58,234, and it routes with placement
that ignores timing and the alternative router2 weights, on two seeds
(runs/pnr/08-multiplier-registers.md). Register bus and timebase
copies per tile and per source generator take it to 69,736
(runs/pnr/09-register-access-copies.md). SDRAM capture, placed out of
context at 2,923 (runs/ooc/capture_unit.md), takes the packed image to
72,519 (86.7%), 53,938 flip-flops and 165 DP16KD.
The flip-flops and nets taken out
beside the multiplier rows, not the LUT sites, made the difference: the
image at 86% and a copy without the source generators at 79% had not
routed before (runs/pnr/05-floorplan.md). The flash update would take it
to about 88% at its requirements' figure, and the 8,000-LUT upgrade has no
room. The solver is the difference. The
requirements allow 7,500 LUTs per tile, and a tile packs at 14,278, mostly
in the six lanes (1,336 each and their v copies). The 46 block RAMs left do
not buy LUT sites back cheaply: the tile bus copies in block RAM saved 288
DPR16X4 but added 1,091 LUT4 of read-ahead bypass, and their 36 block RAMs
did not fit the band rows (runs/pnr/07-aligner-multipliers.md).

The targets of the solver tiles stay the requirements' figures: 7,500 LUTs,
22 RAMs and 24 multipliers per tile (30,000, 88 and 96 for four), and
47,200 LUTs, 112 RAMs and 100 multipliers for the shipping image, or
55,200, 118 and 116 with the 8,000-LUT upgrade. The present tile misses them
by a factor of two. Below them the image has a design budget, which is what
it needs to place and route and to take the upgrade. The whole image packs
at 72,519 TRELLIS_COMB with four tiles of 14,278 each (``make pack-top`` on
d832b37, runs/ooc/capture_unit.md, and ``make ooc-solver``,
runs/ooc/08-multiplier-registers.md), so the rest of the image takes 15,407
sites without the flash update. The image is held near 70% of the device
with the machine models, because the image at 83% has routed only with
placement that ignores timing, and no run placed with timing weights has
routed (runs/pnr/08-multiplier-registers.md). The following table gives the
design budget of the shipping image and of a tile at 26 elements.

=====================================================  ===========  ======  ======
Item                                                   LUT sites    DP16KD  MULT
=====================================================  ===========  ======  ======
Rest of the image, packed (d832b37)                    15,407       21      4
Flash update (requirements' figures)                   1,500        2       0
Four tiles at the design budget                        33,600       164     136
Shipping image                                         50,507       187     140
Machine models (requirements' figures)                 8,000        6       16
Image with the machine models                          58,507       193     156
LFE5U-85F                                              83,640       208     156
=====================================================  ===========  ======  ======

A tile at 26 elements therefore has a design budget of 8,400 LUT sites, 41
DP16KD and 34 MULT18X18D. The shipping image comes to 50,507 sites (60%),
and to 58,507 (70%) with the machine models. The multipliers are 156 less 4
for the DAC mapper and 16 for the machine models, over four tiles. The rest
of the packed image uses 21 DP16KD (165 less four tiles of 36), and the
flash update and the machine models take 8 more, so four tiles of 41 leave
15 of the 208 free. The area study gave about 43 per tile, from 22 block
RAMs outside the tiles and without the machine models
(runs/area/candidates.md).

The wide-lane tile of section 18 is estimated at about 7,970 sites, 40
DP16KD and 32 MULT18X18D from its lane packed out of context and the rest of
the present tile (runs/area/candidates.md, candidate D). It fits the design
budget and misses the requirements' figures. The following table gives the
miss, with the rest of the image as in the table above.

=====================================================  ===========  ======  ======
Item                                                   LUT sites    DP16KD  MULT
=====================================================  ===========  ======  ======
Wide-lane tile, estimate                               7,970        40      32
Requirements, per tile                                 7,500        22      24
Miss per tile                                          +470         +18     +8
Four wide-lane tiles                                   31,880       160     128
Requirements, four tiles                               30,000       88      96
Shipping image with wide-lane tiles                    48,787       183     132
Requirements, shipping image                           47,200       112     100
Image with the machine models                          56,787       189     148
Requirements, with the upgrade                         55,200       118     116
=====================================================  ===========  ======  ======

The six product ports of a tile alone take 30 DP16KD (five each) against
22 and 24 MULT18X18D (four each), all of the requirements' multipliers, so
the RAM and multiplier miss comes with the organisation of the lanes and not
with their packing. The miss is listed in the known issues of the README.
The estimate leaves out the part-step product \|M_k\| mx of section 18.7,
because its lane was packed without it. The product is formed on two
MULT18X18D per lane, and port 2 aligns its operand in LUTs instead of on
multipliers, so a tile keeps 32 MULT18X18D and the product costs LUT sites,
which the estimate does not yet include.

Built, the wide tile packs out of context at 9,567 sites, 34 MULT18X18D and
38 DP16KD on 96b6af7, over the LUT budget by 1,167
(runs/ooc/09-wide-tile.md). The image with four of them and every unit of
the first release packs at 56,818 TRELLIS_COMB (68%), 38,387 flip-flops, 179
DP16KD and 140 MULT18X18D (``make pack-top`` on 156f0e2,
runs/pnr/11-wide-tile-image.md), which keeps the machine models inside the
device by count, with every multiplier used. The tiles take 38 block RAMs
each in the image and the rest of it 27, within the 187 of the table.

11.6 Interface timing
=====================

Every external interface is timed at the pins. The FPGA figures are assumed
until the routed timing report gives them. The following table gives the
RGMII transmit side, with the PHY transmit delay off and TXC forwarded from
clk_host_tx90, which lags clk_host by a quarter period.

======================================================  ========
Item                                                    Value
======================================================  ========
Unit interval (half period at 125 MHz)                  4.00 ns
TXC delay after the data                                2.00 ns
Skew of TXC against TXD and TX_CTL (assumed)            0.30 ns
Phase error of the 90 degree output (assumed)           0.10 ns
Clock duty-cycle error (assumed)                        0.10 ns
Board trace mismatch (assumed)                          0.10 ns
Setup at the PHY, 2.00 - 0.60                           1.40 ns
Hold at the PHY, 4.00 - 2.00 - 0.60                     1.40 ns
PHY setup and hold requirement (assumed)                1.00 ns
Margin, setup and hold                                  0.40 ns
======================================================  ========

The following table gives the RGMII receive side, with the PHY receive delay
on and RXC on a PCLK input.

======================================================  ========
Item                                                    Value
======================================================  ========
Data valid before and after RXC at the PHY (assumed)    1.20 ns
Board trace mismatch (assumed)                          0.10 ns
Valid window at the FPGA pins, each side                1.10 ns
IDDRX1F setup and hold at the pins (assumed)            0.50 ns
Margin, setup and hold                                  0.60 ns
======================================================  ========

The SDRAM runs at 100 MHz with a CAS latency of 2 and a forwarded clock
(sdram_clk from clk_sdram_out) that lags clk_sdram by 180 degrees (5.0 ns).
Write data, commands and addresses leave registers on clk_sdram. A read
word that the SDRAM drives from the sdram_clk edge belonging to clk_sdram
edge 0 is captured at clk_sdram edge 2 (20 ns), which is three cycles after
the edge that puts its READ on the pins. The registers are fabric
flip-flops that nextpnr places, not I/O cell registers, so the clock-to-pin
and pin-to-register figures below stay assumed until a routed report of
the pads replaces them. The following table gives
both directions.

==============================================================  ========
Item                                                            Value
==============================================================  ========
Skew of sdram_clk against the other outputs (assumed)           0.50 ns
Board trace mismatch (assumed)                                  0.20 ns
Write setup at the SDRAM, 5.0 - 0.7                             4.30 ns
SDRAM input setup (assumed)                                     1.50 ns
Write setup margin                                              2.80 ns
Write hold at the SDRAM, 10.0 - 5.0 - 0.7                       4.30 ns
SDRAM input hold (assumed)                                      0.80 ns
Write hold margin                                               3.50 ns
FPGA clock to pin, minimum and maximum (assumed)                3.5-5.5 ns
Board flight time, each way (assumed)                           0.50 ns
SDRAM access time tAC and output hold tOH (assumed)             6.0, 3.0 ns
Read data valid from 5.5 + 5.0 + 0.5 + 6.0 + 0.5                17.50 ns
Read data valid until 3.5 + 5.0 + 0.5 + 10.0 + 3.0 + 0.5        22.50 ns
Capture edge                                                    20.00 ns
FPGA input setup and hold at the pins (assumed)                 1.0, 0.5 ns
Read setup margin, 20.0 - 17.5 - 1.0                            1.50 ns
Read hold margin, 22.5 - 20.0 - 0.5                             2.00 ns
==============================================================  ========

The SDRAM is taken to be a 256 Mbit part of 4 banks, 8,192 rows and 512
columns of 16 bits, graded for 100 MHz at CAS latency 2. Its command
figures are assumed until a part is chosen. The following table gives them
with the whole clk_sdram cycles that they take, which the SDRAM model of the
testbench (tb/sdram_model.sv) enforces.

=======================================================  ==============  ===========
Figure (assumed)                                         Value           Cycles
=======================================================  ==============  ===========
ACTIVE to READ or WRITE, tRCD                            18 ns           2
PRECHARGE to ACTIVE or AUTO REFRESH, tRP                 18 ns           2
ACTIVE to PRECHARGE, tRAS                                42 ns-100 us    5-10,000
ACTIVE to ACTIVE in one bank, tRC                        60 ns           6
ACTIVE to ACTIVE in another bank, tRRD                   12 ns           2
AUTO REFRESH to any command, tRFC                        66 ns           7
Last write data to PRECHARGE, tWR                        2 clocks        2
LOAD MODE to any command, tMRD                           2 clocks        2
Refresh                                                  8,192 in 64 ms  6,400,000
Power-up wait with NOP                                   200 us          20,000
=======================================================  ==============  ===========

After the power-up wait the part takes PRECHARGE ALL, at least two AUTO
REFRESH and LOAD MODE before any other command. The cycles are counted at
the nominal 10 ns. No figure is a whole number of
periods, so a clock 200 ppm fast still meets each one. The refresh rule is
checked as a deadline: AUTO REFRESH r + 8,192 must come within 64 ms of
AUTO REFRESH r, and the first 8,192 within 64 ms of the mode register load.
A reset of clk_sdram gives the contents up (section 10.2), so the deadlines
start again when it is released.

The DAC bus timing against the assumed DAC figures is given in section 6.8.
