"""Order of the top's pins along each edge against a written order"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow/top/pin_order.py"


def write_def(path, north):
    """A die with its pins on the north edge in the order given, and one on the west edge"""
    pins = []
    for index, name in enumerate(north):
        pins.append(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL + PORT "
                    f"+ LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( {1000 + 1000 * index} 9640 ) N ;")
    pins.append("- west_in + NET west_in + DIRECTION INPUT + USE SIGNAL + PORT "
                "+ LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 5000 ) N ;")
    pins.append("- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT "
                "+ LAYER TopMetal2 ( -1000 -2000 ) ( 1000 2000 ) + FIXED ( 5000 2000 ) N ;")
    path.write_text("\n".join(["VERSION 5.8 ;", "DESIGN cem_top ;", "UNITS DISTANCE MICRONS 1000 ;",
                               "DIEAREA ( 0 0 ) ( 20000 10000 ) ;", f"PINS {len(pins)} ;", *pins,
                               "END PINS", "END DESIGN", ""]))


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)


def test_order_written_and_checked(tmp_path):
    write_def(tmp_path / "released.def", ["a", "b", "c"])
    order = tmp_path / "order.txt"
    result = run("--def", tmp_path / "released.def", "--source", "a test layout", "--out", order)
    assert result.returncode == 0, result.stdout + result.stderr
    assert [line for line in order.read_text().splitlines() if not line.startswith("#")] == \
        ["north a", "north b", "north c", "west west_in"]
    write_def(tmp_path / "new.def", ["a", "b", "c"])
    result = run("--def", tmp_path / "new.def", "--check", order)
    assert result.returncode == 0, result.stdout + result.stderr


def test_changed_order_fails(tmp_path):
    write_def(tmp_path / "released.def", ["a", "b", "c"])
    order = tmp_path / "order.txt"
    run("--def", tmp_path / "released.def", "--source", "a test layout", "--out", order)
    write_def(tmp_path / "new.def", ["b", "a", "c"])
    result = run("--def", tmp_path / "new.def", "--check", order)
    assert result.returncode == 1
    assert "MISS place 1: b on the north edge where the order has a" in result.stdout
