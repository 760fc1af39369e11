"""Routed slack check on made-up stage reports"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_slack.py"

MET = {"setup_worst_slack_slow_ns": 0.308, "setup_worst_slack_fast_ns": 2.1,
       "hold_worst_slack_slow_ns": 0.4, "hold_worst_slack_fast_ns": 0.045}


def report(folder, name, values):
    """A stage report as the flow writes it, with the given slacks"""
    path = folder / f"{name}.txt"
    lines = [f"stage {name}", "instances 100"]
    lines += [f"{key} {value}" for key, value in values.items()]
    path.write_text("\n".join(lines) + "\n")
    return path


def run(*reports):
    """The check's exit code and output on MODE=REPORT arguments"""
    result = subprocess.run([sys.executable, str(SCRIPT), "--level", "slice", *reports],
                            capture_output=True, text=True, timeout=60)
    print(result.stdout)
    return result.returncode, result.stdout


def test_met_slack_passes(tmp_path):
    code, output = run(*(f"{mode}={report(tmp_path, mode, MET)}" for mode in ("func", "mbist", "shift")))
    assert code == 0
    assert "slack check passed" in output


def test_negative_hold_fails(tmp_path):
    values = dict(MET, hold_worst_slack_fast_ns=-0.002)
    code, output = run(f"func={report(tmp_path, 'func', MET)}", f"shift={report(tmp_path, 'shift', values)}")
    assert code == 1
    assert "shift: hold slack -0.002 ns at the fast corner" in output


def test_negative_setup_fails(tmp_path):
    values = dict(MET, setup_worst_slack_slow_ns=-0.150)
    code, output = run(f"func={report(tmp_path, 'func', values)}")
    assert code == 1
    assert "func: setup slack -0.150 ns at the slow corner" in output


def test_missing_corner_fails(tmp_path):
    values = {key: value for key, value in MET.items() if "fast" not in key}
    code, output = run(f"func={report(tmp_path, 'func', values)}")
    assert code == 1
    assert "no setup slack at the fast corner" in output


def test_missing_report_fails(tmp_path):
    code, output = run(f"func={tmp_path / 'final_func.txt'}")
    assert code == 1
    assert "is missing" in output


def test_untimed_corner_fails(tmp_path):
    values = dict(MET, setup_worst_slack_slow_ns="1e+30")
    code, output = run(f"mbist={report(tmp_path, 'mbist', values)}")
    assert code == 1
    assert "no setup path timed at the slow corner" in output


def test_unread_value_fails(tmp_path):
    values = dict(MET, hold_worst_slack_slow_ns="nan?")
    code, output = run(f"mbist={report(tmp_path, 'mbist', values)}")
    assert code == 1
    assert "unread line" in output
