#!/usr/bin/env python3
# ============================================================================
# check_flow.py  Status and options of the place-and-route recipes
# ============================================================================

import argparse
import os
import re
import shlex
import sys
from pathlib import Path

from check_pnr_report import FORBIDDEN_OPTIONS, option_values

VARIABLE_LINE = re.compile(r"^(?P<name>[^\s#:=]+) *(?P<operator>:::=|::=|:=|\+=|\?=|!=|=) ?(?P<value>.*)$")
TARGET_VARIABLE_LINE = re.compile(r"^(?P<target>[^#\t][^:]*?) ?: (?P<name>[^\s:=]+) *(?P<operator>:::=|::=|:=|\+=|\?=|=) ?"
                                  r"(?P<value>.*)$")
PATTERN_VARIABLE_LINE = re.compile(r"^# (?P<name>[^\s:=]+) *(?P<operator>:::=|::=|:=|\+=|\?=|=) ?(?P<value>.*)$")
RULE_LINE = re.compile(r"^(?P<target>[^#\t].*?)(?P<colons>::?)(?: (?P<prerequisites>.*))?$")
SEPARATORS = (";", "&&", "||", "|", "&")
STATUS_SWALLOWED = {"true", ":"}


class ExpansionError(Exception):
    pass


# ============================================================================
# Database
# ============================================================================

def read_database(text):
    """Variables, target and pattern variables, rules and the .IGNORE list of make -p output."""
    lines = text.splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("# Make data base")), None)
    if start is None:
        raise ValueError("no make database in the file (make -p output expected)")

    variables, target_variables, rules, ignored = {}, {}, {}, None
    section = None
    index = start
    while index < len(lines):
        line = lines[index]
        if re.fullmatch(r"# (Variables|Pattern-specific Variable Values|Directories|Implicit Rules|Files|"
                        r"VPATH Search Paths|finished .*)", line):
            section = line[2:]
            index += 1
            continue

        if section == "Variables" and line.startswith("define "):
            name = line.split()[1]
            body = []
            index += 1
            while index < len(lines) and lines[index] != "endef":
                body.append(lines[index])
                index += 1
            variables[name] = ("=", "\n".join(body))
        elif section == "Variables" and not line.startswith("#"):
            match = VARIABLE_LINE.match(line)
            if match:
                variables[match.group("name")] = (match.group("operator"), match.group("value"))
        elif section == "Pattern-specific Variable Values" and line.endswith(" :") and not line.startswith("#"):
            pattern = line[:-2]
            index += 1
            while index < len(lines) and lines[index].startswith("#"):
                match = PATTERN_VARIABLE_LINE.match(lines[index])
                if match:
                    target_variables.setdefault(pattern, []).append(
                        (match.group("name"), match.group("operator"), match.group("value")))
                index += 1
            continue
        elif section in ("Implicit Rules", "Files") and line and not line.startswith(("#", "\t")):
            match = TARGET_VARIABLE_LINE.match(line)
            if match:
                target_variables.setdefault(match.group("target"), []).append(
                    (match.group("name"), match.group("operator"), match.group("value")))
                index += 1
                continue
            match = RULE_LINE.match(line)
            if match:
                targets = match.group("target").split()
                prerequisites = (match.group("prerequisites") or "").split("|")[0].split()
                recipe = []
                index += 1
                while index < len(lines) and lines[index] != "":
                    if lines[index].startswith("\t"):
                        recipe.append(lines[index][1:])
                    index += 1
                for target in targets:
                    if target == ".IGNORE":
                        ignored = prerequisites
                    else:
                        rules.setdefault(target, []).append((prerequisites, recipe))
                continue
        index += 1
    return variables, target_variables, rules, ignored


def logical_lines(recipe):
    """Recipe lines with their backslash continuations joined."""
    joined, current = [], None
    for line in recipe:
        if current is None:
            current = line
        else:
            current = current[:-1] + " " + line.lstrip("\t")
        if not current.endswith("\\"):
            joined.append(current)
            current = None
    if current is not None:
        joined.append(current[:-1])
    return joined


# ============================================================================
# Expansion
# ============================================================================

