# Hand-off checks on small known inputs

import re
import subprocess
import sys
import textwrap
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[1]
SCRIPTS = REPOSITORY / "scripts"
sys.path.insert(0, str(SCRIPTS))

import check_tool_log  # noqa: E402
import compare_ports  # noqa: E402
import compare_slacks  # noqa: E402
import handoff_wrapper  # noqa: E402

# A block view shaped like the router's: early delays in the groups with an sdf_cond
LIBERTY = textwrap.dedent("""\
    /* generated for a test */
    library (block_slow) {
      time_unit : "1ns";
      lu_table_template(constraint) {
        variable_1 : related_pin_transition;
        variable_2 : constrained_pin_transition;
        index_1("0,0.2");
        index_2("0,0.2");
      }
      lu_table_template(delay) {
        variable_1 : input_net_transition;
        variable_2 : total_output_net_capacitance;
        index_1("0,0.2");
        index_2("0.01,0.11");
      }
      cell ("block") {
        pin("clk") {
          direction : input;
          clock : true;
        }
        pin("data_in") {
          direction : input;
          timing() {
            related_pin : "clk";
            timing_type : setup_rising;
            rise_constraint(constraint) {
              values("0.30,0.35",\\
                     "0.25,0.30");
            }
            fall_constraint(constraint) {
              values("0.32,0.36", "0.27,0.31");
            }
          }
          timing() {
            related_pin : "clk";
            timing_type : hold_rising;
            rise_constraint(constraint) {
              values("0.10,0.12", "0.15,0.17");
            }
            fall_constraint(constraint) {
              values("0.08,0.10", "0.13,0.15");
            }
          }
        }
        bus("data_out") {
          bus_type : data_out_type;
          pin("data_out[0]") {
            direction : output;
            capacitance : 0.0100;
            timing() {
              related_pin : "clk";
              timing_type : rising_edge;
              sdf_cond : "1'b1";
              cell_rise(delay) {
                values("1.00,1.40", "1.10,1.50");
              }
              cell_fall(delay) {
                values("0.90,1.30", "1.00,1.40");
              }
            }
            timing() {
              related_pin : "clk";
              timing_type : rising_edge;
              cell_rise(delay) {
                values("1.20,1.60", "1.30,1.70");
              }
              cell_fall(delay) {
                values("1.10,1.50", "1.20,1.60");
              }
            }
          }
        }
      }
    }
    """)

FLAT_COLUMNS = "port\tdirection\tclock\tsetup_ns\thold_ns\tlate_ns\tearly_ns\tload_pf\n"


def flat_table(setup=0.32, hold=0.10, late=1.24 * 1.05, early=0.94 * 0.95):
    """Flat figures that match the derated view at a 0.02 pF load."""
    return (FLAT_COLUMNS
            + f"data_in\tinput\tclk\t{setup:.6f}\t{hold:.6f}\t-\t-\t-\n"
            + f"data_out[0]\toutput\tclk\t-\t-\t{late:.6f}\t{early:.6f}\t0.020000\n")


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_liberty_tables_interpolate_between_points():
    library = compare_ports.parse_liberty(LIBERTY)
    templates = {group.arguments[0]: group.attributes for group in library.children("lu_table_template")}
    cell = library.children("cell")[0]
    pin = cell.children("bus")[0].children("pin")[0]
    table = compare_ports.Table(pin.children("timing")[1].groups[0], templates)
    assert table.at({"input_net_transition": 0.0, "total_output_net_capacitance": 0.01}) == pytest.approx(1.20)
    assert table.at({"input_net_transition": 0.1, "total_output_net_capacitance": 0.06}) == pytest.approx(1.45)
    assert table.at({"input_net_transition": 0.0, "total_output_net_capacitance": 0.16}) == pytest.approx(1.80)


def test_view_figures_take_the_worst_edge_and_the_early_groups(tmp_path):
    path = tmp_path / "block_slow.lib"
    path.write_text(LIBERTY)
    arcs = compare_ports.read_view(path, "block")
    inputs = compare_ports.view_figures(arcs, "data_in", "clk", None)
    outputs = compare_ports.view_figures(arcs, "data_out[0]", "clk", 0.02)
    assert inputs["setup"] == pytest.approx(0.32)
    assert inputs["hold"] == pytest.approx(0.10)
    assert outputs["late"] == pytest.approx(1.24)
    assert outputs["early"] == pytest.approx(0.94)


def comparison(tmp_path, **shifts):
    view = tmp_path / "block_slow.lib"
    view.write_text(LIBERTY)
    flat = tmp_path / "ports_slow.tsv"
    figures = {"setup": 0.32, "hold": 0.10, "late": 1.24 * 1.05, "early": 0.94 * 0.95}
    flat.write_text(flat_table(**{name: value + shifts.get(name, 0.0) for name, value in figures.items()}))
    return run("compare_ports.py", "--corner", "slow", view, flat, "--cell", "block",
               "--group", "in=data_in", "--group", "out=data_out*", "--late-derate", "1.05",
               "--early-derate", "0.95", "--margin", "0.05", "--table", tmp_path / "table.tsv")


def test_ports_within_the_margin_pass(tmp_path):
    result = comparison(tmp_path, late=0.03)
    assert result.returncode == 0
    assert "PASS" in result.stdout
    assert "clock to output, late" in (tmp_path / "table.tsv").read_text()


