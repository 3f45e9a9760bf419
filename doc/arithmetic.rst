=====================
1 Solver Arithmetic
=====================

1.1 Number formats
==================

Node voltages, injections, history currents, element currents, source values
and line values are stored and exchanged as IEEE 754 binary32. Coefficients
(inverse conductance entries, K entries, history gains and line gains) are
stored as binary36, a binary32 with four more fraction bits, in one 36-bit
EBR or distributed-RAM word. The wider coefficient keeps the rounding of a
coefficient from acting as a constant false current in slow circuits
(section 1.7).

The following table gives the two formats.

========  ====  ========  ========  ======================================
Format    Sign  Exponent  Fraction  Value of a normal number
========  ====  ========  ========  ======================================
binary32  31    30:23     22:0      (-1)^s x 1.f x 2^(e-127), 24-bit sig
binary36  35    34:27     26:0      (-1)^s x 1.f x 2^(e-127), 28-bit sig
========  ====  ========  ========  ======================================

An exponent field of 0 is read as zero whatever the fraction, so subnormal
inputs are flushed to zero with their sign kept. An exponent field of 255
is never produced. The host rounds coefficients from double to binary36 with
round-to-nearest-even, flushes results below the normal range to zero and
rejects a coefficient above the largest finite binary36 value.

1.2 Products
============

A product multiplies a binary36 coefficient c by a binary32 operand x. The
52-bit product of the two significands is exact. It is normalized and
rounded to a 28-bit significand with round-to-nearest-even, giving an
extended product (sign, 8-bit biased exponent, 28-bit significand). The
biased exponent is ec + ex - 127, plus one when the significand product is
2.0 or more, plus one more when rounding carries out.

* Either input zero gives a zero product with sign sc xor sx.
* A biased exponent of 0 or less gives zero with the product sign.
* A biased exponent of 255 or more saturates to exponent 254 with an
  all-ones significand and sets the sticky overflow bit of the tile.

A product issued with its negate flag set has its sign inverted after
rounding.

Pass terms are binary32 values entering an accumulator without a product.
Their significand is extended to 28 bits with four zero bits below, and a
negate flag inverts their sign.

1.3 Accumulator operand
=======================

Every term reaches the accumulator as an extended value (s, e, m), where m is
the 28-bit significand and e the 8-bit biased exponent. The pre-aligner
splits e into a block number k = e >> 4 and an offset o = e & 15, and forms
the 43-bit operand field F = m << o. It then forms the 45-bit two's-complement
term T = F when s = 0 and T = -F when s = 1. A zero term has T = 0 and k = 0.
The value of a term is T x 2^(16k - 154).

The block size of 16 bits was chosen because exponent blocks of 16 keep the
in-loop alignment to a 5-way select (shift by 0, 16, 32 or 48 bits, or drop)
while one guard block holds a full operand field below the leading block.

1.4 Accumulator state and the add rule
======================================

An accumulator holds a block exponent X (4 bits), a 66-bit two's-complement
value A and a touched bit. Its value is A x 2^(16(X-1) - 154), so A carries
one guard block of 16 bits below the operand field, the 43-bit field, and 6
bits of headroom plus the sign. All right shifts below are arithmetic shifts
of two's-complement values, so the bits that leave the window are discarded
toward minus infinity.

A lane adds up to two terms into one accumulator per cycle, one from each
port. For a term (k, T), let U = T << 16 sign-extended to 66 bits. The
operands of an add are the accumulator (X, A) when touched is set and each
term present. With K the largest block among the operands, the new value is

    A' = sum over operands of (value >>> 16(K - block))
    X' = K

where an operand whose block is 4 or more below K is dropped (contributes
0). Every add sets touched. The block exponent never decreases within a sum,
even when terms cancel, so the low bits lost to a block step are not
recovered. Two terms added in one cycle are aligned together, which can
differ in the last bits from adding them in two cycles, and the bit-exact
model follows the same rule. The host limits every accumulator to 64 terms
per step, which the 6 headroom bits hold without overflow (\|U\| < 2^59).

