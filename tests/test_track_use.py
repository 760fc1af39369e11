# Track-use check on made-up layouts

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"

SLICE_LEF = """VERSION 5.8 ;
MACRO cem_slice
  CLASS BLOCK ;
  SIZE 1150.08 BY 1262.52 ;
  PIN fto_in[0]
    DIRECTION INPUT ;
    PORT
      LAYER Metal5 ;
        RECT 1149.88 600.0 1150.08 600.2 ;
    END
  END fto_in[0]
END cem_slice
END LIBRARY
"""


def write_def(path, crossing_nets):
    """Four slices and pairs of cells joined across them, west column to center."""
    slices = [40320, 1230240, 2820000, 4009920]
    components = [f"- u_slice{index} cem_slice + FIXED ( {x} 0 ) N ;" for index, x in enumerate(slices)]
    nets = []
    for index in range(crossing_nets):
        components.append(f"- west{index} sg13g2_buf_1 + PLACED ( 10080 {3780 * (index % 300)} ) N ;")
        components.append(f"- center{index} sg13g2_buf_1 + PLACED ( 2500000 {3780 * (index % 300)} ) N ;")
        nets.append(f"- link{index} ( west{index} X ) ( center{index} A ) + USE SIGNAL ;")
    text = "\n".join([
        "VERSION 5.8 ;", "DESIGN cem_top ;", "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 5160000 1300320 ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])
    path.write_text(text)


def run_tracks(folder, crossing_nets, strict=True):
    (folder / "cem_slice.lef").write_text(SLICE_LEF)
    write_def(folder / "top.def", crossing_nets)
    command = [sys.executable, str(ROOT / "scripts/track_use.py"), "--def", str(folder / "top.def"),
               "--lef", str(PLATFORM / "lef/sg13g2_tech.lef"), str(PLATFORM / "lef/sg13g2_stdcell.lef"),
               str(folder / "cem_slice.lef"), "--band-rows", "10", "--out", str(folder / "tracks.rst")]
    if strict:
        command.append("--strict")
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    print(result.stdout)
    return result


def test_light_band_passes(tmp_path):
    result = run_tracks(tmp_path, 20)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "20 wires on 180 tracks" in result.stdout
    assert "ESTIMATE" in (tmp_path / "tracks.rst").read_text()


def test_crowded_band_fails(tmp_path):
    result = run_tracks(tmp_path, 200)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "200 wires on 180 tracks" in result.stdout
    assert "FAIL" in result.stdout


def test_crowded_estimate_is_reported(tmp_path):
    result = run_tracks(tmp_path, 200, strict=False)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "OVER" in result.stdout
