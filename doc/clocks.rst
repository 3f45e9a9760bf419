=================================
6 Clocks, Resets and Crossings
=================================

6.1 Clocks
==========

A 25 MHz oscillator (an assumed board figure) drives two EHXPLLL
instances. PLL A makes the solver, gate and DAC clocks from one VCO, and
PLL B makes the host and SDRAM clocks. The PHY supplies the receive clock.
The following table lists every clock of the image.

=============  ==========  ======================================  ====================================
Clock          Frequency   Source                                  Users
=============  ==========  ======================================  ====================================
clk_osc        25 MHz      oscillator on clk_osc (assumed)         PLL A and PLL B reference
clk_solver     90 MHz      PLL A CLKOP, VCO 450 MHz divided by 5   tiles, source generators, DAC mapper
clk_gate       150 MHz     PLL A CLKOS, divided by 3               gate capture
clk_dac        50 MHz      PLL A CLKOS2, divided by 9              DAC bus
clk_host       125 MHz     PLL B CLKOP, VCO 500 MHz divided by 4   host port, register bus master
clk_host_tx90  125 MHz     PLL B CLKOS, 90 degrees after clk_host  RGMII transmit clock forwarding
clk_sdram      100 MHz     PLL B CLKOS2, divided by 5              SDRAM controller and ring writer
clk_sdram_out  100 MHz     PLL B CLKOS3, 180 degrees               forwarded SDRAM clock
clk_rx         125 MHz     PHY receive clock on rgmii_rxc          RGMII receive, receive FIFO
clk_watchdog   about 2.42  OSCG, 310 MHz / 128, 15% (assumed)      flash unit watchdog
               MHz
=============  ==========  ======================================  ====================================

clk_watchdog is constrained at 2.79 MHz, the fast end of its tolerance
(section 13.6). clk_osc and rgmii_rxc are placed on true PCLK inputs
(section 14). Every clock has a FREQUENCY constraint in
constraints/qemt.lpf.

6.2 PLL settings
================

The output frequency is f = 25 MHz / CLKI_DIV x CLKFB_DIV, and the VCO
runs at f x CLKOP_DIV, with feedback from CLKOP. The ecppll tool was tried
first, but it chooses its own VCO (630 MHz and 625 MHz) and then misses
150, 50 and 100 MHz, so the settings below are computed for the planned
VCOs. Phases follow the ecppll convention: an output is delayed from
CLKOP by its CPHASE minus the CPHASE of CLKOP in VCO periods, plus FPHASE
in eighths of a VCO period. The following table gives the settings.

=====  ========  =========  ========  =========  ==============  =========  ======  ======  ==========
PLL    CLKI_DIV  CLKFB_DIV  PFD       VCO        Output          Divider    CPHASE  FPHASE  Phase
=====  ========  =========  ========  =========  ==============  =========  ======  ======  ==========
A      5         18         5 MHz     450 MHz    CLKOP, 90       5          2       0       0
A                                                CLKOS, 150      3          2       0       0
A                                                CLKOS2, 50      9          2       0       0
B      1         5          25 MHz    500 MHz    CLKOP, 125      4          2       0       0
B                                                CLKOS, 125      4          3       0       90 deg
B                                                CLKOS2, 100     5          2       0       0
B                                                CLKOS3, 100     5          4       4       180 deg
=====  ========  =========  ========  =========  ==============  =========  ======  ======  ==========

Both VCOs lie in the 400 to 800 MHz range of the EHXPLLL, and both phase
detectors are above its 3.125 MHz minimum. The 180 degree shift of
clk_sdram_out is the one that the SDRAM interface budget of section 11.6
assumes.

EHXPLLL has no simulation model in the yosys cell library, so
rtl/clock/qemt_clocks.sv contains a behavioural model of both PLLs under
the SIM define. It starts every output at its nominal period after eight
reference edges and asserts lock at that point. The pad cells BB, OBZ and
ODDRX1F have no simulation model either and get the same treatment.

6.3 Resets
==========

Each domain has its own synchronizer of three flops, which asserts at once
and releases on the third edge of its clock. The following table gives the
sources of each domain reset.

