# ============================================================================
# conftest.py  Common fixtures of the host tool tests
# ============================================================================

import json
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, os.path.join(ROOT, "host"))

from qemt.compiler import compile_circuit                     # noqa: E402
from qemt.image import map_document                           # noqa: E402
from qemt.netlist import parse_netlist                         # noqa: E402


def compile_text(text, element_limit=24):
    circuit = parse_netlist(text, "<test>", element_limit)
    compiled = compile_circuit(circuit)
    document = json.loads(json.dumps(map_document(compiled, "<test>")))
    return compiled, document


@pytest.fixture
def compile_netlist():
    return compile_text


@pytest.fixture
def case_path():
    return lambda name: os.path.join(CASES, name)
