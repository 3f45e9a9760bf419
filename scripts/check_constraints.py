#!/usr/bin/env python3
# ============================================================================
# check_constraints.py  Pin, I/O standard and clock constraint check
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

TRELLIS_DATABASE = "/usr/local/share/trellis/database"
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

# Used only while the clock and reset plan has no clock table yet.
FALLBACK_CLOCKS = [
    ("clk_osc", 25.0),
    ("rgmii_rxc", 125.0),
    ("clk_solver", 90.0),
    ("clk_gate", 150.0),
    ("clk_dac", 50.0),
    ("clk_host", 125.0),
    ("clk_sdram", 100.0),
]

CLOCK_PIN_FUNCTION = re.compile(r"^(PCLKT\d_\d|[A-Z]{3}_GPLL\dT_IN)$")


class CheckError(Exception):
    pass


# ============================================================================
# Top-level port list
# ============================================================================

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def preprocess(text, defines):
    """Keep the lines that the conditional directives select, as synthesis sees them."""
    defines = set(defines)
    kept = []
    stack = []
    for line in text.splitlines():
        words = line.split()
        directive = words[0] if words and words[0].startswith("`") else ""
        active = all(state for state, _ in stack)
        if directive in ("`ifdef", "`ifndef"):
            taken = (words[1] in defines) == (directive == "`ifdef")
            stack.append((taken, taken))
        elif directive == "`elsif":
            _, done = stack.pop()
            taken = not done and words[1] in defines
            stack.append((taken, done or taken))
        elif directive == "`else":
            _, done = stack.pop()
            stack.append((not done, True))
        elif directive == "`endif":
            stack.pop()
        elif directive == "`define" and active:
            defines.add(words[1])
        elif directive in ("`timescale", "`default_nettype", "`include", "`undef", "`resetall"):
            pass
        elif active:
            kept.append(line)
            continue
        kept.append("")
    if stack:
        raise CheckError("unbalanced `ifdef")
    return "\n".join(kept)


def balanced_group(text, start):
    """Text inside the parentheses that open at text[start], and the index after them."""
    if text[start] != "(":
        raise CheckError("expected '(' at offset %d" % start)
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    raise CheckError("unbalanced parentheses in the module header")


def split_top_level(text):
    items, depth, current = [], 0, []
    for character in text:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            items.append("".join(current))
            current = []
        else:
            current.append(character)
    items.append("".join(current))
    return [item.strip() for item in items if item.strip()]


def evaluate_bound(text, parameters):
    expression = text.strip()
    for name, value in parameters.items():
        expression = re.sub(r"\b%s\b" % re.escape(name), str(value), expression)
    if not re.fullmatch(r"[\d\s+\-*/()]+", expression):
        raise CheckError("cannot evaluate range bound '%s'" % text.strip())
    return int(eval(expression, {"__builtins__": {}}))


PORT_ITEM = re.compile(r"""^
    (?:(?P<direction>input|output|inout)\s+)?
    (?:(?P<kind>wire|logic|reg|tri|var|bit)\s+)?
    (?:(?:signed|unsigned)\s+)?
    (?P<ranges>(?:\[[^\]]+\]\s*)*)
    (?P<name>[A-Za-z_]\w*)
    \s*(?P<unpacked>\[.*\])?$""", re.X)