============  ======================================  =================
Domain        Reset sources                           Host hold
============  ======================================  =================
clk_host      rst_n_in low, PLL B unlocked            none
clk_solver    rst_n_in low, PLL A unlocked            CONTROL bit 8
clk_gate      rst_n_in low, PLL A unlocked            CONTROL bit 9
clk_dac       rst_n_in low, PLL A unlocked            CONTROL bit 10
clk_sdram     rst_n_in low, PLL B unlocked            CONTROL bit 11
clk_rx        held with clk_host inside host_port     none
clk_watchdog  none, set by configuration only         none
============  ======================================  =================

Section 10 gives what a reset of each domain clears and what the other
domains observe while it is held.

An access to a unit whose domain is in reset is answered with hb_err
within six clk_host cycles of the request, without a request toggle. A
CONTROL write that sets RUN or CLEAR while clk_solver is held is answered
with hb_err, and its hold bits are still taken.

6.4 Crossing pairs
==================

Every crossing resets as a pair. For the domains a and b of a crossing,
both halves are held by rst_a or rst_b, which enters a reset synchronizer
in each clock. A half is therefore held at once when either domain enters
reset, and it leaves reset three of its own edges after both domains have
left. Toggles and pointers are cleared in both halves, so they are equal
when the pair is released. The half that releases first cannot see a
transfer from the other before it is released too, because the toggles
pass a synchronizer of two flops that is cleared with it.

While a pair is held, its sending half shows busy or full. The register
bridge also reads the hold through two flops of its own clock. A request
that meets the hold is answered with an error, and a request that is
waiting when the hold comes is answered with an error within three
cycles. The hold is sampled as data at the moment it asserts, so one
transfer offered in the first two cycles of a reset can be lost without an
error. This happens only where a reset is already discarding transfers.

6.5 Crossing list
=================

The following table lists every crossing. Stages are the flops of the
synchronizer in the receiving clock. The bound is the largest routed delay
from the source flop to the first flop in the receiving clock, given in
ns and in cycles of the sending and receiving clocks. The bounds that are
smaller than one receiving period come from the sample timing of section
6.6 and from the latency budget of section 11.2. clk_sdram_out has no
crossing, because the cell that forwards it has no reset.

===  =============  =============  ================================  =======================  ======  ==========  =============
No.  From           To             Signals                           Structure                Stages  Bound (ns)  Bound, cycles
===  =============  =============  ================================  =======================  ======  ==========  =============
1    clk_host       clk_solver     request toggle, 57-bit command    handshake with timeout   2       8.0         1.0 / 0.72
2    clk_solver     clk_host       acknowledge toggle, 33-bit reply  handshake with timeout   2       8.0         0.72 / 1.0
3    clk_host       clk_gate       request toggle, 57-bit command    handshake with timeout   2       6.6         0.83 / 1.0
4    clk_gate       clk_host       acknowledge toggle, 33-bit reply  handshake with timeout   2       6.6         1.0 / 0.83
5    clk_solver     clk_gate       sample request, step number       two-slot buffer          2       5.0         0.45 / 0.75
6    clk_gate       clk_solver     32 levels, 32 edge ticks          two-slot buffer          2       5.0         0.75 / 0.45
7    clk_gate       clk_host       edge events, Gray write pointer   asynchronous FIFO        2       6.6         1.0 / 0.83
8    clk_host       clk_gate       Gray read pointer                 asynchronous FIFO        2       6.6         0.83 / 1.0
9    clk_solver     clk_dac        16 DAC codes                      two-slot buffer          2       5.0         0.45 / 0.25
10   clk_dac        clk_solver     drain toggles                     two-slot buffer          2       11.1        0.56 / 1.0
11   clk_solver     clk_host       running                           level                    2       8.0         0.72 / 1.0
12   clk_dac        clk_host       clk_dac in reset                  level                    2       8.0         0.4 / 1.0
13   clk_sdram      clk_host       clk_sdram in reset                level                    2       8.0         0.8 / 1.0
14   clk_host       clk_dac        CONTROL bit 10                    reset synchronizer       3       20.0        2.5 / 1.0
15   clk_host       clk_sdram      CONTROL bit 11                    reset synchronizer       3       10.0        1.25 / 1.0
16   clk_rx         clk_host       received frames                   asynchronous FIFO        2       8.0         1.0 / 1.0
17   clk_host       clk_rx         read pointer, clk_rx reset        asynchronous FIFO        2       8.0         1.0 / 1.0
18   clk_gate       clk_host       event drop count                  two-slot buffer          2       6.6         1.0 / 0.83
19   clk_host       clk_gate       drain toggles of row 18           two-slot buffer          2       6.6         0.83 / 1.0
20   clk_solver     clk_sdram      capture records, Gray pointer     asynchronous FIFO        2       10.0        0.9 / 1.0
21   clk_sdram      clk_solver     Gray read pointer                 asynchronous FIFO        2       10.0        1.0 / 0.9
22   clk_sdram      clk_solver     writer state toggle, 36-bit word  toggle handshake         2       10.0        1.0 / 0.9
23   clk_solver     clk_sdram      writer state acknowledge toggle   toggle handshake         2       10.0        0.9 / 1.0
24   clk_solver     clk_host       window toggle, 90-bit word        toggle handshake         2       8.0         0.72 / 1.0
25   clk_host       clk_solver     window acknowledge, drain state   toggle handshake         2       8.0         1.0 / 0.72
                                   toggle and 40-bit word
