# Spare-cell check on small layouts

import os
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[1]
SCRIPTS = REPOSITORY / "scripts"
CHECK = SCRIPTS / "check_spares.py"
sys.path.insert(0, str(SCRIPTS))

import check_spares  # noqa: E402
import utilization  # noqa: E402

UNITS = 1000
ROW_HEIGHT = 3.78
SITE = 0.48


@pytest.fixture(scope="module")
def cell_lef():
    # Fail, never skip, without the kit
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        pytest.fail("FLOW_HOME is not set, so the kit's cell LEF cannot be read")
    path = Path(flow_home) / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_stdcell.lef"
    if not path.is_file():
        pytest.fail(f"no cell LEF at {path}")
    return path


@pytest.fixture(scope="module")
def cells(cell_lef):
    return check_spares.read_lef_cells([cell_lef])


def dbu(value):
    return int(round(value * UNITS))


class Design:
    """A small layout: rows, a clock port with a buffer, and spare groups wired as the flow wires them."""

    def __init__(self, cells, name="epc_pin", width=480.0):
        self.cells = cells
        self.name = name
        self.width = width
        self.rows = []
        self.components = {}
        self.nets = {}
        self.ports = []
        self.routes = {}

    def add_rows(self, count, y=10.0, x=10.0, x_end=None, prefix="ROW"):
        sites = int(((x_end or self.width - 10.0) - x) / SITE)
        for index in range(count):
            self.rows.append((f"{prefix}_{len(self.rows)}", x, y + index * ROW_HEIGHT, sites))

    def place(self, name, master, x, y, status="PLACED", orient="N"):
        self.components[name] = [master, status, x, y, orient]

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))

    def disconnect(self, instance, pin):
        for connections in self.nets.values():
            if (instance, pin) in connections:
                connections.remove((instance, pin))

    def net_of(self, instance, pin):
        return next(net for net, connections in self.nets.items() if (instance, pin) in connections)

    def inputs(self, master):
        return [pin for pin, direction in self.cells[master]["pins"].items() if direction == "INPUT"]

    def add_group(self, group, x, y, clock_net):
        prefix = f"spare_{group}_"
        for cell, master in check_spares.SPARE_CELLS.items():
            self.place(prefix + cell, master, x, y, status="FIXED", orient="N" if int(y / ROW_HEIGHT) % 2 else "FS")
            x += self.cells[master]["width"]
        self.connect(f"{prefix}tie_hi", prefix + "tiehi", "L_HI")
        for index in range(4):
            self.connect(f"{prefix}tie_lo_{index}", f"{prefix}tielo_{index}", "L_LO")
        low = 0
        for cell, master in check_spares.SPARE_CELLS.items():
            if master in ("sg13g2_tielo", "sg13g2_tiehi"):
                continue
            for pin in self.inputs(master):
                if pin == "CLK":
                    self.connect(clock_net, prefix + cell, pin)
                elif pin == "RESET_B":
                    self.connect(f"{prefix}tie_hi", prefix + cell, pin)
                else:
                    self.connect(f"{prefix}tie_lo_{low // 7}", prefix + cell, pin)
                    low += 1
        assert low == 28

    def write(self, path):
        lines = ["# written by the spare check test", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
                 f"DESIGN {self.name} ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
                 f"DIEAREA ( 0 0 ) ( {dbu(self.width)} {dbu(400)} ) ;"]
        for index, (name, x, y, sites) in enumerate(self.rows):
            lines.append(f"ROW {name} CoreSite {dbu(x)} {dbu(y)} {'FS' if index % 2 else 'N'} "
                         f"DO {sites} BY 1 STEP {dbu(SITE)} 0 ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, (master, status, x, y, orient) in self.components.items():
            place = f"+ {status}" if status == "UNPLACED" else f"+ {status} ( {dbu(x)} {dbu(y)} ) {orient}"
            source = "+ SOURCE TIMING " if name.startswith("clock_buffer") else ""
            lines.append(f"    - {name} {master} {source}{place} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.ports)} ;")
        for port, x in self.ports:
            lines += [f"    - {port} + NET {port} + DIRECTION INPUT + USE SIGNAL", "      + PORT",
                      "        + LAYER Metal2 ( -100 -100 ) ( 100 100 )", f"        + PLACED ( {dbu(x)} 0 ) N ;"]
        lines.append("END PINS")
        lines.append(f"NETS {len(self.nets)} ;")
        for net, connections in self.nets.items():
            text = [f"( {instance} {pin} )" for instance, pin in connections]
            head = "\n      ".join(" ".join(text[start:start + 4]) for start in range(0, len(text), 4))
            lines.append(f"    - {net} {head} + USE {'CLOCK' if 'clk' in net or 'clock' in net else 'SIGNAL'}"
                         + self.routes.get(net, "") + " ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        path.write_text("\n".join(lines) + "\n")
        return path


def partition(cells):
    design = Design(cells)
    design.add_rows(4)
    design.ports.append(("clk", 240.0))
    design.connect("clk", "PIN", "clk")
    design.place("clock_buffer_0", "sg13g2_buf_8", 200.0, 13.78)
    design.connect("clk", "clock_buffer_0", "A")
    design.connect("clock_leaf", "clock_buffer_0", "X")
    design.place("g_slot\\[1\\].u_reg", "sg13g2_dfrbp_1", 150.0, 13.78)
    design.connect("clock_leaf", "g_slot\\[1\\].u_reg", "CLK")
    design.routes["clock_leaf"] = ("\n      + ROUTED Metal2 ( 200000 15000 ) ( * 20000 ) Via1_YY"
                                   "\n      NEW Metal3 ( 100000 20000 ) ( 200000 * )")
    design.add_group("g00", 20.0, 10.0, "clock_leaf")
    design.add_group("g01", 250.0, 17.56, "clock_leaf")
    return design


def top(cells):
    design = Design(cells, name="epc_top")
    design.add_rows(4)
    design.add_rows(1, y=300.0, prefix="NORTH")
    design.ports += [("core_clk", 240.0), ("tmu_clk", 400.0)]
    design.connect("core_clk", "PIN", "core_clk")
    for tap, x in enumerate((50.0, 150.0, 300.0, 420.0)):
        design.place(f"clock_tap_{tap}", "sg13g2_buf_8", x, 24.0, status="FIXED")
        design.connect("core_clk", f"clock_tap_{tap}", "A")
        design.connect(f"clock_tap_{tap}_clk", f"clock_tap_{tap}", "X")
    design.place("clock_direct_2", "sg13g2_buf_8", 300.0, 27.0, status="FIXED")
    design.connect("clock_tap_2_clk", "clock_direct_2", "A")
    design.connect("clock_direct_2_clk", "clock_direct_2", "X")
    design.connect("tmu_clk", "PIN", "tmu_clk")
    design.place("tmu_clock_mux", "sg13g2_mux2_1", 400.0, 27.0)
    design.connect("tmu_clk", "tmu_clock_mux", "A0")
    design.connect("tmu_root", "tmu_clock_mux", "X")
    design.place("clock_direct_tmu", "sg13g2_buf_8", 405.0, 27.0, status="FIXED")
    design.connect("tmu_root", "clock_direct_tmu", "A")
    design.connect("clock_direct_tmu_clk", "clock_direct_tmu", "X")
    design.add_group("g00", 20.0, 10.0, "clock_tap_0_clk")
    design.add_group("g01", 250.0, 17.56, "clock_direct_2_clk")
    design.add_group("tmu", 380.0, 10.0, "clock_direct_tmu_clk")
    return design


def run_check(design, path, cell_lef, *options, level="pin", groups="2"):
    layout = design.write(path)
    result = subprocess.run([sys.executable, str(CHECK), "--def", str(layout), "--lef", str(cell_lef),
                             "--level", level, "--groups", groups, *options], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def failed(result):
    return [line for line in result.stdout.splitlines() if line.startswith("[check] FAIL")]


def assert_fails(result, *words):
    lines = failed(result)
    assert result.returncode == 1
    assert any(all(word in line for word in words) for line in lines), lines


def test_good_partition_passes(tmp_path, cells, cell_lef):
    listing = tmp_path / "spares.tsv"
    result = run_check(partition(cells), tmp_path / "good.def", cell_lef, "--list", str(listing))
    assert result.returncode == 0
    assert not failed(result)
    assert "2 numbered groups (g00 to g01) for 2 expected" in result.stdout
    assert "60 of 60 spare inputs tied" in result.stdout
    assert "no spare flop in a scan chain: 4 of 4 flops" in result.stdout
    assert "largest row-to-group distance 150.6 um at (469.84, 11.89) in row ROW_0, nearest group g01" \
        in result.stdout
    rows = [line.split("\t") for line in listing.read_text().splitlines()]
    assert rows[0] == ["group", "cell", "master", "x", "y", "orientation", "clock"]
    assert len(rows) == 37
    assert rows[1] == ["g00", "spare_g00_a21oi", "sg13g2_a21oi_1", rows[1][3], "10.000", "FS", "clk"]
    assert {row[6] for row in rows[1:]} == {"clk"}


def test_open_output_net_passes(tmp_path, cells, cell_lef):
    design = partition(cells)
    design.connect("spare_g01_open_q", "spare_g01_sdfrbp_1", "Q")
    result = run_check(design, tmp_path / "open_net.def", cell_lef)
    assert result.returncode == 0


def test_missing_cell_fails(tmp_path, cells, cell_lef):
    design = partition(cells)
    del design.components["spare_g01_xor2"]
    design.disconnect("spare_g01_xor2", "A")
    design.disconnect("spare_g01_xor2", "B")
    result = run_check(design, tmp_path / "missing.def", cell_lef)
    assert_fails(result, "g01 lacks xor2")


def test_wrong_master_fails(tmp_path, cells, cell_lef):
    design = partition(cells)
    design.components["spare_g00_buf"][0] = "sg13g2_buf_2"
    result = run_check(design, tmp_path / "master.def", cell_lef)
    assert_fails(result, "spare_g00_buf is sg13g2_buf_2, not sg13g2_buf_4")


def test_input_on_other_groups_tie_fails(tmp_path, cells, cell_lef):
    design = partition(cells)
    design.disconnect("spare_g01_nand2_0", "A")
    design.connect(design.net_of("spare_g00_tielo_3", "L_LO"), "spare_g01_nand2_0", "A")
    result = run_check(design, tmp_path / "foreign_tie.def", cell_lef)
    assert_fails(result, "spare_g01_nand2_0/A on spare_g00_tie_lo_3 driven by spare_g00_tielo_3/L_LO")
    assert_fails(result, "spare_g00_tielo_3 drives spare_g01_nand2_0/A")


def test_open_input_fails(tmp_path, cells, cell_lef):
    design = partition(cells)
    design.disconnect("spare_g00_mux2", "S")
    result = run_check(design, tmp_path / "open_input.def", cell_lef)
    assert_fails(result, "59 of 60 spare inputs tied", "spare_g00_mux2/S open")


def test_reset_tied_low_fails(tmp_path, cells, cell_lef):
    design = partition(cells)
    design.disconnect("spare_g00_sdfrbp_0", "RESET_B")
    design.connect("spare_g00_tie_lo_3", "spare_g00_sdfrbp_0", "RESET_B")
    result = run_check(design, tmp_path / "reset_low.def", cell_lef)
    assert_fails(result, "spare_g00_sdfrbp_0/RESET_B on spare_g00_tie_lo_3", "not by its group's tie-high")


def test_nine_loads_on_a_tie_fail(tmp_path, cells, cell_lef):
    design = partition(cells)
    moved = design.nets["spare_g00_tie_lo_1"][1:3]
    for instance, pin in moved:
        design.disconnect(instance, pin)
        design.connect("spare_g00_tie_lo_0", instance, pin)
    result = run_check(design, tmp_path / "nine_loads.def", cell_lef)
    assert_fails(result, "spare_g00_tielo_0 drives 9")
    assert "[check] PASS 60 of 60 spare inputs tied" in result.stdout


def test_placed_spare_fails(tmp_path, cells, cell_lef):
    design = partition(cells)
    design.components["spare_g00_buf"][1] = "PLACED"
    result = run_check(design, tmp_path / "placed.def", cell_lef)
    assert_fails(result, "35 of 36 spare instances FIXED", "spare_g00_buf PLACED")


def test_flop_in_a_chain_fails(tmp_path, cells, cell_lef):
    design = partition(cells)
    design.disconnect("spare_g00_sdfrbp_1", "SCD")
    design.connect("spare_g00_chain", "spare_g00_sdfrbp_0", "Q")
    design.connect("spare_g00_chain", "spare_g00_sdfrbp_1", "SCD")
    result = run_check(design, tmp_path / "chain.def", cell_lef)
    assert_fails(result, "spare_g00_sdfrbp_0/Q drives spare_g00_sdfrbp_1/SCD")
    assert_fails(result, "no spare flop in a scan chain: 2 of 4", "spare_g00_sdfrbp_0: Q drives",
                 "spare_g00_sdfrbp_1: SCD on spare_g00_chain")


def test_flop_behind_a_clock_gate_fails(tmp_path, cells, cell_lef):
    design = partition(cells)
    design.place("clock_gate_0", "sg13g2_slgcp_1", 300.0, 13.78)
    design.connect("clock_leaf", "clock_gate_0", "CLK")
    design.connect("gated_clock", "clock_gate_0", "GCLK")
    for flop in ("spare_g01_sdfrbp_0", "spare_g01_sdfrbp_1"):
        design.disconnect(flop, "CLK")
        design.connect("gated_clock", flop, "CLK")
    result = run_check(design, tmp_path / "gated.def", cell_lef)
    assert_fails(result, "spare_g01_sdfrbp_0 behind clock gate clock_gate_0 (sg13g2_slgcp_1)")


def test_unwritable_list_fails(tmp_path, cells, cell_lef):
    blocker = tmp_path / "blocker"
    blocker.write_text("")
    result = run_check(partition(cells), tmp_path / "good.def", cell_lef, "--list", str(blocker / "spares.tsv"))
    assert_fails(result, "cannot write the spare list")
    assert result.stdout.count("[check] FAIL") == 1


def test_group_count_off_by_one_fails(tmp_path, cells, cell_lef):
    result = run_check(partition(cells), tmp_path / "count.def", cell_lef, groups="3")
    assert_fails(result, "2 numbered groups (g00 to g01) for 3 expected", "lacking g02")


def test_row_point_too_far_fails(tmp_path, cells, cell_lef):
    design = partition(cells)
    design.add_rows(1, y=25.12, x_end=730.0)
    result = run_check(design, tmp_path / "far.def", cell_lef)
    assert_fails(result, "largest row-to-group distance", "in row ROW_4, nearest group g01; at most 200 um")


def test_unplaced_spare_is_not_skipped(tmp_path, cells, cell_lef):
    design = partition(cells)
    design.components["spare_g01_inv_1"][1] = "UNPLACED"
    result = run_check(design, tmp_path / "unplaced.def", cell_lef)
    assert_fails(result, "spare_g01_inv_1 UNPLACED")


def test_unparsed_spare_net_fails(tmp_path, cells, cell_lef):
    design = partition(cells)
    layout = design.write(tmp_path / "base.def")
    text = layout.read_text().replace("    - spare_g00_tie_hi ", "    - spare_g00_tie_hi MUSTJOIN ")
    broken = tmp_path / "mustjoin.def"
    broken.write_text(text)
    result = subprocess.run([sys.executable, str(CHECK), "--def", str(broken), "--lef", str(cell_lef),
                             "--level", "pin", "--groups", "2"], capture_output=True, text=True)
    print(result.stdout)
    assert_fails(result, "not parsed: net - spare_g00_tie_hi MUSTJOIN")


def test_missing_def_fails(tmp_path, cell_lef):
    result = subprocess.run([sys.executable, str(CHECK), "--def", str(tmp_path / "none.def"), "--lef", str(cell_lef),
                             "--level", "pin", "--groups", "12"], capture_output=True, text=True)
    assert_fails(result, "missing input")


def test_good_top_passes(tmp_path, cells, cell_lef):
    listing = tmp_path / "top_spares.tsv"
    result = run_check(top(cells), tmp_path / "top.def", cell_lef, "--rows-below", "50", "--list", str(listing),
                       level="top")
    assert result.returncode == 0
    assert "2 numbered groups (g00 to g01) for 2 expected, plus tmu" in result.stdout
    assert "over 372 points of 4 rows (rows below y 50 um" in result.stdout
    clocks = {}
    for line in listing.read_text().splitlines()[1:]:
        fields = line.split("\t")
        clocks.setdefault(fields[0], set()).add(fields[6])
    assert clocks == {"g00": {"core_clk tap 0"}, "g01": {"core_clk tap 2"}, "tmu": {"tmu_clk"}}


def test_top_flop_on_a_far_tap_fails(tmp_path, cells, cell_lef):
    design = top(cells)
    design.disconnect("spare_g01_sdfrbp_1", "CLK")
    design.connect("clock_tap_1_clk", "spare_g01_sdfrbp_1", "CLK")
    result = run_check(design, tmp_path / "far_tap.def", cell_lef, "--rows-below", "50", level="top")
    assert_fails(result, "spare_g01_sdfrbp_1 on core_clk tap 1, intended core_clk tap 2")


def test_top_tmu_flop_through_the_mux_fails(tmp_path, cells, cell_lef):
    design = top(cells)
    design.disconnect("spare_tmu_sdfrbp_0", "CLK")
    design.connect("tmu_root", "spare_tmu_sdfrbp_0", "CLK")
    result = run_check(design, tmp_path / "tmu_mux.def", cell_lef, "--rows-below", "50", level="top")
    assert_fails(result, "spare_tmu_sdfrbp_0 driven by tmu_clock_mux (sg13g2_mux2_1)")


def test_top_counts_rows_below_only(tmp_path, cells, cell_lef):
    result = run_check(top(cells), tmp_path / "all_rows.def", cell_lef, level="top")
    assert_fails(result, "in row NORTH_4")


def test_utilization_leaves_spares_out(tmp_path, cells):
    layout = partition(cells).write(tmp_path / "utilization.def")
    _, components = utilization.read_layout(layout)
    sizes = {master: (cell["width"], cell["height"]) for master, cell in cells.items()}
    figures = utilization.cell_areas(components, sizes)
    group_area = sum(cells[master]["width"] * ROW_HEIGHT for master in check_spares.SPARE_CELLS.values())
    assert figures["spare_count"] == 36
    assert figures["spare_area"] == pytest.approx(2 * group_area)
    assert figures["count"] - figures["spare_count"] == 2
    assert figures["area"] - figures["spare_area"] == pytest.approx(
        (cells["sg13g2_buf_8"]["width"] + cells["sg13g2_dfrbp_1"]["width"]) * ROW_HEIGHT)


def floorplan_check(design, tmp_path, cell_lef):
    # Chain one plain scan flop from scan_in[0] to scan_out[0] beside the spares
    design.ports += [("scan_in[0]", 100.0), ("scan_out[0]", 120.0)]
    design.place("chain_flop", "sg13g2_sdfrbp_1", 110.0, 13.78)
    design.connect("clock_leaf", "chain_flop", "CLK")
    design.connect("scan_in_0", "PIN", "scan_in[0]")
    design.connect("scan_in_0", "chain_flop", "SCD")
    layout = design.write(tmp_path / "chain.def")
    settings = tmp_path / "floorplan.mk"
    settings.write_text("CORE_AREA = 10 10 470 30\nEPC_UTILIZATION_TARGET = 0.52\nEPC_UTILIZATION_SCAN = 0.5\n"
                        "EPC_SRAM_HALO = 10 4\n")
    config = tmp_path / "config.mk"
    config.write_text("export SCAN_CHAINS = 1\nexport SCAN_CHAIN_LIMIT = 600\n")
    result = subprocess.run([sys.executable, str(SCRIPTS / "check_floorplan.py"), "--def", str(layout),
                             "--settings", str(settings), "--config", str(config), "--lef", str(cell_lef)],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_floorplan_chains_leave_spare_flops_out(tmp_path, cells, cell_lef):
    design = partition(cells)
    design.connect("scan_out_0", "chain_flop", "Q")
    design.connect("scan_out_0", "PIN", "scan_out[0]")
    result = floorplan_check(design, tmp_path, cell_lef)
    assert "[check] PASS 1 chains of 1 hold 1 of 1 scan flops" in result.stdout


def test_floorplan_chains_fail_on_a_stitched_spare_flop(tmp_path, cells, cell_lef):
    design = partition(cells)
    design.disconnect("spare_g00_sdfrbp_0", "SCD")
    design.connect("chain_middle", "chain_flop", "Q")
    design.connect("chain_middle", "spare_g00_sdfrbp_0", "SCD")
    design.connect("scan_out_0", "spare_g00_sdfrbp_0", "Q")
    design.connect("scan_out_0", "PIN", "scan_out[0]")
    result = floorplan_check(design, tmp_path, cell_lef)
    assert result.returncode == 1
    assert "[check] FAIL 1 chains of 1 hold 2 of 1 scan flops" in result.stdout


def write_used(path, rows, header="cell\tmaster\tgroup\tuse\tchain"):
    path.write_text("\n".join([header, *("\t".join(row) for row in rows)]) + "\n")
    return path


def rewired(cells):
    # Put spare_g00_inv_0 between the slot register's Q and D, and load the g01 flop from it
    design = partition(cells)
    design.disconnect("spare_g00_inv_0", "A")
    design.connect("slot_q", "g_slot\\[1\\].u_reg", "Q")
    design.connect("slot_q", "spare_g00_inv_0", "A")
    design.connect("slot_d", "spare_g00_inv_0", "Y")
    design.connect("slot_d", "g_slot\\[1\\].u_reg", "D")
    design.disconnect("spare_g01_sdfrbp_0", "D")
    design.connect("slot_d", "spare_g01_sdfrbp_0", "D")
    return design


GOOD_USED = [("spare_g00_inv_0", "sg13g2_inv_2", "g00", "slot next state", "-"),
             ("spare_g01_sdfrbp_0", "sg13g2_sdfrbp_1", "g01", "u_slot.copy", "-")]


def test_good_used_list_passes(tmp_path, cells, cell_lef):
    used = write_used(tmp_path / "used.tsv", GOOD_USED)
    listing = tmp_path / "spares.tsv"
    result = run_check(rewired(cells), tmp_path / "rewired.def", cell_lef, "--used", str(used), "--list", str(listing))
    assert result.returncode == 0
    assert not failed(result)
    assert "2 of 2 used cells left their spare state" in result.stdout
    assert "55 of 55 spare inputs tied" in result.stdout
    assert "no spare flop in a scan chain: 3 of 3 flops" in result.stdout
    assert "[check] 0 of 2 groups left complete, 2 cells used in 2" in result.stdout
    assert "[check] used in g00: spare_g00_inv_0 (slot next state)" in result.stdout
    rows = [line.split("\t") for line in listing.read_text().splitlines()]
    assert rows[0] == ["group", "cell", "master", "x", "y", "orientation", "clock", "state"]
    states = {row[1]: row[7] for row in rows[1:]}
    assert len(states) == 36
    assert {name for name, state in states.items() if state == "used"} == {"spare_g00_inv_0", "spare_g01_sdfrbp_0"}
    assert set(states.values()) == {"spare", "used"}


def test_rewired_spares_without_the_list_fail(tmp_path, cells, cell_lef):
    result = run_check(rewired(cells), tmp_path / "rewired.def", cell_lef)
    assert_fails(result, "58 of 60 spare inputs tied", "spare_g00_inv_0/A on slot_q")
    assert_fails(result, "spare_g00_inv_0/Y drives")


def test_used_cell_that_is_no_spare_fails(tmp_path, cells, cell_lef):
    rows = [*GOOD_USED, ("clock_buffer_0", "sg13g2_buf_8", "g00", "clock", "-"),
            ("spare_g07_inv_0", "sg13g2_inv_2", "g07", "nothing", "-")]
    used = write_used(tmp_path / "used.tsv", rows)
    result = run_check(rewired(cells), tmp_path / "rewired.def", cell_lef, "--used", str(used))
    assert_fails(result, "2 listed cells are spare cells", "clock_buffer_0 is no spare cell of a group",
                 "spare_g07_inv_0 is not in the layout")


def test_used_spare_still_tied_fails(tmp_path, cells, cell_lef):
    rows = [*GOOD_USED, ("spare_g01_nand2_0", "sg13g2_nand2_1", "g01", "unwired", "-"),
            ("spare_g01_tielo_2", "sg13g2_tielo", "g01", "unwired tie", "-")]
    used = write_used(tmp_path / "used.tsv", rows)
    result = run_check(rewired(cells), tmp_path / "rewired.def", cell_lef, "--used", str(used))
    assert_fails(result, "2 of 4 used cells left their spare state",
                 "listed used but still tied with open outputs: spare_g01_nand2_0; spare_g01_tielo_2")


def test_cell_listed_twice_fails(tmp_path, cells, cell_lef):
    used = write_used(tmp_path / "used.tsv", [*GOOD_USED, GOOD_USED[0]])
    result = run_check(rewired(cells), tmp_path / "rewired.def", cell_lef, "--used", str(used))
    assert_fails(result, "spare_g00_inv_0 listed twice (lines 2 and 4)")


def test_used_list_with_a_malformed_line_fails(tmp_path, cells, cell_lef):
    used = tmp_path / "used.tsv"
    used.write_text("# used spare cells\ncell\tmaster\tgroup\tuse\tchain\n\n"
                    + "\t".join(GOOD_USED[0]) + "\n" + "\t".join(GOOD_USED[1][:4]) + "\n")
    result = run_check(rewired(cells), tmp_path / "rewired.def", cell_lef, "--used", str(used))
    assert_fails(result, "1 rows read", "line 5 has 4 fields")


def test_used_list_with_a_wrong_chain_fails(tmp_path, cells, cell_lef):
    rows = [GOOD_USED[0][:4] + ("scan_out[2]",), GOOD_USED[1][:4] + ("chain 2",)]
    used = write_used(tmp_path / "used.tsv", rows)
    result = run_check(rewired(cells), tmp_path / "rewired.def", cell_lef, "--used", str(used))
    assert_fails(result, "line 3 names chain chain 2")
    assert_fails(result, "spare_g00_inv_0 is no flop but is listed on chain scan_out[2]")


def test_used_list_without_header_fails(tmp_path, cells, cell_lef):
    used = write_used(tmp_path / "used.tsv", GOOD_USED, header="cell\tmaster\tgroup\tchain")
    result = run_check(rewired(cells), tmp_path / "rewired.def", cell_lef, "--used", str(used))
    assert_fails(result, "line 1 is no header cell master group use chain")


def test_missing_used_list_fails(tmp_path, cells, cell_lef):
    result = run_check(rewired(cells), tmp_path / "rewired.def", cell_lef, "--used", str(tmp_path / "none.tsv"))
    assert_fails(result, "missing input", "none.tsv")
