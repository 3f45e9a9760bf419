=========================
5 Ports and Registers
=========================

5.1 Register bus
================

The host port is the only master of the register bus, which runs in
clk_host with 24-bit word addresses and 32-bit data. A master raises
``hb_req`` with ``hb_we``, ``hb_addr`` and ``hb_wdata`` and holds them until
``hb_ack`` is high for one cycle with ``hb_rdata`` and ``hb_err``. One request
is outstanding at a time. Each target domain is reached through its own
bridge (section 6).

Every request is answered. The following table gives the accesses that are
answered at once with ``hb_err`` set and no effect.

===============================================  ==============================
Access                                           Answer
===============================================  ==============================
address in no unit of the map                    hb_err, read data 0
target domain held in reset or leaving it        hb_err, request not forwarded
write to a tile's inverse, coefficient,          hb_err, entry unchanged
program, switch or frame region, or to its
SLOT_READ, PARTSTEP or LINE_CFG, while RUN is
set or the last step or its drain still runs
(the running bit, doc/tile_wide.rst section
18.9)
===============================================  ==============================

5.2 Register map
================

The following table gives the units of the register map.

=======================  ===================================================
Word address             Unit
=======================  ===================================================
0x000000-0x0000FF        system control and status
0x100000 + t x 0x100000  solver tile t (0-3), doc/tile.rst section 2.7
0x500000-0x503FFF        source generators, tile t at + t x 0x1000
0x600000-0x6000FF        gate capture
0x700000-0x7001FF        DAC mapper and probes
0x800000-0x8000FF        SDRAM capture and trigger, section 12.5
0x900000-0x9000FF        flash update and watchdog, section 13.8
=======================  ===================================================

The following table gives the system registers.

=======  ========  =====  ===================================================
Address  Name      R/W    Meaning
=======  ========  =====  ===================================================
0x00     ID        R      0x51454D54
0x01     VERSION   R      image version, bit 31 set in the golden build
0x02     CONTROL   R/W    bit 0 RUN, bit 1 CLEAR (write 1 while RUN is 0,
                          a write that sets RUN ignores CLEAR), bits 8-11
                          hold clk_solver, clk_gate, clk_dac, clk_sdram in
                          reset
0x03     STATUS    R      bit 0 running, bits 8-11 domain in reset
0x04     STEP      R      step number n of the step in progress, or of the
                          last step while stopped (0xFFFFFFFF after a reset
                          or CLEAR until step 0 begins)
=======  ========  =====  ===================================================

The following table gives the registers of source channel c of tile t, at
0x500000 + t x 0x1000 + c x 0x400.

=============  ========  =====  =========================================
Offset         Name      R/W    Meaning
=============  ========  =====  =========================================
0x000          MODE      R/W    0 off, 1 DC, 2 sine, 3 table
0x001          VALUE     R/W    DC value, binary32
0x002          PHASE0    R/W    phase at step 0
0x003          STEP      R/W    phase increment per step
0x004          AMP       R/W    CORDIC start value, 24 bits
0x005          AMP_EXP   R/W    signed exponent of the output, 8 bits
0x200-0x3FF    TABLE     R/W    512 binary32 entries
=============  ========  =====  =========================================

A write to a source channel reads back at once and reaches the source values
from the step that doc/units.rst section 3.1 gives for it.

The following table gives the gate capture and DAC mapper registers.

==========================  =========  =====  ===================================
Address                     Name       R/W    Meaning
==========================  =========  =====  ===================================
0x600000                    FILTER     R/W    glitch filter, 0-16 ticks, a larger
                                              value is taken as 16
0x600001                    LEVELS     R      filtered levels, synchronized
0x700000 + 4c (c = 0-15)    DAC_PROBE  R/W    probe number 0-31 of channel c
0x700001 + 4c               DAC_GAIN   R/W    binary32
0x700002 + 4c               DAC_OFFS   R/W    signed 16-bit offset
0x700100 + k (k = 0-31)     PROBE      R/W    bits 8:7 tile, 6:5 kind (0 v, 1 i,
                                              2 src, 3 line), 4:0 index
==========================  =========  =====  ===================================
