# ============================================================================
# test_compile_errors.py  Refused netlists write nothing
# ============================================================================

import os

import pytest

from qemt import compile as compile_tool

GOOD = """
tile 0
scale 0 v=20 i=20
V v1 a 0 r=1 dc=10
C c1 a 0 1u
"""

# Appended to every refused netlist below, so that the line numbers stay put
SCALES = "\n" + "\n".join(f"scale {tile} v=100 i=100" for tile in range(4)) + "\n"


def lines(prefix, count, pattern):
    return "\n".join(pattern.format(prefix=prefix, k=k) for k in range(count))


def triangle_lines():
    text = "tile 0\nR r0 a0 0 1\ntile 1\nR r1 a0 0 1\ntile 2\nR r2 a0 0 1\n"
    for first, second in ((0, 1), (1, 2), (0, 2)):
        for k in range(3):
            text += f"line l{first}{second}{k} {first}:n{second}{k} {second}:n{first}{k} z=1\n"
    for tile in range(3):
        text += f"tile {tile}\n"
        for other in range(3):
            if other != tile:
                text += "\n".join(f"R r{tile}{other}{k} n{other}{k} 0 10" for k in range(3)) + "\n"
    return text


BAD = {
    "thirteen nodes": ("tile 0\n" + lines("n", 13, "R r{k} n{k} 0 1"), 14, "more than 12 nodes"),
    "25 elements": ("tile 0\nR r a 0 1\n" + lines("c", 25, "C c{k} a 0 1u"), 27,
                    "more than 24 reactive"),
    "seven switches": ("tile 0\nR r a 0 1\n" + lines("s", 7, "S s{k} a 0 gate={k} ron=1m roff=1M"),
                       9, "more than 6 switches"),
    "five sources": ("tile 0\nR r a 0 1\n" + lines("i", 5, "I i{k} 0 a dc=1"), 7,
                     "more than 4 sources"),
    "seven line ports": ("tile 1\nR r x 0 1\ntile 0\n" + lines("l", 7, "R r{k} p{k} 0 1") + "\n"
                         + lines("l", 7, "line l{k} 0:p{k} 1:q{k} z=1"), 17, "more than 6 line"),
    "floating island": ("tile 0\nR r a 0 1\ntile 1\nC c x y 1u\n", 3, "singular"),
    "current source alone": ("tile 0\nI i 0 a dc=1\n", 1, "singular"),
    "lines need nine lanes": (triangle_lines(), None, "no lane index is free"),
    "unknown statement": ("tile 0\nR r a 0 1\nX x a 0 1\n", 3, "unknown statement 'X'"),
    "bad value": ("tile 0\nR r a 0 1x\n", 2, "bad value '1x'"),
    "value out of range": ("tile 0\nR r a 0 1e999\n", 2, "bad value"),
    "zero resistance": ("tile 0\nR r a 0 0\n", 2, "must be positive"),
    "bad rule": ("tile 0\nR r a 0 1\nL l a 0 1m gear\n", 3, "integration rule"),
    "missing option": ("tile 0\nR r a 0 1\nS s a 0 gate=1 ron=1m\n", 3, "missing option 'roff='"),
    "reference to a resistor": ("tile 0\nR r a 0 1\nD d a 0 ron=1m roff=1M ref=r\n", 3,
                                "is not an L or C"),
    "diode partner": ("tile 0\nR r a 0 1\nD d1 a 0 ron=1m roff=1M\n"
                      "D d2 0 a ron=1m roff=1M partner=d1\n", 4, "has no gate"),
    "initial state bit": ("tile 0\nR r a 0 1\nS s a 0 gate=1 ron=1m roff=1M\ninit 0 2\n", 4,
                          "initial state"),
    "element before tile": ("R r a 0 1\n", 1, "before any 'tile'"),
    "probe of a missing node": ("tile 0\nR r a 0 1\nprobe 0 0:v:b\n", 3, "has no v 'b'"),
    "sine amplitude out of range": ("tile 0\nR r a 0 1\nI i 0 a sine=1e-60,50,0\n", 3,
                                    "out of the generator's range"),
}
BAD = {name: (text + SCALES, line, message) for name, (text, line, message) in BAD.items()}

# Scale statements, without the appended scales
BAD.update({
    "missing scale": ("tile 0\nscale 0 v=10 i=1\nR r a 0 1\ntile 2\nR r b 0 1\n", 4,
                      "tile 2 has elements but no 'scale 2"),
    "missing scale of a line end": ("tile 0\nscale 0 v=10 i=1\nR r a 0 1\n"
                                    "line w 0:a 1:b z=50\n", 4, "tile 1 has elements but no"),
    "scale given twice": ("tile 0\nscale 0 v=10 i=1\nR r a 0 1\nscale 0 v=20 i=1\n", 4,
                          "already has a scale statement"),
    "scale without current": ("tile 0\nscale 0 v=10\nR r a 0 1\n", 2, "expected 'scale T"),
    "zero full scale": ("tile 0\nscale 0 v=10 i=0\nR r a 0 1\n", 2, "must be positive"),
    "full scale beyond the frames": ("tile 0\nscale 0 v=1e300 i=1\nR r a 0 1\nC c a 0 1u\n", 2,
                                     "above 1023"),
})


@pytest.mark.parametrize("name", sorted(BAD))
def test_refused_netlist_writes_nothing(tmp_path, capsys, name):
    text, line, message = BAD[name]
    netlist = tmp_path / "bad.net"
    netlist.write_text(text)
    image = tmp_path / "out.img"
    mapping = tmp_path / "out.json"
    mapping.write_text("previous map\n")
    before = sorted(os.listdir(tmp_path))

    status = compile_tool.main([str(netlist), "-o", str(image), "-m", str(mapping)])

    error = capsys.readouterr().err
    assert status == 1
    assert message in error
    if line is not None:
        assert f"bad.net:{line}:" in error
    assert sorted(os.listdir(tmp_path)) == before
    assert mapping.read_text() == "previous map\n"


def test_good_netlist_writes_both(tmp_path):
    netlist = tmp_path / "good.net"
    netlist.write_text(GOOD)
    status = compile_tool.main([str(netlist), "-o", str(tmp_path / "out.img"),
                                "-m", str(tmp_path / "out.json")])
    assert status == 0
    assert (tmp_path / "out.img").read_text().startswith("# generated by qemt.compile")
    assert '"format": "qemt-map-1"' in (tmp_path / "out.json").read_text()


def test_26_elements_need_the_later_release(tmp_path, case_path):
    arguments = [case_path("hub26.net"), "-o", str(tmp_path / "a.img"), "-m", str(tmp_path / "a.json")]
    assert compile_tool.main(arguments) == 1
    assert not os.listdir(tmp_path)
    assert compile_tool.main(arguments + ["--elements", "26"]) == 0


def test_27_elements_are_refused_in_the_later_release(tmp_path, capsys):
    netlist = tmp_path / "big.net"
    netlist.write_text("tile 0\nR r a 0 1\n" + lines("c", 27, "C c{k} a 0 1u"))
    status = compile_tool.main([str(netlist), "-o", str(tmp_path / "a.img"),
                                "-m", str(tmp_path / "a.json"), "--elements", "26"])
    assert status == 1
    assert "more than 26 reactive" in capsys.readouterr().err
