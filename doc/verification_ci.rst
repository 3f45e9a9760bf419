==========================
16 Continuous Integration
==========================

16.1 CI run
===========

CI runs ``bash .ci/run`` in a fresh clone. The script installs the Debian
packages and the Python test packages that the project needs, builds a Python
environment under ``build/ci/venv`` on top of the Python 3.11 that carries
NumPy, and then runs ``make -j$(nproc) test``. The FPGA tools (yosys,
nextpnr-ecp5, ecppack, Verilator and Icarus Verilog) are expected on the PATH.
CI must not depend on files in HOME, which is empty there.

``make test`` builds every CI target of ``mk/ci.mk`` in one make run with
``-k``, so a failing target does not hide the result of the others, and
independent targets run in parallel. Each area's mk file defines its own
target, but the list of required targets is kept in ``mk/ci.mk`` alone. A
listed target that no mk file defines fails the run, and so does a
``test-*`` target that is defined but not listed, or any target added to
``test`` as a prerequisite. The run closes with one line per target and the
line ``ci: N passed, N failed``. It passes only when every target passes.

The following table gives the CI targets.

======================  ===========================================================
Target                  Check
======================  ===========================================================
lint-solver             Verilator lint of the solver RTL
lint-solver-wide        Verilator lint of the wide-lane tile RTL
lint-top                Verilator lint of the whole design
test-model              unit tests of the bit-exact model
test-host               unit tests of the host compiler and double-precision model
test-wide               wide-lane tile against the section 2 tile, 2,000 steps (18.11)
test-host-link          host link protocol tests
test-host-stream-smoke  bring-up smoke test of the capture and event streams
test-capture-smoke      bring-up smoke test of the capture unit
test-flash-smoke        flash unit lint in both builds and bring-up smoke test
test-tb                 top-level testbench on wide-lane images, capture and flash
test-tb-host            host port testbench
test-top                periphery unit testbenches
test-doc                document build and cross-reference check
test-ci                 unit tests of the checkers and the fault tool (16.4)
check-constraints       pin, I/O standard and clock constraints (16.2)
check-flow              nextpnr-ecp5 options and status of the release flow (16.3)
check-sync              synchronizer inputs driven from flops (16.7)
synth-top               synthesis of the whole design
pack-top                packing for the device
fit-top                 packed cells against the device
floorplan-top           floorplan step on the synthesized image (section 17)
test-faults             planted faults (16.4)
test-formal             equivalence proof of the two aligner forms (16.5)
test-dsp                multiplier cell model against the simulation form (16.5)
test-sdram-model        directed sequences of the SDRAM model (section 12.6)
test-capture            capture unit cases of section 12.6
test-flash              flash and boot models, update cases, 2^15 watchdog (13.13)
test-solver-wide        four wide-lane tile RTLs against the bit-exact model, 400 steps
======================  ===========================================================

A CI run must finish within 20 minutes on 15 cores. Full-size runs are
outside CI.

16.2 Constraint check
=====================

``scripts/check_constraints.py`` reads the port list of ``qemt_top``, the
constraint file ``constraints/qemt.lpf`` and the clock table of the clock and
reset plan (section 6). The bank of each pin is taken from the Project
Trellis database of the LFE5U-85F in the CABGA554 package. The LPF is read
with the comment and statement rules of nextpnr, so a statement that nextpnr
would skip is reported. The following table gives the rules. Any violation
fails the check.

=============================  ==============================================
Item                           Rule
=============================  ==============================================
Port bits                      exactly 235
LOCATE                         exactly one per port bit, on a user I/O pin
                               of the package
Pins                           no pin used twice
IOBUF IO_TYPE                  one per port bit, LVCMOS25 in bank 0 and
                               LVCMOS33 in every other bank
Names                          every LOCATE, IOBUF and FREQUENCY names a port
                               or a clock of the design
FREQUENCY                      exactly one per clock of the clock table, at
                               exactly its figure (no lower, where the table
                               says "about")
Clock ports                    on a PCLKT or GPLL true input pin
Statements                     LOCATE, IOBUF, FREQUENCY, SYSCONFIG and BLOCK
                               only, each closed by a semicolon
=============================  ==============================================

A constraint is matched to a row of the clock table by its net or port name,
ignoring any hierarchical prefix. Where no constraint carries the clock's
name, a port named in the same row (rgmii_rxc for clk_rx) is used. Until the
clock table exists, the check uses the list clk_osc 25 MHz, rgmii_rxc
125 MHz, clk_solver 90 MHz, clk_gate 150 MHz, clk_dac 50 MHz, clk_host
125 MHz and clk_sdram 100 MHz, and says so in its output.

16.3 Place-and-route check
==========================

``scripts/check_pnr_report.py`` checks a nextpnr-ecp5 run from its JSON
report, its log and its recorded command line. The flow writes the exact
command line to a file beside the log. In CI, ``check-flow`` checks the
command line alone, read from a dry run (``make -n -B``) of the release
place-and-route target named by ``FLOW_PNR_TARGET`` and of seed 1 of the
seed rule named by ``FLOW_SEED_TARGET``. The full check runs as
``make check-pnr`` after a place and route. The following table gives the
rules.

