# Abstract gate areas against the gates behind each input
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

CELLS = """MACRO buf
  PIN A
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.18 ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END buf
"""


def abstract(area):
    return f"""MACRO part
  PIN in_a
    DIRECTION INPUT ;
    ANTENNAGATEAREA {area} ;
  END in_a
  PIN out_y
    DIRECTION OUTPUT ;
  END out_y
END part
"""


DEF = """VERSION 5.8 ;
COMPONENTS 2 ;
    - u1 buf + PLACED ( 0 0 ) N ;
    - u2 buf + PLACED ( 1000 0 ) N ;
END COMPONENTS
NETS 2 ;
    - in_a ( PIN in_a ) ( u1 A ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 100 200 ) ( 300 200 ) ;
    - out_y ( PIN out_y ) ( u1 X ) + USE SIGNAL ;
END NETS
END DESIGN
"""


def run(tmp_path, area, def_text=DEF):
    (tmp_path / "cells.lef").write_text(CELLS)
    (tmp_path / "part.lef").write_text(abstract(area))
    (tmp_path / "part.def").write_text(def_text)
    command = [sys.executable, str(ROOT / "scripts" / "check_abstract_antenna.py"), "--abstract",
               str(tmp_path / "part.lef"), "--macro", "part", "--def", str(tmp_path / "part.def"),
               "--lef", str(tmp_path / "cells.lef")]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_full_gate_area_passes(tmp_path):
    result = run(tmp_path, 0.36)
    assert result.returncode == 0
    assert "PASS, all 1 input pins of part give at least the gate area behind them" in result.stdout


def test_understated_gate_area_fails(tmp_path):
    result = run(tmp_path, 0.18)
    assert result.returncode == 1
    assert "understated: in_a gives 0.1800 um2, its net reaches 0.3600 um2 of gate" in result.stdout


def test_an_input_without_a_net_fails(tmp_path):
    result = run(tmp_path, 0.36, DEF.replace("    - in_a ( PIN in_a ) ( u1 A ) ( u2 A ) + USE SIGNAL\n"
                                            "      + ROUTED Metal2 ( 100 200 ) ( 300 200 ) ;\n", ""))
    assert result.returncode == 1
    assert "input pins have no net" in result.stdout
