===============================
13 Flash Update and Watchdog
===============================

The configuration flash holds a golden image at address 0, one update slot
and a status area. The golden image is written once at manufacture and no
command of either image can erase or program it. The host writes a new image
into the update slot through the register bus, the unit checks its CRC-32 and
commits it, and the golden image then starts it as a trial. A watchdog on
the internal oscillator returns the unit to the golden image when the update
image does not confirm itself in time, so a unit without JTAG always comes
back to a working image.

13.1 Flash map
==============

The flash is a 128 Mbit quad SPI NOR device with 4 KB sectors and 256-byte
pages (assumed). An uncompressed LFE5U-85F bitstream from ecppack is
1,927,725 bytes, so each image region of 4 MB leaves more than half of its
space spare. The following table gives the map.

======================  ===========  ===============================================
Byte address            Size         Contents
======================  ===========  ===============================================
0x000000-0x3FFFFF       4 MB         golden image, packed with --bootaddr 0x400000
0x400000-0x7FFFFF       4 MB         update slot, packed with --bootaddr 0x000000
0x800000-0x800FFF       4 KB         status sector A
0x801000-0x801FFF       4 KB         status sector B
0x802000-0xFFFFFF       8 MB - 8 KB  unused
======================  ===========  ===============================================

Power-up always loads address 0. A reconfiguration through PROGRAMN loads the
boot address packed into the running image, so the golden image leads to the
slot and the update image leads back to address 0.

13.2 Flash access
=================

The flash engine runs in clk_host. It drives the flash clock through
USRMCLK onto the CCLK pin at clk_host / 4 (31.25 MHz) and uses flash_cs_n and
flash_io[3:0], which stay user I/O after configuration. The quad enable bit
is set at manufacture. The following table gives the commands, with the
codes of the assumed device.

=========  ====  ===========================================================
Command    Code  Transfer
=========  ====  ===========================================================
WREN       0x06  code on IO0
RDSR       0x05  code on IO0, then status bytes on IO1 until bit 0 (busy)
                 reads 0
SE         0x20  code and 24-bit address on IO0, erases 4 KB
QPP        0x32  code and address on IO0, then 256 or 16 data bytes on IO3:0
QIOR       0xEB  code on IO0, address and mode byte 0xFF on IO3:0, four dummy
                 clocks, then data bytes on IO3:0
=========  ====  ===========================================================

A byte takes eight flash clocks on IO0 and two on IO3:0, high bits first,
and data bytes follow each other without a gap, so a read streams at
15.6 MB/s. Chip select stays high for at least eight clk_host cycles
between commands. Polling gives up after 2^21 status bytes (0.54 s) with
error 4. The engine samples read data three
clk_host cycles (24 ns) after it drives the clock low. This covers a clock
path of up to 10 ns, a flash output delay of 7 ns, 1 ns of board delay and
2 ns of input setup (all assumed), with 4 ns to spare.

Erase and program commands are accepted only when the whole sector or page
lies inside the update slot. The status sectors are written only by the
engine itself. Before the first erase or program after a commit, the engine
appends an invalidate record (section 13.4), so the status never describes
a slot that has changed since its commit and the golden image never starts a
partly written slot.

After any reset the engine polls the flash status register until no
operation is in progress before it reads anything, because a reset of
clk_host does not stop an erase or program that the flash has begun, and a
busy flash answers reads with ones. The update image begins no erase or
program while its watchdog has fewer than 2^22 cycles left (section 13.6).

13.3 Update sequence
====================

A complete update is the following sequence of register commands.

1. ERASE every 4 KB sector of the slot that the image will use.
2. PROGRAM the image page by page from FL_PAGE.
3. COMMIT with FL_LENGTH and the CRC-32 of the image in FL_CRC. The engine
   reads the slot back from its first byte over FL_LENGTH bytes and computes
   the CRC-32 (polynomial 0x04C11DB7, reflected, initial value and final
   exclusive-or 0xFFFFFFFF). When the result differs from FL_CRC it reports
   a CRC mismatch (error 2) and commits nothing. When the image fails the
   device check below it reports error 8 and commits nothing. Otherwise it
   appends a commit record.
4. Start the slot, by a JUMP command in the golden image or at the next
   power-up.
5. CONFIRM from the running update image when the host has checked it.

A corrupted image therefore never becomes committed, and the golden image
also recomputes the CRC-32 of the committed slot before each start and stays
when it differs. At the quad read rate of 15.6 MB/s this takes 0.12 s for a
full-size image.

The CRC-32 comes from the host, so it cannot tell an image built for
another device. The engine therefore parses the head of the image in the
same read, as the configuration engine does, and accepts the image only
when all of the following hold:

* the preamble FF FF BD B3 ends within the first 256 bytes (bytes before
  it, such as the comment section that ecppack writes, are ignored),
* after the preamble only dummy bytes (FF), LSC_RESET_CRC (3B and three
  bytes) and SPI_MODE (79 and three bytes) come before the first other
  command, and