=========================  ==================================================
Item                       Rule
=========================  ==================================================
Device options             ``--85k``, ``--package CABGA554``, ``--speed 8``
                           and an ``--lpf`` file
Forbidden options          ``--lpf-allow-unconstrained``,
                           ``--timing-allow-fail``, ``-f``, ``--force``,
                           ``--ignore-rel-clk``, ``--ignore-loops``,
                           ``--no-route``, ``--no-place``, ``--pack-only``,
                           ``--out-of-context``
Setup                      achieved Fmax of every clock of the report at or
                           above its constraint
Related clocks             every cross-clock Fmax line of the routed timing
                           reads PASS
Constraints                every clock constrained by the LPF or derived
                           from a constrained PLL input
Hold                       no hold or minimum-delay violation in the log
Completeness               report has an fmax section, log has a routed
                           timing section and a closing line with 0 errors,
                           every clock appears in both with equal figures,
                           and every Fmax line is parsed
PLL                        no derived VCO frequency out of range
=========================  ==================================================

A forbidden option can be allowed with ``--permit NAME``, which then stands
in the mk file where it is used. nextpnr prints hold violations only when
there are some, so the hold rule is a count of those lines after a complete
routed timing section. A route is complete when the log holds the router's
"Routing complete." line.

A dry run prints a recipe line without its prefix, so ``check-flow`` also
reads the make database (``make -pn``) with ``scripts/check_flow.py``. For
both targets it expands the variables of every recipe line, those set for
the target or its pattern included, and fails a line that runs nextpnr-ecp5
with a forbidden option of the table, with a ``-`` prefix, under
``.IGNORE`` or with ``-i`` in ``MAKEFLAGS``, or followed by a pipe, by
``&`` or by another command after ``||`` or ``;``. The one command that may follow a semicolon writes ``$?``
to a file, which is how the seed rule keeps the status.

``full-top`` runs the seeds of ``TOP_SEEDS`` and judges them with
``syn/flow/judge_seeds.py``, which applies the log and report rules of the
table above and the crossing bounds of section 6.5 to each seed. Each seed
folder holds the report, the log and ``qemt_top.status``, nextpnr's exit
status, and a missing file fails its seed. The target prints the achieved
clock rates and hold violations of every seed and a verdict line for each,
and fails unless the committed seed ``TOP_SEED`` and at least one other
seed are met.

16.4 Planted faults
===================

``scripts/faults.py`` plants faults in copies of the design and requires the
project's checks to catch each one. The fault table
``tests/faults/table.tsv`` is committed before any run. The fixed operator
list ``tests/faults/operators.tsv`` names what a fault can be. The following
table gives the operators.

========================  =====  ============================================
Operator                  File   Change
========================  =====  ============================================
rel-flip                  RTL    a relational operator becomes its negation
eq-swap                   RTL    ``==`` and ``!=`` are exchanged
const-inc, const-dec      RTL    an integer literal outside a select moves by
                                 one, keeping its width
index-inc                 RTL    a bit-select or part-select index is raised
                                 by one
and-or                    RTL    ``&`` and ``|``, ``&&`` and ``||`` are
                                 exchanged
add-sub                   RTL    a binary ``+`` and ``-`` are exchanged
cond-invert               RTL    the condition of an ``if``, ``while`` or
                                 right-hand ternary is inverted
stuck-zero                RTL    the right-hand side of an assignment becomes
                                 ``'0``
lpf-frequency-half        LPF    a FREQUENCY figure is halved
lpf-io-type-swap          LPF    LVCMOS33 and LVCMOS25 are exchanged
lpf-locate-drop           LPF    a LOCATE is deleted
flow-allow-unconstrained  flow   ``--lpf-allow-unconstrained`` is added to
                                 nextpnr-ecp5
flow-allow-fail           flow   ``--timing-allow-fail`` is added
flow-speed-grade          flow   ``--speed 8`` becomes ``--speed 6``
flow-drop-lpf             flow   the ``--lpf`` option is removed
========================  =====  ============================================

A row holds the fault's id, the file, the operator, a build target, a check
target, a status, the anchor and the mutated line. The anchor is the text of
the chosen line without its indentation, and it must occur exactly once in
the file. The draw command picks lines and operators with a seeded random
generator from the lines on which an operator applies, and it appends rows
without touching those already in the table. Each draw also appends a
comment line with its seed and arguments, so that it can be repeated.

``faults.py run`` (``make test-faults``) copies the files tracked by git into
``build/faults/<id>/`` for each live row, plants the fault and runs the build
target and then the check target there with make. It also runs every
build and check pair on an unmutated copy. The following table gives the
outcomes of a row.

============  ===============================================================
Outcome       Meaning
============  ===============================================================
caught        the build target passes and the check target fails
missed        both pass
no-build      the build target fails
anchor-lost   the anchor is not found exactly once, or the mutated line is
              not a result of the operator on it
timeout       a target ran longer than its limit
============  ===============================================================