26   clk_host       clk_sdram      read request toggle, 19-bit       toggle handshake,        2       8.0         1.0 / 0.8
                                   slot, Gray read pointer           asynchronous FIFO
27   clk_sdram      clk_host       request acknowledge, records      toggle handshake,        2       8.0         0.8 / 1.0
                                   read, Gray write pointer          asynchronous FIFO
28   clk_host       clk_watchdog   release toggle, clk_host reset    toggle, level            2       20.0        2.5 / 0.06
29   clk_solver     clk_watchdog   clk_solver reset                  level                    2       20.0        1.8 / 0.06
30   clk_gate       clk_watchdog   clk_gate reset                    level                    2       20.0        3.0 / 0.06
31   clk_dac        clk_watchdog   clk_dac reset                     level                    2       20.0        1.0 / 0.06
32   clk_sdram      clk_watchdog   clk_sdram reset                   level                    2       20.0        2.0 / 0.06
33   clk_watchdog   clk_host       near, stable, released, expired,  level, toggle with       2       8.0         0.02 / 1.0
                                   snapshot toggle, 25-bit           payload
                                   remaining count
===  =============  =============  ================================  =======================  ======  ==========  =============

Crossings 5 and 6 carry the drain toggles of their buffers back in the
same pair of clocks, under the same bound. The payload of a handshake or
buffer is written before its toggle and read two receiving edges after the
toggle is seen, so its bound is the same as the toggle's.

Two kinds of path share the pairs of the table without a row of their own.
CONTROL bits 8 and 9 reach the reset synchronizers of clk_solver and
clk_gate, and the reset of each domain reaches the reset synchronizers of
its crossing partners. These paths end at asynchronous set inputs. A domain
reset must assert the partner's hold before a toggle that it clears has
passed the partner's two synchronizer flops, which takes at least one
partner period, so the bound of the pair is enough. CONTROL bits 10 and 11
meet no other crossing, so they have rows 14 and 15, whose bound of one
receiving period only keeps them visible in the check. Crossings 16 and 17
belong to host_port. Crossings 20 to 27 belong to the capture unit, which
holds its own pairs of clk_solver with clk_sdram, clk_host with clk_sdram
and clk_solver with clk_host (section 12.7.1). Its toggle handshakes write
the word with the toggle and read it on the second receiving edge after the
toggle is seen, so the word has the toggle's bound. The trigger input
trig_in passes two flops in clk_solver like the gate inputs and has no
source clock. Crossings 28 to 33 belong to the flash unit (section
13.6). The five domain resets reach the watchdog as the levels of
domains_held, each through two flops of its own, and the watchdog counts them
stable while no bit is set and PLL A and PLL B are locked. The remaining count is
copied every 16 watchdog cycles and taken in clk_host two edges after its
toggle, so it is stable for more than 5 us around the capture. The bounds of
rows 28 to 32 only keep the paths visible in the check, because a watchdog
period is 358 ns at the fast end.

