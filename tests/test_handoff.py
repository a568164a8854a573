"""Hand-off folder and manifest"""

import csv
import hashlib
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "handoff"
SCRIPT = ROOT / "scripts" / "handoff.py"
CORNERS = ("ss", "tt", "ff")


@pytest.fixture
def repo(tmp_path):
    """A small repository whose commit the manifest names."""
    if shutil.which("git") is None:
        pytest.fail("git is not installed, so the manifest cannot name a commit")
    folder = tmp_path / "repo"
    folder.mkdir()
    (folder / "README").write_text("hand-off case\n")
    for command in (["init", "-q"], ["add", "README"],
                    ["-c", "user.name=case", "-c", "user.email=case@localhost", "commit", "-q", "-m", "case"]):
        subprocess.run(["git", "-C", str(folder), *command], check=True, capture_output=True)
    return folder


def inputs(tmp_path):
    """Copy the case into a folder of its own, so that a test can spoil any file."""
    folder = tmp_path / "inputs"
    shutil.copytree(CASE, folder)
    return folder


def arguments(folder, out, repo, run="r99"):
    views = [("ipe_top", "-", folder / "top.def", "ipe_top.def")]
    views += [("ipe_top", corner, folder / f"ipe_top_{corner}.lib", f"ipe_top_{corner}.lib") for corner in CORNERS]
    command = [sys.executable, str(SCRIPT), "--out", str(out), "--run", run, "--repo", str(repo)]
    for view in views:
        command += ["--view", *map(str, view)]
    command += ["--lane-pins", str(folder / "check_tile.txt"), str(folder / "check_top.txt"),
                "--top-def", str(folder / "top.def")]
    for corner in ("ss", "ff"):
        command += ["--model-vs-flat", corner, str(folder / f"model_func_{corner}.txt")]
    command += ["--flat-input", str(folder / "top.def")]
    for corner in CORNERS:
        command += ["--top-model", corner, str(folder / f"ipe_top_{corner}.lib")]
    return command


def run(command):
    print("running", " ".join(Path(part).name if "/" in part else part for part in command[1:]), flush=True)
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    for line in (result.stdout + result.stderr).splitlines():
        print("   ", line, flush=True)
    return result


def manifest_rows(out):
    with open(out / "MANIFEST.tsv", newline="") as reader:
        return list(csv.DictReader(reader, delimiter="\t"))


def spoil(path, old, new):
    text = path.read_text()
    assert old in text, f"{old!r} is not in {path.name}"
    path.write_text(text.replace(old, new))


def test_complete_handoff(tmp_path, repo):
    folder = inputs(tmp_path)
    out = tmp_path / "handoff"
    result = run(arguments(folder, out, repo))
    assert result.returncode == 0

    # Check every row against its copy
    commit = subprocess.run(["git", "-C", str(repo), "rev-parse", "HEAD"], capture_output=True, text=True,
                            check=True).stdout.strip()
    rows = manifest_rows(out)
    assert len(rows) == 7
    for row in rows:
        data = (out / row["file"]).read_bytes()
        assert int(row["bytes"]) == len(data) > 0
        assert row["sha256"] == hashlib.sha256(data).hexdigest()
        assert (row["commit"], row["tree"], row["run"]) == (commit, "clean", "r99")
    assert {row["corner"] for row in rows} == {"-", "ss", "tt", "ff"}

    # Check the reports
    lanes = (out / "checks" / "lane_pins.txt").read_text()
    assert "Run r99" in lanes and "6202 of 6202 lane hops" in lanes and "2 in R0, 1 in R180" in lanes
    assert "rows outside the lane check: ir_reports, ir_sum" in lanes
    assert "27778 pin checks compared, 46 beyond 10 ps" in (out / "checks" / "model_vs_flat.txt").read_text()
    models = (out / "checks" / "top_models.txt").read_text()
    assert "clk to ib_valid 863.0 ps rise" in models and "clk insertion delay 257.0 to 327.5 ps" in models


def test_dirty_tree(tmp_path, repo):
    (repo / "README").write_text("changed\n")
    out = tmp_path / "handoff"
    assert run(arguments(inputs(tmp_path), out, repo)).returncode == 0
    assert {row["tree"] for row in manifest_rows(out)} == {"dirty"}


def test_empty_view(tmp_path, repo):
    folder = inputs(tmp_path)
    out = tmp_path / "handoff"
    assert run(arguments(folder, out, repo)).returncode == 0
    (folder / "ipe_top_tt.lib").write_text("")
    result = run(arguments(folder, out, repo))
    assert result.returncode == 1
    assert "ipe_top_tt.lib is empty" in result.stderr
    assert not (out / "MANIFEST.tsv").exists() and not (out / "ipe_top").exists()


@pytest.mark.parametrize("name, message", [("ipe_top_ff.lib", "ipe_top_ff.lib is missing"),
                                           ("model_func_ff.txt", "model against flat (ff): no log")])
def test_missing_input(tmp_path, repo, name, message):
    folder = inputs(tmp_path)
    (folder / name).unlink()
    result = run(arguments(folder, tmp_path / "handoff", repo))
    assert result.returncode == 1
    assert message in result.stderr


def test_no_run(tmp_path, repo):
    result = run(arguments(inputs(tmp_path), tmp_path / "handoff", repo, run=""))
    assert result.returncode == 1
    assert "no run given" in result.stderr


SPOILED = {
    "lane_row_failed": ("check_top.txt", "pass  lane_abutment      6202 of 6202", "FAIL  lane_abutment      6201 of 6202",
                        "FAIL  lane_abutment"),
    "lane_check_unfinished": ("check_tile.txt", "check_physical tile: all passed\n", "", "did not finish"),
    "no_rotated_tile": ("top.def", "( 109296 115560 ) S ;", "( 109296 115560 ) N ;", "no tile in R180"),
    "model_without_verdict": ("model_func_ss.txt", "MODEL VS FLAT FAIL\n", "", "has no verdict"),
    "insertion_reversed": ("ipe_top_ff.lib", 'values("257.00000");', 'values("357.00000");',
                           "earliest insertion delay 357.0 ps is after its latest 327.5 ps"),
}


@pytest.mark.parametrize("case", SPOILED)
def test_spoiled_input(tmp_path, repo, case):
    name, old, new, message = SPOILED[case]
    folder = inputs(tmp_path)
    spoil(folder / name, old, new)
    result = run(arguments(folder, tmp_path / "handoff", repo))
    assert result.returncode == 1
    assert message in result.stderr


def test_model_older_than_input(tmp_path, repo):
    folder = inputs(tmp_path)
    log = folder / "model_func_ss.txt"
    os.utime(folder / "top.def", (log.stat().st_atime, log.stat().st_mtime + 60))
    result = run(arguments(folder, tmp_path / "handoff", repo))
    assert result.returncode == 1
    assert "run make model-vs-flat again" in result.stderr


def test_fast_corner_slower(tmp_path, repo):
    folder = inputs(tmp_path)
    slow = (folder / "ipe_top_ss.lib").read_text()
    (folder / "ipe_top_ss.lib").write_text((folder / "ipe_top_ff.lib").read_text())
    (folder / "ipe_top_ff.lib").write_text(slow)
    result = run(arguments(folder, tmp_path / "handoff", repo))
    assert result.returncode == 1
    assert "is not the slower" in result.stderr