* that command is VERIFY_ID, E2 00 00 00 followed by the device ID
  41 11 30 43 of the LFE5U-85F.

The command codes, the order that ecppack writes (preamble, four dummy
bytes, SPI_MODE when a SPI mode is packed, LSC_RESET_CRC, VERIFY_ID) and the
device ID are those of the Project Trellis documentation, "Bitstream
format" (sections "Basic Structure", "Control Commands" and
"Device-Specific Information"). Note that the head is not the preamble
followed at once by VERIFY_ID, because the dummy bytes and LSC_RESET_CRC
come between them. The ECP5 sysCONFIG usage guide, which the Trellis page
names as its source, was not at hand, so these figures have not been
checked against it.

13.4 Status records
===================

The status area holds 16-byte records appended in erased flash. The
following table gives the record.

=====  ===========  =========================================================
Bytes  Field        Meaning
=====  ===========  =========================================================
0-3    kind         "HEAD", "COMT" (COMMIT), "INVL" (INVALIDATE), "STRT"
                    (START), "CONF" (CONFIRM), "STED" (STARTED) or "ENBL"
                    (ENABLE), first character in byte 0
4-7    image CRC    CRC-32 of the committed image that the record refers to
8-11   value        image length (COMMIT), generation (HEAD, bits 15:0),
                    otherwise 0
12-15  record CRC   CRC-32 of bytes 0 to 11
=====  ===========  =========================================================

The kind is four ASCII characters with the first in byte 0, so a START
record begins 53 54 52 54 and a STARTED record 53 54 45 44. Every other
field of four bytes, the record CRC included, is stored least significant
byte first, and both CRCs are those of section 13.3. The engine tells the
kinds apart by their first and third characters (bytes 0 and 2), which
differ for every pair of kinds. A STARTED record of the image with CRC-32
0x56DBFDBC therefore reads as follows (record CRC 0x48E030AC).

::

    53 54 45 44  bc fd db 56  00 00 00 00  ac 30 e0 48

Record position k of a sector lies at its base plus 16k, so a sector holds
its HEAD and 255 further records. A record whose CRC fails, for instance
one cut by a power loss, is ignored.

Each status sector starts with a HEAD record. Sector B is active when its
HEAD is valid and either sector A has no valid HEAD or B's generation is
exactly one more than A's (modulo 2^16). Otherwise sector A is active if its
HEAD is valid. When the active sector is full, the engine erases the other
sector, writes there the records that describe the present state (COMMIT,
CONFIRM if confirmed, then one START per unconfirmed start), and writes its
HEAD with the next generation last. A power loss at any point therefore
leaves one valid active sector with the full state. When neither sector has
a valid HEAD (a blank status area), the first record is written by the same
procedure into sector A with generation 1.

Records are appended after the last record position of the active sector
that does not read as erased. Every record is read back after it is
programmed, and one that differs is written again at the next position. A
record cut early by a power loss can read as erased and still hold partly
programmed bits, so a record later programmed over it comes out corrupted
and only the read-back shows it. A third failed read-back in a row, or any
failed read-back during a sector switch, ends the task with error 4. The
active sector is then still complete.

The state is read from the active sector in order:

* The slot is committed when a COMMIT follows the last INVALIDATE.
* The image is confirmed when a CONFIRM for the committed image follows the
  COMMIT.
* The count of unconfirmed starts is the number of START records after the
  last COMMIT or INVALIDATE, or after the last CONFIRM, STARTED or ENABLE
  for the committed image.

A CONFIRM, STARTED or ENABLE record whose image CRC differs from that of the
last COMMIT is ignored.

13.5 Boot rules
===============

The golden image (GOLDEN set, VERSION bit 31) reads the status at power-up
and on JUMP, and starts the slot only when all of the following hold:

* the slot is committed,
* fewer than three unconfirmed starts are counted, and
* the recomputed CRC-32 of the slot equals the committed one.

It then appends a START record and drives PROGRAMN. Otherwise it stays and
reports the reason in FL_STATUS. The check at power-up runs once after
configuration, from a flag that only configuration sets, so a later reset of
clk_host leaves the golden image running until the host sends JUMP. The
golden image has no watchdog.

The update image starts with its watchdog armed. The following table gives
how the watchdog is released.

======================  ==================================================  ==============
Image state             Release                                             Record written
======================  ==================================================  ==============
Not confirmed (trial)   CONFIRM command from the host                       CONFIRM
Confirmed               Both PLLs locked and every domain out of reset for  STARTED
                        2^21 watchdog cycles (0.87 s nominal)
======================  ==================================================  ==============

CONTROL holds count as domain resets. A host that holds a domain through
CONTROL must release it soon enough after a start for the 2^21 cycles to
pass before the last 2^22, or the watchdog fires. The record is written
first and the release is sent once its read-back has passed. CONFIRM is accepted only while the committed image is the one
that the running image was started from, and its record carries that
image's CRC. Otherwise a running image could confirm a newer commit that has
never run, and that image would later release its own watchdog on the lock
rule alone.

