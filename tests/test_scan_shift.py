# Scan chain count with the ECO's used spare cells

import os
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[1]
SCRIPTS = REPOSITORY / "scripts"
sys.path.insert(0, str(SCRIPTS))

import scan_shift  # noqa: E402
import xprop_cells  # noqa: E402

OWN_CHAINS = scan_shift.TOP_OWN_CHAINS
CHAINS = OWN_CHAINS + scan_shift.PIN_COUNT * scan_shift.PIN_CHAINS
HEADER = "cell\tmaster\tgroup\tuse\tchain"


@pytest.fixture(scope="module")
def cells():
    # Fail, never skip, without the kit
    liberty = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib" / \
        "sg13g2_stdcell_typ_1p20V_25C.lib"
    if not liberty.is_file():
        pytest.fail(f"no cell Liberty at {liberty}")
    return xprop_cells.cell_pins([liberty])


def flop(name, clock, data_in, out, enable="scan_en"):
    return (f"  sg13g2_sdfrbp_1 {name} (.CLK({clock}), .D(1'b0), .RESET_B(1'b1), .SCD({data_in}), .SCE({enable}), "
            f".Q({out}), .Q_N());")


def spare_group(group, clock):
    return [f"  sg13g2_tielo spare_{group}_tielo_0 (.L_LO(spare_{group}_low));",
            f"  sg13g2_tiehi spare_{group}_tiehi (.L_HI(spare_{group}_high));",
            f"  sg13g2_inv_2 spare_{group}_inv_0 (.A(spare_{group}_low), .Y());",
            *(f"  sg13g2_sdfrbp_1 spare_{group}_sdfrbp_{index} (.CLK({clock}), .D(spare_{group}_low), "
              f".RESET_B(spare_{group}_high), .SCD(spare_{group}_low), .SCE(spare_{group}_low), .Q(), .Q_N());"
              for index in range(2))]


def pin_netlist(path):
    lines = ["module epc_pin (clk, scan_en, scan_in, scan_out);", "  input clk;", "  input scan_en;",
             "  input [3:0] scan_in;", "  output [3:0] scan_out;"]
    for chain in range(scan_shift.PIN_CHAINS):
        lines.append(f"  wire chain_{chain};")
        lines.append(flop(f"chain_{chain}_0", "clk", f"scan_in[{chain}]", f"chain_{chain}"))
        lines.append(flop(f"chain_{chain}_1", "clk", f"chain_{chain}", f"scan_out[{chain}]"))
    lines += spare_group("g00", "clk")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return path


def top_netlist(path, stitch=None, chain=3):
    """Six own chains of two flops, four partitions, and a spare group; stitch puts one spare flop last on chain."""
    lines = ["module epc_top (scan_clk, scan_en, scan_in, scan_out);", "  input scan_clk;", "  input scan_en;",
             f"  input [{CHAINS - 1}:0] scan_in;", f"  output [{CHAINS - 1}:0] scan_out;"]
    spares = spare_group("g08", "scan_clk")
    for own in range(OWN_CHAINS):
        lines += [f"  wire chain_{own}_a;", f"  wire chain_{own}_b;"]
        lines.append(flop(f"chain_{own}_0", "scan_clk", f"scan_in[{own}]", f"chain_{own}_a"))
        last = f"chain_{own}_b" if stitch and own == chain else f"scan_out[{own}]"
        lines.append(flop(f"chain_{own}_1", "scan_clk", f"chain_{own}_a", last))
    if stitch:
        spares = [line for line in spares if f" {stitch} " not in line]
        spares.append(flop(stitch, "scan_clk", f"chain_{chain}_b", f"scan_out[{chain}]"))
    lines += spares
    for pin in range(scan_shift.PIN_COUNT):
        low = OWN_CHAINS + pin * scan_shift.PIN_CHAINS
        lines.append(f"  epc_pin u_pin{pin} (.clk(scan_clk), .scan_en(scan_en), "
                     f".scan_in(scan_in[{low + 3}:{low}]), .scan_out(scan_out[{low + 3}:{low}]));")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return path


def write_used(path, rows):
    path.write_text("\n".join([HEADER, *("\t".join(row) for row in rows)]) + "\n")
    return path


def count(cells, tmp_path, used, stitch=None, chain=3):
    modules = {}
    scan_shift.parse_netlist(pin_netlist(tmp_path / "epc_pin.v"), modules)
    scan_shift.parse_netlist(top_netlist(tmp_path / "epc_top.v", stitch, chain), modules)
    tracer = scan_shift.Tracer(modules, cells)
    chains = scan_shift.trace_chains(tracer, "epc_top")
    assert not [record["error"] for record in chains if record["error"]]
    covered, lines = scan_shift.coverage(tracer, "epc_top", chains, used)
    print("\n".join(lines))
    return covered, lines


