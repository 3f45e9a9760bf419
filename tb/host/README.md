# Host Port Testbench

## 1 Design

The testbench drives `host_port` at its pins in Verilator and checks it
against the Host Link chapter of the specification and the register bus of
doc/interface.rst section 5.1. It shares no code with the host link package
or the RTL. Frames are built and taken apart by its own encoder
(`host_frames.h`), and the answers it expects come from its own reference
device (`host_reference.h`), which applies the receive rules, the sequence
rules and the link counters to whole frames in arrival order.

The C++ harness (`host_bench.h`, `host_tb.cpp`) runs three free clocks with
femtosecond resolution. clk_host runs at 125 MHz with a random start phase,
clk_host_tx90 follows it by 2 ns, and rgmii_rxc runs at its own period,
offset from clk_host by a set number of ppm. The DDR cells are modelled in
`host_ddr_cells.sv` as the ECP5 library describes them.

The PHY model sends one byte per rgmii_rxc cycle, the low nibble on the
rising edge and the high nibble on the falling edge, with RX_DV on the rising
edge and RX_DV xor RX_ER on the falling edge. Data changes 2 ns after each
edge, which is the centred eye of a PHY with its receive delay enabled.
Between frames RXD carries in-band status (link up, 1000 Mb/s, full duplex).
The transmit decoder samples TXD and TX_CTL on both edges of rgmii_txc and
rebuilds each frame from its preamble.

The register bus target answers each request after a random delay and may
stall for hundreds of cycles. Outside the acknowledge cycle it drives random
values on hb_rdata and hb_err. Addresses listed as faults are answered with
hb_err, no effect and read data 0. A request that is outstanding when
rst_host rises is abandoned.

## 2 Checks

Every run applies the checks of the following table. A run passes only when
no check fails.

| Check | Rule |
|---|---|
| `tx_frame` | every transmitted frame equals the reference answer in order, or as a set within a burst with the responses in execution order |
| `tx_fcs` | every frame has a correct FCS, and a frame cut by a reset has a bad one |
| `tx_preamble` | seven 0x55 bytes and 0xD5 precede every frame |
| `tx_gap` | at least 13 idle clk_host cycles separate two frames |
| `tx_er` | TX_ER is never asserted |
| `tx_timing` | TXD and TX_CTL are stable for 1.5 ns on both sides of every TXC edge |
| `bus_access` | the bus accesses equal the reference, in order, and a replayed request adds none |
| `bus_protocol` | hb_req, hb_we, hb_addr and hb_wdata hold until the acknowledge cycle ends |
| `bus_timing` | at most 3 idle cycles lie between two words of a block write |
| `memory` | the bus contents at the end equal the reference |
| `reset_quiet` | hb_req, TX_EN and phy_rst_n are low from the second clk_host edge of a reset |
| `reset_whole` | a frame around a release is either taken whole or dropped whole, as its start requires |
| `phy_reset` | phy_rst_n stays low for PHY_RESET_CYCLES to PHY_RESET_CYCLES + 2 cycles after a release |
| `mdio_idle` | phy_mdc, phy_mdio_o and phy_mdio_oe stay low |
| `frame_account` | frames lost in a full receive FIFO or a full answer slot are counted, no more and no fewer |
| `case_reference` | the answers and accesses of a case file equal those of the reference device |
| `timeout` | every awaited answer arrives within its time limit |
| `self_test` | the CRC and checksum check values, and the harness own timing arithmetic |

The build sets PHY_RESET_CYCLES to 200, so the runs are short.

## 3 Scenarios

The following table gives the scenarios. The driver runs each with three
seeds, at +150, -150 and +37 ppm on rgmii_rxc, except `sequence_wrap`, which
runs once.