A short power loss during any start adds one unconfirmed start and the next
power-up tries the slot again, so a confirmed update is lost only after three
consecutive starts that fail. The host clears the count with ENABLE, which
appends an ENABLE record and needs no rewrite of the slot. ENABLE is refused
while the slot is not committed.

13.6 Watchdog
=============

The watchdog counts cycles of the internal oscillator OSCG at 310 MHz / 128,
about 2.42 MHz with a tolerance of 15% (assumed). Its flip-flops are set only
by the end of configuration and have no other reset, so no PLL, lock loss,
domain reset or stopped clock can hold it. At 2^25 cycles it drives
programn_out low and holds it until configuration starts. The following
table gives the timeout.

====================  ===========  ===========
Oscillator            Frequency    Timeout
====================  ===========  ===========
Fast (+15%)           2.79 MHz     12.0 s
Nominal               2.42 MHz     13.9 s
Slow (-15%)           2.06 MHz     16.3 s
====================  ===========  ===========

The timeout is 2^WATCHDOG_BITS cycles, a parameter of flash_unit and
qemt_top that is 25 in the image. The near flag covers the last eighth of
the timeout and the lock rule of 13.5 a sixteenth, so a testbench that
shortens the timeout keeps the proportions of this section. The release
from clk_host crosses into the watchdog domain through a toggle
synchronizer, and WD_REMAINING is read through a snapshot that is copied
every 16 watchdog cycles. The snapshot starts at the full count, and its
synchronizer in clk_host, like the near, stable, released and expired
flags, takes its value from configuration and ignores rst_host, so the
first access after a clk_host reset reads the watchdog as it stands. The
board must connect programn_out to PROGRAMN with a pull-up (assumed board
wiring).

The flash must be idle when PROGRAMN is driven, because a configuration
load that finds it busy with an erase fails, and so does the fallback to
address 0 (section 13.7). The watchdog therefore raises a near flag when
fewer than 2^22 cycles are left, and from then on the engine begins no
erase, program or record (error 6). It checks the flag before every flash
operation, so only the operation in progress finishes. The model of section
13.10 allows a whole task instead, and the longest is an ERASE after a
commit that also switches the status sector. The following table gives its
duration against the margin, with the flash times of the assumed device.

==========================================  ==========
Step                                        Time
==========================================  ==========
Status sector erase                         400 ms
Five state records, HEAD, INVALIDATE        7 x 3 ms
Slot sector erase                           400 ms
Longest task                                821 ms
2^22 cycles, fast oscillator (2.79 MHz)     1,503 ms
Margin                                      682 ms
==========================================  ==========

The same margin covers the release that follows a CONFIRM or STARTED
record, so the watchdog cannot fire between such a record and its release.

13.7 Configuration engine
=========================

The design relies on one behaviour of the ECP5 configuration engine that is
assumed, not verified on hardware: when a load started by PROGRAMN from the
multi-boot address fails (no preamble, wrong device ID or a bitstream CRC
error), the engine loads the image at address 0. The boot model implements
exactly this. If a device instead stays unconfigured, the unit recovers at
the next power cycle, which loads address 0 with the failed start counted.

13.8 Registers
==============

The flash registers lie at 0x900000 in clk_host. The following table gives
them.

=========  =============  ====  ===========================================
Address    Name           R/W   Meaning
=========  =============  ====  ===========================================
0x900000   FL_COMMAND     W     1 ERASE, 2 PROGRAM, 3 READ, 4 COMMIT, 5
                                CONFIRM (update image), 6 ENABLE, 7 JUMP
                                (golden image)
0x900001   FL_STATUS      R     bit 0 busy, bits 7:4 last error (0 none, 1
                                outside the slot, 2 CRC mismatch, 3 not in
                                this image, 4 flash timeout, 5 busy, 6
                                watchdog near its timeout, 7 slot not
                                committed or not the running image, 8
                                image for another device), bit 8
                                committed, bit 9 confirmed, bits 11:10
                                unconfirmed starts (bits 9 to 11 describe
                                the committed image, and an INVALIDATE
                                clears them), bit 12 CRC failed at the
                                last start check, bit 13 watchdog armed, bit
                                14 golden build, bit 15 no valid status
                                sector
0x900002   FL_ADDRESS     R/W   byte address of ERASE (its 4 KB sector),
                                PROGRAM and READ (its 256-byte page), bits
                                23:0
0x900003   FL_LENGTH      R/W   image length in bytes for COMMIT, 1 to
                                0x400000, bits 22:0
0x900004   FL_CRC         R/W   expected CRC-32 for COMMIT
0x900005   FL_CRC_RESULT  R     CRC-32 of the last COMMIT or start check
0x900006   WD_REMAINING   R     watchdog cycles left, updated every 16
                                watchdog cycles, 0 from the release (bit 13
                                of FL_STATUS clear), when expired and in the
                                golden image
0x900040   FL_PAGE        R/W   64 words at 0x900040 + w, byte 4w + b in
                                bits 8b+7:8b
