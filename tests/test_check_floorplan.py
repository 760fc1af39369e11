# Floorplan check on made-up layouts

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM_LEF = (Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
            / "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef")
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# A slice abstract with the specification's size and one pin on its outer side
SLICE_LEF = """VERSION 5.8 ;
MACRO cem_slice
  CLASS BLOCK ;
  SIZE 1178.40 BY 1262.52 ;
  PIN fti_in[0]
    DIRECTION INPUT ;
    PORT
      LAYER Metal5 ;
        RECT 0.0 600.0 0.2 600.2 ;
    END
  END fti_in[0]
END cem_slice
END LIBRARY
"""


def write_def(path, slice_orients=("N", "N", "FN", "FN"), pin_a=(2711360, 1300320),
              logic_x=2611360, run_cell=None, tied_slice=0, scan=False, row_sites=94):
    """A top layout in the specification's floorplan, with a few cells and pins.

    Its one row holds the cells at about 62%. With scan, both flip-flops are
    scan flip-flops in one chain, which mixes the two clocks.
    """
    flop = "sg13g2_sdfrbpq_1" if scan else "sg13g2_dfrbpq_1"
    slices = [40320, 1234080, 2938080, 4131840]
    components = [f"- u_slice{index} cem_slice + FIXED ( {x} 0 ) {orient} ;"
                  for index, (x, orient) in enumerate(zip(slices, slice_orients))]
    components += [
        f"- u_map.u_sram.u_sram {SRAM} + FIXED ( 2497440 1141560 ) N ;",
        f"- u_loop.u_sram.u_sram {SRAM} + FIXED ( 2461440 37800 ) FS ;",
        f"- flop {flop} + PLACED ( {logic_x} 604800 ) N ;",
        f"- reg_flop {flop} + PLACED ( 10080 604800 ) N ;",
        f"- tie sg13g2_tielo + PLACED ( 10080 642600 ) N ;",
    ]
    if run_cell:
        components.append(f"- run_buffer sg13g2_buf_8 + PLACED ( {run_cell[0]} {run_cell[1]} ) N ;")
    rows = [f"ROW ROW_0 CoreSite 0 302400 N DO {row_sites} BY 1 STEP 480 0 ;"]
    pins = [
        f"- a_tdata[0] + NET a_tdata[0] + DIRECTION INPUT + USE SIGNAL + PORT "
        f"+ LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( {pin_a[0]} {pin_a[1]} ) N ;",
        "- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL + PORT "
        "+ LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 2671360 1300320 ) N ;",
        "- clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL + PORT "
        "+ LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 0 700000 ) N ;",
        "- eg_tvalid + NET eg_tvalid + DIRECTION OUTPUT + USE SIGNAL + PORT "
        "+ LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 2711360 0 ) N ;",
    ]
    nets = [
        "- clk_core ( PIN clk_core ) ( flop CLK ) + USE SIGNAL ;",
        "- clk_reg ( PIN clk_reg ) ( reg_flop CLK ) + USE SIGNAL ;",
        "- a_tdata[0] ( PIN a_tdata[0] ) ( flop D ) + USE SIGNAL ;",
        "- eg_tvalid ( PIN eg_tvalid ) ( flop Q ) + USE SIGNAL ;",
        f"- tied ( tie L_LO ) ( u_slice{tied_slice} fti_in[0] ) + USE SIGNAL ;",
    ]
    if scan:
        pins += [
            "- scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL + PORT "
            "+ LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 0 800000 ) N ;",
            "- scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL + PORT "
            "+ LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 0 810000 ) N ;",
        ]
        nets[3] = "- eg_tvalid ( PIN eg_tvalid ) ( flop Q ) ( reg_flop SCD ) + USE SIGNAL ;"
        nets += [
            "- scan_in[16] ( PIN scan_in[16] ) ( flop SCD ) + USE SIGNAL ;",
            "- scan_out[16] ( reg_flop Q ) ( PIN scan_out[16] ) + USE SIGNAL ;",
        ]
    text = "\n".join([
        "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN cem_top ;",
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 5320320 1300320 ) ;", *rows,
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pins)} ;", *pins, "END PINS",
        f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])
    path.write_text(text)


def run_check(folder, def_path):
    slice_lef = folder / "cem_slice.lef"
    slice_lef.write_text(SLICE_LEF)
    command = [sys.executable, str(ROOT / "scripts/check_floorplan.py"), "--level", "top",
               "--settings", str(ROOT / "flow/top/top.mk"),
               "--limits", str(ROOT / "signoff/cem_top.limits.toml"),
               "--def", str(def_path),
               "--lef", str(PLATFORM / "lef/sg13g2_tech.lef"),
               str(PLATFORM / "lef/sg13g2_stdcell.lef"), str(SRAM_LEF), str(slice_lef)]
    # The flow's settings that make exports would stand over the file's
    environment = {name: value for name, value in os.environ.items()
                   if not name.startswith(("TOP_", "SLICE_"))}
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, env=environment)
    print(result.stdout)
    return result


@pytest.mark.parametrize("change", [
    {},
    # a long run's cell in the first channel's rows beside the band
    {"run_cell": (1220640, 1232280), "row_sites": 115},
])
def test_plan_layout_passes(tmp_path, change):
    write_def(tmp_path / "good.def", **change)
    result = run_check(tmp_path, tmp_path / "good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "check_floorplan: PASS" in result.stdout


@pytest.mark.parametrize("change, miss", [
    ({"slice_orients": ("N", "N", "N", "FN")}, "u_slice2 orientation N, the plan's FN"),
    ({"pin_a": (0, 600000)}, "a_tdata[0] on west edge, planned north"),
    ({"logic_x": 1255680}, "1 cells there, such as flop"),
    ({"logic_x": 1211680}, "1 cells there, such as flop"),
    ({"run_cell": (1220640, 1213380)}, "1 cells there, such as run_buffer"),
    ({"scan": True}, "chain from scan_in[16]: 2 flip-flops on clk_core, clk_reg"),
    ({"row_sites": 200}, "utilization 29.0%"),
])
def test_bad_layout_fails(tmp_path, change, miss):
    write_def(tmp_path / "bad.def", **change)
    result = run_check(tmp_path, tmp_path / "bad.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "check_floorplan: FAIL" in result.stdout
    assert any(line.startswith("MISS") and miss in line for line in result.stdout.splitlines())


def test_missing_def_fails(tmp_path):
    result = run_check(tmp_path, tmp_path / "absent.def")
    assert result.returncode == 1
    assert "could not run" in result.stdout
