# Power grid checks on small made-up grids

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "power_check.py"
ACTIVITY = ROOT / "scripts" / "power_activity.py"

# A technology with two metals, one cut layer between them and the LEF's own limits
TECH_LEF = """
LAYER Metal1
  TYPE ROUTING ;
  WIDTH 0.16 ;
  DCCURRENTDENSITY AVERAGE 1 ;
END Metal1

LAYER Via1
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.4 ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 2 ; #mA/um
END Metal2
"""

# A Metal1 rail 0.44 um wide, a Metal2 stripe 1 um wide and a via of 2 cuts
SHAPES = """units 1000
kind\tlayer\tcuts\txmin\tymin\txmax\tymax
wire\tMetal1\t0\t0\t0\t100000\t440
wire\tMetal2\t0\t49500\t0\t50500\t100000
via\tVia1\t2\t49500\t0\t50500\t440
"""


def write_grid(folder, rail_ma, via_ma, extra_row=""):
    """One net VDD whose rail and via carry the given currents."""
    (folder / "tech.lef").write_text(TECH_LEF)
    (folder / "VDD.shapes.tsv").write_text(SHAPES)
    rows = ["Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current",
            f"Metal1,10.0000,0.2200,Metal1,20.0000,0.2200,{rail_ma * 1e-3:.4e}",
            f"Metal1,50.0000,0.2200,Metal2,50.0000,0.2200,{via_ma * 1e-3:.4e}",
            f"Metal2,50.0000,0.2200,Metal2,50.0000,80.0000,{via_ma * 1e-3:.4e}"]
    if extra_row:
        rows.append(extra_row)
    (folder / "VDD.current.csv").write_text("\n".join(rows) + "\n")


def run_em(folder):
    command = [sys.executable, str(CHECK), "em", "--folder", str(folder), "--lef", str(folder / "tech.lef"),
               "--nets", "VDD", "--level", "tiny"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout)
    return result