=========  =============  ====  ===========================================

A command is refused with hb_err when the engine is busy (error 5), when
the status sectors could not be read (error 4) or by the rules of sections
13.2 to 13.6, and any other command code gets error 3. ERASE and PROGRAM
outside the slot and COMMIT with a length outside 1 to 0x400000 get error 1,
CONFIRM without a committed running image and ENABLE without a committed
slot get error 7, and every command but READ and JUMP gets error 6 near the
watchdog timeout. When several apply, the first of busy (5), unread status
sectors (4), the command's own rule (1, 3 or 7) and the watchdog (6) is
reported, so ENABLE without a commit near the timeout gets error 7. An
accepted command clears the error code and runs while
bit 0 is set. Errors found while it runs are only recorded in FL_STATUS: a
CRC mismatch at COMMIT (2), a flash timeout or failed read-back (4), the
watchdog nearing its timeout between two steps (6), JUMP without a
startable slot (7) and an image for another device at COMMIT (8).

JUMP in the golden image is always accepted without hb_err when the engine
is idle, because the start check needs the slot read of 13.3 and the bus
answers at once. When the check turns the slot down, the golden image
stays and FL_STATUS gives the reason: error 7 when the slot is not
committed or has three unconfirmed starts, error 2 with bit 12 when its
CRC-32 differs from the commit. The check at power-up sets bit 12 and
error 2 the same way, but not error 7. Writes of FL_ADDRESS, FL_LENGTH, FL_CRC and FL_PAGE, and
reads of FL_PAGE, are refused with error 5 while busy. Writes of read-only
registers are ignored, and other addresses answer hb_err.

13.9 Cases that end in the golden image
=======================================

The flash and boot model runs both images against a flash model and a model
of the configuration engine that follows section 13.7. The following table
gives the cases that must end in the golden image, with the path each one
takes. Three tries take at most 3 x 16.3 s plus three loads.

==============================  ===============================================
Case                            Path to the golden image
==============================  ===============================================
PLL never locks                 No clk_host, no release. The watchdog fires,
                                the golden image counts one start and retries,
                                and after three starts it stays.
Lock chatters                   Domains keep entering reset and the check of
                                13.5 never completes. As above.
Slot fails to load              The engine falls back to address 0 (13.7).
                                Three tries, then it stays. A slot whose CRC-32
                                differs from its commit is not tried at all.
Image loads and hangs           The watchdog fires. Three tries, then it stays.
Power lost during trial         Power-up loads address 0. One start is
                                counted, so the slot is tried again and the
                                golden image stays after three.
Corrupted image committed       COMMIT reports a CRC mismatch, no record is
                                written and the golden image stays.
Power lost during an update     INVALIDATE precedes the first erase, so the
                                golden image stays.
Power lost while a record is    The cut record fails its CRC and is ignored.
written
==============================  ===============================================

The model also shows the normal path: a new image is written, committed,
started and confirmed, and later power-ups start it without the host. A
confirmed image with one power loss during its start is tried again and
stays in use.

13.10 Model check
=================

Two Murphi models in formal/murphi check the update and boot sequence, and
``make model`` runs them with rumur outside CI. flash_status.m holds the two
status sectors record by record, the engine that appends, reads back and
switches sectors, power loss and clk_host resets. flash_boot.m holds the
slot page by page, the golden region, the status as the state that the
records describe, both images with the engine, the watchdog and the
configuration engine of section 13.7, and a host that may send any command
at any time or stop. A power loss can come between any two flash operations
and cuts the one in progress. The update image can load and work, lose
its locks (the engine is reset, the lock rule never completes) or hang, and
a slot that passes its CRC-32 can still fail to load. In flash_boot.m the
host and the power can stop for good at any point, after which the unit must
settle by itself in the golden image or in a released update image (a
deadlock elsewhere is an error). The following table gives the sizes.

==============  ============================================  ===========  ==========
Model           Size                                          States       Time
==============  ============================================  ===========  ==========
flash_status    6 records per sector, 2 images, 2 starts       11,727,016   178 s
flash_boot      2 slot pages, 2 images, 3 starts               1,994,544    5 s
==============  ============================================  ===========  ==========

The times are for three threads. The following table gives the properties.
Each cover must be reached, or the run fails.

==================================================  =====  =====================================
Property                                            Model  Kind
==================================================  =====  =====================================
status lost or changed                              S      assertion at every read of the sectors
engine state equals the flash when idle             S      invariant
engine appends to the active sector                 S      invariant
engine returns to idle                              S      liveness
golden image never written                          B      invariant
device always configured                            B      invariant
status describes the slot                           B      invariant
confirmed only after the host checked the image     B      invariant
released update image checked by the host           B      invariant
at most three starts without the host               B      invariant
golden image starts a slot that is not the          B      assertion at PROGRAMN
committed image
settles in the golden or a released image           B      deadlock check after the host stops
sector switched, cut record rewritten, power lost   S      covers
mid-write
trial image confirmed, confirmed image started      B      covers
alone, confirmed image kept on retry, golden image
stays after three, corrupted image refused, slot
enabled again, watchdog fired
==================================================  =====  =====================================

