"""Flat timing and model comparison scripts on a four-tile chain"""

import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "flat_timing"
FLAT = ROOT / "scripts" / "flat_timing.tcl"
MODEL = ROOT / "scripts" / "model_vs_flat.tcl"
ABUTTED = ROOT / "scripts" / "abutted_nets.tcl"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TECH_LEF = Path(FLOW_HOME, "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")
ABUTTED_DEF = CASE / "top_abutted.def"


def run_tool(command, settings, log, shown, timeout):
    """Run one tool session with its settings in the environment, keep its log and show its result lines."""
    environment = dict(os.environ, FLOW_HOME=FLOW_HOME, **{key: str(value) for key, value in settings.items()})
    print(f"running {Path(command[-1]).name} with {settings}", flush=True)
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=timeout)
    output = result.stdout + result.stderr
    Path(log).write_text(output)
    for line in output.splitlines():
        if re.match(shown, line):
            print("   ", line, flush=True)
    return result.returncode, output


def run_sta(script, settings, log):
    """Run one sta session on the flat timing or model script."""
    sta = shutil.which("sta")
    if sta is None:
        pytest.fail("sta is not installed, so the flat timing scripts cannot run")
    if not Path(FLOW_HOME, "platforms", "asap7", "lib", "NLDM").is_dir():
        pytest.fail(f"no ASAP7 platform under {FLOW_HOME}")
    return run_tool([sta, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], settings, log,
                    r"(FIGURE|MISS|ERROR|FLAT|MODEL|  worst)", 300)


