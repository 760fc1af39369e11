"""The slice views' load limits: copied from the reference view, and a
failure where the views list different pins."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "slice" / "view_limits.py"


def view(limits):
    pins = "".join(
        f'    pin("{name}") {{\n      direction : output;\n      max_capacitance : {value:.5f};\n    }}\n'
        for name, value in limits.items()
    )
    return f"library (v) {{\n  cell (cem_slice) {{\n{pins}  }}\n}}\n"


def run(tmp_path, reference, target):
    (tmp_path / "ref.lib").write_text(view(reference))
    (tmp_path / "target.lib").write_text(view(target))
    return subprocess.run(
        [sys.executable, str(SCRIPT), str(tmp_path / "ref.lib"), str(tmp_path / "target.lib"), str(tmp_path / "out.lib")],
        capture_output=True, text=True,
    )


def test_limits_copied(tmp_path):
    result = run(tmp_path, {"scan_out[2]": 1.2, "bist_done": 0.6}, {"scan_out[2]": 0.3, "bist_done": 0.6})
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "out.lib").read_text()
    assert "max_capacitance : 1.20000;" in text
    assert "max_capacitance : 0.30000;" not in text
    assert "1 of 2" in result.stdout


def test_different_pins_fail(tmp_path):
    result = run(tmp_path, {"scan_out[2]": 1.2, "bist_done": 0.6}, {"scan_out[2]": 0.3})
    assert result.returncode != 0
    assert "differ" in result.stderr


def test_no_limits_fail(tmp_path):
    result = run(tmp_path, {}, {"scan_out[2]": 0.3})
    assert result.returncode != 0