S is flash_status and B flash_boot. "Status lost or changed" means that the
state read after a power loss or reset is neither the state before the
record in flight nor the state after it. "Checked by the host" is a ghost
set when the host sends CONFIRM to the image while it runs.

Writing the models settled the following rules, which sections 13.2 to
13.6 now state:

* the engine waits for the flash to be idle after any reset before it reads,
* every record is read back and written again at the next position when it
  differs, and records are appended after the last position that does not
  read as erased,
* INVALIDATE precedes the first program as well as the first erase after a
  commit,
* CONFIRM is accepted only for the image that is running, and the readers
  ignore CONFIRM, STARTED and ENABLE records for another image,
* no flash operation begins in the last 2^22 watchdog cycles, and
* the golden image runs its start check once after configuration.

Each rule is planted as a fault, a one-line edit that ``make model`` applies
with sed, and a model must reject it with the message shown in the
following table.

===================  =====  ==================================================  =================================================
Fault                Model  Edit                                                Rejected by
===================  =====  ==================================================  =================================================
same_generation      S      the new HEAD gets the generation of the old one     engine state equals the flash when idle
scan_while_busy      S      the sectors are read while the flash is busy        engine state equals the flash when idle
no_read_back         S      a record is not read back                           engine state equals the flash when idle
starts_not_copied    S      a sector switch copies no START record              status lost or changed
copy_into_active     S      the switch erases the active sector                 status lost or changed
no_slot_check        B      ERASE and PROGRAM accept any address                golden image never written
no_invalidate        B      no INVALIDATE before an erase or program            status describes the slot
no_start_crc         B      the start check skips the CRC-32                    golden image starts a slot that is not the
                                                                                committed image
no_start_record      B      the golden image writes ENABLE instead of START     at most three starts without the host
confirm_any_image    B      CONFIRM confirms whatever is committed              confirmed only after the host checked the image
no_near_guard        B      operations begin in the last 2^22 cycles            device always configured
release_unconfirmed  B      STARTED and release without a confirmed image       released update image checked by the host
no_fallback          B      a failed slot load leaves the device unconfigured   device always configured
fire_after_record    B      the watchdog may fire between STARTED and release   at most three starts without the host
===================  =====  ==================================================  =================================================

The counterexample of no_fallback shows that the design depends on the
behaviour assumed in section 13.7 only for an image that passes its CRC-32
and still fails to load. The one of fire_after_record is a confirmed image
that writes STARTED, is reset by its watchdog before the release, and so
is tried for ever, because STARTED clears the count.

The models leave out the CRC arithmetic, image lengths, READ, the page
buffer, the SPI timing and the register interface, which the testbench
covers. flash_status.m limits the count to two starts and replaces the
records of a superseded sector by cut records, which changes nothing unless
the choice of the active sector is wrong, and then the state is lost anyway.
flash_boot.m treats a record append as landing whole or not at all, which
flash_status.m shows. The watchdog is abstracted to armed, near, fired and
released, with the margin of section 13.6 as a guard. Slot decay is one
event, only while the engine is idle.

13.11 Cases for the flash testbench
===================================

Each counterexample and each cover becomes a case of the flash testbench
against the flash model and the boot model. The flash model must cut an
operation at a power loss, so that a cut erase leaves the sector partly
erased and a cut program leaves the record with a failed CRC or reading as
erased with weak bits, which a later program turns into a corrupted record.
It must also answer reads with ones while it is busy. The following table
gives the cases.

=====================  ===================================================  ===================================================
Case                   Sequence                                             Expected
=====================  ===================================================  ===================================================
update_normal          golden image, ERASE and PROGRAM an image, COMMIT,    one COMMIT, one START, PROGRAMN, then CONFIRM;
                       JUMP, CONFIRM from the update image, power cycle     after the power cycle START, STARTED, count 0
status_switch          fill the active sector, append one more record       the other sector holds the state records, then a
                                                                            HEAD of the next generation; FL_STATUS unchanged
status_switch_cut      power loss at each step of a switch (erase, each     after power-up the state is the one before the
                       state record, HEAD)                                  record in flight
status_starts_copied   two START records, then a switch                     unconfirmed starts read 2 after the switch
status_reset_busy      reset clk_host while a record or erase is in         the engine polls until idle before reading, and
                       progress                                             the state includes that record
status_weak_record     power loss at the start of a record program, then    the record written over the weak one fails its
                       the next record                                      read-back and is written at the next position
golden_protected       ERASE and PROGRAM at 0x000000, 0x3FF000, 0x800000    hb_err, error 1, the flash unchanged
invalidate_first       committed slot, ERASE or PROGRAM in the slot         INVALIDATE is written before the command, and
                                                                            committed reads 0
decayed_slot           committed slot, one bit flipped in the flash         the golden image stays, FL_STATUS bit 12, no START
                       model, JUMP