def test_a_late_view_fails(tmp_path):
    result = comparison(tmp_path, early=0.08)
    assert result.returncode == 1
    assert "data_out[0] early" in result.stdout


def test_a_port_without_a_view_arc_fails(tmp_path):
    view = tmp_path / "block_slow.lib"
    view.write_text(LIBERTY.replace("setup_rising", "setup_falling"))
    flat = tmp_path / "ports_slow.tsv"
    flat.write_text(flat_table())
    result = run("compare_ports.py", "--corner", "slow", view, flat, "--cell", "block", "--group", "all=*",
                 "--late-derate", "1.05", "--early-derate", "0.95", "--margin", "0.05")
    assert result.returncode == 1
    assert "no setup arc" in result.stdout


def test_an_unreadable_view_fails(tmp_path):
    view = tmp_path / "block_slow.lib"
    view.write_text(LIBERTY[:len(LIBERTY) // 2])
    flat = tmp_path / "ports_slow.tsv"
    flat.write_text(flat_table())
    result = run("compare_ports.py", "--corner", "slow", view, flat, "--cell", "block", "--group", "all=*",
                 "--late-derate", "1.05", "--early-derate", "0.95", "--margin", "0.05")
    assert result.returncode == 1
    assert "cannot read the inputs" in result.stdout


def slack_table(path, core_setup=0.7386, port_hold="1.093116"):
    path.write_text("kind\tname\tsetup_ns\thold_ns\n"
                    f"group\tcore_clk\t{core_setup:.6f}\t0.153314\n"
                    "group\tasynchronous\tINF\tINF\n"
                    f"port\tmeas_valid\t7.453664\t{port_hold}\n"
                    "port\tscan_clk\tINF\tINF\n")
    return path


def test_equal_slack_tables_pass(tmp_path):
    result = run("compare_slacks.py", "--tolerance", "0.00001",
                 "--case", "func_slow", slack_table(tmp_path / "a.tsv"), slack_table(tmp_path / "b.tsv", 0.738604))
    assert result.returncode == 0
    assert "func_slow\t2\t2\t0.7386" in result.stdout


def test_a_changed_slack_fails(tmp_path):
    result = run("compare_slacks.py", "--tolerance", "0.00001",
                 "--case", "func_slow", slack_table(tmp_path / "a.tsv"), slack_table(tmp_path / "b.tsv", 0.7,
                                                                                        port_hold="INF"))
    assert result.returncode == 1
    assert "group core_clk setup" in result.stdout
    assert "constrained in one table only" in result.stdout


def test_a_table_without_ports_fails(tmp_path):
    broken = tmp_path / "b.tsv"
    broken.write_text("kind\tname\tsetup_ns\thold_ns\ngroup\tcore_clk\t0.7\t0.1\n")
    result = run("compare_slacks.py", "--tolerance", "0.00001", "--case", "func_slow", slack_table(tmp_path / "a.tsv"),
                 broken)
    assert result.returncode == 1
    assert "lacks path groups or ports" in result.stdout


NETLIST = textwrap.dedent("""\
    module block (clk,
        data_in,
        data_out);
     input clk;
     input [3:0] data_in;
     output [1:0] data_out;

     wire n1;
    endmodule
    """)


def test_wrapper_connects_every_port(tmp_path):
    ports = handoff_wrapper.read_ports(NETLIST, "block")
    assert ports == [("clk", "input", None, None), ("data_in", "input", 3, 0), ("data_out", "output", 1, 0)]
    netlist = tmp_path / "block.v"
    netlist.write_text(NETLIST)
    result = run("handoff_wrapper.py", netlist, "--module", "block", "--top", "block_wrapper",
                 "--out", tmp_path / "wrapper.v")
    assert result.returncode == 0
    text = (tmp_path / "wrapper.v").read_text()
    assert "  input [3:0] data_in;" in text
    assert ".data_out(data_out)" in text
    assert "3 ports, 7 bits" in result.stdout


def test_wrapper_refuses_an_undeclared_port(tmp_path):
    netlist = tmp_path / "block.v"
    netlist.write_text(NETLIST.replace(" output [1:0] data_out;\n", ""))
    result = run("handoff_wrapper.py", netlist, "--module", "block", "--top", "block_wrapper",
                 "--out", tmp_path / "wrapper.v")
    assert result.returncode == 1
    assert "ports without a declaration: data_out" in result.stderr


def test_log_findings_skip_allowed_warnings():
    lines = ["[WARNING STA-1010] No common period was found between clocks core_clk and tmu_clk.",
             "Warning 1648: epc_top.spef line 22813, instance partition_antenna__05771__A2:A not found.",
             "[INFO ODB-0227] LEF file read",
             "Error: handoff_readback.tcl, 81 read-back failed"]
    found = check_tool_log.findings(lines, [re.compile("STA-1010")])
    assert [number for number, _ in found] == [2, 4]


def test_a_log_without_its_closing_line_fails(tmp_path):
    log = tmp_path / "session.log"
    log.write_text("Hand-off: reading back func at the slow corner\n")
    result = run("check_tool_log.py", log, "--expect", "reads back clean")
    assert result.returncode == 1
    log.write_text("Hand-off: func at slow reads back clean\n[WARNING STA-1010] No common period\n")
    result = run("check_tool_log.py", log, "--expect", "reads back clean", "--allow", "STA-1010")
    assert result.returncode == 0