class Expander:
    def __init__(self, variables, automatic):
        self.variables = variables
        self.automatic = automatic
        self.depth = 0

    def value(self, name):
        if name in self.automatic:
            return self.automatic[name]
        if len(name) == 2 and name[0] in self.automatic and name[1] in "DF":
            value = self.automatic[name[0]]
            parts = value.split()
            if name[1] == "D":
                return " ".join(os.path.dirname(part) or "." for part in parts)
            return " ".join(os.path.basename(part) for part in parts)
        if name not in self.variables:
            return ""
        operator, text = self.variables[name]
        if operator in (":=", "::=", ":::="):
            return text
        self.depth += 1
        if self.depth > 50:
            raise ExpansionError("variable %s refers to itself" % name)
        try:
            return self.expand(text)
        finally:
            self.depth -= 1

    def expand(self, text):
        out = []
        index = 0
        while index < len(text):
            char = text[index]
            if char != "$":
                out.append(char)
                index += 1
                continue
            if index + 1 >= len(text):
                out.append("$")
                break
            following = text[index + 1]
            if following == "$":
                out.append("$")
                index += 2
            elif following in "({":
                closing = ")" if following == "(" else "}"
                end, level = index + 2, 1
                while end < len(text) and level:
                    if text[end] == following:
                        level += 1
                    elif text[end] == closing:
                        level -= 1
                    end += 1
                if level:
                    raise ExpansionError("unclosed reference in %s" % text)
                out.append(self.reference(text[index + 2:end - 1]))
                index = end
            else:
                out.append(self.value(following))
                index += 2
        return "".join(out)

    def reference(self, body):
        name = self.expand(body)
        if re.search(r"[\s,]", name):
            raise ExpansionError("make function $(%s) is not expanded by this check" % body)
        match = re.fullmatch(r"([^:]+):([^=]*)=(.*)", name)
        if match:
            words = self.value(match.group(1)).split()
            source, replacement = match.group(2), match.group(3)
            if "%" not in source:
                source, replacement = "%" + source, "%" + replacement
            return " ".join(substitute(word, source, replacement) for word in words)
        return self.value(name)


def substitute(word, pattern, replacement):
    head, _, tail = pattern.partition("%")
    if word.startswith(head) and word.endswith(tail) and len(word) >= len(head) + len(tail):
        return replacement.replace("%", word[len(head):len(word) - len(tail)], 1)
    return word


def scoped_variables(variables, target_variables, target):
    """Global variables with those set for the target or for a pattern that matches it."""
    scoped = dict(variables)
    for scope, assignments in target_variables.items():
        if scope != target and not ("%" in scope and substitute(target, scope, "") != target):
            continue
        for name, operator, value in assignments:
            if operator == "+=" and name in scoped:
                previous_operator, previous = scoped[name]
                scoped[name] = (previous_operator, previous + " " + value)
            elif operator != "?=" or name not in scoped:
                scoped[name] = (operator, value)
    return scoped


# ============================================================================
# Shell lines
# ============================================================================

def commands(line):
    """Simple commands of a shell line, each with the separator that follows it."""
    lexer = shlex.shlex(line, posix=True, punctuation_chars=";&|")
    lexer.whitespace_split = True
    lexer.commenters = ""
    tokens = []
    for token in lexer:
        # The lexer splits a redirection such as 2>&1 at its ampersand
        if tokens and tokens[-1].endswith((">", "<")) and token == "&":
            tokens[-1] += token
        elif tokens and tokens[-1].endswith((">&", "<&")):
            tokens[-1] += token
        else:
            tokens.append(token)

    result, words = [], []
    for token in tokens:
        if token in SEPARATORS or set(token) <= set(";&|"):
            result.append((words, token))
            words = []
        else:
            words.append(token)
    result.append((words, None))
    return [(words, separator) for words, separator in result if words]


def program(words):
    """Index of the program word of a simple command."""
    index = 0
    while index < len(words) and (re.fullmatch(r"[A-Za-z_]\w*=.*", words[index])
                                  or words[index] in ("time", "exec", "nice", "env", "command")):
        index += 1
    return index


def records_status(words):
    """True for a command that writes $? to a file, such as echo $? > FILE."""
    if not words or words[0] not in ("echo", "printf"):
        return False
    if "$?" not in words:
        return False
    for index, word in enumerate(words):
        if word in (">", ">>") and index + 1 < len(words):
            return words[index + 1] != "/dev/null"
        if re.fullmatch(r">>?[^>].*", word):
            return word.lstrip(">") != "/dev/null"
    return False