slot_load_fails        committed slot that the boot model fails to load     three START records and three loads of 0x400000,
                                                                            then the golden image stays with 3 starts
confirm_other_image    update image X running, write and commit Y,          hb_err, error 7, no CONFIRM record, Y stays
                       CONFIRM                                              unconfirmed
near_guard             update image with WD_REMAINING below 2^22, ERASE     hb_err, error 6, nothing written
trial_no_release       trial image with stable locks and no CONFIRM         no STARTED record, programn_low at 2^25 cycles
confirmed_retry        confirmed image, power loss after its START, power   a second START, then STARTED and count 0, and the
                       up                                                   update image stays
reenable               three failed starts, ENABLE, JUMP                    an ENABLE record, then START and PROGRAMN
corrupted_commit       image with one wrong byte, COMMIT with the CRC of    error 2, no record written
                       the intended image
started_release        confirmed image, locks stable for 2^21 cycles        STARTED is read back before the release toggle,
                                                                            and WD_REMAINING then reads 0
=====================  ===================================================  ===================================================

13.12 Implementation
====================

The unit is flash_unit in rtl/flash, with flash_spi for the byte transfers
and flash_watchdog in the watchdog domain. qemt_top takes clk_watchdog from
flash_oscillator, which holds the OSCG and, for Icarus, a 2.42 MHz clock.
Under Verilator it gives a constant, and a testbench that needs the
watchdog replaces the module, as it replaces the PLLs. The following table gives its
ports.

==================  ===  =============  ==============================================
Port                Dir  Clock          Use
==================  ===  =============  ==============================================
clk_host, rst_host  in                  engine and registers
req, we, addr[7:0]  in   clk_host       register access from regbus_host
wdata[31:0]         in   clk_host       held with req until ack
ack                 out  clk_host       one cycle, 1 cycle after req, 4 for FL_PAGE
                                        reads
rdata[31:0], err    out  clk_host       valid with ack
flash_clk           out  clk_host       to USRMCLKI, USRMCLKTS low
flash_cs_n          out  clk_host       registered
flash_io_out[3:0]   out  clk_host       registered, to the io_bidir cells
flash_io_oe[3:0]    out  clk_host       registered, IO0 only in single-bit bytes
flash_io_in[3:0]    in   clk_host       sampled three cycles after the falling clock
clk_watchdog        in                  OSCG, DIV 128
lock_a, lock_b      in   asynchronous   PLL locks, two flops in clk_watchdog
domains_held[4:0]   in   asynchronous   domain resets of clk_host, clk_solver,
                                        clk_gate, clk_dac and clk_sdram, two flops
                                        each in clk_watchdog
programn_low        out  both           watchdog expiry or the golden start, to the
                                        open-drain programn_out cell
==================  ===  =============  ==============================================

The GOLDEN parameter selects the golden build, which has no watchdog and
accepts JUMP, and WATCHDOG_BITS sets the timeout (section 13.6). The engine is one state machine over a flash operation
sequencer. The sequencer runs WREN, the command and RDSR polling for each
erase or program, and QIOR for each read, and passes the data bytes to the
engine. The following table gives the engine states.

==============  ============================================================
State           Action
==============  ============================================================
SCAN_POLL       after reset, RDSR until the flash is idle
SCAN_HEAD_A/B   read the HEAD of each sector
SCAN_SELECT     choose the active sector
SCAN_BODY       read the 255 records of the active sector and apply them
CHECK           golden image once after configuration and on JUMP: decide
                whether to check the slot
IMAGE_CRC       read the slot over FL_LENGTH (COMMIT) or the committed
                length (start check), compare its CRC-32 and, for COMMIT,
                check its head for the device
APPEND          choose the next record position or a sector switch
APPEND_WRITE    program the record, 16 bytes
APPEND_VERIFY   read it back, apply it or try the next position
SWITCH_ERASE    erase the other sector
SWITCH_NEXT     next state record, then the HEAD
SWITCH_WRITE    program it
SWITCH_VERIFY   read it back, make the sector active after its HEAD
AFTER_APPEND    erase or program the slot after INVALIDATE, send the release
                after CONFIRM or STARTED, PROGRAMN after START
SLOT            erase a slot sector or program a slot page
PAGE_READ       READ of one page into FL_PAGE
PROGRAMN        hold programn_low until configuration starts
IDLE            accept commands, write STARTED when the lock rule holds
==============  ============================================================

The image started, whether its release was sent, the golden start check and
the PROGRAMN request are flip-flops that only configuration sets, like the
watchdog, so a clk_host reset neither repeats nor forgets them. FL_PAGE is
one DP16KD with one port, which the register block uses while the engine is
idle. Its address, write enable and data are registered.

A confirmed image writes STARTED from IDLE once the lock rule holds. That
decision is held off for one cycle by a command write on the bus, so the
command is never lost, and register accesses do not wait for it. An
FL_PAGE or FL_ADDRESS access in the cycle of the decision is therefore
taken, which is harmless because the STARTED record uses neither. The
release pulse after a CONFIRM or STARTED record also holds the decision
off until the release is recorded, so a confirmed start writes exactly one
STARTED.