The run passes only if every live row is caught, every unmutated copy passes
its targets, at least three rows are live and at least one of them is in the
constraints or the flow. An RTL row must name a build target, so that a fault
that breaks the compile is not taken for a catch. The build target elaborates
the design but must not turn style warnings into errors, because many faults
leave a signal unused. Each check should be the cheapest target that
exercises the changed line, such as a unit test or ``check-constraints``.

The table changes only through the tool, and every change leaves a comment
line in it. The following table gives the rules.

===============================  =============================================
Event                            Action
===============================  =============================================
line moved                       none, the anchor is found where it is
line renamed or rewritten        ``faults.py retarget ID --anchor TEXT``
                                 applies the same operator to the new line
                                 (refused while the old line is unchanged)
fault shown to be equivalent     ``faults.py equivalent ID --reason TEXT``
                                 keeps the row, which is no longer run, and a
                                 new row is drawn
fault does not build             ``faults.py remove ID --reason no-build``,
                                 refused unless the build target fails
line and its logic deleted       ``faults.py remove ID --reason deleted``,
                                 refused while the anchor is still found
===============================  =============================================

Row ids are never reused. ``faults.py apply ID`` runs one row and keeps its
copy and logs for inspection, and ``faults.py lint`` checks the table
against the tree without running anything.

16.5 Equivalence proofs
=======================

The aligner of port 2 forms its shift on two multipliers (operand_align
with MULT_SHIFT set), and the aligner of port 1 keeps the LUT barrel
shift. SymbiYosys proves the two forms equal by k-induction (yices):
out_field and out_overflow agree from the third clock edge on, for every
input sequence and with every pipeline register starting free. Three
planted faults must each fail the proof: a flipped field bit, a check one
edge early, and a frame one higher at the input of the multiplier form.
The proof reads the simulation form of the multiplier cell (dsp_mult with
SIM defined), not the mapped netlist.

Every multiplier of a lane is a dsp_mult, which keeps its operand, pipeline
and product registers inside the MULT18X18D and has a simulation form with
the same registers. ``test-dsp`` runs each configuration that the RTL uses,
and the unregistered one, for 4,000 cycles in both forms: the simulation
form, and the cell form with the MULT18X18D model of ``tb/ecp5_netlist.sv``
that the netlist smoke case uses. Each product is checked against a
reference computed in the testbench, exactly as many edges after its
operands as the configuration has registers, and the two forms must print
the same trace. Two planted faults must each be caught: a product one edge
late in both forms, which only the latency check sees, and one flipped
product bit in the cell form, which only the trace comparison sees. The
model is checked against the simulation form and the register order of the
cell, not against the silicon, and neither form is checked with CE0 low,
RST0 high or unknown inputs.

16.6 Full-size runs
===================

``make full`` runs the checks that are too long for CI, and a release needs
them from a clean checkout. The following table gives its targets.

=============  ==============================================================
Target         Run
=============  ==============================================================
model          Murphi models of the host link protocol and the flash update
full-host      100 ms reference comparisons of the test circuits
full-wide      wide-lane tile against the section 2 tile, 100,000 steps
full-tb        100,000 steps of each test circuit on the RTL
full-tb-       capture streams at full rate with losses over 10,000 steps,
capture        capture reset trials at every gap, seed sweeps, on the RTL
latency-tb     gate edge to DAC channel 15 latency, 1 ns sweep, 24 and 26 elements
fourstate-tb   four-state run in Icarus Verilog
coverage-tb    line coverage of ``rtl/`` from the CI list
netlist-tb     smoke case on the synthesized netlist
full-top       place and route on four seeds, setup, hold, crossing bounds, bitstream
full-flash     six flash cases with the 2^25-cycle watchdog (13.13)
=============  ==============================================================

``netlist-tb`` simulates the netlist that ``synth-top`` writes, through its
pins alone, with the yosys cell models and the project's own models of the
cells that yosys leaves without one (``tb/README.md``, section 6). The
image of the ``small`` case is loaded over the host link, and 400 steps of
DAC codes are compared with the bit-exact model. The same case runs on the
RTL beside it. A DAC trace with one flipped bit and a netlist with one
inverted LUT must each fail it.

16.7 Synchronizer inputs
========================

A decode that drives a synchronizer can pulse while its inputs change, and
the receiving clock can sample the pulse, so every synchronizer of the
crossing list (section 6.5) must take its input straight from a flop of the
sending clock, a pin or a hard cell. ``check-sync`` writes the flat netlist
of ``qemt_top`` after ``proc`` and ``flatten`` (``syn/flow/flatten_top.tcl``),
where each decode is still a cell of its own, and
``scripts/check_sync_inputs.py`` follows each synchronizer input to its
driver. It checks every input bit of every ``sync_bits`` instance and the
first flop of every other chain, which is a flop whose only reader is a flop
of the same clock and whose input comes from another clock or a pin. An
input driven by any other cell fails the check, and so does a netlist
without a ``sync_bits`` instance. Reset synchronizers take no data input and
are not checked. The unit tests run it on small designs with a flop, a
decode and a pin behind a synchronizer.