STITCHED = ("spare_g08_sdfrbp_0", "sg13g2_sdfrbp_1", "g08", "u_config.spacing_check_off", "scan_out[3]")
LOGIC = ("spare_g08_inv_0", "sg13g2_inv_2", "g08", "spacing_check_off next state", "-")


def test_release_count_without_list_passes(cells, tmp_path):
    covered, lines = count(cells, tmp_path, None)
    assert covered
    assert lines == ["scan: 44 of 44 scan flops on the chains, 0 twice, 10 spare flops left off: passed"]


def test_good_list_with_a_stitched_flop_passes(cells, tmp_path):
    used = [dict(zip(HEADER.split("\t"), row)) for row in (STITCHED, LOGIC)]
    covered, lines = count(cells, tmp_path, used, stitch="spare_g08_sdfrbp_0")
    assert covered
    assert lines == ["scan: 45 of 45 scan flops on the chains, 0 twice, 9 spare flops left off, "
                     "1 used spare flops stitched: passed"]


def test_used_flop_off_the_chains_stays_apart(cells, tmp_path):
    used = [dict(zip(HEADER.split("\t"), STITCHED[:4] + ("-",)))]
    covered, lines = count(cells, tmp_path, used)
    assert covered
    assert lines[-1].endswith("10 spare flops left off, 0 used spare flops stitched: passed")


def test_stitched_flop_not_in_the_list_fails(cells, tmp_path):
    used = [dict(zip(HEADER.split("\t"), LOGIC))]
    covered, lines = count(cells, tmp_path, used, stitch="spare_g08_sdfrbp_0")
    assert not covered
    assert "scan: spare flop spare_g08_sdfrbp_0 is on the chain to scan_out[3], not listed as stitched" in lines
    assert lines[-1] == ("scan: 45 of 44 scan flops on the chains, 0 twice, 10 spare flops left off, "
                         "0 used spare flops stitched: FAILED")


def test_stitched_flop_without_a_list_fails(cells, tmp_path):
    covered, lines = count(cells, tmp_path, None, stitch="spare_g08_sdfrbp_1")
    assert not covered
    assert "scan: spare flop spare_g08_sdfrbp_1 is on the chain to scan_out[3], not listed as stitched" in lines


def test_flop_on_another_chain_than_listed_fails(cells, tmp_path):
    used = [dict(zip(HEADER.split("\t"), STITCHED))]
    covered, lines = count(cells, tmp_path, used, stitch="spare_g08_sdfrbp_0", chain=4)
    assert not covered
    assert "scan: spare flop spare_g08_sdfrbp_0 is on the chain to scan_out[4], listed on scan_out[3]" in lines


def test_listed_flop_on_no_chain_fails(cells, tmp_path):
    used = [dict(zip(HEADER.split("\t"), STITCHED))]
    covered, lines = count(cells, tmp_path, used)
    assert not covered
    assert "scan: used spare flop spare_g08_sdfrbp_0 is listed on scan_out[3] but is on no chain" in lines


def test_used_cell_that_is_no_spare_fails(cells, tmp_path):
    rows = [("chain_2_1", "sg13g2_sdfrbp_1", "g08", "a chain flop", "-"),
            ("spare_g09_inv_0", "sg13g2_inv_2", "g09", "nothing", "-"),
            ("spare_g08_inv_0", "sg13g2_inv_2", "g08", "an inverter", "scan_out[2]")]
    covered, lines = count(cells, tmp_path, [dict(zip(HEADER.split("\t"), row)) for row in rows])
    assert not covered
    assert "scan: used cell chain_2_1 is no spare cell" in lines
    assert "scan: used cell spare_g09_inv_0 is not in epc_top" in lines
    assert "scan: used cell spare_g08_inv_0 (sg13g2_inv_2) is listed on scan_out[2] but is no scan flop" in lines


def run_script(tmp_path, used):
    # The list is read before any netlist or simulator, so none is needed here
    result = subprocess.run([sys.executable, str(SCRIPTS / "scan_shift.py"), "--pin", str(tmp_path / "none.v"),
                             "--top", str(tmp_path / "none.v"), "--liberty", str(tmp_path / "none.lib"),
                             "--simulator", "false", "--work", str(tmp_path / "work"), "--used", str(used)],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_malformed_used_list_fails(tmp_path):
    used = tmp_path / "used.tsv"
    used.write_text(f"{HEADER}\n" + "\t".join(STITCHED) + "\nspare_g08_inv_0 sg13g2_inv_2 g08 next state -\n")
    result = run_script(tmp_path, used)
    assert result.returncode == 1
    assert "line 3 has 1 fields" in result.stderr
    assert not (tmp_path / "work").exists()


def test_cell_listed_twice_fails(tmp_path):
    result = run_script(tmp_path, write_used(tmp_path / "used.tsv", [STITCHED, LOGIC, STITCHED]))
    assert result.returncode == 1
    assert "spare_g08_sdfrbp_0 listed twice" in result.stderr