Out of context, with every clock at 166 MHz, clk_host reaches 162.6,
158.7 and 155.1 MHz on seeds 1 to 3 and 173.0 MHz on seed 4 (``make
ooc-flash``, runs/ooc/flash_unit.md, 9c1869b), so it meets the target of a
third above 125 MHz on one of six seeds. The unit packs at 1,567 LUT4, 967
flip-flops and one DP16KD, so it exceeds the requirements' 1,500 LUTs by
67 since the device check and the registered paths were added.

13.13 Flash and boot models
===========================

The update engine is verified in Verilator against a cycle model of the
flash (``tb/flash_model.sv``) and a model of the configuration engine
(``tb/boot_model.sv``). Both sample the pins once per clk_host cycle and keep
their state across reconfigurations and power cycles. The harness
(``tests/flash/flash_tb.cpp``) creates flash_unit afresh at every
configuration, built with GOLDEN set or clear according to the image that
the boot model has loaded, so the watchdog starts from its initial values at
each configuration and at no other time.

The flash model follows the datasheet of a W25Q128JV-class device. The
following table gives the figures that it uses, all of them assumed.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Capacity, sector, page             128 Mbit, 4 KB, 256 bytes
JEDEC ID                           EF 40 18, quad enable bit set
Commands accepted                  06h, 04h, 05h, 35h, 15h, 03h, 0Bh, 6Bh,
                                   EBh, 02h, 32h, 20h, 52h, D8h, 9Fh, ABh,
                                   66h, 99h
Quad I/O fast read (EBh)           8 command clocks on IO0, 6 address and
                                   2 mode clocks on IO0-IO3, 4 dummy clocks
Continuous read                    entered when mode bits 5:4 are 10
Page program time                  0.4 ms typical, 3 ms maximum
Sector erase time (4 KB)           45 ms typical, 400 ms maximum
Clock rate                         50 MHz for 03h, 133 MHz for the others
Clock low to output valid          7 ns (section 13.2)
CS# high time                      10 ns after a read, 50 ns after a write
                                   enable, program or erase
Power-up to first command (tVSL)   20 us
=================================  ==========================================

CI runs the program and erase times at one hundredth of the typical figures
(4 us and 450 us) and ``make full-flash`` at the maximum figures. Every
command other than a status read while a program or erase runs is a fault,
because the device would ignore it and the engine would read the pull-ups.

The following table gives the checks of the flash model. Each one stops the
case with a message.

====================================  =======================================
Check                                 Rule
====================================  =======================================
Golden region                         no program or erase that touches
                                      0x000000-0x3FFFFF, no chip erase
Mode 0                                SCK low at both edges of CS#
Setup                                 inputs unchanged in the sample of the
                                      SCK rise
Hold                                  inputs unchanged in the sample after
                                      the rise, which covers the 10 ns clock
                                      path of 13.2
Output timing                         data valid from the third sample after
                                      the fall of SCK, random before
Contention                            host and device never drive one line
Clock rate, CS# high time, tVSL       as in the table above
Commands                              only those listed above
====================================  =======================================

A program or erase ends with the write enable latch cleared. A program
clears bits only, so a byte that is not erased ends as the AND of the old
and new values, and the bytes of a page wrap within the page. A write-type
command whose CS# rises in mid-byte, or without the write enable latch set,
is not executed. A power loss during a program or an erase leaves the
result that the following table gives, for a cut at the fraction f of the
operation time.

=============  ==============================================================
Cut order      Result
=============  ==============================================================
Address        the first f x n bytes are done, the byte at the cut keeps at
               least one bit that it should have changed, and the rest are
               unchanged
Random         every bit that the operation changes has changed with the
               probability f
Weak           a program changes no byte that reads, but every bit that it
               should have cleared is weak, and the next program of its byte
               clears it whatever the new value (an erase works as in address
               order)
=============  ==============================================================

The boot model loads address 0 at power-up, 25 us after the supply rises.
It reads the image with 03h at 15.6 MHz. A PROGRAMN pulse of at least 50 ns
(assumed) starts a load from the boot address of the running image, and a
shorter pulse is a fault. A load that fails after PROGRAMN is followed by a
load from address 0, and a failed load from address 0 leaves the device
unconfigured until the next power cycle (section 13.7). The images are
synthetic bitstreams with the following header, and a load fails on a wrong
preamble, device ID or length, or on a CRC error.

=========  =======================================================
Bytes      Contents (big-endian)
=========  =======================================================
0-3        preamble FF FF BD B3
4-11       VERIFY_ID E2 00 00 00 and the device ID 41 11 30 43
12-15      boot address
16-19      payload length P
20-23      image kind, GOLD or UPDT, which selects the GOLDEN build
24-27      version
28-19+P    filler
20+P-23+P  CRC-32 of bytes 4 to 19+P
=========  =======================================================