def run_openroad(script, settings, log):
    """Run one openroad session on the abutted net script."""
    openroad = shutil.which("openroad")
    if openroad is None:
        pytest.fail("openroad is not installed, so the abutted net script cannot run")
    return run_tool([openroad, "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)], settings, log,
                    r"(abutted_nets|open |ERROR|ABUTTED)", 120)


def build_database(out, def_text):
    """Load the ASAP7 tech LEF, the small tile's abstract and a top DEF into a database."""
    if not TECH_LEF.is_file():
        pytest.fail(f"no ASAP7 tech LEF at {TECH_LEF}")
    out.mkdir(parents=True, exist_ok=True)
    (out / "top.def").write_text(def_text)
    script = out / "build.tcl"
    script.write_text(f"read_lef {TECH_LEF}\nread_lef {CASE / 'ipe_tile.lef'}\nread_def {out / 'top.def'}\n"
                      f"write_db {out / 'top.odb'}\n")
    code, output = run_openroad(script, {}, out / "build.log")
    assert code == 0 and (out / "top.odb").is_file(), output
    return out / "top.odb"


def write_abutted(out, def_text):
    """Build a top database from a DEF and run the abutted net script on it."""
    database = build_database(out, def_text)
    spef = out / "abutted.spef"
    code, output = run_openroad(ABUTTED, {"ABUTTED_DB": database, "ABUTTED_SPEF": spef}, out / "abutted.log")
    return code, output, spef


def spoil(text, old, new):
    assert old in text, f"{old!r} is not in the case"
    return text.replace(old, new)


def flat_settings(out, corner="ff", top="top_clean", tile_spef=CASE / "ipe_tile.spef"):
    return {
        "FLAT_CORNER": corner,
        "FLAT_MODE": "func",
        "TOP_NETLIST": CASE / f"{top}.v",
        "TOP_SPEF": CASE / f"{top}.spef",
        "TILE_NETLIST": CASE / "ipe_tile.v",
        "TILE_SPEF": tile_spef,
        "FLAT_SDC": CASE / "case.sdc",
        "FLAT_OUT": out,
        "FLAT_TILES": 4,
    }


def liberty_commands(corner):
    """Read every ASAP7 cell library of one corner, as the flow names them."""
    tag = corner.upper()
    nldm = Path(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
    if not nldm.is_dir():
        pytest.fail(f"no ASAP7 platform under {FLOW_HOME}")
    lines = []
    for vt in ("L", "R", "SL"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            lines.append(f"read_liberty {nldm}/asap7sc7p5t_{group}_{vt}VT_{tag}_nldm_{date}.lib.gz")
        lines.append(f"read_liberty {nldm}/asap7sc7p5t_SEQ_{vt}VT_{tag}_nldm_220123.lib")
    return lines


def write_view(out, corner):
    """Write the small tile's latest and earliest Liberty views at one corner, as the flow names them."""
    script = out / f"view_{corner}.tcl"
    lines = liberty_commands(corner)
    lines += [
        f"read_verilog {CASE / 'ipe_tile.v'}",
        "link_design ipe_tile",
        f"read_spef {CASE / 'ipe_tile.spef'}",
        f"read_sdc {CASE / 'tile.sdc'}",
        "set_propagated_clock [all_clocks]",
        f"write_timing_model -library_name ipe_tile_{corner} -cell_name ipe_tile {out / f'ipe_tile_{corner}.lib'}",
        f"write_timing_model -library_name ipe_tile_{corner}_min -cell_name ipe_tile "
        f"{out / f'ipe_tile_{corner}_min.lib'}",
    ]
    script.write_text("\n".join(lines) + "\n")
    code, output = run_sta(script, {}, out / f"view_{corner}.log")
    assert code == 0, output
    return out / f"ipe_tile_{corner}.lib"


@pytest.fixture(scope="module")
def clean_run(tmp_path_factory):
    out = tmp_path_factory.mktemp("clean")
    code, output = run_sta(FLAT, flat_settings(out), out / "flat.log")
    return out, code, output


def test_clean_chain_passes(clean_run):
    out, code, output = clean_run
    assert code == 0, output
    assert "FLAT TIMING PASS" in output
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", output, re.MULTILINE))
    for name in ("flat_hold_ff_lane_hops", "flat_hold_ff_uturn", "flat_hold_ff_chain_ends",
                 "flat_clock_neighbours_ff", "flat_lane_group_spread_ff", "flat_tile_clock_pins_ff",
                 "flat_tile_clock_pin_budget_ff"):
        assert name in figures, f"{name} missing from the figures"
    rows = [line.split("\t") for line in (out / "tile_pins.tsv").read_text().splitlines()]
    assert len(rows) == 1 + 4 * 3
    assert rows[0] == ["pin", "from", "to", "setup_ps", "hold_ps", "setup_no_crpr_ps", "hold_no_crpr_ps"]
    for row in rows[1:]:
        for signoff, bare in ((row[3], row[5]), (row[4], row[6])):
            assert (signoff == "-") == (bare == "-"), row
            if signoff != "-":
                assert float(bare) <= float(signoff) + 0.01, row


def test_port_coupling_is_kept(clean_run, tmp_path):
    # Couple the lane output's port node to the register output, which read_spef -path alone would drop
    out, code, output = clean_run
    assert code == 0, output
    spef = tmp_path / "ipe_tile.spef"
    text = spoil((CASE / "ipe_tile.spef").read_text(), "2 fwd_out[0] 0.2\n", "2 fwd_out[0] 0.2\n3 fwd_out[0] lane_q 3.0\n")
    spef.write_text(text)
    code, coupled = run_sta(FLAT, flat_settings(tmp_path, tile_spef=spef), tmp_path / "flat.log")
    assert code == 0, coupled
    assert "grounded 1 coupling capacitors" in coupled

    # Check that the heavier lane output is seen at every hop
    def setup(run_dir):
        return {row[0]: float(row[3]) for row in
                (line.split("\t") for line in (run_dir / "tile_pins.tsv").read_text().splitlines()[1:])
                if row[0].endswith("fwd_out[0]") and row[3] != "-"}
    clean, heavy = setup(out), setup(tmp_path)
    assert clean.keys() == heavy.keys() and clean
    assert all(heavy[pin] < clean[pin] - 1 for pin in clean), (clean, heavy)


def test_buffered_uturn_is_a_uturn(tmp_path):
    # Put a top buffer beside both tiles of the U-turn, as the top's placement stage does
    netlist = spoil((CASE / "top_clean.v").read_text(), "  wire lane_1_2;\n",
                    "  wire lane_1_2;\n  wire uturn_launch_0;\n  wire uturn_capture_0;\n")
    netlist = spoil(netlist, ".fwd_in(lane_0_1), .fwd_out(lane_1_2));",
                    ".fwd_in(lane_0_1), .fwd_out(uturn_launch_0));\n"
                    "  BUFx4_ASAP7_75t_L uturn_launch_0 (.A(uturn_launch_0), .Y(lane_1_2));\n"
                    "  BUFx2_ASAP7_75t_L uturn_capture_0 (.A(lane_1_2), .Y(uturn_capture_0));")
    netlist = spoil(netlist, ".fwd_in(lane_1_2), .fwd_out(lane_2_3));", ".fwd_in(uturn_capture_0), .fwd_out(lane_2_3));")
    spef = (CASE / "top_clean.spef").read_text()
    start = spef.index("*D_NET lane_1_2")
    nets = []
    for name, driver, load, cap in (("uturn_launch_0", "g_tile\\[1\\].u_tile:fwd_out[0]", "uturn_launch_0:A", 0.3),
                                    ("lane_1_2", "uturn_launch_0:Y", "uturn_capture_0:A", 4.0),
                                    ("uturn_capture_0", "uturn_capture_0:Y", "g_tile\\[2\\].u_tile:fwd_in[0]", 0.3)):
        nets.append(f"*D_NET {name} {cap:.2f}\n*CONN\n*I {driver} O\n*I {load} I\n*CAP\n1 {driver} {cap / 2:.2f}\n"
                    f"2 {load} {cap / 2:.2f}\n*RES\n1 {driver} {load} {cap / 8:.3f}\n*END\n\n")
    spef = spef[:start] + "".join(nets) + spef[spef.index("*D_NET lane_2_3"):]
    (tmp_path / "top_uturn.v").write_text(netlist)
    (tmp_path / "top_uturn.spef").write_text(spef)
    settings = flat_settings(tmp_path)
    settings["TOP_NETLIST"] = tmp_path / "top_uturn.v"
    settings["TOP_SPEF"] = tmp_path / "top_uturn.spef"
    code, output = run_sta(FLAT, settings, tmp_path / "flat.log")
    assert code == 0, output
    assert "flat_hold_ff_uturn" in dict(re.findall(r"^FIGURE (\S+) (\S+)$", output, re.MULTILINE)), output
    rows = {row[0]: row for row in (line.split("\t") for line in (tmp_path / "tile_pins.tsv").read_text().splitlines())}
    assert rows["g_tile[1].u_tile/fwd_out[0]"][2] == "tile2", rows
    assert rows["g_tile[2].u_tile/fwd_in[0]"][1] == "tile1", rows


def test_late_tile_clock_pin_fails(tmp_path):
    # Make the top's clock net slow enough that the tiles' pins pass their budget
    top = tmp_path / "top_late_clock.spef"
    text = (CASE / "top_clean.spef").read_text()
    clock = text[text.index("*D_NET clk "):text.index("*END", text.index("*D_NET clk "))]
    slow = re.sub(r"^(\d+ \S+ \S+) ([0-9.]+)$", lambda match: f"{match.group(1)} {float(match.group(2)) * 100000:.3f}",
                  clock[clock.index("*RES"):], flags=re.MULTILINE)
    top.write_text(text.replace(clock, clock[:clock.index("*RES")] + slow))
    settings = flat_settings(tmp_path)
    settings["TOP_SPEF"] = top
    code, output = run_sta(FLAT, settings, tmp_path / "flat.log")
    assert code == 1, output
    assert re.search(r"^MISS a tile clock pin is reached at [0-9.]+ ps at FF, over its budget", output, re.MULTILINE), output


def test_planted_hold_miss_fails(tmp_path):
    code, output = run_sta(FLAT, flat_settings(tmp_path, top="top_hold_miss"), tmp_path / "flat.log")
    assert code == 1, output
    assert re.search(r"^MISS hold slack at FF on the uturn is -\d", output, re.MULTILINE), output
    assert "FLAT TIMING FAIL" in output


def test_missing_spef_fails(tmp_path):
    code, output = run_sta(FLAT, flat_settings(tmp_path, tile_spef=tmp_path / "absent.spef"), tmp_path / "flat.log")
    assert code == 2, output
    assert "missing input" in output


def test_incomplete_spef_fails(tmp_path):
    # Drop the lane register's output net from the tile's parasitics
    text = (CASE / "ipe_tile.spef").read_text()
    cut = re.sub(r"\*D_NET lane_q .*?\*END\n", "", text, flags=re.DOTALL)
    assert cut != text
    spef = tmp_path / "ipe_tile.spef"
    spef.write_text(cut)
    code, output = run_sta(FLAT, flat_settings(tmp_path, tile_spef=spef), tmp_path / "flat.log")
    assert code == 2, output
    assert "drivers have no or partial parasitics" in output


def test_foreign_coupling_fails(tmp_path):
    # Couple two nodes of other nets inside the lane output's net, which no grounding can place
    spef = tmp_path / "ipe_tile.spef"
    spef.write_text(spoil((CASE / "ipe_tile.spef").read_text(), "2 fwd_out[0] 0.2\n",
                          "2 fwd_out[0] 0.2\n3 lane_q clock 3.0\n"))
    code, output = run_sta(FLAT, flat_settings(tmp_path, tile_spef=spef), tmp_path / "flat.log")
    assert code == 2, output
    assert "couples two nodes that are not on net fwd_out[0]" in output


def test_models_match_flat(clean_run, tmp_path):
    out, code, output = clean_run
    view = write_view(tmp_path, "ff")
    settings = {
        "FLAT_CORNER": "ff",
        "FLAT_MODE": "func",
        "TOP_NETLIST": CASE / "top_clean.v",
        "TOP_SPEF": CASE / "top_clean.spef",
        "TILE_LIB": view,
        "FLAT_SDC": CASE / "case.sdc",
        "FLAT_PINS": out / "tile_pins.tsv",
        "MODEL_OUT": tmp_path / "model",
    }
    code, output = run_sta(MODEL, settings, tmp_path / "model.log")
    assert code == 0, output
    assert "MODEL VS FLAT PASS" in output

    # Compare the slow view against the fast flat run
    settings["TILE_LIB"] = write_view(tmp_path, "ss")
    settings["MODEL_OUT"] = tmp_path / "model_wrong"
    code, output = run_sta(MODEL, settings, tmp_path / "model_wrong.log")
    assert code == 1, output
    assert "MODEL VS FLAT FAIL" in output


def model_settings(flat_dir, view, out):
    return {
        "FLAT_CORNER": "ff",
        "FLAT_MODE": "func",
        "TOP_NETLIST": CASE / "top_clean.v",
        "TOP_SPEF": CASE / "top_clean.spef",
        "TILE_LIB": view,
        "FLAT_SDC": CASE / "case.sdc",
        "FLAT_PINS": flat_dir / "tile_pins.tsv",
        "MODEL_OUT": out,
    }


def test_earliest_view_times_hold_only(clean_run, tmp_path):
    # Make the earliest view's clock-to-output 100 ps faster, which only the hold comparison may see
    out, code, output = clean_run
    assert code == 0, output
    view = write_view(tmp_path, "ff")
    earliest = tmp_path / "ipe_tile_ff_min.lib"
    text = earliest.read_text()
    arcs = re.findall(r"(cell_(?:rise|fall)\(\w+\) \{\s*index_1\([^)]*\);\s*values\(\")([^\"]*)", text)
    assert arcs, "no clock-to-output table in the view"
    for head, values in arcs:
        faster = ",".join(f"{float(value) - 100:.5f}" for value in values.split(","))
        text = text.replace(head + values, head + faster)
    earliest.write_text(text)
    code, output = run_sta(MODEL, model_settings(out, view, tmp_path / "model"), tmp_path / "model.log")
    assert code == 1, output
    assert "MODEL VS FLAT FAIL" in output
    assert re.search(r"^  worst setup\s+[+-]\d\.\d\d ps", output, re.MULTILINE), output
    assert re.search(r"^  worst hold\s+-(9\d|1\d\d)\.\d\d ps", output, re.MULTILINE), output


def test_missing_earliest_view_fails(clean_run, tmp_path):
    out, code, output = clean_run
    view = write_view(tmp_path, "ff")
    (tmp_path / "ipe_tile_ff_min.lib").unlink()
    code, output = run_sta(MODEL, model_settings(out, view, tmp_path / "model"), tmp_path / "model.log")
    assert code == 2, output
    assert "missing input" in output and "ipe_tile_ff_min.lib" in output


def test_pin_list_without_bare_slack_fails(clean_run, tmp_path):
    # Keep only the sign-off columns of the flat pin list, as an earlier flat run wrote it
    out, code, output = clean_run
    lines = [line.split("\t")[:5] for line in (out / "tile_pins.tsv").read_text().splitlines()]
    (tmp_path / "tile_pins.tsv").write_text("".join("\t".join(line) + "\n" for line in lines))
    view = write_view(tmp_path, "ff")
    code, output = run_sta(MODEL, model_settings(tmp_path, view, tmp_path / "model"), tmp_path / "model.log")
    assert code == 2, output
    assert "is not a flat timing pin list with slack without CRPR" in output


def test_run_without_top_spef_is_marked(tmp_path):
    settings = flat_settings(tmp_path)
    settings["FLAT_NO_TOP_SPEF"] = 1
    settings["TOP_SPEF"] = tmp_path / "absent.spef"
    code, output = run_sta(FLAT, settings, tmp_path / "flat.log")
    assert code == 0, output
    assert "WARNING: no top SPEF is read" in output
    assert "NOT SIGN-OFF: run without a top SPEF" in output


@pytest.fixture(scope="module")
def abutted_run(tmp_path_factory):
    out = tmp_path_factory.mktemp("abutted")
    code, output, spef = write_abutted(out, ABUTTED_DEF.read_text())
    return out, code, output, spef


def test_abutted_hops_written(abutted_run):
    out, code, output, spef = abutted_run
    assert code == 0, output
    assert "abutted_nets: 2 wireless nets, 2 abutted hops, 0 unloaded drivers, 0 left open" in output
    text = spef.read_text()
    assert text.count("*D_NET ") == 2, text
    assert r"forward_lane\[2\][0]" not in text, "the routed U-turn was written as a hop"
    hop = "\n".join([
        r"*D_NET forward_lane\[1\][0] 0",
        "*CONN",
        r"*I g_tile\[0\].u_tile:fwd_out[0] O *D ipe_tile",
        r"*I g_tile\[1\].u_tile:fwd_in[0] I *D ipe_tile",
        "*RES",
        r"1 g_tile\[0\].u_tile:fwd_out[0] g_tile\[1\].u_tile:fwd_in[0] 0.001",
        "*END",
    ])
    assert hop in text, text
    assert r"*I g_tile\[2\].u_tile:fwd_out[0] O" in text and r"*I g_tile\[3\].u_tile:fwd_in[0] I" in text


def test_header_matches_extractor(abutted_run, tmp_path):
    # Extract the same database and compare the header lines that set names and units
    out, code, output, spef = abutted_run
    assert code == 0, output
    script = tmp_path / "extract.tcl"
    platform = Path(FLOW_HOME, "platforms", "asap7")
    script.write_text("\n".join([
        f"read_liberty {platform}/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
        f"read_db {out / 'top.odb'}",
        f"source {platform}/setRC.tcl",
        f"extract_parasitics -ext_model_file {platform}/rcx_patterns.rules",
        f"write_spef {tmp_path / 'extracted.spef'}",
    ]) + "\n")
    code, output = run_openroad(script, {}, tmp_path / "extract.log")
    assert code == 0, output
    keys = ("*SPEF", "*DESIGN ", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT",
            "*R_UNIT", "*L_UNIT")
    extracted = [line for line in (tmp_path / "extracted.spef").read_text().splitlines() if line.startswith(keys)]
    written = [line for line in spef.read_text().splitlines() if line.startswith(keys)]
    assert len(extracted) == len(keys)
    assert written == extracted

    # Check that each hop keeps the net name that the extractor gives it in its name map
    names = set(re.findall(r"^\*\d+ (\S+)$", (tmp_path / "extracted.spef").read_text(), re.MULTILINE))
    hops = re.findall(r"^\*D_NET (\S+) ", spef.read_text(), re.MULTILINE)
    assert hops and set(hops) <= names, (hops, names)


@pytest.mark.parametrize("old, new, fault", [
    pytest.param("FIXED ( 15000 4000 ) N", "FIXED ( 15100 4000 ) N",
                 r"open forward_lane\[1\][0]: no wire and the pins do not abut", id="tiles_apart"),
    pytest.param("fwd_in[0] )\n  + ROUTED M5 ( 24900 16012 ) ( 24900 33988 ) ;", "fwd_in[0] ) ;",
                 r"open forward_lane\[2\][0]: no wire and the pins do not abut", id="uturn_unrouted"),
    pytest.param("( PIN lane_out )\n  + ROUTED M4 ( 0 33988 ) ( 5100 33988 ) ;", "( PIN lane_out ) ;",
                 "open lane_out: no wire to top port lane_out", id="port_unrouted"),
    pytest.param(r"- forward_lane\[1\][0] ( g_tile\[0\].u_tile fwd_out[0] ) ", r"- forward_lane\[1\][0] ",
                 r"open forward_lane\[1\][0]: no wire and no driver for g_tile\[1\].u_tile:fwd_in[0]",
                 id="input_undriven"),
])
def test_wireless_net_not_abutted_fails(tmp_path, old, new, fault):
    # Leave a SPEF of an earlier run in place, which a failed run must remove
    spef = tmp_path / "abutted.spef"
    spef.write_text("*SPEF\n")
    code, output, spef = write_abutted(tmp_path, spoil(ABUTTED_DEF.read_text(), old, new))
    assert code == 1, output
    assert fault in output
    assert "1 left open" in output
    assert "ABUTTED NETS FAIL" in output
    assert not spef.exists(), "a failed run left a SPEF behind"
    assert fault.removeprefix("open ") in (tmp_path / "abutted_opens.txt").read_text()


def test_unloaded_driver_is_not_open(tmp_path):
    text = spoil(ABUTTED_DEF.read_text(), r"( g_tile\[0\].u_tile fwd_out[0] ) ( g_tile\[1\].u_tile fwd_in[0] ) ;",
                 r"( g_tile\[0\].u_tile fwd_out[0] ) ;")
    code, output, spef = write_abutted(tmp_path, text)
    assert code == 0, output
    assert "2 wireless nets, 1 abutted hops, 1 unloaded drivers, 0 left open" in output
    assert spef.read_text().count("*D_NET ") == 1


def abutted_settings(out, abutted_spef=None):
    settings = flat_settings(out, top="top_abutted")
    if abutted_spef is not None:
        settings["TOP_ABUTTED_SPEF"] = abutted_spef
    return settings


def test_lanes_without_abutted_spef_fail(tmp_path):
    code, output = run_sta(FLAT, abutted_settings(tmp_path), tmp_path / "flat.log")
    assert code == 2, output
    assert "drivers have no or partial parasitics" in output
    unannotated = (tmp_path / "unannotated.txt").read_text().splitlines()
    assert r"partial g_tile\[0\].u_tile/lane_driver/Y" in unannotated
    assert r"partial g_tile\[2\].u_tile/lane_driver/Y" in unannotated


@pytest.fixture(scope="module")
def abutted_flat_run(abutted_run, tmp_path_factory):
    spef = abutted_run[3]
    out = tmp_path_factory.mktemp("abutted_flat")
    code, output = run_sta(FLAT, abutted_settings(out, spef), out / "flat.log")
    return out, code, output


def test_lanes_with_abutted_spef_pass(abutted_run, abutted_flat_run):
    assert abutted_run[1] == 0, abutted_run[2]
    out, code, output = abutted_flat_run
    assert code == 0, output
    assert f"read {abutted_run[3]}" in output
    assert "drivers without full parasitics: 0" in output
    assert "FLAT TIMING PASS" in output
    hops = [line.split("\t") for line in (out / "tile_pins.tsv").read_text().splitlines()
            if re.match(r"g_tile\[[02]\]\.u_tile/fwd_out", line)]
    assert [hop[1:3] for hop in hops] == [["tile0", "tile1"], ["tile2", "tile3"]]
    assert all(hop[3] != "-" and hop[4] != "-" for hop in hops), hops


def test_model_reads_abutted_spef(abutted_run, abutted_flat_run, tmp_path):
    out, code, output = abutted_flat_run
    assert code == 0, output
    settings = {
        "FLAT_CORNER": "ff",
        "FLAT_MODE": "func",
        "TOP_NETLIST": CASE / "top_abutted.v",
        "TOP_SPEF": CASE / "top_abutted.spef",
        "TOP_ABUTTED_SPEF": abutted_run[3],
        "TILE_LIB": write_view(tmp_path, "ff"),
        "FLAT_SDC": CASE / "case.sdc",
        "FLAT_PINS": out / "tile_pins.tsv",
        "MODEL_OUT": tmp_path / "model",
    }
    code, output = run_sta(MODEL, settings, tmp_path / "model.log")
    assert code == 0, output
    assert f"and {abutted_run[3]}, 0 drivers without full parasitics" in output
    assert "MODEL VS FLAT PASS" in output


def test_port_budgets_leave_tile_registers_out(tmp_path):
    """Port budgets at the mean clock arrival count the top's registers only, as the model run sees them."""
    settings = flat_settings(tmp_path / "flat")
    settings["FLAT_SDC"] = CASE / "case_mean.sdc"
    code, output = run_sta(FLAT, settings, tmp_path / "flat.log")
    assert code == 0, output
    found = re.search(r"port budgets over the top's registers \((\d+) tile register pins left out\): (.*)", output)
    assert found, output
    assert int(found.group(1)) > 0
    assert found.group(2) == "no top register, so at the clock edge"

    model = model_settings(tmp_path / "flat", write_view(tmp_path, "ff"), tmp_path / "model")
    model["FLAT_SDC"] = CASE / "case_mean.sdc"
    code, output = run_sta(MODEL, model, tmp_path / "model.log")
    assert code == 0, output
    assert "MODEL VS FLAT PASS" in output


def test_unclocked_tile_register_fails(tmp_path):
    # Cut the clock inside one tile, so that its registers see no edge
    sdc = tmp_path / "case_cut_clock.sdc"
    sdc.write_text((CASE / "case.sdc").read_text() + "\nset_disable_timing [get_cells {g_tile[2].u_tile/clock_buffer}]\n")
    settings = flat_settings(tmp_path)
    settings["FLAT_SDC"] = sdc
    code, output = run_sta(FLAT, settings, tmp_path / "flat.log")
    assert code == 1, output
    assert re.search(r"^  unclocked register: g_tile\[2\]\.u_tile/\S+/CLK has no rise arrival", output, re.MULTILINE), output
    assert re.search(r"^MISS \d+ registers without a clock edge or unconstrained endpoints in func at FF", output,
                     re.MULTILINE), output