def test_currents_within_limits_pass(tmp_path):
    write_grid(tmp_path, 0.40, 0.70)
    result = run_em(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "em: PASS, tiny" in result.stdout


def test_rail_over_its_limit_fails(tmp_path):
    # 0.5 mA on 0.44 um of Metal1 at 1 mA/um
    write_grid(tmp_path, 0.50, 0.70)
    result = run_em(tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "VDD on Metal1 (grid) at 1.136 of its limit" in result.stdout


def test_via_over_its_limit_fails(tmp_path):
    # 0.9 mA through 2 cuts at 0.4 mA a cut
    write_grid(tmp_path, 0.10, 0.90)
    result = run_em(tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "VDD on Via1 (grid) at 1.125 of its limit" in result.stdout


def test_current_off_the_grid_fails(tmp_path):
    write_grid(tmp_path, 0.10, 0.10, "Metal1,500.0000,500.0000,Metal1,510.0000,500.0000,1.0e-06")
    result = run_em(tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "lie on no wire or via of its grid" in result.stdout


def test_unparsed_current_line_fails(tmp_path):
    write_grid(tmp_path, 0.10, 0.10, "Metal1,five,0.2200,Metal1,20.0000,0.2200,1.0e-06")
    result = run_em(tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "not understood" in result.stdout


def test_limit_table_fails(tmp_path):
    write_grid(tmp_path, 0.10, 0.10)
    lef = TECH_LEF.replace("DCCURRENTDENSITY AVERAGE 1 ;", "DCCURRENTDENSITY AVERAGE\n    WIDTH 0.2 1.0 ;")
    (tmp_path / "tech.lef").write_text(lef)
    result = run_em(tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "current limit not understood" in result.stdout


def test_missing_current_file_fails(tmp_path):
    write_grid(tmp_path, 0.10, 0.10)
    (tmp_path / "VDD.current.csv").unlink()
    result = run_em(tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "em: FAIL" in result.stdout


def run_ir(folder, vdd_low, vss_high, limit=1.5):
    """Rails of 1.2 V whose worst pins sit at the given voltages."""
    (folder / "limits.toml").write_text(f"kind = \"block\"\n\n[limits]\nir_drop_pct = {limit}\n")
    (folder / "ir.tsv").write_text("net\ttype\tsupply_v\tpower_w\tsources\nVDD\tPOWER\t1.2\t0.05\t2 feed points\n"
                                   "VSS\tGROUND\t1.2\t0.05\t2 feed points\n")
    header = "Instance,Terminal,Layer,X location,Y location,Voltage\n"
    (folder / "VDD.voltage.csv").write_text(header + "u_a,VDD,Metal1,1.0,2.0,1.1995\n"
                                            f"u_b,VDD,Metal1,3.0,4.0,{vdd_low}\n")
    (folder / "VSS.voltage.csv").write_text(header + f"u_a,VSS,Metal1,1.0,2.0,{vss_high}\n"
                                            "u_b,VSS,Metal1,3.0,4.0,0.0004\n")
    command = [sys.executable, str(CHECK), "ir", "--folder", str(folder), "--summary", str(folder / "ir.tsv"),
               "--limits", str(folder / "limits.toml"), "--level", "tiny"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout)
    return result


def test_drop_within_limit_passes(tmp_path):
    result = run_ir(tmp_path, 1.19, 0.012)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "ir: PASS, tiny" in result.stdout


def test_drop_over_limit_fails(tmp_path):
    # 20 mV of 1.2 V is 1.667%
    result = run_ir(tmp_path, 1.18, 0.012)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "VDD drops 1.667%" in result.stdout


def test_ground_bounce_over_limit_fails(tmp_path):
    result = run_ir(tmp_path, 1.19, 0.019)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "VSS drops 1.583%" in result.stdout


def test_limits_file_without_ir_limit_fails(tmp_path):
    result = run_ir(tmp_path, 1.19, 0.012)
    (tmp_path / "limits.toml").write_text("kind = \"block\"\n")
    command = [sys.executable, str(CHECK), "ir", "--folder", str(tmp_path), "--summary", str(tmp_path / "ir.tsv"),
               "--limits", str(tmp_path / "limits.toml"), "--level", "tiny"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "gives no [limits] ir_drop_pct" in result.stdout


FAKE_RUN = """
import sys
from pathlib import Path
vcd = [arg.split("=", 1)[1] for arg in sys.argv if arg.startswith("+activity_vcd=")][0]
cycles = int(sys.argv[1])
stamps = int(sys.argv[2])
Path(vcd).write_text("$timescale 1ps $end\\n$enddefinitions $end\\n#1000000\\n1!\\n#%d\\n0!\\n"
                     % (1000000 + stamps * 8000))
print("POWER window start_ps 1000000")
print("POWER window end_ps %d" % (1000000 + cycles * 8000))
print("POWER window cycles %d" % cycles)
print("POWER window closed")
"""


def run_activity(folder, cycles, stamps, build_template="true {files} {top} {dir}"):
    """The activity step with a stand-in simulator that writes a dump of the given span."""
    runner = folder / "fake_run.py"
    runner.write_text(FAKE_RUN)
    model = folder / "model.v"
    model.write_text("module model; endmodule\n")
    environment = dict(os.environ, POWER_SIM_BUILD=build_template,
                       POWER_SIM_RUN=f"{sys.executable} {runner} {cycles} {stamps} {{plusargs}} {{top}}")
    command = [sys.executable, str(ACTIVITY), "--build", str(folder / "sim"), "--vcd", str(folder / "a.vcd"),
               "--files", str(model), "--timeout", "60"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, env=environment)
    print(result.stdout)
    return result


def test_activity_window_passes(tmp_path):
    result = run_activity(tmp_path, 100, 100)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "activity: PASS, first phase of 100 cycles" in result.stdout


def test_activity_dump_of_wrong_span_fails(tmp_path):
    # A dump whose time unit is off by a factor of ten
    result = run_activity(tmp_path, 100, 1000)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "the dump spans" in result.stdout


def test_activity_failed_build_fails(tmp_path):
    result = run_activity(tmp_path, 100, 100, build_template="false {files} {top} {dir}")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "the build ended with status 1" in result.stdout


def test_activity_without_simulator_fails(tmp_path):
    result = run_activity(tmp_path, 100, 100, build_template="")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "command lines) are not set" in result.stdout


def test_grid_run_with_missing_input_fails(tmp_path):
    environment = dict(os.environ, POWER_DEF=str(tmp_path / "none.def"))
    command = ["openroad", "-no_splash", "-exit", str(ROOT / "scripts" / "power_grid.tcl")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, cwd=ROOT, env=environment)
    print(result.stdout)
    assert result.returncode != 0, result.stdout + result.stderr
    assert "none.def is missing or empty" in result.stdout + result.stderr


# SRAM clock power from the states at each clock edge

SRAM = ROOT / "scripts" / "power_sram.py"

# One made-up SRAM with the kit's way of stating its clock pin's power
SRAM_LIBERTY = """library (tiny_sram) {
  voltage_unit : "1V" ;
  capacitive_load_unit (1, pf) ;
  type (A_1_0) { base_type : array ; bit_width : 2 ; }
  cell (TINY_SRAM) {
    bus (A_ADDR) { bus_type : A_1_0 ; direction : input ; }
    pin (A_MEN) { direction : input ; }
    pin (A_WEN) { direction : input ; }
    pin (A_REN) { direction : input ; }
    pin (A_CLK) {
      direction : input ;
      clock : true ;
      internal_power () { when : "A_MEN & A_WEN & !A_REN" ; rise_power ("scalar") { values (80.0) ; } fall_power ("scalar") { values (0) ; } }
      internal_power () { when : "A_MEN & !A_WEN & A_REN" ; rise_power ("scalar") { values (60.0) ; } fall_power ("scalar") { values (0) ; } }
      internal_power () { when : "A_MEN & A_WEN & A_REN" ; rise_power ("scalar") { values (100.0) ; } fall_power ("scalar") { values (0) ; } }
    }
  }
}
"""


def sram_dump(cycles, unknown=False):
    """Four cycles of 8 ns: the enables held, writes and reads taking turns, set at each edge."""
    lines = ["$timescale 1ps $end", "$scope module tb $end", "$scope module dut $end",
             "$scope module u_mem $end", "$var wire 1 ! A_CLK $end", "$var wire 1 & A_MEN $end",
             "$var wire 1 # A_WEN $end", "$var wire 1 $ A_REN $end", "$var wire 2 % A_ADDR [1:0] $end",
             "$upscope $end", "$upscope $end", "$upscope $end", "$enddefinitions $end",
             "#0", "0!", "1&", "x#" if unknown else "1#", "0$", "b00 %"]
    for cycle in range(cycles):
        write = cycle % 2 == 0
        lines += [f"#{cycle * 8000 + 4000}", "1!", "0#" if write else "1#", "1$" if write else "0$",
                  f"#{cycle * 8000 + 8000}", "0!"]
    return "\n".join(lines) + "\n"


def run_sram(folder, dump, scope="tb/dut"):
    (folder / "tiny.lib").write_text(SRAM_LIBERTY)
    (folder / "a.vcd").write_text(dump)
    command = [sys.executable, str(SRAM), "--vcd", str(folder / "a.vcd"), "--scopes", scope,
               "--liberty", str(folder / "tiny.lib"), "--out", str(folder / "sram.tsv")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(result.stdout + result.stderr)
    return result


def test_sram_power_counts_each_edge_with_its_state(tmp_path):
    result = run_sram(tmp_path, sram_dump(4))
    assert result.returncode == 0
    header, row = (tmp_path / "sram.tsv").read_text().splitlines()
    fields = row.split("\t")
    assert fields[1:5] == ["u_mem", "TINY_SRAM", "A_CLK", "4"]
    # Two writes and two reads of 80 and 60 pJ in 32 ns
    assert abs(float(fields[5]) - (2 * 80e-12 + 2 * 60e-12) / 32e-9) < 1e-6
    # Independent enables, each high half the time, weigh the read-and-write state too
    assert float(fields[6]) < float(fields[5])


def test_sram_power_with_unknown_enable_fails(tmp_path):
    result = run_sram(tmp_path, sram_dump(4, unknown=True))
    assert result.returncode == 1
    assert "unknown state pin" in result.stdout


def test_sram_power_without_sram_in_scope_fails(tmp_path):
    result = run_sram(tmp_path, sram_dump(4), scope="tb")
    assert result.returncode == 1
    assert "no SRAM below tb" in result.stdout


def test_sram_power_of_unmatched_cell_fails(tmp_path):
    result = run_sram(tmp_path, sram_dump(4).replace("$var wire 2 % A_ADDR [1:0]", "$var wire 3 % A_ADDR [2:0]"))
    assert result.returncode == 1
    assert "matches 0 SRAM cells" in result.stdout