def check_line(prefix, line):
    """Reasons why one expanded recipe line that runs nextpnr-ecp5 may pass a failed run."""
    reasons = []
    try:
        parsed = commands(line)
    except ValueError as error:
        return ["cannot parse the shell line (%s): %s" % (error, line)], False
    runs = False
    for position, (words, separator) in enumerate(parsed):
        start = program(words)
        if start >= len(words) or Path(words[start]).name != "nextpnr-ecp5":
            continue
        runs = True
        if "-" in prefix:
            reasons.append("nextpnr-ecp5 runs on a line prefixed with '-', so make ignores its status")
        values = option_values(words[start + 1:])
        for option, why in FORBIDDEN_OPTIONS.items():
            if option in values:
                reasons.append("nextpnr-ecp5 is given %s, which %s" % (option, why))
        following = parsed[position + 1][0] if position + 1 < len(parsed) else None
        if separator in (None, "&&"):
            continue
        if separator == ";" and records_status(following):
            continue
        if separator in ("||", ";") and following and following[0] in STATUS_SWALLOWED:
            reasons.append("nextpnr-ecp5 is followed by '%s %s', which discards its status"
                           % (separator, " ".join(following)))
        elif separator == "|":
            reasons.append("nextpnr-ecp5 feeds a pipe, whose status is that of the last command")
        elif separator == "&":
            reasons.append("nextpnr-ecp5 runs in the background, so its status is not waited for")
        else:
            reasons.append("nextpnr-ecp5 is followed by '%s %s', which replaces its status"
                           % (separator, " ".join(following or [])))
    return reasons, runs


def check_target(database, target):
    variables, _, rules, ignored = database
    if target not in rules:
        return ["not found in the make database"]
    errors = []
    flags = variables.get("MAKEFLAGS", ("=", ""))[1].split()
    if flags and not flags[0].startswith("-") and "i" in flags[0]:
        errors.append("MAKEFLAGS holds -i, so make ignores the status of every recipe")
    if ignored is not None and (not ignored or target in ignored):
        errors.append(".IGNORE makes make ignore the status of its recipe")
    runs = False
    for prerequisites, recipe in rules[target]:
        rule_errors, rule_runs = check_recipe(database, target, prerequisites, recipe)
        errors += rule_errors
        runs = runs or rule_runs
    if not runs and not errors:
        errors.append("no recipe line runs nextpnr-ecp5")
    return errors


def check_recipe(database, target, prerequisites, recipe):
    variables, target_variables = database[:2]
    automatic = {
        "@": target.replace("%", "STEM"),
        "*": "STEM" if "%" in target else "",
        "<": prerequisites[0] if prerequisites else "",
        "^": " ".join(prerequisites),
        "+": " ".join(prerequisites),
        "?": " ".join(prerequisites),
        "|": "",
        "%": "",
    }
    expander = Expander(scoped_variables(variables, target_variables, target), automatic)

    errors, runs = [], False
    for raw in logical_lines(recipe):
        prefix = re.match(r"[-@+\s]*", raw).group(0)
        try:
            line = expander.expand(raw[len(prefix):])
        except ExpansionError as error:
            errors.append("cannot expand the recipe line '%s': %s" % (raw.strip(), error))
            continue
        prefix = prefix + re.match(r"[-@+\s]*", line).group(0)
        line_errors, line_runs = check_line(prefix, line[len(re.match(r"[-@+\s]*", line).group(0)):])
        errors += line_errors
        runs = runs or line_runs
    return errors, runs


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check that the place-and-route recipes keep nextpnr's status.")
    parser.add_argument("--database", required=True, help="output of make -pn")
    parser.add_argument("--target", required=True, action="append",
                        help="target or pattern rule as the database prints it")
    arguments = parser.parse_args()

    try:
        database = read_database(Path(arguments.database).read_text(errors="replace"))
    except (OSError, ValueError) as error:
        print("check_flow: cannot read the make database: %s" % error)
        return 1

    failed = 0
    for target in arguments.target:
        errors = check_target(database, target)
        for error in errors:
            print("ERROR %s: %s" % (target, error))
        if errors:
            failed += 1
        else:
            print("%s: clean" % target)
    print("check_flow: %s" % ("%d of %d targets failed" % (failed, len(arguments.target)) if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