The routed delays are checked against this table by syn/flow/report_top.py
after place and route, and on every seed of full-top by
syn/flow/judge_seeds.py. nextpnr reports the worst path of every pair of
clocks, so the check uses the smallest bound of each pair.

6.6 Sample timing
=================

solver_core pulses sample_req in cycle 80 and uses gate_levels from cycle
86, which leaves six clk_solver cycles (66.7 ns) for the round trip. Time
t = 0 is the clk_solver edge that ends cycle 80, where the request toggle
changes. With d1 and d2 the routed delays of crossings 5 and 6 (setup
included), the steps are as follows.

==========================================================  ==========================
Step                                                        Time
==========================================================  ==========================
First clk_gate edge that takes the request (G1)             below d1 + 6.67 ns
Second synchronizer flop (G2)                               G1 + 6.67 ns
Levels and edge ticks written, answer toggle changes (G3)   G1 + 13.33 ns, below d1 + 20 ns
First clk_solver edge that takes the answer (S1)            first edge at or after G3 + d2
gate_levels loaded (S3)                                     S1 + 22.2 ns
==========================================================  ==========================

With d1 + d2 at most 13.3 ns, G3 + d2 stays below 33.3 ns, so S1 is at
most the third clk_solver edge after t = 0 and S3 at most the fifth, which
ends cycle 85. gate_levels is then stable from cycle 86. The answer also
carries the tick of the last edge of each input since the previous sample,
or 255 for an input without an edge. The bounds of 5 ns
on crossings 5 and 6 keep d1 + d2 at 10 ns, which leaves 3.3 ns for the
skew between the two PLL A outputs. The levels are taken at G3, between
913 ns and 925 ns after the step start.

The clk_gate tick counter restarts at 138 at G3. The request leaves at
900 ns (tick 135) and is taken 2 to 3 ticks later, so the counter gives
the true tick or one more. It then counts 150 ticks per step, which PLL A
keeps exact, and the step number of an event is the number carried by the
last request, advanced at each wrap.

6.7 DAC mapper timing
=====================

The gate-to-DAC latency is derived in section 11.2, and this section gives
the timing of the mapper and bus that it relies on. The mapper reads the 16
probes one per cycle in cycles 69 to 84 of step n, because the current of
slot 4 in an odd lane is seen only from cycle 69 (section 2.5). Every probe
value of step n stays in place until cycle 86 at least. Seven pipeline
stages follow the two cycles of the probe port, so the code of channel 15
is written at the end of cycle 92, and the buffer and its toggle at the end
of cycle 93. The clk_dac half takes the frame on its third edge after the
toggle, and the write strobe of the second channel of every DAC rises three
clk_dac periods later. The prologue of a run shows no new values, so its
step is not written to the DACs, and the first frame of a run after CLEAR
shows step 0. A DAC_PROBE, DAC_GAIN, DAC_OFFS or PROBE write made while
running is used from the next read of each channel, so one frame can show
old and new settings on different channels.

The DAC testbench measures 389.8 ns from the start of cycle 69 to the last
write strobe, with ideal pads and routing. The budget allows 402.8 ns for
this part, 5 ns of routing on crossing 9 included.

6.8 DAC bus timing
==================

All eight DACs are written in parallel, channel 2d with dac_sel low and
channel 2d+1 with dac_sel high. Data and select change one clk_dac period
before the rising edge of dac_wr and stay one period after it. The bus
carries the code in offset binary (code + 8192), an assumed DAC input
format. The following table gives the bus timing against the assumed
DAC figures, which must be confirmed with the chosen part.

==================================  =========  ======================
Figure                              Bus        DAC (assumed)
==================================  =========  ======================
Data and select setup to dac_wr     20 ns      at least 5 ns
Data and select hold after dac_wr   20 ns      at least 2 ns
dac_wr low time                     20 ns      at least 10 ns
dac_wr high time                    at least   at least 10 ns
                                    20 ns
Data latency to the analog output   none       25 ns
==================================  =========  ======================

The outputs are slow-slew LVCMOS33 with 8 mA drive, and the skew between
the 16 pins of a DAC must stay below the 15 ns left of the setup and hold
margins.
