# Wide-lane tile: current-word window and node split

A current word waits for v of both terminals of its slot and must be read
out by the current deadline, so a lane whose current words all wait for a
late row runs out of cycles before the J-row count of section 18.10 does.
`tests/cases/wide/two_hub26.net` puts 26 backward Euler capacitors between
two hubs, which section 2 numbers 10 and 11, with line ports 0 to 2 in
lane 0. The split then took the nodes by J-row words into the free row whose
J deadline is latest, which sent the hubs to nodes 7 and 11. v of node 11 is
seen from cycle 43, so lane 0 had 12 cycles to 56 (9 to 53) for 13 current
words:

    tile 0 lane 0: current of wide slot 12 is read out at cycle 57, after its deadline 56

The split now takes the nodes by the slots that end on them into the free
row whose v is seen first (9578479), which puts the hubs at nodes 6 and 7.
The current deadline moved from 56 to 53 on the merged branch, for the probe
reads at cycle 69. The node of a line port cannot move, and
`tests/cases/wide/line_hub26.net`, 26 capacitors from the node of line port
5 to ground with all six line ports used, leaves a lane 12 cycles from 39 to
53 for 13 current words. It is a listed miss (README known issue 22).

The following table gives both tiles under each placement, from the
compiler at the merge 36f2a2b with the deadline set as shown.

| Tile | Deadline | Section 2 indices | Split by J deadline | Split by cycle v is seen |
|---|---:|---|---|---|
| two_hub26 | 56 | refused, slot 12 at 57 | refused, slot 12 at 57 | accepted |
| two_hub26 | 53 | refused, slot 9 at 54 | refused, slot 9 at 54 | accepted |
| line_hub26 | 56 | accepted | accepted | accepted |
| line_hub26 | 53 | refused, slot 12 at 54 | refused, slot 12 at 54 | refused, slot 12 at 54 |

## Runs

`make full-wide` on 1c0ea8f (the split, the two-hub and line-hub tiles,
deadline 53) took 14.8 minutes. All 16 cases kept every trace field and DAC
code equal over 100,000 steps, two_hub26 with its busiest lane at 49 words.
Of the netlists of tests/cases, the section 2 tile accepted 26 and the wide
tile all but one, so the run failed as it should:

    tests/cases/wide/line_hub26.net at 26: section 2 accepted; wide refused: ... current of wide slot 12 is read out at cycle 54, after its deadline 53
    random circuits: 3000 drawn, 2047 accepted for the section 2 tile, 2047 of them for the wide tile

The random search on 36f2a2b, 3,000 draws for each of seeds 1 to 4, found
8,387 circuits that the section 2 compiler accepts, and the wide compiler
accepted all of them. Two tiles used the split (draw 259 of seeds 2 and 3,
now in tests/cases/wide), 17 the planner order with 2 spare cycles and the
rest the first pass. `make test-wide` (18 cases, 2,000 steps) and `make
test-host` (277 passed, the line-hub tile as a strict expected failure) pass
on 36f2a2b.

The unit test of the split failed with the earlier split restored, and the
test of a J row ready at cycle 26 failed with the planner's bus check
removed. The listed miss turned into a failure with the deadline at 54.

`make full-wide` on f7a473a, after the merge that added the two random
tiles, took 16.4 minutes. All 18 cases kept every field equal over 100,000
steps, the section 2 tile accepted 29 netlists of tests/cases and the wide
tile 28 of them, line_hub26 being the one refused, and the seed 1 search
again gave 2047 of 2047.

## Not checked

Whether the split meets the current-word window for every tile that section
2 accepts is not derived beyond tiles whose elements end on two nodes. The
part-step correction words are counted in chapter 18 but not planned by the
compiler.
