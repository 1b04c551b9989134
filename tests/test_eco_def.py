# Held wiring of a metal-only ECO on a small layout and on bad inputs

import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[1]
SCRIPT = REPOSITORY / "scripts" / "eco_def.py"
sys.path.insert(0, str(REPOSITORY / "scripts"))
import eco_def  # noqa: E402

LEF = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.16 ;
  SPACINGTABLE
  PARALLELRUNLENGTH 0.00 1.00
  WIDTH 0.00 0.18 0.18
  WIDTH 0.30 0.18 0.22 ;
END Metal1
LAYER Via1
  TYPE CUT ;
END Via1
LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.20 ;
  SPACING 0.21 ;
  WIREEXTENSION 0.10 ;
END Metal2
LAYER Via2
  TYPE CUT ;
END Via2
LAYER Metal3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.20 ;
  SPACING 0.21 ;
END Metal3
LAYER TopVia1
  TYPE CUT ;
END TopVia1
LAYER TopMetal1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 1.64 ;
  SPACING 1.64 ;
END TopMetal1
VIA Via1_YY DEFAULT
  LAYER Metal1 ;
    RECT -0.105 -0.145 0.105 0.145 ;
  LAYER Via1 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal2 ;
    RECT -0.1 -0.145 0.1 0.145 ;
END Via1_YY
VIA Via2_XY DEFAULT
  LAYER Metal2 ;
    RECT -0.145 -0.1 0.145 0.1 ;
  LAYER Via2 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal3 ;
    RECT -0.1 -0.145 0.1 0.145 ;
END Via2_XY
VIA TopVia1 DEFAULT
  LAYER Metal3 ;
    RECT -0.31 -0.31 0.31 0.31 ;
  LAYER TopVia1 ;
    RECT -0.21 -0.21 0.21 0.21 ;
  LAYER TopMetal1 ;
    RECT -0.5 -0.5 0.5 0.5 ;
END TopVia1
END LIBRARY
"""

HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER Metal1 WIDTH 160 SPACING 520
      + LAYER Metal2 WIDTH 200 SPACING 560
      + LAYER Metal3 WIDTH 200 SPACING 440
    ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - u_a inv + PLACED ( 1000 1000 ) N ;
    - u_b inv + PLACED ( 9000 1000 ) N ;
    - u_tie tielo + FIXED ( 30000 1000 ) N ;
    - spare_inv inv + FIXED ( 20000 1000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 5000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 400 + SHAPE FOLLOWPIN ( 0 5000 ) ( 100000 5000 )
      NEW TopMetal1 1640 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 400 + SHAPE FOLLOWPIN ( 0 0 ) ( 100000 0 ) ;
END SPECIALNETS
"""

NET_A = """    - net_a ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED Metal2 ( 1500 1200 ) RECT ( -105 100 -100 275 ) 
      NEW Metal2 ( 1500 1200 ) ( * 3000 )
      NEW Metal3 ( 1500 3000 ) ( 9500 * )
      NEW Metal2 ( 9500 3000 ) ( * 1200 )
      NEW Metal2 ( 1500 3000 ) Via2_XY
      NEW Metal2 ( 9500 3000 ) Via2_XY
      NEW Metal1 ( 1500 1200 ) Via1_YY
      NEW Metal1 ( 9500 1200 ) Via1_YY ;
"""
CLOCK = """    - clk ( PIN clk ) ( u_a CLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED Metal2 TAPER ( 5000 200 ) ( * 600 )
      NEW Metal2 ( 5000 600 ) ( * 8000 )
      NEW Metal3 ( 5000 8000 ) ( 1200 * )
      NEW Metal2 ( 5000 8000 ) Via2_XY ;
"""
OPEN = "    - open_net ( u_b Y ) + USE SIGNAL ;\n"
TIE_BEFORE = """    - tie_low ( u_tie L_LO ) ( spare_inv A ) + USE SIGNAL
      + ROUTED Metal2 ( 20100 1200 ) ( * 2400 )
      NEW Metal3 ( 20100 2400 ) ( 30100 * )
      NEW Metal2 ( 30100 2400 ) ( * 1200 )
      NEW Metal2 ( 20100 2400 ) Via2_XY
      NEW Metal2 ( 30100 2400 ) Via2_XY ;
"""
TIE_PATCHED = "    - tie_low ( u_tie L_LO ) + USE SIGNAL ;\n"
SPARE_PATCHED = "    - spare_in ( u_a Y ) ( spare_inv A ) + USE SIGNAL ;\n"
SPARE_ROUTE = """      + ROUTED Metal2 TAPER ( 20100 1200 ) ( * 1600 )
      NEW Metal2 ( 20100 1600 ) ( * 9600 )
      NEW Metal3 ( 20100 9600 ) ( 1500 * )
      NEW Metal2 ( 1500 9600 ) ( * 9000 )
      NEW Metal2 ( 20100 9600 ) Via2_XY
      NEW Metal2 ( 1500 9600 ) Via2_XY ;
"""


