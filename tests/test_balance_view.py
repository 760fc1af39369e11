"""Clock tree paths of the slice view copy that the top's clock tree reads."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow/top/balance_view.py"

VIEW = """library (cem_slice_slow) {
  cell ("cem_slice") {
    pin("clk_core") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_8) {
 values("1.3,1.4");
        }
        cell_fall(template_8) {
 values("1.2,1.3");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_8) {
 values("1.5,1.6");
        }
        cell_fall(template_8) {
 values("1.4,1.5");
        }
      }
    }
  }
}
"""


def run(tmp_path, latency_text):
    view = tmp_path / "view.lib"
    view.write_text(VIEW)
    latency = tmp_path / "latency.txt"
    latency.write_text(latency_text)
    out = tmp_path / "balance.lib"
    result = subprocess.run([sys.executable, str(SCRIPT), str(view), str(latency), str(out)],
                            capture_output=True, text=True)
    return result, out


def test_tree_paths_take_the_mean(tmp_path):
    result, out = run(tmp_path, "corner slow\nmean_register 1.4\nlatest_sink 1.575\n")
    assert result.returncode == 0, result.stdout + result.stderr
    text = out.read_text()
    assert text.count('values("1.40000,1.50000")') == 2
    assert text.count('values("1.30000,1.40000")') == 2
    assert "1.5,1.6" not in text


def test_latency_of_another_layout_fails(tmp_path):
    # a latest sink that the view does not show, as from another layout
    result, out = run(tmp_path, "corner slow\nmean_register 1.4\nlatest_sink 1.70\n")
    assert result.returncode != 0
    assert "do not fit" in result.stdout + result.stderr
    assert not out.exists()


def test_unparsed_latency_fails(tmp_path):
    result, _ = run(tmp_path, "corner slow\nmean_register\n")
    assert result.returncode != 0
    assert "unparsed line" in result.stdout + result.stderr
