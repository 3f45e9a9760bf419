#!/usr/bin/env python3
# ============================================================================
# check_docs.py  Parse and numbering check of the documents
# ============================================================================

import argparse
import io
import re
import sys
from pathlib import Path

try:
    import docutils.core
    from docutils import nodes
    from docutils.parsers.rst import Directive, directives, roles
except ImportError:
    print("check_docs.py: docutils is not installed", file=sys.stderr)
    sys.exit(2)


MESSAGE = re.compile(r"\((WARNING|ERROR|SEVERE)/\d\)")


# ----------------------------------------------------------------------------
# Sphinx constructs that plain docutils lacks
# ----------------------------------------------------------------------------

class toctree(nodes.General, nodes.Element):
    pass


class TocTree(Directive):
    has_content = True
    option_spec = {
        "maxdepth": directives.nonnegative_int,
        "numbered": directives.flag,
        "caption": directives.unchanged,
    }

    def run(self):
        node = toctree()
        node["entries"] = [line.strip() for line in self.content if line.strip()]
        return [node]


def doc_role(name, rawtext, text, lineno, inliner, options=None, content=None):
    target = re.sub(r"^.*<(.+)>$", r"\1", text).strip()
    node = nodes.literal(rawtext, text)
    node["doc_target"] = target
    return [node], []


directives.register_directive("toctree", TocTree)
roles.register_local_role("doc", doc_role)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def parse(path):
    """Parse one file and return its doctree and its problems."""
    stream = io.StringIO()
    settings = {
        "report_level": 2,
        "halt_level": 5,
        "warning_stream": stream,
        "file_insertion_enabled": False,
        "raw_enabled": False,
        "doctitle_xform": False,
    }
    tree = docutils.core.publish_doctree(
        path.read_text(encoding="utf-8"), source_path=str(path), settings_overrides=settings
    )
    problems = []
    for line in stream.getvalue().splitlines():
        if MESSAGE.search(line):
            problems.append(line.strip())
    return tree, problems


def check_numbering(path, tree, number):
    """The file holds one section numbered N, and its sections N.k, N.k.j."""
    problems = []
    top = [child for child in tree.children if isinstance(child, nodes.section)]
    if len(top) != 1:
        return [f"{path}: expected one top-level section, found {len(top)}"]
    title = top[0].next_node(nodes.title).astext()
    if not title.startswith(f"{number} "):
        problems.append(f"{path}: title '{title}' does not start with '{number} '")

    def walk(section, prefix):
        index = 0
        for child in section.children:
            if not isinstance(child, nodes.section):
                continue
            index += 1
            expected = f"{prefix}.{index}"
            text = child.next_node(nodes.title).astext()
            if not text.startswith(expected + " "):
                problems.append(f"{path}: section '{text}' should be numbered {expected}")
            walk(child, expected)

    walk(top[0], str(number))
    return problems


def check_references(path, tree, folder):
    problems = []
    for node in tree.findall(nodes.literal):
        target = node.get("doc_target")
        if target and not (folder / f"{target}.rst").is_file():
            problems.append(f"{path}: :doc: target '{target}' does not exist")
    return problems


def check_folder(folder):
    problems = []
    index_path = folder / "index.rst"
    if not index_path.is_file():
        return [f"{folder}: index.rst is missing"]

    trees = {}
    for path in sorted(folder.glob("*.rst")):
        tree, found = parse(path)
        trees[path.stem] = tree
        problems += found
        problems += check_references(path, tree, folder)

    entries = []
    for node in trees["index"].findall(toctree):
        entries += node["entries"]
    if not entries:
        problems.append(f"{index_path}: no toctree entries")

    for number, entry in enumerate(entries, start=1):
        if entry not in trees:
            problems.append(f"{index_path}: toctree entry '{entry}' has no file")
            continue
        problems += check_numbering(folder / f"{entry}.rst", trees[entry], number)

    for name in sorted(set(trees) - set(entries) - {"index"}):
        problems.append(f"{folder / (name + '.rst')}: not in the index toctree")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check reStructuredText documents.")
    parser.add_argument("paths", nargs="+", type=Path,
                        help="a folder with index.rst, or single files (parse only)")
    arguments = parser.parse_args()

    problems = []
    checked = 0
    for path in arguments.paths:
        if path.is_dir():
            problems += check_folder(path)
            checked += len(list(path.glob("*.rst")))
        elif path.is_file():
            problems += parse(path)[1]
            checked += 1
        else:
            problems.append(f"{path}: no such file or folder")

    for problem in problems:
        print(problem)
    print(f"check_docs: {checked} files, {len(problems)} problems")
    return 1 if problems or checked == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
