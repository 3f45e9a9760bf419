# Full-length testbench runs

Each circuit ran for 100000 steps in the top-level testbench against the bit-exact model, with drifting clocks and background register traffic. The RTL and testbench are those of commit 0302b7c, with uncommitted sources of digest a285bb664a2e (SHA-256 of the testbench build inputs).

The following table gives the result of each run.

| Circuit | Result | Summary |
|---|---|---|
| main | PASS | compare: 600000 trace lines matched, 100001 steps of exactly 90 cycles, 694157 bus accesses (162732 STEP reads, 324323 register reads) |
| slow | PASS | compare: 600000 trace lines matched, 100001 steps of exactly 90 cycles, 657267 bus accesses (162697 STEP reads, 324297 register reads) |
| hub | PASS | compare: 600000 trace lines matched, 100001 steps of exactly 90 cycles, 656998 bus accesses (162698 STEP reads, 324301 register reads) |
| hub26 | PASS | compare: 600000 trace lines matched, 100001 steps of exactly 90 cycles, 656998 bus accesses (162698 STEP reads, 324301 register reads) |

4 of 4 runs matched the model on every step. The image is loaded through the simulation bus, so the host port stays idle, and no clock domain is reset during these runs.