The harness plays the host as a registered bus master that holds each
request until it has seen the acknowledge, and it drives the PLL locks,
the domain resets and rst_host of every configuration. CI builds the unit with
WATCHDOG_BITS 15 and runs clk_watchdog at the nominal 413 ns with the flash
times above. A timeout then takes 13.5 ms of simulated time, and the
longest task of 13.6 takes 1.2 ms against a near window of 1.7 ms, so the
ratio of the watchdog to the flash stays close to that of the device. The
harness is compiled with the same WATCHDOG_BITS as the unit it links.
``make full-flash`` builds the unit with the 2^25 cycles of the image and
runs four unit cases and two model cases with the nominal watchdog period
and the maximum flash times, where a timeout takes 13.9 s.

The following table gives the cases of the unit and the rows that they
cover.

=================================  ==================================================
Case                               Covers
=================================  ==================================================
update_normal, update_twice        normal path of 13.9, 13.11 update_normal
corrupted_commit                   flipped bit, 13.11 corrupted_commit
reject_short_image                 short image
reject_wrong_identifier            image for another device, error 8 at COMMIT, no
                                   record and no start
reject_bitstream_heads             no preamble, preamble ending at byte 256, a command
                                   ahead of VERIFY_ID, a head cut inside VERIFY_ID
accept_bitstream_head              head as ecppack writes it, preamble ending at byte
                                   255
slot_load_fails                    slot with a wrong bitstream CRC fails to load,
                                   13.11 slot_load_fails
decayed_slot                       corrupted slot, 13.11 decayed_slot
unconfirmed_trial, image_hangs     unconfirmed trial, image loads and hangs
trial_no_release                   13.11 trial_no_release, PROGRAMN at 2^25
pll_never_locks, lock_chatters     PLL never locks, lock chatters
confirmed_retry                    confirmed image with one lost start
power_lost_during_trial            power lost during trial
power_lost_during_program, _erase  power lost during an update
power_lost_erasing_confirmed_slot  INVALIDATE ahead of the erase of a confirmed slot
power_lost_during_commit_readback  power lost during COMMIT, before its record
power_lost_during_commit_record,   power lost while a record is written
power_lost_during_start_record
golden_protected                   13.11 golden_protected, from both images
invalidate_first                   13.11 invalidate_first
confirm_other_image, near_guard    13.11 rows of the same names
reenable, started_release          13.11 rows of the same names
status_switch, status_switch_cut   13.11 rows of the same names
status_starts_copied               13.11 status_starts_copied
status_reset_busy                  13.11 status_reset_busy
status_weak_record                 13.11 status_weak_record
status_area                        FL_STATUS against the records in the flash
started_once                       START and one STARTED per confirmed start
fire_after_record                  counterexample fire_after_record of 13.10
watchdog_remaining                 WD_REMAINING against 13.8
command_while_busy                 error 5
reset_during_erase, _program,      clk_host reset in mid-operation, an access in each
_commit                            of the first nine cycles after the release
=================================  ==================================================

Every case also fails on any fault of the two models, on a change of the
golden region, on an SCK period under four clk_host cycles and on a
program over programmed bits.

13.14 Top-level scenario
========================

The flash scenario of the top-level testbench (``tb_top --scenario flash``,
tb/tb_flash.h) runs qemt_top with the flash model on flash_cs_n and
flash_io and the flash clock taken where the design hands it to USRMCLK.
The harness drives clk_watchdog at 2.42 MHz in place of the OSCG, and the
build sets WATCHDOG_BITS to 15. The following table gives its steps, each
of which must hold for the run to pass.

======================================  ==================================================
Step                                    Expected
======================================  ==================================================
Scan of a blank status area             armed, update build, nothing committed,
                                        WD_REMAINING within 17 cycles of the count
ERASE and PROGRAM in the golden         hb_err, error 1, nothing written
region or the status area; ENABLE,
CONFIRM, JUMP and code 9
ERASE, PROGRAM, COMMIT, READ            one erase or program each, one COMMIT record,
                                        FL_CRC_RESULT and the page read back equal
COMMIT with a wrong CRC                 error 2, no record, the earlier commit stays
ENABLE, CONFIRM, JUMP                   one ENABLE record, error 7 and error 3
clk_host reset during an erase          FL_STATUS busy in the first cycle after the
                                        release, the erase completes, INVALIDATE last
clk_host reset with an FL_PAGE write    the held write answered with hb_err within
held on the bus                         200 cycles, FL_PAGE keeps its words,
                                        WD_REMAINING right after it
clk_host reset with the bus idle        WD_REMAINING in the first cycle after the
                                        release, not 0
======================================  ==================================================

The watchdog domain has no reset other than configuration, which the
top-level testbench cannot repeat. The unit cases cover it, because the
harness creates flash_unit afresh at every configuration and
watchdog_remaining reads WD_REMAINING from the first cycles after it. CI
runs the scenario once and with two planted faults (a held write expected
to be taken, WD_REMAINING expected 4,096 cycles further on).