def top_ports(path, module, defines=()):
    """Every bit of the ANSI port list of a module, as the LPF names it, with its direction."""
    text = preprocess(strip_comments(Path(path).read_text()), defines)
    match = re.search(r"\bmodule\s+%s\b" % re.escape(module), text)
    if not match:
        raise CheckError("%s: module %s not found" % (path, module))
    position = match.end()
    while text[position].isspace():
        position += 1

    parameters = {}
    if text[position] == "#":
        position += 1
        while text[position].isspace():
            position += 1
        header, position = balanced_group(text, position)
        for item in split_top_level(header):
            found = re.search(r"(\w+)\s*=\s*(\d+)\s*$", item)
            if found:
                parameters[found.group(1)] = int(found.group(2))
        while text[position].isspace():
            position += 1

    body, _ = balanced_group(text, position)
    ports = {}
    direction = None
    for item in split_top_level(body):
        found = PORT_ITEM.match(" ".join(item.split()))
        if not found:
            raise CheckError("%s: cannot read port declaration '%s'" % (path, item))
        if found.group("unpacked"):
            raise CheckError("%s: unpacked array port %s is not supported" % (path, found.group("name")))
        direction = found.group("direction") or direction
        if direction is None:
            raise CheckError("%s: non-ANSI port list is not supported" % path)
        ranges = re.findall(r"\[([^\]]+)\]", found.group("ranges"))
        if len(ranges) > 1:
            raise CheckError("%s: port %s has more than one packed dimension" % (path, found.group("name")))
        name = found.group("name")
        if name in {key.split("[")[0] for key in ports}:
            raise CheckError("%s: port %s declared twice" % (path, name))
        if ranges:
            left, right = ranges[0].split(":")
            left, right = evaluate_bound(left, parameters), evaluate_bound(right, parameters)
            for bit in range(min(left, right), max(left, right) + 1):
                ports["%s[%d]" % (name, bit)] = direction
        else:
            ports[name] = direction
    if not ports:
        raise CheckError("%s: module %s has no ports" % (path, module))
    return ports


# ============================================================================
# LPF
# ============================================================================

def lpf_statements(path):
    """Statements of an LPF file as (line, words), read as nextpnr reads them."""
    statements = []
    buffer, first_line = "", None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].split("//", 1)[0]
        if not line.strip():
            continue
        if not buffer.strip():
            first_line = number
        buffer += " " + line
        while ";" in buffer:
            command, buffer = buffer.split(";", 1)
            words = command.split()
            if words:
                statements.append((first_line, words))
            first_line = number
    if buffer.strip():
        raise CheckError("%s: statement without ';' at the end of the file" % path)
    return statements


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == word[-1] == '"' else word


FREQUENCY_UNITS = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}


# ============================================================================
# Clock table
# ============================================================================

def rst_tables(text):
    """Rows of every simple or grid table of an RST file, as lists of cell texts."""
    lines = text.splitlines()
    tables = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.fullmatch(r"=+( +=+)+ *", line):
            columns = [(m.start(), m.end()) for m in re.finditer(r"=+", line)]
            rows, index = [], index + 1
            borders = 1
            while index < len(lines) and borders < 3:
                current = lines[index]
                if re.fullmatch(r"=+( +=+)+ *", current):
                    borders += 1
                elif current.strip():
                    cells = []
                    for number, (start, end) in enumerate(columns):
                        stop = columns[number + 1][0] if number + 1 < len(columns) else len(current)
                        cells.append(current[start:stop].strip())
                    if rows and not cells[0] and borders == 2:
                        rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
                    else:
                        rows.append(cells)
                index += 1
            tables.append(rows)
        elif re.fullmatch(r"\+(-+\+)+ *", line):
            columns = [m.start() for m in re.finditer(r"\+", line)]
            rows, cells = [], None
            index += 1
            while index < len(lines) and lines[index][:1] in ("|", "+"):
                current = lines[index]
                if current.startswith("+"):
                    if cells is not None:
                        rows.append([" ".join(cell.split()) for cell in cells])
                    cells = None
                else:
                    parts = [current[columns[k] + 1:columns[k + 1]].strip() for k in range(len(columns) - 1)]
                    cells = parts if cells is None else [old + " " + new for old, new in zip(cells, parts)]
                index += 1
            tables.append(rows)
        else:
            index += 1
    return tables


def clock_table(path, port_names):
    """Clocks of the clock table as (name, MHz, minimum only, aliases)."""
    for rows in rst_tables(Path(path).read_text()):
        if len(rows) < 2 or rows[0][0].lower() != "clock":
            continue
        header = [cell.lower() for cell in rows[0]]
        if "frequency" not in header:
            continue
        column = header.index("frequency")
        clocks = []
        for cells in rows[1:]:
            name = cells[0].strip("`")
            figure = re.search(r"([\d.]+)\s*MHz", cells[column])
            if not figure:
                raise CheckError("%s: clock %s has no figure in MHz: '%s'" % (path, name, cells[column]))
            approximate = cells[column].lower().startswith("about")
            aliases = {word for cell in cells for word in re.findall(r"\w+", cell) if word in port_names}
            clocks.append((name, float(figure.group(1)), approximate, aliases))
        return clocks
    raise CheckError("%s: no table with the columns Clock and Frequency" % path)


