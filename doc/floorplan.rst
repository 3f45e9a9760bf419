=============
17 Floorplan
=============

The floorplan fixes the sites of the block RAMs (DP16KD) and multipliers
(MULT18X18D) of the solver tiles and the source generators before
placement. Every lane owns five block RAMs and six multipliers, and the
image uses 162 of the 208 block RAMs and 148 of the 156 multipliers, so a
placer that chooses these sites itself ends up with the hard blocks of a
lane far from each other and from the lane logic. With the sites fixed
near each other, the placer draws the logic of a lane to its own hard
blocks. The nextpnr pre-place step ``constraints/floorplan.py`` computes
the sites from the cell names of the netlist, so the floorplan follows the
netlist without a table of names.

Coordinates are those of nextpnr for the LFE5U-85F: x counts columns from
the left edge, y counts rows from the top edge. Block RAM rows lie at
y = 22, 46, 70 and 82, and multiplier rows at y = 10, 34 and 58.

17.1 Strips and bands
=====================

Tile t takes strip t, a range of columns that holds 13 of the 52 block RAM
columns. The following table gives the strips.

======  ==========  ==============================
Tile    Columns     Block RAM columns (x)
======  ==========  ==============================
0       0 to 31     4 to 31
1       32 to 61    33 to 60
2       62 to 92    62 to 91
3       93 to 125   93 to 120
======  ==========  ==============================

Lane pair m (lanes 2m and 2m+1 and their readout) takes band m of its
strip, which holds multiplier row 10 + 24m and block RAM row 22 + 24m. Each
cell is placed near the anchor point of its unit. The following table
gives the anchors, for a strip that starts at column L and ends before
column R (R is 32, 62, 93 and 126 for tiles 0 to 3).

====================  ==================  ======================================
Unit                  Anchor x            Anchor y
====================  ==================  ======================================
Lane 2m               L + (R - L) / 4     16, 40, 64 for m = 0, 1, 2
Lane 2m+1             L + 3 (R - L) / 4   as lane 2m
Readout of pair m     (L + R) / 2         as lane 2m
Source generator t    (L + R) / 2         84
====================  ==================  ======================================

The host port buffers and the DAC mapper multipliers have no anchor and
are placed by nextpnr, as is every logic cell. An anchor for the host port
buffers near the RGMII pins took the host port logic out of the crowded
bottom rows but raised the wire length and the overuse
(runs/pnr/07-aligner-multipliers.md).

17.2 Site assignment
====================

For each kind, the step gives every anchored cell one free site so that
the summed Manhattan distance from the sites to the anchors is the least
possible. The assignment is exact (the Hungarian method), with the cells in
the order of their names and the sites in the order of their coordinates,
so the result depends only on the netlist. A kind with more anchored cells
than free sites stops the run with an error, and so does a netlist without
any anchored cell.

Each band holds 13 block RAMs of its row in each strip, and a lane pair
needs 12 (five per lane and two for the readout's residuals). Each band
also holds 52 multipliers of its row, and the eight lanes of a band need
48 (four for the product and two for the shift of the port 2 aligner). The
block RAM row at y = 82 takes the source generators.

17.3 Block RAM rows
===================

With the floorplan in place, routing is most crowded in the rows just
above each block RAM row, where the data pins of the full rows meet. Two
choices of the RTL keep those pins and the nets to them fewer. Inverse
words 0 to 1023 of a lane are kept in two block RAMs of 1024 x 18 and
words 1024 to 1535 in one of 512 x 36, so each of the first two blocks has
18 data pins in each direction. The table writes are registered once per
lane pair beside its lanes, so that the write data and addresses reach the
block RAMs of a pair from a register of its own and not from the access
registers of the register bus.
