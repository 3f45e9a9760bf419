#!/usr/bin/env python3
# ============================================================================
# faults.py  Planted fault table, draw and check
# ============================================================================

import argparse
import concurrent.futures
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

TABLE = Path("tests/faults/table.tsv")
OPERATOR_LIST = Path("tests/faults/operators.tsv")
COLUMNS = ("id", "file", "operator", "build", "check", "status", "anchor", "mutant")
STATUSES = ("live", "equivalent")
MINIMUM_LIVE_ROWS = 3
DELETED = ""


class FaultError(Exception):
    pass


# ============================================================================
# SystemVerilog lexer
# ============================================================================

SV_OPERATORS = sorted("""
<<<= >>>= === !== ==? !=? <<< >>> <-> |-> |=> ->> &&& <<= >>= == != <= >=
&& || << >> -> ** +: -: ++ -- += -= *= /= %= &= |= ^= ~& ~| ~^ ^~ :: '{
+ - * / % < > = ! & | ^ ~ ? : ; , . ( ) [ ] { } # @ '
""".split(), key=len, reverse=True)

SV_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//.*|/\*.*?(\*/|$))
  | (?P<string>"(\\.|[^"\\])*"?)
  | (?P<number>(\d[\d_]*\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+
              | '[01xXzZ](?![\w'])
              | \d[\d_]*(\.\d+)?([eE][+-]?\d+)?(fs|ps|ns|us|ms|s)?(?!\w))
  | (?P<directive>`\w+)
  | (?P<system>\$\w+)
  | (?P<escaped>\\\S+)
  | (?P<ident>[A-Za-z_][\w$]*)
""", re.VERBOSE)

DECLARATION_WORDS = {
    "input", "output", "inout", "logic", "wire", "reg", "bit", "byte", "int",
    "integer", "shortint", "longint", "genvar", "var", "tri", "real",
    "string", "typedef", "struct", "enum", "parameter", "localparam",
}
SKIPPED_LINE_WORDS = {"module", "endmodule", "import", "package", "interface", "function", "task"}
ASSIGNMENT_OPERATORS = {"=", "<=", "+=", "-=", "*=", "/=", "%=", "&=", "|=", "^=", "<<=", ">>="}


class Token:
    __slots__ = ("kind", "text", "start", "end", "depth", "bracket")

    def __init__(self, kind, text, start, end):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end
        self.depth = 0
        self.bracket = 0


def sv_tokens(line):
    tokens = []
    position = 0
    while position < len(line):
        match = SV_TOKEN.match(line, position)
        if match:
            kind = match.lastgroup
            text = match.group(0)
        else:
            kind = "op"
            text = next((op for op in SV_OPERATORS if line.startswith(op, position)), line[position])
        if kind != "space":
            tokens.append(Token(kind, text, position, position + len(text)))
        position += len(text)
    return tokens


def sv_code_tokens(line):
    """Code tokens of one line with paren and bracket depth, or None if unbalanced."""
    tokens = [token for token in sv_tokens(line) if token.kind not in ("comment", "string")]
    depth = 0
    bracket = 0
    for token in tokens:
        if token.text in (")", "]", "}"):
            depth -= 1
            bracket -= token.text == "]"
        token.depth = depth
        token.bracket = bracket
        if token.text in ("(", "[", "{", "'{"):
            depth += 1
            bracket += token.text == "["
        if depth < 0:
            return None
    if depth != 0:
        return None
    return tokens


def sv_line_context(tokens):
    """Split a statement line into the part before and after its assignment operator."""
    if not tokens:
        return None
    first = tokens[0]
    if first.kind == "directive" or first.text in SKIPPED_LINE_WORDS:
        return None
    declaration = first.text in DECLARATION_WORDS
    assignment = None
    for index, token in enumerate(tokens):
        if token.depth == 0 and token.text in ASSIGNMENT_OPERATORS:
            assignment = index
            break
    if declaration and assignment is None:
        return None
    return declaration, assignment


def sv_is_eligible(tokens, context, index):
    """Declarations may only change right of their '='."""
    declaration, assignment = context
    if declaration:
        return index > assignment
    return True


def sv_is_relational(tokens, context, index):
    declaration, assignment = context
    if index == assignment:
        return False
    if assignment is not None and index > assignment:
        return True
    return tokens[index].depth > 0 and not declaration


def is_operand_end(token):
    return token.kind in ("ident", "number", "escaped", "system") or token.text in (")", "]", "}")


def replace_span(line, start, end, text):
    return line[:start] + text + line[end:]


def sv_sites_token_swap(line, table, predicate):
    tokens = sv_code_tokens(line)
    context = sv_line_context(tokens) if tokens is not None else None
    if context is None:
        return []
    sites = []
    for index, token in enumerate(tokens):
        if token.text in table and sv_is_eligible(tokens, context, index) and predicate(tokens, context, index):
            sites.append(replace_span(line, token.start, token.end, table[token.text]))
    return sites


def op_rel_flip(line):
    table = {"<": ">=", "<=": ">", ">": "<=", ">=": "<"}
    return sv_sites_token_swap(line, table, sv_is_relational)


def op_eq_swap(line):
    table = {"==": "!=", "!=": "==", "===": "!==", "!==": "==="}
    return sv_sites_token_swap(line, table, lambda tokens, context, index: True)


def op_and_or(line):
    table = {"&": "|", "|": "&", "&&": "||", "||": "&&", "~&": "~|", "~|": "~&"}
    return sv_sites_token_swap(line, table, lambda tokens, context, index: True)


def op_add_sub(line):
    table = {"+": "-", "-": "+"}

    def binary(tokens, context, index):
        return index > 0 and is_operand_end(tokens[index - 1])

    return sv_sites_token_swap(line, table, binary)


SIZED_LITERAL = re.compile(r"^(\d[\d_]*)?\s*'([sS]?)([bBoOdDhH])\s*([0-9a-fA-F_]+)$")
LITERAL_BASES = {"b": 2, "o": 8, "d": 10, "h": 16}


def format_in_base(value, base, upper):
    if base == 10:
        return str(value)
    digits = {2: "b", 8: "o", 16: "x"}[base]
    text = format(value, digits)
    return text.upper() if upper else text


def shifted_literal(text, delta):
    """The integer literal text moved by delta, or None where that is not a legal same-width value."""
    if re.fullmatch(r"\d[\d_]*", text):
        value = int(text.replace("_", "")) + delta
        return str(value) if value >= 0 else None
    match = SIZED_LITERAL.match(text)
    if not match:
        return None
    width, signed, base_letter, digits = match.groups()
    base = LITERAL_BASES[base_letter.lower()]
    value = int(digits.replace("_", ""), base) + delta
    if value < 0:
        return None
    if width is not None and value >= 1 << int(width.replace("_", "")):
        return None
    upper = any(character.isupper() for character in digits)
    prefix = text[:text.index("'")].rstrip()
    return "%s'%s%s%s" % (prefix, signed, base_letter, format_in_base(value, base, upper))


def sv_constant_sites(line, delta):
    tokens = sv_code_tokens(line)
    context = sv_line_context(tokens) if tokens is not None else None
    if context is None:
        return []
    sites = []
    for index, token in enumerate(tokens):
        if token.kind != "number" or token.bracket > 0 or not sv_is_eligible(tokens, context, index):
            continue
        if index > 0 and tokens[index - 1].text == "#":
            continue
        shifted = shifted_literal(token.text, delta)
        if shifted is not None:
            sites.append(replace_span(line, token.start, token.end, shifted))
    return sites


def op_const_inc(line):
    return sv_constant_sites(line, +1)


def op_const_dec(line):
    return sv_constant_sites(line, -1)


def op_index_inc(line):
    tokens = sv_code_tokens(line)
    context = sv_line_context(tokens) if tokens is not None else None
    if context is None:
        return []
    sites = []
    for index, token in enumerate(tokens):
        if token.text != "[" or index == 0 or not sv_is_eligible(tokens, context, index):
            continue
        if not (tokens[index - 1].kind in ("ident", "escaped") or tokens[index - 1].text == "]"):
            continue
        close = next((j for j in range(index + 1, len(tokens))
                      if tokens[j].text == "]" and tokens[j].depth == token.depth), None)
        if close is None:
            continue
        inner = tokens[index + 1:close]
        texts = [item.text for item in inner]
        if len(inner) == 1 and inner[0].kind == "number" and re.fullmatch(r"\d+", texts[0]):
            sites.append(replace_span(line, inner[0].start, inner[0].end, str(int(texts[0]) + 1)))
        elif len(inner) == 1 and inner[0].kind == "ident":
            sites.append(replace_span(line, inner[0].start, inner[0].end, texts[0] + " + 1"))
        elif len(inner) == 3 and texts[1] in ("+:", "-:") and re.fullmatch(r"\d+", texts[0]):
            sites.append(replace_span(line, inner[0].start, inner[0].end, str(int(texts[0]) + 1)))
        elif (len(inner) == 3 and texts[1] == ":" and re.fullmatch(r"\d+", texts[0])
              and re.fullmatch(r"\d+", texts[2])):
            text = "%d:%d" % (int(texts[0]) + 1, int(texts[2]) + 1)
            sites.append(replace_span(line, inner[0].start, inner[2].end, text))
    return sites


def op_cond_invert(line):
    tokens = sv_code_tokens(line)
    context = sv_line_context(tokens) if tokens is not None else None
    if context is None or context[0]:
        return []
    sites = []
    for index, token in enumerate(tokens):
        if token.text not in ("if", "while") or index + 1 >= len(tokens) or tokens[index + 1].text != "(":
            continue
        opening = tokens[index + 1]
        close = next((j for j in range(index + 2, len(tokens))
                      if tokens[j].text == ")" and tokens[j].depth == opening.depth), None)
        if close is None:
            continue
        inner = line[opening.end:tokens[close].start]
        sites.append(replace_span(line, opening.start, tokens[close].end, "(!(%s))" % inner))

    # ternary select on the right-hand side
    assignment = context[1]
    if assignment is not None:
        questions = [j for j in range(assignment + 1, len(tokens))
                     if tokens[j].text == "?" and tokens[j].depth == 0]
        if len(questions) == 1 and questions[0] > assignment + 1:
            start = tokens[assignment + 1].start
            end = tokens[questions[0] - 1].end
            sites.append(replace_span(line, start, end, "!(%s)" % line[start:end]))
    return sites


def op_stuck_zero(line):
    tokens = sv_code_tokens(line)
    context = sv_line_context(tokens) if tokens is not None else None
    if context is None or context[0] or context[1] is None:
        return []
    assignment = context[1]
    end = next((j for j in range(assignment + 1, len(tokens))
                if tokens[j].text == ";" and tokens[j].depth == 0), None)
    if end is None or end == assignment + 1:
        return []
    if tokens[assignment].text not in ("=", "<="):
        return []
    right = line[tokens[assignment + 1].start:tokens[end - 1].end]
    if right.strip() in ("'0", "0", "1'b0", "'b0"):
        return []
    return [replace_span(line, tokens[assignment + 1].start, tokens[end - 1].end, "'0")]


# ============================================================================
# Constraint and flow operators
# ============================================================================

LPF_FREQUENCY = re.compile(r"^(\s*FREQUENCY\s+(?:PORT|NET)\s+\S+\s+)([0-9]*\.?[0-9]+)(\s*[KkMm]?[Hh][Zz])")
LPF_IO_TYPE = re.compile(r"IO_TYPE=(LVCMOS33|LVCMOS25)\b")
IO_TYPE_SWAP = {"LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33"}


def op_lpf_frequency_half(line):
    match = LPF_FREQUENCY.match(line)
    if not match:
        return []
    half = float(match.group(2)) / 2
    return [replace_span(line, match.start(2), match.end(2), "%g" % half)]


def op_lpf_io_type_swap(line):
    return [replace_span(line, match.start(1), match.end(1), IO_TYPE_SWAP[match.group(1)])
            for match in LPF_IO_TYPE.finditer(line)]


def op_lpf_locate_drop(line):
    if re.match(r"^\s*LOCATE\s+COMP\s", line) and line.rstrip().endswith(";") and line.count(";") == 1:
        return [DELETED]
    return []


PNR_OPTION_WORDS = ("--lpf", "--speed", "--package", "--85k", "--json", "--report", "--textcfg", "--seed")


def is_pnr_line(line):
    """A nextpnr-ecp5 command line, or a line of its options, but not another tool's --lpf."""
    code = line.split("#", 1)[0]
    if re.search(r"nextpnr-ecp5\b", code):
        return True
    words = [word for word in PNR_OPTION_WORDS if word != "--lpf"]
    return any(re.search(r"(?<!\S)" + re.escape(word) + r"\b", code) for word in words)


def flow_insert(line, option):
    """Add an option to a nextpnr-ecp5 command line, after the program name or before its first option."""
    if option in line or not is_pnr_line(line):
        return []
    code = line.split("#", 1)[0]
    match = re.search(r"nextpnr-ecp5\b", code)
    if match:
        return [line[:match.end()] + " " + option + line[match.end():]]
    for match in re.finditer(r"(?<!\S)--[a-z0-9]", code):
        if any(code.startswith(word, match.start()) for word in PNR_OPTION_WORDS):
            return [line[:match.start()] + option + " " + line[match.start():]]
    return []


def op_flow_allow_unconstrained(line):
    return flow_insert(line, "--lpf-allow-unconstrained")


def op_flow_allow_fail(line):
    return flow_insert(line, "--timing-allow-fail")


def op_flow_speed_grade(line):
    if not is_pnr_line(line):
        return []
    return [replace_span(line, match.start(1), match.end(1), "6")
            for match in re.finditer(r"--speed[= ]\s*(8)\b", line)]


def op_flow_drop_lpf(line):
    if not is_pnr_line(line):
        return []
    return [(line[:match.start()] + line[match.end():]).strip()
            for match in re.finditer(r"(?:^|\s)--lpf(?:=|\s+)\S+", line)]


OPERATORS = {
    "rel-flip": ("sv", op_rel_flip),
    "eq-swap": ("sv", op_eq_swap),
    "const-inc": ("sv", op_const_inc),
    "const-dec": ("sv", op_const_dec),
    "index-inc": ("sv", op_index_inc),
    "and-or": ("sv", op_and_or),
    "add-sub": ("sv", op_add_sub),
    "cond-invert": ("sv", op_cond_invert),
    "stuck-zero": ("sv", op_stuck_zero),
    "lpf-frequency-half": ("lpf", op_lpf_frequency_half),
    "lpf-io-type-swap": ("lpf", op_lpf_io_type_swap),
    "lpf-locate-drop": ("lpf", op_lpf_locate_drop),
    "flow-allow-unconstrained": ("flow", op_flow_allow_unconstrained),
    "flow-allow-fail": ("flow", op_flow_allow_fail),
    "flow-speed-grade": ("flow", op_flow_speed_grade),
    "flow-drop-lpf": ("flow", op_flow_drop_lpf),
}


def file_kind(path):
    suffix = Path(path).suffix.lower()
    if suffix in (".sv", ".svh", ".v", ".vh"):
        return "sv"
    if suffix == ".lpf":
        return "lpf"
    return "flow"


def load_operator_list(root):
    path = root / OPERATOR_LIST
    if not path.is_file():
        raise FaultError("operator list %s not found" % OPERATOR_LIST)
    names = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "name":
            continue
        if len(fields) < 3:
            raise FaultError("%s:%d: expected name, kind and change" % (OPERATOR_LIST, number))
        name, kind = fields[0], fields[1]
        if name not in OPERATORS:
            raise FaultError("%s:%d: operator %s is not implemented" % (OPERATOR_LIST, number, name))
        if OPERATORS[name][0] != kind:
            raise FaultError("%s:%d: operator %s is of kind %s, not %s"
                             % (OPERATOR_LIST, number, name, OPERATORS[name][0], kind))
        names[name] = kind
    return names


def mutants(operator, anchor):
    return OPERATORS[operator][1](anchor)


# ============================================================================
# Table
# ============================================================================

def table_escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def table_unescape(text):
    return re.sub(r"\\(.)", lambda match: "\t" if match.group(1) == "t" else match.group(1), text)


def read_table(root):
    path = root / TABLE
    if not path.is_file():
        raise FaultError("fault table %s not found" % TABLE)
    rows = []
    seen = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [table_unescape(field) for field in line.split("\t")]
        if fields[0] == "id":
            if tuple(fields) != COLUMNS:
                raise FaultError("%s:%d: header must be %s" % (TABLE, number, " ".join(COLUMNS)))
            continue
        if len(fields) != len(COLUMNS):
            raise FaultError("%s:%d: %d fields, expected %d" % (TABLE, number, len(fields), len(COLUMNS)))
        row = dict(zip(COLUMNS, fields))
        row["line"] = number
        if not re.fullmatch(r"F\d{3,}", row["id"]):
            raise FaultError("%s:%d: bad id %s" % (TABLE, number, row["id"]))
        if row["id"] in seen:
            raise FaultError("%s:%d: id %s used twice" % (TABLE, number, row["id"]))
        seen.add(row["id"])
        if row["status"] not in STATUSES:
            raise FaultError("%s:%d: status must be one of %s" % (TABLE, number, ", ".join(STATUSES)))
        if row["operator"] not in OPERATORS:
            raise FaultError("%s:%d: unknown operator %s" % (TABLE, number, row["operator"]))
        if file_kind(row["file"]) != OPERATORS[row["operator"]][0]:
            raise FaultError("%s:%d: operator %s does not apply to %s"
                             % (TABLE, number, row["operator"], row["file"]))
        if file_kind(row["file"]) == "sv" and row["build"] == "-":
            raise FaultError("%s:%d: an RTL fault needs a build target" % (TABLE, number))
        rows.append(row)
    return rows


def append_table(root, lines):
    path = root / TABLE
    with path.open("a") as handle:
        for line in lines:
            handle.write(line + "\n")


def rewrite_row(root, row, updates, note):
    """Change fields of one row in place and record why on a comment line below it."""
    path = root / TABLE
    lines = path.read_text().splitlines()
    fields = [table_unescape(field) for field in lines[row["line"] - 1].split("\t")]
    record = dict(zip(COLUMNS, fields))
    record.update(updates)
    lines[row["line"] - 1] = "\t".join(table_escape(record[column]) for column in COLUMNS)
    lines.insert(row["line"], "# %s %s" % (row["id"], note))
    path.write_text("\n".join(lines) + "\n")


def next_id(root, rows):
    """Ids are never reused, including those of rows that left the table."""
    numbers = [int(row["id"][1:]) for row in rows]
    numbers += [int(number) for number in re.findall(r"^# F(\d+) ", (root / TABLE).read_text(), re.M)]
    return max(numbers, default=0) + 1


# ============================================================================
# Source lines
# ============================================================================

def strip_block_comments(lines):
    """Mark lines that lie wholly inside a /* */ comment."""
    inside = False
    covered = []
    for line in lines:
        starts_inside = inside
        position = 0
        while True:
            if inside:
                close = line.find("*/", position)
                if close < 0:
                    break
                inside = False
                position = close + 2
            else:
                code = line[position:].split("//", 1)[0]
                opening = code.find("/*")
                if opening < 0:
                    break
                inside = True
                position += opening + 2
        covered.append(starts_inside and inside)
    return covered


def candidate_lines(root, relative, allowed):
    path = root / relative
    if not path.is_file():
        raise FaultError("%s not found" % relative)
    lines = path.read_text().splitlines()
    counts = {}
    for line in lines:
        counts[line.strip()] = counts.get(line.strip(), 0) + 1
    kind = file_kind(relative)
    covered = strip_block_comments(lines) if kind == "sv" else [False] * len(lines)
    candidates = []
    for number, line in enumerate(lines, 1):
        anchor = line.strip()
        if not anchor or counts[anchor] != 1 or covered[number - 1]:
            continue
        if anchor.startswith(("//", "#")):
            continue
        operators = [name for name in sorted(allowed) if OPERATORS[name][0] == kind and mutants(name, anchor)]
        if operators:
            candidates.append((relative, number, anchor, operators))
    return candidates


def find_anchor(root, row):
    path = root / row["file"]
    if not path.is_file():
        raise FaultError("%s: file %s not found" % (row["id"], row["file"]))
    lines = path.read_text().splitlines(keepends=True)
    found = [index for index, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(found) != 1:
        raise FaultError("%s: anchor found %d times in %s (it must be found exactly once): %s"
                         % (row["id"], len(found), row["file"], row["anchor"]))
    return lines, found[0]


def check_mutant(row):
    if row["mutant"] not in mutants(row["operator"], row["anchor"]):
        raise FaultError("%s: mutant is not a result of %s on its anchor" % (row["id"], row["operator"]))


def plant(root, row):
    lines, index = find_anchor(root, row)
    check_mutant(row)
    line = lines[index]
    if row["mutant"] == DELETED:
        del lines[index]
    else:
        indent = line[:len(line) - len(line.lstrip())]
        ending = line[len(line.rstrip("\r\n")):]
        lines[index] = indent + row["mutant"] + ending
    (root / row["file"]).write_text("".join(lines))
    return index + 1


# ============================================================================
# Copies and checks
# ============================================================================

def repository_root(start):
    result = subprocess.run(["git", "-C", str(start), "rev-parse", "--show-toplevel"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise FaultError("%s is not inside a git work tree" % start)
    return Path(result.stdout.strip())


def copy_tracked(root, destination):
    listing = subprocess.run(["git", "-C", str(root), "ls-files", "-z"], capture_output=True, check=True)
    if destination.exists():
        shutil.rmtree(destination)
    destination.mkdir(parents=True)
    for name in listing.stdout.decode().split("\0"):
        if not name:
            continue
        source = root / name
        target = destination / name
        if not source.exists() and not source.is_symlink():
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_symlink():
            os.symlink(os.readlink(source), target)
        elif source.is_file():
            shutil.copy2(source, target)


def copy_environment(tree):
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "BUILD", "GIT_DIR", "GIT_WORK_TREE"):
        environment.pop(name, None)

    # The copy sits inside the build folder, which is a plain folder of the
    # parent work tree in CI. Stop git there, so that a check using git sees
    # no repository instead of the unmutated parent.
    environment["GIT_CEILING_DIRECTORIES"] = str(tree.parent)
    return environment


def run_target(tree, target, log, timeout):
    if target == "-":
        return "skipped"
    command = ["make", "-C", str(tree), "--no-print-directory", "BUILD=build", target]
    with log.open("w") as handle:
        handle.write("$ %s\n" % " ".join(command))
        handle.flush()
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                   env=copy_environment(tree), start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # make leaves its simulators running when it is killed alone
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            handle.write("\ntimed out after %d s\n" % timeout)
            return "timeout"
    return "pass" if status == 0 else "fail"


def evaluate_row(root, scratch, row, timeout):
    tree = scratch / row["id"]
    started = time.time()
    try:
        copy_tracked(root, tree)
        plant(tree, row)
    except FaultError as error:
        return {"outcome": "anchor-lost", "detail": str(error), "seconds": time.time() - started}
    build = run_target(tree, row["build"], scratch / ("%s.build.log" % row["id"]), timeout)
    if build == "fail":
        outcome = "no-build"
    elif build == "timeout":
        outcome = "timeout"
    else:
        check = run_target(tree, row["check"], scratch / ("%s.check.log" % row["id"]), timeout)
        outcome = {"fail": "caught", "pass": "missed", "timeout": "timeout"}[check]
    return {"outcome": outcome, "detail": "", "seconds": time.time() - started}


def evaluate_baseline(root, scratch, name, build, check, timeout):
    tree = scratch / name
    started = time.time()
    copy_tracked(root, tree)
    result = run_target(tree, build, scratch / ("%s.build.log" % name), timeout)
    if result in ("pass", "skipped"):
        result = run_target(tree, check, scratch / ("%s.check.log" % name), timeout)
    return {"outcome": result, "seconds": time.time() - started}


# ============================================================================
# Commands
# ============================================================================

def command_draw(root, arguments):
    allowed = load_operator_list(root)
    if arguments.operators:
        requested = arguments.operators.split(",")
        unknown = [name for name in requested if name not in allowed]
        if unknown:
            raise FaultError("not in the operator list: %s" % ", ".join(unknown))
        allowed = {name: allowed[name] for name in requested}
    rows = read_table(root)
    taken = {(row["file"], row["anchor"]) for row in rows}

    candidates = []
    for relative in sorted(set(arguments.files)):
        candidates += [item for item in candidate_lines(root, relative, allowed)
                       if (item[0], item[2]) not in taken]
    kinds = {file_kind(name) for name in arguments.files}
    if "sv" in kinds and arguments.build == "-":
        raise FaultError("RTL faults need --build, the target that must still pass on the copy")
    if len(candidates) < arguments.count:
        raise FaultError("only %d candidate lines for %d faults" % (len(candidates), arguments.count))

    generator = random.Random(arguments.seed)
    chosen = generator.sample(candidates, arguments.count)
    identifier = next_id(root, rows)
    operators = sorted(name for name in allowed if OPERATORS[name][0] in kinds)
    lines = ["# draw seed=%d count=%d build=%s check=%s operators=%s files=%s"
             % (arguments.seed, arguments.count, arguments.build, arguments.check,
                ",".join(operators), " ".join(sorted(set(arguments.files))))]
    for relative, number, anchor, operators in chosen:
        operator = generator.choice(operators)
        mutant = generator.choice(mutants(operator, anchor))
        row = {"id": "F%03d" % identifier, "file": relative, "operator": operator, "build": arguments.build,
               "check": arguments.check, "status": "live", "anchor": anchor, "mutant": mutant}
        lines.append("\t".join(table_escape(row[column]) for column in COLUMNS))
        print("%s  %s:%d  %s\n      - %s\n      + %s" % (row["id"], relative, number, operator, anchor,
                                                    mutant if mutant != DELETED else "(line deleted)"))
        identifier += 1
    append_table(root, lines)
    return 0


def select_row(rows, identifier):
    for row in rows:
        if row["id"] == identifier:
            return row
    raise FaultError("no row %s in %s" % (identifier, TABLE))


def command_apply(root, arguments):
    rows = read_table(root)
    row = select_row(rows, arguments.id)
    scratch = root / arguments.build_dir / "faults"
    result = evaluate_row(root, scratch, row, arguments.timeout)
    print("%s  %s  %s  %s  (%s, logs in %s)" % (row["id"], row["file"], row["operator"], result["outcome"],
                                                 result["detail"] or "tree in %s" % (scratch / row["id"]),
                                                 scratch))
    return 0 if result["outcome"] == "caught" else 1


def command_lint(root, arguments):
    load_operator_list(root)
    rows = read_table(root)
    errors = 0
    for row in rows:
        try:
            find_anchor(root, row)
            check_mutant(row)
        except FaultError as error:
            print(error)
            errors += 1
    print("%d rows, %d errors" % (len(rows), errors))
    return 1 if errors else 0


def command_run(root, arguments):
    load_operator_list(root)
    rows = read_table(root)
    live = [row for row in rows if row["status"] == "live"]
    scratch = root / arguments.build_dir / "faults"
    scratch.mkdir(parents=True, exist_ok=True)

    problems = []
    if len(live) < MINIMUM_LIVE_ROWS:
        problems.append("%d live rows, at least %d are required" % (len(live), MINIMUM_LIVE_ROWS))
    if not any(file_kind(row["file"]) in ("lpf", "flow") for row in live):
        problems.append("no live row plants a fault in constraints or flow settings")

    baselines = sorted({(row["build"], row["check"]) for row in live})
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        pending = {}
        for number, (build, check) in enumerate(baselines, 1):
            name = "base%d" % number
            future = pool.submit(evaluate_baseline, root, scratch, name, build, check, arguments.timeout)
            pending[future] = ("baseline", name, build, check)
        for row in live:
            pending[pool.submit(evaluate_row, root, scratch, row, arguments.timeout)] = ("row", row["id"])
        for future in concurrent.futures.as_completed(pending):
            results[pending[future]] = future.result()

    print("%-6s %-12s %-32s %-26s %-20s %-12s %6s" % ("id", "status", "file", "operator", "check", "outcome", "s"))
    for row in rows:
        if row["status"] == "live":
            result = results[("row", row["id"])]
            outcome, seconds = result["outcome"], "%6.0f" % result["seconds"]
            if result["detail"]:
                problems.append(result["detail"])
        else:
            outcome, seconds = "not run", "     -"
        print("%-6s %-12s %-32s %-26s %-20s %-12s %s" % (row["id"], row["status"], row["file"], row["operator"],
                                                        row["check"], outcome, seconds))
    for number, (build, check) in enumerate(baselines, 1):
        result = results[("baseline", "base%d" % number, build, check)]
        print("baseline %-20s %-20s %-12s %6.0f" % (build, check, result["outcome"], result["seconds"]))
        if result["outcome"] != "pass":
            problems.append("unmutated copy does not pass %s then %s, so its catches prove nothing"
                            % (build, check))

    outcomes = [results[("row", row["id"])]["outcome"] for row in live]
    for outcome in ("missed", "no-build", "timeout", "anchor-lost"):
        count = outcomes.count(outcome)
        if count:
            problems.append("%d rows %s" % (count, outcome))
    for problem in problems:
        print("FAIL: %s" % problem)
    print("faults: %d caught of %d live rows, logs in %s" % (outcomes.count("caught"), len(live), scratch))
    return 1 if problems else 0


def command_retarget(root, arguments):
    rows = read_table(root)
    row = select_row(rows, arguments.id)
    relative = arguments.file or row["file"]
    anchor = arguments.anchor.strip()
    try:
        find_anchor(root, row)
    except FaultError:
        pass
    else:
        raise FaultError("%s: its line is still in %s unchanged, so the fault stays there" % (row["id"], row["file"]))
    moved = dict(row, file=relative, anchor=anchor)
    find_anchor(root, moved)
    if file_kind(relative) != OPERATORS[row["operator"]][0]:
        raise FaultError("operator %s does not apply to %s" % (row["operator"], relative))
    choices = mutants(row["operator"], anchor)
    if arguments.mutant is not None:
        mutant = arguments.mutant.strip()
        if mutant not in choices:
            raise FaultError("%s on the new anchor gives none of that: %s" % (row["operator"], choices))
    elif len(choices) == 1:
        mutant = choices[0]
    else:
        raise FaultError("%s has %d sites on the new anchor, name one with --mutant: %s"
                         % (row["operator"], len(choices), choices))
    rewrite_row(root, row, {"file": relative, "anchor": anchor, "mutant": mutant},
                "followed its line from %s: %s" % (row["file"], row["anchor"]))
    print("%s now %s: %s" % (row["id"], relative, anchor))
    return 0


def command_equivalent(root, arguments):
    rows = read_table(root)
    row = select_row(rows, arguments.id)
    rewrite_row(root, row, {"status": "equivalent"}, "equivalent: %s" % arguments.reason)
    print("%s marked equivalent, draw one more row to replace it" % row["id"])
    return 0


def command_remove(root, arguments):
    rows = read_table(root)
    row = select_row(rows, arguments.id)
    if arguments.reason == "no-build":
        scratch = root / arguments.build_dir / "faults"
        tree = scratch / row["id"]
        copy_tracked(root, tree)
        plant(tree, row)
        result = run_target(tree, row["build"], scratch / ("%s.build.log" % row["id"]), arguments.timeout)
        if result != "fail":
            raise FaultError("%s builds (%s gave %s), so it stays" % (row["id"], row["build"], result))
    else:
        try:
            find_anchor(root, row)
        except FaultError:
            pass
        else:
            raise FaultError("%s: its line is still in %s, so it stays (retarget it if it moved)"
                             % (row["id"], row["file"]))
    path = root / TABLE
    lines = path.read_text().splitlines()
    lines[row["line"] - 1] = "# %s removed (%s): %s %s %s" % (row["id"], arguments.reason, row["file"],
                                                             row["operator"], row["anchor"])
    path.write_text("\n".join(lines) + "\n")
    print("%s removed" % row["id"])
    return 0


def main():
    parser = argparse.ArgumentParser(description="Planted fault table, draw and check.")
    parser.add_argument("--root", type=Path, default=None, help="work tree (default: the enclosing git tree)")
    parser.add_argument("--build-dir", default=os.environ.get("BUILD", "build"),
                        help="build folder, relative to the root")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for one make target")
    commands = parser.add_subparsers(dest="command", required=True)

    draw = commands.add_parser("draw", help="append new rows")
    draw.add_argument("--seed", type=int, required=True)
    draw.add_argument("--count", type=int, required=True)
    draw.add_argument("--check", required=True, help="make target that must fail on the mutant")
    draw.add_argument("--build", default="-", help="make target that must still pass on the mutant")
    draw.add_argument("--operators", default="", help="comma-separated subset of the operator list")
    draw.add_argument("files", nargs="+")

    apply = commands.add_parser("apply", help="plant one row in a copy and run its check")
    apply.add_argument("id")

    run = commands.add_parser("run", help="plant every live row and require each to be caught")
    run.add_argument("--jobs", type=int, default=4)

    commands.add_parser("lint", help="check the table against the tree without running anything")

    retarget = commands.add_parser("retarget", help="make a row follow its rewritten or moved line")
    retarget.add_argument("id")
    retarget.add_argument("--anchor", required=True)
    retarget.add_argument("--file")
    retarget.add_argument("--mutant")

    equivalent = commands.add_parser("equivalent", help="mark a row shown to be equivalent")
    equivalent.add_argument("id")
    equivalent.add_argument("--reason", required=True)

    remove = commands.add_parser("remove", help="take out a row that does not build or whose line is gone")
    remove.add_argument("id")
    remove.add_argument("--reason", required=True, choices=("no-build", "deleted"))

    arguments = parser.parse_args()
    try:
        root = (arguments.root or repository_root(Path.cwd())).resolve()
        handler = {"draw": command_draw, "apply": command_apply, "run": command_run, "lint": command_lint,
                   "retarget": command_retarget, "equivalent": command_equivalent,
                   "remove": command_remove}[arguments.command]
        return handler(root, arguments)
    except FaultError as error:
        print("faults.py: %s" % error, file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
