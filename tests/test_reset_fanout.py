# ----------------------------------------------------------------------------
# test_reset_fanout.py
# Reset fan-out check on small synchronisers
# ----------------------------------------------------------------------------

import json
import os
import subprocess
import sys

ROOT  = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "checks", "reset_fanout.py")
CASES = os.path.join(ROOT, "tests", "cases", "reset_fanout_cases.sv")


def run_check(tmp_path, top, files=(CASES,)):
    design = tmp_path / "design.json"
    design.write_text(json.dumps({"top": top, "files": list(files), "reset": {"port": "rst_n"}}))
    run = subprocess.run([sys.executable, CHECK, "--design", str(design), "--out", str(tmp_path / "out"),
                          "--timeout", "120"], capture_output=True, text=True, timeout=180)
    return run.returncode, run.stdout + run.stderr


def test_direct_fanout_fails(tmp_path):
    status, output = run_check(tmp_path, "reset_fanout_direct")
    assert status == 1, output
    assert output.splitlines()[-1].startswith("RESET FANOUT FAIL")
    for flop in ("count[0]", "count[1]", "flag"):
        assert f"receiver      {flop} " in output, output
    assert "rst_n: asynchronous flops 2, receivers 3" in output


def test_retimed_assertion_passes(tmp_path):
    status, output = run_check(tmp_path, "reset_fanout_retimed")
    assert status == 0, output
    assert "receiver      assert_stage " in output
    assert output.splitlines()[-1].startswith("RESET FANOUT PASS")


def test_no_asynchronous_flop_fails(tmp_path):
    status, output = run_check(tmp_path, "reset_fanout_none")
    assert status == 1, output
    assert "no flop with an asynchronous set or reset" in output


def test_missing_file_fails(tmp_path):
    status, output = run_check(tmp_path, "reset_fanout_direct", (CASES, str(tmp_path / "absent.sv")))
    assert status == 1, output
    assert "check did not run" in output
