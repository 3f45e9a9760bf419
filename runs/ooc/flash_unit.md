# flash_unit Out of Context

`make ooc-flash` synthesizes flash_unit (GOLDEN 0, with the watchdog) with
the project's synthesis (read_slang, synth_ecp5_minsrst) and places and
routes it with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 166`,
which puts clk_host and clk_watchdog at 166 MHz, a third above 125 MHz for
clk_host. Seed 2 is `make ooc-flash FLASH_OOC_SEED=2`.

## Result

Lines from seed 1 of the RTL of 953d0db:

    Info:     Total LUT4s:      1574/83640     1%
    Info:      Total DFFs:       964/83640     1%
    Info:              DP16KD:       1/    208     0%
    Info: Max frequency for clock 'clk_watchdog': 258.20 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock     'clk_host': 167.36 MHz (PASS at 166.00 MHz)

| RTL | Seed | clk_host | clk_watchdog | LUT4 | DFF | DP16KD |
|---|-----:|----------:|-------------:|-----:|----:|-------:|
| before the device check | 1 | 161.4 MHz | 224.6 MHz | 1498 | 809 | 1 |
| before the device check | 2 | 160.9 MHz | 254.5 MHz | 1498 | 809 | 1 |
| 953d0db | 1 | 167.4 MHz | 258.2 MHz | 1574 | 964 | 1 |
| 953d0db | 2 | 160.9 MHz | 244.5 MHz | 1574 | 964 | 1 |
| 953d0db | 3 | 168.4 MHz | 242.1 MHz | 1574 | 964 | 1 |
| 953d0db | 4 | 156.8 MHz | 251.0 MHz | 1574 | 964 | 1 |
| 953d0db | 5 | 166.0 MHz | 265.4 MHz | 1574 | 964 | 1 |
| 953d0db | 6 | 166.9 MHz | 257.5 MHz | 1574 | 964 | 1 |
| 9c1869b | 1 | 162.6 MHz | 288.3 MHz | 1567 | 967 | 1 |
| 9c1869b | 2 | 158.7 MHz | 260.5 MHz | 1567 | 967 | 1 |
| 9c1869b | 3 | 155.1 MHz | 285.8 MHz | 1567 | 967 | 1 |
| 9c1869b | 4 | 173.0 MHz | 248.6 MHz | 1567 | 967 | 1 |
| 9c1869b | 5 | 163.7 MHz | 255.8 MHz | 1567 | 967 | 1 |
| 9c1869b | 6 | 163.2 MHz | 259.3 MHz | 1567 | 967 | 1 |

clk_host meets 166 MHz on seeds 1 and 3 and misses it by 3% on seed 2. The unit now exceeds the requirements' 1,500 LUTs by 74
(yosys: 1,438 LUT4 and 68 CCU2C), and still fits 2 RAMs.

## Byte window and watchdog crossing

9c1869b clears the byte window of the device check in IDLE, passes the
watchdog expiry to FL_STATUS bit 13 through the clk_host synchronizer and
registers the near flag in clk_watchdog. The clear maps onto the
flip-flop reset, and yosys gives 1,431 LUT4 and 68 CCU2C against 1,438
and 68 before. The unit packs 7 LUT4 smaller with 3 more flip-flops.
clk_host meets 166 MHz on seed 4 only and misses it by up to 7% on the
others, where 953d0db meets it on seeds 1, 3 and 6. The worst clk_host
paths of both have six or seven LUT levels and 4.3 to 5.0 ns of routing,
which points to placement rather than a longer path. The watchdog crossing
itself became shorter, because the expiry no longer passes the status
word decode. Seed 1 reports, before and after:

    Info: Max delay posedge clk_watchdog -> posedge clk_host    : 2.06 ns
    Info: Max delay posedge clk_watchdog -> posedge clk_host    : 1.12 ns

## Device check and registered paths

The device check of COMMIT (doc/flash.rst 13.3) and the fixes of
WD_REMAINING and STARTED first took seed 1 to 153.3 MHz and 1,622 LUT4.
Each worst path was read from the nextpnr report and its cause removed,
with a run of seed 1 after each step.

| Step on seed 1 | Worst clk_host path after the step | clk_host |
|---|---|---:|
| device check, one STARTED, WD_REMAINING crossing | record byte select behind the kind decode (6 LUT levels, 4.9 ns routing) | 153.3 MHz |
| record fields registered | STARTED decision into the page buffer enable | 146.6 MHz |
| FL_PAGE accesses ignore the STARTED decision | CRC register through the 32-bit compare into the engine state | 150.7 MHz |
| CRC compare registered, verdict one cycle after op_done | command decode behind the STARTED decision and the slot and length checks | 152.9 MHz |
| register accesses ignore the STARTED decision (a command write holds it off), slot and length checks registered | owner decode into the page buffer address | 147.9 MHz |
| page buffer address, enable and data registered | page buffer clock-to-out (4.26 ns) into its output register | 166.6 MHz |
| device check verdict registered (seed 2 had 157.6 MHz through the parser state) | released flag of the watchdog crossing into the engine | 167.4 MHz |

On seed 2 the worst path still runs through the engine state decode. The
registered page buffer port makes FL_PAGE reads take four cycles instead of
three. `make test-flash` (72 pass) and the top-level flash scenario pass on
953d0db.

## Area

The first complete RTL packed at 1,823 LUT4 and 100 CCU2C in yosys. The
changes below brought it under the figure, each measured with a synthesis
alone.

| Change                                                        | LUT4  | CCU2C |
|---------------------------------------------------------------|------:|------:|
| first complete RTL                                            | 1,823 | 100   |
| record read back compared byte by byte against the generator, poll timeout in the length counter, record of each task from the task code, one address and one length select | 1,545 | 87    |
| kinds told apart by two characters, page buffer on one port   | 1,501 | 87    |
| 16-bit generation with the "one more" rule                    | 1,489 | 63    |
| record image and value from the kind instead of registers     | 1,428 | 63    |
| operation length from a size code                             | 1,413 | 63    |

A page buffer on two ports (one for the bus, one for the engine) did not map
to block RAM in either form tried and was dropped. A bit-serial CRC was
considered and not built, because the byte-wide CRC takes only 47 LUT4.

## Timing before the device check

| Step on seed 1                                                | clk_host  |
|---------------------------------------------------------------|----------:|
| first complete RTL                                            | 105.4 MHz |
| record flags one cycle after each byte, scan select state     | 121.3 MHz |
| CRC byte entered one cycle late                               | 115.5 MHz |
| page buffer output register                                   | 123.5 MHz |
| record byte, switch flag and HEAD generation registered       | 146.0 MHz |
| running-image and STARTED conditions registered               | 160.9 MHz |
| no block RAM read in a write cycle (no bypass LUT)            | 161.4 MHz |
| one-hot engine state (kept out, seed 2 fell to 149.8 MHz)     | 160.3 MHz |

On that RTL the last worst paths ran from the record byte flags through the engine's
state decode into clock enables of its state registers (6 LUT levels, 4.0
ns of the 6.2 ns in routing), and from the page buffer's block RAM output,
whose clock-to-out is 4.26 ns, into its output register.

## Not checked

The unit has not been placed inside the
whole image, so its clk_host figure there and the crossing bounds of doc/clocks.rst rows 28 to 33 are
unmeasured. The golden build (GOLDEN 1) was synthesized inside the whole
image (`make synth-golden`: 163 DP16KD, 46,251 LUT4) but not placed, and
`make images-top` has not been run.