| Scenario | Content |
|---|---|
| `arp` | broadcast and unicast ARP requests, a sender address unlike the Ethernet source, padding, and six requests that must be ignored |
| `read_write` | SYNC, writes and reads back, preloaded and unwritten words, address 0xFFFFFF, every link counter |
| `block_write` | blocks of 256, 1, 100, 17 and 64 words, one across the 2^24 wrap, counts 0, 257 and one that disagrees with its words |
| `sequence` | execution, replays of exact and re-encoded copies, NAKs for other numbers, SYNC keeping the kept response, a stale copy, damaged copies of every class |
| `lost_response` | retries after lost responses to a write, a block write and a read, and after a damaged and a cut request |
| `bad_frames` | 48 frames that break one receive rule each, all with the expected number, then one that executes and the counters |
| `accept_corners` | DF clear, odd TOS and TTL, no UDP checksum, a checksum sent as 0xFFFF, padding up to 1,518 bytes, answers to three senders |
| `back_to_back` | frames at the minimum gap of 12 bytes: a mixed burst, 16 requests in a row, requests interleaved with ARP |
| `bus_stall` | random and long stalls, hb_err inside a block write and on reads and writes, copies, SYNC and the next request arriving during execution |
| `reset_release` | resets with a frame starting from 70 rgmii_rxc cycles before to 9 after the third edge after release, pulses of 1 and 2 cycles |
| `reset_exec` | a reset inside a block write with a request waiting in the FIFO, the retry in the first cycles after release |
| `reset_tx` | a reset while a response is sent and while an access waits for hb_ack, a request right after release |
| `overflow` | 60 and 100 frames arriving during a slow block write, the second past the 31-frame limit |
| `slot_drop` | 12 ARP requests and 12 SYNCs queued behind a slow block write, replies plus TX_DROPPED must equal 12 |
| `sequence_wrap` | 65,536 executions, then replay, NAK and execution around the wrap of the expected number |
| `self_test` | known CRC-32 and IPv4 checksum values, frame sizes of the encoder |

## 4 Case files

The case files in tests/cases/host_link are replayed at the pins and also fed
to the reference device, whose answers must equal the `expect` lines. The
specification names the line kinds but not their syntax, so the harness reads
them as follows.

* `device` gives mac_address and ip_address in hex. `memory` preloads a word
  and `fault` makes an address answer with hb_err.
* `send` gives a frame from the destination address to the FCS. A trailing
  `rx_error N` asserts RX_ER on byte N of that frame, counted in decimal
  from the destination address.
* Before a `send`, the host waits for every `expect` frame listed above it.
  After `idle N` it does not wait, and the frame follows the previous one
  after N idle cycles.
* `may` marks a frame that can be absent at its place in the order.
* `write` and `read` lines list the bus accesses in order, with the data
  written or returned.

## 5 Planted faults

Each check is shown to fail once. The driver reruns a passing run with
`--plant <check>`, which corrupts the expected side of that check (a flipped
byte of an expected frame or word, an inverted level, a limit moved past the
measured value, a time limit of one cycle). The planted run must exit with a
failure and report more failures of that check than the clean run. The frame
encoder is also checked in Python against zlib and a separate checksum
routine, and that check is run once on a frame with one flipped byte.

## 6 Targets and results

`make test-tb-host` builds the harness into build/tb_host and runs
`tests/tb_host/run_tb_host.py`, which prints one line per run and a closing
line of passed and failed runs. It fails when a tool, an RTL file, a case file
or the harness is missing. Logs are kept in build/tb_host/logs.

The following table gives the result on the present RTL.

| Runs | Passed | Failed |
|---|---|---|
| Scenarios (16 scenarios, 46 runs) | 43 | 3 |
| Case files (13 files, 26 runs) | 26 | 0 |
| Planted faults and encoder cross-check | 20 | 0 |
| Total | 89 | 3 |

The three misses are the `reset_release` runs. The receive MAC takes a frame
whose preamble started before the receive side left reset. Frames starting
8, 5, 3 and 2 rgmii_rxc cycles before the third edge after release are
executed and answered, and the first three of them started while rst_host was
still high. A frame is taken whenever its start delimiter is sampled on the
second rising edge after the release or later. Frames whose start delimiter
comes earlier are dropped whole, and no partial frame was ever taken.

Not covered: the capture and event streams (not built), the 2^21-cycle PHY
reset pulse (shortened), 10 and 100 Mb/s traffic, and clock wander.
