"""Registers without a clock edge and unconstrained endpoints in the shift constraints"""

import re
import shutil
import subprocess
from pathlib import Path

import pytest

from test_flat_timing import liberty_commands

ROOT = Path(__file__).resolve().parent.parent
FLUSH_TILE = ROOT / "tests" / "cases" / "scan_flush" / "flush_tile.v"
HELD_SDC = ROOT / "tests" / "cases" / "untimed" / "shift_test_mode_held.sdc"
UNTIMED = ROOT / "scripts" / "untimed.tcl"
GATED_FLOPS = {"chain1_1", "chain2_0", "chain2_1", "chain2_3"}


def untimed(tmp_path, sdc):
    """Run the untimed check on the flush tile under one SDC and return its findings."""
    sta = shutil.which("sta")
    if sta is None:
        pytest.fail("sta is not installed, so the untimed check cannot run")
    lines = liberty_commands("ss")
    lines += [
        f"read_verilog {FLUSH_TILE}",
        "link_design flush_tile",
        f"read_sdc {sdc}",
        f"source {UNTIMED}",
        "set findings [untimed_findings]",
        'foreach finding $findings { puts "FINDING $finding" }',
        'puts "UNTIMED [llength $findings]"',
    ]
    script = tmp_path / "untimed.tcl"
    script.write_text("\n".join(lines) + "\n")
    print(f"running the untimed check with {sdc}", flush=True)
    result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", str(script)], cwd=ROOT, capture_output=True,
                            text=True, timeout=120)
    output = result.stdout + result.stderr
    (tmp_path / "untimed.log").write_text(output)
    total = re.search(r"^UNTIMED (\d+)$", output, re.MULTILINE)
    assert result.returncode == 0 and total, output
    findings = re.findall(r"^FINDING (.*)$", output, re.MULTILINE)
    assert len(findings) == int(total.group(1)), output
    for finding in findings:
        print("   ", finding, flush=True)
    return findings


def test_tile_shift_constraints_time_every_register(tmp_path):
    assert untimed(tmp_path, ROOT / "constraints" / "ipe_tile" / "shift.sdc") == []


def test_test_mode_held_leaves_gated_flops_untimed(tmp_path):
    findings = untimed(tmp_path, HELD_SDC)
    unclocked = {re.match(r"unclocked register: (\w+)/CLK ", finding).group(1)
                 for finding in findings if finding.startswith("unclocked register")}
    unconstrained = [finding for finding in findings if finding.startswith("unconstrained endpoint")]
    assert unclocked == GATED_FLOPS, findings
    assert len(unconstrained) == 9, findings
    assert len(findings) == 13, findings
