# ============================================================================
# accumulator_reference.py  Exact reference of terms, sums and readouts
# ============================================================================

from fractions import Fraction

UNIT_BIAS = 316
ACCUMULATOR_BITS = 70
RESIDUAL_BITS = 48
FIELD_LIMIT = (1 << 36) - 1
DEFAULT_FRAME = 256
BINARY36_ONE = 0x3F8000000


class InputError(Exception):
    pass


# ============================================================================
# Number formats
# ============================================================================

def unpack32(bits):
    sign = bits >> 31 & 1
    exponent = bits >> 23 & 0xFF
    significand = (1 << 23 | bits & 0x7FFFFF) if exponent else 0
    return sign, exponent, significand


def unpack36(bits):
    sign = bits >> 35 & 1
    exponent = bits >> 27 & 0xFF
    significand = (1 << 27 | bits & 0x7FFFFFF) if exponent else 0
    return sign, exponent, significand


def unit(frame):
    return Fraction(2) ** (frame - UNIT_BIAS)


def binary32_value(bits):
    sign, exponent, significand = unpack32(bits)
    value = Fraction(significand) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def twos(value, bits):
    return format(value & ((1 << bits) - 1), "0%dx" % (bits // 4))


# ============================================================================
# Terms
# ============================================================================

class Term:
    def __init__(self, shift, field, value, overflow):
        self.shift = shift
        self.field = field
        self.value = value
        self.overflow = overflow


def make_term(coefficient, operand, frame, negate):
    coefficient_sign, coefficient_exponent, coefficient_significand = unpack36(coefficient)
    operand_sign, operand_exponent, operand_significand = unpack32(operand)
    shift = frame - coefficient_exponent - operand_exponent

    if coefficient_significand == 0 or operand_significand == 0:
        return Term(shift, 0, 0, False)

    if shift < 0:
        field, overflow = FIELD_LIMIT, True
    else:
        field, overflow = round(Fraction(operand_significand) * Fraction(2) ** (12 - shift)), False

    magnitude = coefficient_significand * field
    negative = coefficient_sign ^ operand_sign ^ int(negate)
    return Term(shift, field, -magnitude if negative else magnitude, overflow)


def pass_term(value, frame, negate):
    return make_term(BINARY36_ONE, value, frame, negate)


# ============================================================================
# Accumulator
# ============================================================================

def accumulate(accumulator, operation, terms):
    if operation == "negate":
        accumulator = -accumulator
    elif operation == "clear":
        accumulator = 0
    total = accumulator + sum(terms)
    limit = 1 << (ACCUMULATOR_BITS - 1)
    overflow = not -limit <= total < limit
    wrapped = (total + limit) % (1 << ACCUMULATOR_BITS) - limit
    return wrapped, overflow


# ============================================================================
# Readout
# ============================================================================

def read_out(total, frame):
    """Rounds V (frame units) to binary32, returns (bits, residual, overflow)."""
    if total == 0:
        return 0, 0, False

    sign = 1 if total < 0 else 0
    value = abs(Fraction(total) * unit(frame))

    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    step = Fraction(2) ** (exponent - 23)
    significand = round(value / step)
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    biased = exponent + 127

    if biased >= 255:
        return sign << 31 | 0x7F7FFFFF, 0, True
    if biased <= 0:
        return sign << 31, 0, False

    rounded = significand * Fraction(2) ** (exponent - 23)
    residual = (value - rounded) / unit(frame)
    if residual.denominator != 1:
        raise AssertionError("residual of %d at frame %d is not whole" % (total, frame))
    residual = int(residual)
    if sign:
        residual = -residual
    bits = sign << 31 | biased << 23 | significand - (1 << 23)
    return bits, residual, False


# ============================================================================
# qemt_acc input lines
# ============================================================================

def parse_hex(text, digits, line_number):
    if not 1 <= len(text) <= digits:
        raise InputError("line %d: bad value %s" % (line_number, text))
    try:
        return int(text, 16)
    except ValueError:
        raise InputError("line %d: bad value %s" % (line_number, text)) from None


class Tool:
    """Bank, residual and overflow bit of one accumulator, as qemt_acc keeps them."""

    def __init__(self):
        self.frame = DEFAULT_FRAME
        self.accumulator = 0
        self.residual = 0
        self.overflow = False

    def run(self, lines):
        output = []
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            result = self.line(words, number)
            if result is not None:
                output.append(result)
        return output

    def line(self, words, number):
        head = words[0]
        if head == "frame" and len(words) == 2 and words[1].isdigit() and int(words[1]) < 1024:
            self.frame = int(words[1])
            return None
        if head == "clear" and len(words) == 1:
            self.accumulator = 0
            self.residual = 0
            self.overflow = False
            return "clear"
        if head == "readout":
            return self.readout(words, number)
        if head in ("p1", "p2", "op"):
            return self.cycle(words, number)
        raise InputError("line %d: unknown line" % number)

    def cycle(self, words, number):
        terms = []
        text = []
        operation = None
        position = 0

        if words[position] == "p1":
            coefficient = parse_hex(words[position + 1], 9, number)
            operand = parse_hex(words[position + 2], 8, number)
            position += 3
            negate = position < len(words) and words[position] == "neg"
            position += negate
            terms.append(("p1", make_term(coefficient, operand, self.frame, negate)))

        if position < len(words) and words[position] == "p2":
            value = parse_hex(words[position + 1], 8, number)
            position += 2
            negate = position < len(words) and words[position] == "neg"
            position += negate
            terms.append(("p2", pass_term(value, self.frame, negate)))

        if position < len(words) and words[position] == "op":
            if position + 2 != len(words) or words[position + 1] not in ("negate", "clear"):
                raise InputError("line %d: bad op" % number)
            operation = words[position + 1]
            position += 2

        if position != len(words) or (not terms and operation is None):
            raise InputError("line %d: malformed cycle" % number)

        for port, term in terms:
            text.append("%s d=%d F=%09x T=%s" % (port, term.shift, term.field, twos(term.value, 72)))
            self.overflow |= term.overflow
        if not terms:
            text.append("op")

        self.accumulator, wrapped = accumulate(self.accumulator, operation,
                                               [term.value for _, term in terms])
        self.overflow |= wrapped
        text.append("A=%s ovf=%d" % (twos(self.accumulator, 72), self.overflow))
        return " ".join(text)

    def readout(self, words, number):
        kind = words[1] if len(words) == 2 else "plain"
        if len(words) > 2 or kind not in ("plain", "line", "current", "history"):
            raise InputError("line %d: unknown readout" % number)

        keeps_residual = kind != "current"
        total = self.accumulator + (self.residual if keeps_residual else 0)
        bits, residual, saturated = read_out(total, self.frame)
        self.overflow |= saturated

        if keeps_residual:
            if abs(residual) > 1 << 45:
                raise AssertionError("line %d: residual %d above 2^45" % (number, residual))
            self.residual = residual
        if kind in ("plain", "line"):
            self.accumulator = 0

        return "readout value=%08x V=%s R=%s ovf=%d" % (
            bits, twos(total, 72), twos(self.residual, RESIDUAL_BITS), self.overflow)


def matches(expected, actual):
    """Compares one output line, with hexadecimal digits in either case."""
    return expected.lower() == actual.lower()