# ============================================================================
# Checks
# ============================================================================

def package_banks(database, package):
    iodb = json.loads((Path(database) / "ECP5" / DEVICE / "iodb.json").read_text())
    metadata = {(item["col"], item["row"], item["pio"]): item for item in iodb["pio_metadata"]}
    pins = {}
    for pin, location in iodb["packages"][package].items():
        item = metadata[(location["col"], location["row"], location["pio"])]
        pins[pin] = (item["bank"], item.get("function", ""))
    return pins


def short_name(name):
    return re.split(r"[./]", name)[-1]


def check(arguments):
    errors = []
    ports = top_ports(arguments.top, arguments.module, arguments.define)
    port_names = {name.split("[")[0] for name in ports}
    pins = package_banks(arguments.database, arguments.package)

    locates, io_types, frequencies = {}, {}, []
    for line, words in lpf_statements(arguments.lpf):
        where = "%s:%d" % (arguments.lpf, line)
        verb = words[0]
        if verb == "LOCATE":
            if len(words) != 5 or words[1] != "COMP" or words[3] != "SITE":
                errors.append("%s: expected LOCATE COMP <port> SITE <pin>" % where)
                continue
            port, pin = unquote(words[2]), unquote(words[4])
            if port in locates:
                errors.append("%s: %s is located twice" % (where, port))
            locates[port] = (pin, where)
        elif verb == "IOBUF":
            if len(words) < 3 or words[1] != "PORT":
                errors.append("%s: expected IOBUF PORT <port> <attribute>=<value> ..." % where)
                continue
            port = unquote(words[2])
            attributes = {}
            for word in words[3:]:
                if "=" not in word:
                    errors.append("%s: attribute '%s' has no '='" % (where, word))
                    continue
                key, value = word.split("=", 1)
                attributes[key] = value
            if port in io_types:
                errors.append("%s: %s has a second IOBUF" % (where, port))
            io_types[port] = (attributes.get("IO_TYPE"), where)
        elif verb == "FREQUENCY":
            if len(words) != 5 or words[1] not in ("PORT", "NET") or words[4].upper() not in FREQUENCY_UNITS:
                errors.append("%s: expected FREQUENCY PORT|NET <name> <figure> MHZ" % where)
                continue
            try:
                figure = float(words[3]) * FREQUENCY_UNITS[words[4].upper()]
            except ValueError:
                errors.append("%s: figure '%s' is not a number" % (where, words[3]))
                continue
            frequencies.append((words[1], unquote(words[2]), figure, where))
        elif verb in ("SYSCONFIG", "BLOCK"):
            pass
        else:
            errors.append("%s: nextpnr ignores the statement %s" % (where, verb))

    # pins and banks
    used = {}
    bank_counts = {}
    for port in sorted(ports):
        if port not in locates:
            errors.append("%s: no LOCATE" % port)
            continue
        pin, where = locates[port]
        if pin not in pins:
            errors.append("%s: %s is not a user I/O pin of %s" % (where, pin, arguments.package))
            continue
        if pin in used:
            errors.append("%s: pin %s is used by %s and %s" % (where, pin, used[pin], port))
        used[pin] = port
        bank = pins[pin][0]
        bank_counts[bank] = bank_counts.get(bank, 0) + 1
        expected = "LVCMOS25" if bank in arguments.banks_25 else "LVCMOS33"
        io_type, io_where = io_types.get(port, (None, None))
        if io_type is None:
            errors.append("%s: no IOBUF IO_TYPE" % port)
        elif io_type != expected:
            errors.append("%s: %s is %s, bank %d needs %s" % (io_where, port, io_type, bank, expected))
    for port, (pin, where) in sorted(locates.items()):
        if port not in ports:
            errors.append("%s: %s is not a port of %s" % (where, port, arguments.module))
    for port, (io_type, where) in sorted(io_types.items()):
        if port not in ports:
            errors.append("%s: %s is not a port of %s" % (where, port, arguments.module))
    if arguments.expect_ports is not None and len(ports) != arguments.expect_ports:
        errors.append("%s has %d port bits, expected %d" % (arguments.module, len(ports), arguments.expect_ports))

    # clocks
    if Path(arguments.clocks).is_file():
        clocks = clock_table(arguments.clocks, port_names)
        source = arguments.clocks
    else:
        clocks = [(name, figure, False, {name} & port_names) for name, figure in FALLBACK_CLOCKS]
        source = "the fallback list (%s not found)" % arguments.clocks
    # A clock is found by its own name first, and by a port named in its row
    # only where no constraint carries its name, because a row can name the
    # oscillator port as the source of a PLL clock.
    clock_names = {name for name, _, _, _ in clocks}
    matched = set()
    for name, figure, approximate, aliases in clocks:
        found = [item for item in frequencies if short_name(item[1]) == name]
        if not found:
            found = [item for item in frequencies
                     if short_name(item[1]) in aliases and short_name(item[1]) not in clock_names]
        if not found:
            errors.append("clock %s: no FREQUENCY constraint" % name)
            continue
        if len(found) > 1:
            errors.append("clock %s: %d FREQUENCY constraints (%s)" % (name, len(found),
                                                                      ", ".join(item[3] for item in found)))
        for kind, target, value, where in found:
            matched.add(where)
            if approximate and value < figure:
                errors.append("%s: %s at %g MHz is below the table's %g MHz" % (where, target, value, figure))
            elif not approximate and abs(value - figure) > 1e-9:
                errors.append("%s: %s at %g MHz, the clock table gives %g MHz" % (where, target, value, figure))
            if kind == "PORT":
                if target not in ports:
                    errors.append("%s: %s is not a port" % (where, target))
                elif target in locates and locates[target][0] in pins:
                    function = pins[locates[target][0]][1]
                    if not CLOCK_PIN_FUNCTION.match(function):
                        errors.append("%s: clock %s is on %s (%s), not a dedicated clock input"
                                      % (locates[target][1], target, locates[target][0], function or "general"))
    for kind, target, value, where in frequencies:
        if where not in matched:
            errors.append("%s: FREQUENCY on %s matches no clock of the clock table" % (where, target))

    print("%-28s %s" % ("design", "%s in %s" % (arguments.module, arguments.top)))
    print("%-28s %d" % ("port bits", len(ports)))
    print("%-28s %s" % ("bank use", "  ".join("%d:%d" % item for item in sorted(bank_counts.items()))))
    print("%-28s %d from %s" % ("clocks", len(clocks), source))
    print("%-28s %d" % ("FREQUENCY constraints", len(frequencies)))
    return errors


def main():
    parser = argparse.ArgumentParser(description="Check the LPF against the top-level ports and the clock table.")
    parser.add_argument("--top", required=True, help="SystemVerilog file of the top level")
    parser.add_argument("--module", default="qemt_top")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--clocks", required=True, help="RST file holding the clock table")
    parser.add_argument("--database", default=TRELLIS_DATABASE, help="Project Trellis database")
    parser.add_argument("--package", default=PACKAGE)
    parser.add_argument("--banks-25", type=lambda text: {int(bank) for bank in text.split(",")}, default={0},
                        help="banks at 2.5 V (default 0)")
    parser.add_argument("--expect-ports", type=int, default=None, help="number of port bits")
    parser.add_argument("--define", action="append", default=[], help="macro defined for the port list")
    arguments = parser.parse_args()

    try:
        errors = check(arguments)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print("check_constraints: cannot check: %s" % error)
        return 1
    for error in errors:
        print("ERROR %s" % error)
    print("check_constraints: %s" % ("%d errors" % len(errors) if errors else "pass"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