def layout(*nets):
    return HEAD + f"NETS {len(nets)} ;\n" + "".join(nets) + "END NETS\nEND DESIGN\n"


@pytest.fixture
def case(tmp_path):
    (tmp_path / "tech.lef").write_text(LEF)
    (tmp_path / "base.def").write_text(layout(NET_A, CLOCK, OPEN, TIE_BEFORE))
    (tmp_path / "patched.def").write_text(layout(NET_A, CLOCK, OPEN, TIE_PATCHED, SPARE_PATCHED))
    (tmp_path / "nets.txt").write_text("tie_low\nspare_in\n")
    return tmp_path


def run(case, *words):
    result = subprocess.run([sys.executable, str(SCRIPT), *[str(word) for word in words],
                             "--lef", str(case / "tech.lef")], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def hold(case, patched="patched.def", nets="nets.txt"):
    return run(case, "hold", case / patched, "--nets", case / nets, "-o", case / "scratch.def")


def routed_scratch(case, route=SPARE_ROUTE):
    """The scratch layout as the router leaves it, with the spare's input routed."""
    text = (case / "scratch.def").read_text()
    unrouted = "    - spare_in ( u_a Y ) ( spare_inv A ) + USE SIGNAL + NONDEFAULTRULE eco_held_spacing ;\n"
    assert unrouted in text
    text = text.replace(unrouted, unrouted[:-3] + "\n" + route)
    (case / "routed.def").write_text(text)
    return text


def splice(case):
    return run(case, "splice", case / "patched.def", case / "routed.def", "--nets", case / "nets.txt",
               "--top", "Metal3", "-o", case / "spliced.def")


def compare(case, result="spliced.def", *words):
    return run(case, "compare", case / "base.def", case / result, "--nets", case / "nets.txt", "--top", "Metal3",
               *words)


def test_hold_draws_the_same_shapes_as_special_wiring(case):
    result = hold(case)
    assert result.returncode == 0
    assert "2 nets held as special wiring with 13 shapes, 1 unwired nets held without wiring" in result.stdout
    technology = eco_def.read_technology([case / "tech.lef"], 1000)
    patched = eco_def.Layout(case / "patched.def")
    scratch = eco_def.Layout(case / "scratch.def")
    assert sorted(scratch.nets) == ["spare_in", "tie_low"]
    assert sorted(scratch.special) == ["VDD", "VSS", "clk", "net_a", "open_net"]
    for name in ("net_a", "clk"):
        drawn = eco_def.special_shapes(scratch.special[name], technology, scratch)
        assert drawn == eco_def.special_paths(eco_def.regular_shapes(patched.nets[name], technology, patched))
    net_a = set(eco_def.regular_shapes(patched.nets["net_a"], technology, patched))
    assert ("box", "Metal2", 1395, 1300, 1400, 1475) in net_a
    assert ("box", "Metal2", 1400, 1100, 1600, 3100) in net_a
    assert ("box", "Metal3", 1400, 2900, 9600, 3100) in net_a
    assert ("via", "Via1_YY", 9500, 1200) in net_a
    assert "+ FIXED Metal2 174 ( 1395 1387 ) ( 1400 1387 )" in scratch.special["net_a"].text
    assert "NEW Metal2 174 ( 1395 1388 ) ( 1400 1388 )" in scratch.special["net_a"].text
    assert "NONDEFAULTRULE" not in scratch.special["clk"].text
    assert scratch.rules["eco_held_spacing"]["Metal2"] == {"width": 200, "extension": None, "spacing": 560}
    assert "+ NONDEFAULTRULE eco_held_spacing" in scratch.nets["tie_low"].text


def test_hold_fails_on_a_net_that_does_not_exist(case):
    (case / "bad.txt").write_text("tie_low\nno_such_net\n")
    result = hold(case, nets="bad.txt")
    assert result.returncode == 1
    assert "net no_such_net does not exist in patched.def" in result.stdout


def test_hold_fails_on_an_unparsed_routing_statement(case):
    (case / "bad.def").write_text(layout(NET_A.replace("( * 3000 )", "( 1700 3000 )"), CLOCK, OPEN,
                                         TIE_PATCHED, SPARE_PATCHED))
    result = hold(case, patched="bad.def")
    assert result.returncode == 1
    assert "unparsed routing statement in net net_a (a segment must be horizontal or vertical" in result.stdout


def test_hold_fails_on_an_unknown_via(case):
    (case / "bad.def").write_text(layout(NET_A.replace("Via1_YY ;", "Via9_ZZ ;"), CLOCK, OPEN,
                                         TIE_PATCHED, SPARE_PATCHED))
    result = hold(case, patched="bad.def")
    assert result.returncode == 1
    assert "via Via9_ZZ is defined in neither the LEF nor the DEF" in result.stdout


def test_hold_fails_on_a_changed_net_that_is_still_routed(case):
    (case / "routed_list.txt").write_text("net_a\n")
    result = hold(case, nets="routed_list.txt")
    assert result.returncode == 1
    assert "changed net net_a still has wiring in patched.def" in result.stdout


def test_splice_changes_only_the_listed_nets(case):
    assert hold(case).returncode == 0
    routed_scratch(case)
    result = splice(case)
    assert result.returncode == 0
    assert "3 held nets and 2 special nets unchanged in routed.def" in result.stdout
    assert "net tie_low: one pin, nothing to route" in result.stdout
    assert "net spare_in: 28.4 um of drawn wire, 2 vias" in result.stdout
    patched = (case / "patched.def").read_text()
    spliced = (case / "spliced.def").read_text()
    expected = patched.replace(SPARE_PATCHED, SPARE_PATCHED[:-3] + "\n" + SPARE_ROUTE.replace(" TAPER", ""))
    assert spliced == expected

    # Judge the spliced layout against the base
    result = compare(case)
    assert result.returncode == 0
    assert "2 nets whose wiring differs, 0 listed nets with their old wiring, 2 in the list" in result.stdout
    assert "compare spliced.def against base.def: PASS" in result.stdout


def test_splice_fails_on_a_held_net_that_changed(case):
    assert hold(case).returncode == 0
    text = routed_scratch(case)
    moved = text.replace("200 ( 9500 1100 ) ( 9500 3100 )", "200 ( 9500 1100 ) ( 9500 3300 )")
    assert moved != text
    (case / "routed.def").write_text(moved)
    result = splice(case)
    assert result.returncode == 1
    assert "held net net_a changed in routed.def" in result.stdout


def test_splice_fails_on_a_changed_net_left_unrouted(case):
    assert hold(case).returncode == 0
    (case / "routed.def").write_text((case / "scratch.def").read_text())
    result = splice(case)
    assert result.returncode == 1
    assert "net tie_low: one pin, nothing to route" in result.stdout
    assert "changed net spare_in has no wiring in routed.def" in result.stdout


def test_splice_fails_on_wiring_above_the_top_layer(case):
    assert hold(case).returncode == 0
    routed_scratch(case, SPARE_ROUTE.replace("( 1500 9600 ) Via2_XY ;", "( 1500 9600 ) Via2_XY\n"
                                             "      NEW Metal3 ( 1500 9600 ) TopVia1 ;"))
    result = splice(case)
    assert result.returncode == 1
    assert "changed net spare_in has wiring on TopMetal1" in result.stdout


def test_splice_fails_on_moved_cells(case):
    assert hold(case).returncode == 0
    text = routed_scratch(case)
    (case / "routed.def").write_text(text.replace("u_b inv + PLACED ( 9000 1000 )", "u_b inv + PLACED ( 9480 1000 )"))
    result = splice(case)
    assert result.returncode == 1
    assert "the cells of routed.def differ from those of patched.def" in result.stdout


def test_compare_fails_on_a_net_outside_the_list(case):
    moved = NET_A.replace("( 9500 * )", "( 9980 * )")
    (case / "result.def").write_text(layout(moved, CLOCK, OPEN, TIE_PATCHED, SPARE_PATCHED))
    result = compare(case, "result.def")
    assert result.returncode == 1
    assert "FAIL net net_a outside the list differs" in result.stdout
    assert "compare result.def against base.def: FAIL" in result.stdout


def test_compare_fails_on_changed_cells_and_power(case):
    text = layout(NET_A, CLOCK, OPEN, TIE_PATCHED, SPARE_PATCHED)
    text = text.replace("- spare_inv inv + FIXED", "- spare_inv inv_2 + FIXED")
    text = text.replace("( 50000 0 ) ( 50000 100000 )", "( 52000 0 ) ( 52000 100000 )")
    (case / "result.def").write_text(text)
    result = compare(case, "result.def")
    assert result.returncode == 1
    assert "FAIL section COMPONENTS differs" in result.stdout
    assert "FAIL section SPECIALNETS differs" in result.stdout


def test_compare_fails_on_a_net_that_does_not_exist(case):
    (case / "result.def").write_text(layout(NET_A, CLOCK, OPEN, TIE_PATCHED, SPARE_PATCHED))
    (case / "nets.txt").write_text("tie_low\nspare_in\nno_such_net\n")
    result = compare(case, "result.def")
    assert result.returncode == 1
    assert "net no_such_net does not exist in base.def" in result.stdout


def test_compare_fails_on_a_new_wire_inside_the_clock_spacing(case):
    close = SPARE_ROUTE.replace("9600", "8505")
    (case / "result.def").write_text(layout(NET_A, CLOCK, OPEN, TIE_PATCHED, SPARE_PATCHED[:-3] + "\n" + close))
    result = compare(case, "result.def")
    assert result.returncode == 1
    assert ("FAIL net spare_in lies inside the rule spacing of clock net clk on Metal3: "
            "0.260 um where the rule asks 0.440 um, at (1.500, 8.230) um") in result.stdout
    assert "2 nets whose wiring differs, 0 listed nets with their old wiring, 2 in the list, " \
           "1 rule spacing intrusions" in result.stdout
    assert "compare result.def against base.def: FAIL" in result.stdout


def test_compare_passes_a_new_wire_at_the_clock_spacing(case):
    apart = SPARE_ROUTE.replace("9600", "8685")
    (case / "result.def").write_text(layout(NET_A, CLOCK, OPEN, TIE_PATCHED, SPARE_PATCHED[:-3] + "\n" + apart))
    result = compare(case, "result.def")
    assert result.returncode == 0
    assert "FAIL" not in result.stdout
    assert "2 in the list, 0 rule spacing intrusions" in result.stdout
    assert "compare result.def against base.def: PASS" in result.stdout


def test_hold_rings_the_clock_wires_with_blockages(case):
    result = run(case, "hold", case / "patched.def", "--nets", case / "nets.txt", "-o", case / "scratch.def",
                 "--clock-moat", "1.5", "--moat-clearance", "0.5", "--moat-layers", "Metal2,Metal3")
    assert result.returncode == 0
    scratch = (case / "scratch.def").read_text()
    assert "blockages keep the changed nets 1.5 um from the held clock wires on Metal2, Metal3" in result.stdout
    assert any(line.split()[:2] == ["-", "LAYER"] for line in scratch.splitlines()), "no blockage written"
    technology = eco_def.read_technology([case / "tech.lef"], 1000)
    patched = eco_def.Layout(case / "patched.def")
    held = [box for name in ("net_a", "clk")
            for box in eco_def.metal_boxes(eco_def.regular_shapes(patched.nets[name], technology, patched), technology)]
    clock = eco_def.metal_boxes(eco_def.regular_shapes(patched.nets["clk"], technology, patched), technology)
    for line in scratch.splitlines():
        words = line.split()
        if words[:2] != ["-", "LAYER"] or not words[2].startswith("Metal"):
            continue
        box = ("box", words[2], int(words[5]), int(words[6]), int(words[9]), int(words[10]))
        assert all(eco_def.distance(box, other) >= 500 for other in held if other[1] == box[1])
        assert any(eco_def.distance(box, other) < 1500 for other in clock if other[1] == box[1])


def test_hold_fails_on_an_unknown_moat_layer(case):
    result = run(case, "hold", case / "patched.def", "--nets", case / "nets.txt", "-o", case / "scratch.def",
                 "--clock-moat", "1.5", "--moat-layers", "Metal9")
    assert result.returncode == 1
    assert "Metal9 is not a routing layer" in result.stdout
