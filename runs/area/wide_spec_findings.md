# Wide-lane tile: findings of the checks written from chapter 18

The checks of `tests/host/wide_spec_check.py` and
`tests/host/test_wide_spec.py` kept three disagreements with chapter 18 as
strict expected failures. Each is settled below, starting from d6d2cfa, where
the merged two-hub and line-hub tiles had been added to those checks.

Pool words in Ginv x J cycles. The planner placed J-row, current and update
words into the Ginv x J cycles that carry no term, from cycle 18 on, in 26
of the 37 accepted compiles:

    pool: tile 3 lane 0 cycle 22: pool word in a Ginv x J cycle of row 5 that has no term
    pool: tile 1 lane 0 cycle 18: pool word in a Ginv x J cycle of row 4 that has no term

These words target a J or slot accumulator, read operands that are seen,
leave J readouts at cycle 26 or later and take only free bus slots, so the
planner was kept and section 18.6 now counts these cycles in the pool
(6b92ccd). The checker reports a pool word only where it displaces a
Ginv x J term.

Map numbering after the split. The map gave element, resistor, source and
switch terminals their section 2 index, switch references their section 2
slot, and switch and probe words as the section 2 tile writes them. The
probe words were wrong in every wide map with an element probe. The writer
now uses the wide numbering throughout (80cf68d), and
`tests/cases/wide/split_switch26.net` adds a split tile with a switch leg on
two nodes that move (6 to 8 and 8 to 1) and four probes.

Model reports. The model ran without a report a J read before its late
readout is seen, a v read before it is seen and an update word moved to
cycle 2. It now tags each value with the step of its readout and checks
every term, and it checks that the history readout of a slot follows its
current readout (99c850c).

    qemt_model: tile 0 lane 0 cycle 4 port 2: J of node 6 read before the value of its step is seen
    qemt_model: tile 0 lane 0 cycle 27 port 1: v of node 11 read before the value of its step is seen
    qemt_model: tile 0 lane 1 cycle 2 (image line 20165): history readout of accumulator 13 comes before its current readout at cycle 27 in step order (cycles 2 to 89, 0, 1)

The following table gives the checks before and after.

| Check | d6d2cfa | 99c850c |
|---|---|---|
| pool test | 26 of 37 compiles expected failures | 38 of 38 compiles pass |
| map test | 4 expected failures, element terminals only | 38 of 38 pass, every terminal, reference and probe word |
| model on the three planted faults | 3 expected failures | 3 reported |
| `tests/host/test_wide_spec.py` | 259 passed, 34 expected failures | 305 passed, 1 expected failure (line-hub tile) |

The map test of 80cf68d, run against the writer of d6d2cfa, fails in 14
compiles, the 5 that take the split and 9 others by their probe words.

## Runs

On 99c850c `make test-host` gives 637 passed and 2 expected failures (the
line-hub tile in both unit test files), `make test-wide` 19 cases equal over
2,000 steps and `make test-model` 86 passed.

`make full-wide` on 99c850c took 12.0 minutes. All 19 cases kept every
trace field and DAC code equal over 100,000 steps with the new operand
checks of the model, so no case reads a value outside its step. The run
fails on the listed line-hub tile alone (README known issue 22):

    tests/cases/wide/line_hub26.net at 26: section 2 accepted; wide refused: ... current of wide slot 12 is read out at cycle 54, after its deadline 53
    random circuits: 3000 drawn, 2047 accepted for the section 2 tile, 2047 of them for the wide tile

## Not checked

No planted fault reaches the Ih and line-in branches of the model's operand
check (README known issue 23). The reference solution was not run on a wide
map, whose terminals now agree with its node list.
