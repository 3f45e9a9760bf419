==============================
4 Files and Register Writes
==============================

4.1 Netlist
===========

The host compiler reads a text netlist. Blank lines and text after ``#`` are
ignored. Names are case sensitive, and a node named ``0`` or ``gnd`` is
ground. Values take SI suffixes (f p n u m k M G). The following table gives
the statements.

====================================================================  =========================================
Statement                                                             Meaning
====================================================================  =========================================
``tile T``                                                            following statements belong to tile 0-3
``R name a b ohms``                                                   resistor
``L name a b henry [trap|be]``                                        inductor, trapezoidal by default
``C name a b farad [trap|be]``                                        capacitor, trapezoidal by default
``S name a b gate=G ron=R roff=R [partner=S]``                        gated switch on gate input G
``D name anode cathode ron=R roff=R [ref=E[,-]] [partner=S]``         diode, optional reference element E and
                                                                      commutation partner S
``Q name anode cathode gate=G ron=R roff=R [ref=E[,-]] [partner=S]``  gated switch with antiparallel diode
``I name from to dc=A | sine=A,HZ,DEG``                               current source into ``to``
``V name pos neg r=OHMS dc=V | sine=V,HZ,DEG``                        Norton source (V/r into pos, 1/r across)
``line name T1:node T2:node z=OHMS``                                  one-step line between two tiles
``probe K T:v:node | T:i:elem | T:src:name | T:line:name``            probe K (0-31) for DAC and capture
``dac CH probe=K gain=G offset=O``                                    DAC channel CH (0-15)
``filter TICKS``                                                      glitch filter of every gate input (0-16)
``init T state``                                                      INIT_STATE of tile T, default 0
``scale T v=VOLTS i=AMPS``                                            voltage and current full scale of tile T
====================================================================  =========================================

``ref=E,-`` sets ref_sign. A circuit is refused with a message naming the
statement when it has more than 12 nodes, 26 reactive elements, 6 switches,
4 sources or 6 line ports in a tile, when a conductance matrix of a used
state is singular or not finite, when a lane's terms do not fit its program,
when a statement is unknown, or when a tile with elements has no ``scale``
statement. Nothing is written then. The full scales set the accumulator
frames (doc/arithmetic.rst section 1.6) and must bound the circuit's voltages
and element currents, because a value above them loses the frame's headroom
without a flag.

4.2 Image file
==============

An image file is the list of register writes that loads a circuit, in the
order they must be made. Each line holds a 24-bit word address and a 32-bit
value in hexadecimal, separated by one space (``100003 0000000f``). Lines
starting with ``#`` are comments. The image never sets RUN or CLEAR. The
compiler also writes a map file in JSON that names the tile, lane and slot of
every node, element, source and line, for the traces.

4.3 Gate stimulus
=================

A gate stimulus is a text file of lines ``step offset_ns levels``. From the
point ``offset_ns`` nanoseconds after the start of step ``step`` (its cycle 0
in clk_solver), the 32 gate pins take ``levels`` (8 hex digits, bit k for
input k), until the next line. Lines are in time order, and the first line
is at step 0, offset 0. A stimulus meant for comparison with the bit-exact
model has no edge at offsets from 700 ns to 960 ns of any step, so the level
that each sample point takes is the one in force at 700 ns.

4.4 Traces
==========

The bit-exact model and the top-level testbench write the same tile trace. It
is a text file with ``#`` comment lines and one line per step and tile of 94
fields separated by single spaces:

``step tile state status v0..v11 i0..i29 h0..h29 j0..j11 l0..l5``

``step`` is decimal, ``state`` (state(n)) and ``status`` are 2 hex digits, and every value is binary32 in 8 hex digits. ``v`` is v(n), ``i``
is i(n) of tile slots 0-29, ``h`` is Ih(n+1), ``j`` is J(n+1) and ``l`` is
L(n) of lanes 0-5. Unused slots read 00000000. The line is complete at cycle
13 of step n+1, after the last history readout of step n (the odd lane's slot
4, issued at cycle 5) has written its value. ``status`` is the sticky tile
STATUS read in that cycle. It holds every flag of terms issued up to cycle 2
and of readouts issued up to cycle 5 of step n+1, and of the switch decisions
of step n and before (doc/tile.rst section 2.4).

The DAC trace has one line per step, ``step c0..c15``, where each code is the
14-bit two's-complement code of the channel in 4 hex digits (0000 to 3fff).
The gate trace has one line per step, ``step levels``, with the 32 levels
that the sample point of that step took.