1.5 Readout
===========

A readout rounds one merge of parts to binary32. The parts of each kind of
readout are given in doc/tile.rst section 2.4. A part is either a bank part
(X, A) read from the accumulator bank, or a term part, a binary32 value or a
remainder term pre-aligned as in section 1.3 into (k, U). A bank part may be
scaled by a copy factor of +-1/2 or +-1, which is applied to A as an
arithmetic shift right by one bit for 1/2, then a two's-complement negation
for a negative factor, at the same block X. Xm is the largest block of the
parts present (0 when none is present), each part is shifted right by
16(Xm - block) bits and dropped when the difference is 4 or more, and the
shifted parts are summed exactly into the 68-bit value M.

M is rounded once to binary32:

1. M = 0 gives +0 and no remainder.
2. Otherwise N = \|M\|, p is the index of the most significant one of N, and
   the biased exponent is E0 = p + 16 Xm - 43.
3. For p >= 23 the significand is N >> (p-23), rounded to nearest even on
   the q = p-23 discarded bits of N. A carry out to 2^24 halves the
   significand, and E = E0 + 1 then, else E = E0. For p < 23 the
   significand is N << (23-p), exactly, and E = E0.
4. E >= 255 gives the largest finite value with the sign of M, sets the
   sticky overflow bit and leaves no remainder.
5. E <= 0 gives zero with the sign of M and leaves no remainder.
6. Otherwise the result is normal. For p < 23 there is no remainder. For
   p >= 23 the discarded part is D = (N mod 2^q) - u 2^q, where u is 1 when
   the significand was rounded up, so \|D\| <= 2^(q-1). The remainder term has
   the sign of M, inverted when D < 0, the exponent e_r = E0 - 24 and the
   28-bit significand m_r = \|D\| >> (q-28) for q >= 28 or \|D\| << (28-q) for
   q < 28. It exists only when m_r is not 0 and e_r >= 1.

The remainder term is worth m_r x 2^(e_r - 154), which is the rounding error
of the result truncated to 28 bits below its last place. Its block is the
block of that error, so a later and much smaller value of the same
accumulator is not shifted out by a stale large block. The readouts that
keep a remainder store it, and their next readout adds it as a term part.

1.6 Worked examples
===================

The following table gives the accumulator examples that the unit tests of
both the RTL and the bit-exact model must reproduce. Terms are pass terms in
the order given, into a fresh accumulator with no remainder.

==================================  ===========================  ===============  ==========================
Terms                               Final (X, A)                 Readout          Remainder term
==================================  ===========================  ===============  ==========================
1.0, 2^-24, 2^-24                   (7, 2^58 + 2^35)             1 + 2^-23        none (q = 35, D = 0)
2.0, 1.75 x 2^-22                   (8, 2^43 + 7 x 2^18)         2 + 2^-21        -0.25 x 2^-22, e_r = 104
1.0, -1.0                           (7, 0)                       +0               none
2^-24 then 1.0                      (7, 2^58 + 2^34)             1.0 (tie, even)  +2^-24, e_r = 103
==================================  ===========================  ===============  ==========================

In binary32 the first sum is 1.0, because each 2^-24 is a tie that rounds to
even, and the exactly rounded second sum is 2 + 2^-21. The accumulator matches
the exact sum in both, because its guard block holds the small terms.

1.7 Rounding remainder
======================

A value rounded to binary32 at readout loses up to half a unit in the last
place. In a capacitor of 1.024 mF at 800 V under the trapezoidal rule the
injection is about 1.6 x 10^6 A, whose binary32 spacing of 0.125 A is larger
than a 0.06 A load, so without a correction the voltage would never move.
Each readout of a node voltage, injection, history current or line value
therefore keeps its remainder term and adds it into the next readout of the
same accumulator. The stored values then carry the lost part forward, and the time
average of every state follows the exact sum to within the remainder bound.
Element currents are outputs only and keep no remainder.
