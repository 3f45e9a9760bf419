===========
10 Resets
===========

Every clock domain has its own reset synchronizer with asynchronous
assertion and synchronous release. A domain is held while rst_n_in is low or
while the PLL that drives it is unlocked, and the host can hold clk_solver,
clk_gate, clk_dac and clk_sdram through CONTROL bits 8 to 11 (section 5.2).
clk_rx logic is held with clk_host. The watchdog domain is set only by the
end of configuration (section 13.6). The reset sources, the pair reset of
each crossing and the crossing list are given in sections 6.3 to 6.5. This
section states what each reset does at the ports and registers.

10.1 Rules for every domain
===========================

A domain reset returns every register of the domain to its reset value,
which is 0 unless a section states otherwise. The contents of block RAM and
distributed RAM are kept. A reset of one domain alone follows four rules.

1. Every crossing resets as a pair. The reset of either side holds both
   halves, and both halves leave reset together with equal toggles and
   pointers, so nothing sent before the reset is delivered after it.
2. No port accepts a transfer while the logic behind it is in reset. The
   sending half of a held crossing shows full or busy.
3. The register bridge of a held domain answers every new access with
   hb_err, from a synchronized held flag and within the time of section
   6.3, without toggling its request. Nothing is written and nothing is
   read.
4. An access already in flight when its domain enters reset is answered
   with hb_err. It may or may not have taken effect, and the host repeats
   it after the release. It is never executed a second time.

The register bridge sees the release through a synchronizer, so an access in
the first cycles after a release is either refused as in rule 3 or served
normally. STATUS bits 8 to 11 read 1 while the domain is held.

10.2 Reset of each domain alone
===============================

The following table gives what a reset of each domain alone clears, and
what it keeps.

===========  ==========================================  =====================================
Domain       Cleared                                     Kept
===========  ==========================================  =====================================
clk_solver   timebase, tile state and status, switch     inverse rows, coefficient and frame
             table, LINE_CFG, INIT_STATE, LOADED, the    tables, programs, source tables, DAC
             held 36-bit low word, accumulators and      mapper settings, probe table and
             residuals, source generator registers       CAP_SCALE
             and outputs, DAC mapper pipeline, capture
             registers other than CAP_SCALE
clk_gate     synchronizers, filters, tick count, step    nothing
             count (to 0xFFFFFFFF), FILTER, drop
             counter
clk_dac      bus sequencer, bus output registers         nothing
clk_sdram    SDRAM controller, ring writer count, read   nothing (SDRAM contents are lost,
             requests in flight                          because refresh stops)
clk_host     MAC, UDP, sequence state, last response,    the watchdog, its crossing into
             system registers, flash engine and its      clk_host and the flash unit's
             registers, capture drain counts             record of the image started, its
                                                         release and its PROGRAMN request,
                                                         which only configuration sets
===========  ==========================================  =====================================

The step count of the gate unit leaves a clk_gate reset at 0xFFFFFFFF and
the tick count at 0, so an edge before the first sample request is reported
in step 0xFFFFFFFF, and in steps 0, 1 and so on after each wrap of the tick
count.

Each tile takes the clk_solver reset and CLEAR through a register of its own,
one cycle after the timebase. A register access reaches a tile one cycle
after solver_core takes it, so no access meets a tile still in reset.

After a clk_solver reset the host writes the register regions of the tile
image again (control and status words and switch tables), sets
LOADED, CLEAR and RUN, and rewrites the source generator and capture
registers. The memories need no reload.

The following table gives what the other domains observe while one domain
is held.

===========  ==================================================================
Held domain  Observed elsewhere
===========  ==================================================================
clk_solver   RUN reads 0 and is not restored. Reads of STEP, accesses to
             0x100000-0x5FFFFF, 0x700000-0x7001FF and 0x800000-0x8000FF, and
             CONTROL writes that set RUN or CLEAR get hb_err. No sample
             requests reach clk_gate. The DAC bus is held with the code
             crossing, so its pins show mid-scale with the strobe idle and the
             DAC devices keep their last codes. A capture in progress is
             aborted and its drain stops (section 12.4).
clk_gate     Accesses to 0x600000-0x6000FF get hb_err. The solver side of the
             level crossing is held too, so the solver reads every gate level
             as 0 with no edge, its gated switches open, and it runs on. No
             edge events are recorded, and the event stream to the host is
             empty.
clk_dac      The mapper's code sets are refused at the crossing and dropped.
             The bus pins show mid-scale with the strobe idle, so the DAC
             devices keep their last codes. The solver runs on.
clk_sdram    CAP_STATUS bit 7 clears, and a capture in progress or still
             being drained is aborted: bits 0, 2 and 3 read 0 until the next
             ARM and no record counts as lost. The capture registers stay
             accessible in clk_solver. ARM gets hb_err until the SDRAM is
             ready again. Acknowledgements are ignored and no capture frame
             starts (section 12.4).
clk_host     The solver side of the register bridge clears run, so the solver
             stops at the end of the step in progress, which ends a capture
             in progress as STOP does. The drain of that capture does not
             resume after the release. Edge events are refused and counted by
             the drop counter. The watchdog keeps counting.
===========  ==================================================================

10.3 Release of each domain
===========================

The following table gives the state in which each domain leaves reset.

===========  ==================================================================
Domain       After release
===========  ==================================================================
clk_solver   Stopped, with the tiles as after CLEAR. The host must rewrite the
             cleared registers before RUN.
clk_gate     The filtered levels restart at 0, so an input that is high gives
             one rising edge event once the filter passes it, and samples
             follow the pins from then on. FILTER is 0 until written.
clk_dac      The bus output registers hold code 0 (offset binary 0x2000) with
             the write strobe high, which is its idle level. The first write
             carries the codes of the first step completed after the
             release.
clk_sdram    The controller initializes the SDRAM (200 us, assumed device
             figure) and then sets CAP_STATUS bit 7. The host must ARM again.
clk_host     The host link starts unsynchronized and the host synchronizes its
             sequence numbers first (section 7). CONTROL is 0, so the domains
             held through it are released. The flash engine waits until the
             flash has finished any operation begun before the reset, reads
             the status sectors again and refuses commands with error 5 until
             then. The golden image does not repeat its start check.
===========  ==================================================================

Note that a reset that holds the DAC bus (clk_dac or clk_solver), asserted
while a write strobe is low, raises the strobe at once while the data pins go
to mid-scale, so that DAC can latch a corrupt code. The first write after the
release corrects it.

An RXC that stops or restarts, for instance at a loss of link, does not reset
clk_rx. A frame cut by the stop fails its frame check and is dropped.

10.4 Reset tests
================

Each domain gets one top-level test. The reset of that domain alone is
asserted in mid-traffic, the traffic continues through the reset, and a
register access is issued in the first clk_host cycle after the release and
in each of the following eight cycles in separate runs, so that every
position against the synchronized held flag is covered. The following table
gives the traffic and the checks. Every test also checks that no transfer
is lost, doubled or stale.

===========  ============================  ======================================
Domain       Traffic during the reset      Checks
===========  ============================  ======================================
clk_solver   tile image writes (36-bit     held accesses get hb_err without a
             pairs) and STEP reads while   request toggle, the access in flight
             running, reset between the    gets hb_err, no half word commits
             two halves of a word          after the release, the first
                                           access after the release is refused
                                           or served once, no DAC write strobe
                                           while held
clk_gate     edge events at the full       no event time-stamped inside the
             rate, LEVELS reads            reset, the event reader takes no
                                           entry written before it, one rising
                                           edge event per high input after the
                                           release, samples then equal the
                                           pins
clk_dac      codes changing every step,    no write strobe while held, the first
             reset during a bus write      write after the release carries the
                                           codes of a step completed after it
clk_sdram    capture streaming at full     capture aborted, ARM refused until
             rate with the drain active    ready, the frame open at the reset
                                           served whole and no frame started
                                           after it, after ARM the records
                                           match the model
clk_host     a request frame in flight     the solver stops at the end of the
             and a capture frame leaving   step, no response from before the
                                           reset is replayed, the first request
                                           after synchronization runs once
===========  ============================  ======================================

A clk_host reset alone cannot occur on the board, because losing PLL B also
holds clk_sdram, so the testbench drives the clk_host reset synchronizer
alone for this test.
