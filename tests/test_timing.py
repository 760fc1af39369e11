# Flat timing, port budget and clock report checks on made-up inputs

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TIMING = [sys.executable, str(ROOT / "scripts" / "timing.py")]
CELL_LIB = (Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
            / "sg13g2_stdcell_slow_1p08V_125C.lib")


def run(arguments, timeout=600):
    result = subprocess.run(arguments, capture_output=True, text=True, cwd=ROOT, timeout=timeout)
    print(result.stdout + result.stderr)
    return result


# Tool sessions

def session(folder, script, timeout=60, inputs=(), outputs=()):
    """Run a Python stand-in for a tool through the session runner."""
    program = folder / "tool.py"
    program.write_text(script)
    arguments = TIMING + ["session", "--name", "stand_in", "--log", str(folder / "tool.log"),
                          "--timeout", str(timeout), "--progress", "^tool"]
    if inputs:
        arguments += ["--inputs", *map(str, inputs)]
    if outputs:
        arguments += ["--outputs", *map(str, outputs)]
    return run(arguments + ["--", sys.executable, str(program)])


FINISHING = """
import sys
from pathlib import Path
print("tool: working")
Path(sys.argv[0]).with_name("out.txt").write_text("figures")
print("tool: done (1 s)")
"""


def test_session_passes(tmp_path):
    result = session(tmp_path, FINISHING, outputs=[tmp_path / "out.txt"])
    assert result.returncode == 0
    assert "stand_in: PASS" in result.stdout


def test_session_missing_input_fails(tmp_path):
    result = session(tmp_path, FINISHING, inputs=[tmp_path / "absent.v"], outputs=[tmp_path / "out.txt"])
    assert result.returncode == 1
    assert "missing input" in result.stdout


def test_session_crash_fails(tmp_path):
    result = session(tmp_path, "import os\nprint('tool: working')\nos.abort()\n")
    assert result.returncode == 1
    assert "exit status" in result.stdout


def test_session_timeout_fails(tmp_path):
    result = session(tmp_path, "import time\nprint('tool: working', flush=True)\ntime.sleep(60)\n", timeout=2)
    assert result.returncode == 1
    assert "timed out after 2 s" in result.stdout


def test_session_warning_fails(tmp_path):
    script = FINISHING.replace('print("tool: working")', 'print("Warning: top.sdc line 3, port \'x\' not found.")')
    result = session(tmp_path, script, outputs=[tmp_path / "out.txt"])
    assert result.returncode == 1
    assert "port 'x' not found" in result.stdout


def test_session_without_end_fails(tmp_path):
    result = session(tmp_path, FINISHING.replace('print("tool: done (1 s)")', ""), outputs=[tmp_path / "out.txt"])
    assert result.returncode == 1
    assert "no line that says it is done" in result.stdout


def test_session_without_output_fails(tmp_path):
    result = session(tmp_path, FINISHING, outputs=[tmp_path / "other.txt"])
    assert result.returncode == 1
    assert "no output" in result.stdout


# Reports from made-up session folders

SUMMARY = """level flat
mode func
corner {corner}
top_tree built
instances 10
setup_wns_ns {setup}
setup_worst_slack_ns 0.5
setup_tns_ns 0.0
setup_violations 0
hold_wns_ns 0.0
hold_worst_slack_ns 0.1
hold_tns_ns 0.0
hold_violations 0
edge_setup_worst_slack_ns 0.5
edge_path setup 0.5 top_reg/Q u_slice0/u_reg/D
edge_hold_worst_slack_ns 0.1
seconds 3
"""


def summaries(folder, setup="0.0", extra=""):
    folders = []
    for corner in ("slow", "fast"):
        session_folder = folder / f"func_{corner}"
        session_folder.mkdir(parents=True)
        (session_folder / "summary.txt").write_text(SUMMARY.format(corner=corner, setup=setup) + extra)
        folders.append(str(session_folder))
    return folders


def test_flat_report_passes(tmp_path):
    result = run(TIMING + ["flat", "--sessions", *summaries(tmp_path), "--out", str(tmp_path / "flat.txt")])
    assert result.returncode == 0
    assert "flat timing: PASS" in result.stdout


def test_flat_report_negative_slack_fails(tmp_path):
    result = run(TIMING + ["flat", "--sessions", *summaries(tmp_path, setup="-0.012"), "--out", str(tmp_path / "flat.txt")])
    assert result.returncode == 1
    assert "setup WNS -0.012 ns in mode func at slow" in result.stdout


def test_flat_report_unparsed_line_fails(tmp_path):
    folders = summaries(tmp_path, extra="setup_wns_ps 12\n")
    result = run(TIMING + ["flat", "--sessions", *folders, "--out", str(tmp_path / "flat.txt")])
    assert result.returncode == 1
    assert "unparsed line 'setup_wns_ps 12'" in result.stdout


def test_flat_report_missing_session_fails(tmp_path):
    result = run(TIMING + ["flat", "--sessions", str(tmp_path / "func_slow"), "--out", str(tmp_path / "flat.txt")])
    assert result.returncode == 1
    assert "summary.txt is missing" in result.stdout


def clock_session(folder, corner, slew, limit):
    session_folder = folder / f"func_{corner}"
    session_folder.mkdir(parents=True)
    (session_folder / "summary.txt").write_text(SUMMARY.format(corner=corner, setup="0.0"))
    (session_folder / "latency.tsv").write_text(
        "latency\tclk\ttiny\tregister\tr1/CLK\t0.40\t0.44\n"
        "latency\tclk\ttiny\tregister\tr2/CLK\t0.50\t0.56\n"
        "latency\tclk\ttiny\tmacro\tm/CLK\t0.30\t0.32\n")
    lines = [f"slew\ttiny\tbuf/A\tclk\t{slew}", "slew\ttiny\tr1/CLK\tclk\t0.05"]
    if limit:
        lines.insert(0, "limit\tclock\tclk\t0.15\t-clock_path")
    (session_folder / "slew.tsv").write_text("\n".join(lines) + "\n")
    return str(session_folder)


UTILIZATION = ("print('ok   utilization 55.0% (10 cells, 55 um2 over 100 um2 of rows) within 61% to 63%'); "
               "print('check_floorplan: PASS')")
OLD_UTILIZATION = "print('ok   utilization 55.0% (10 cells, 55 um2 over 100 um2) within 62%'); print('check_floorplan: PASS')"


def test_clock_report_passes(tmp_path):
    folders = [clock_session(tmp_path, corner, "0.12", True) for corner in ("slow", "fast")]
    result = run(TIMING + ["clocks", "--level", "tiny", "--sessions", *folders, "--out", str(tmp_path / "clocks.txt"),
                           "--", sys.executable, "-c", UTILIZATION])
    assert result.returncode == 0
    assert "Utilization 55.0%" in result.stdout
    assert "0.420  0.475  0.530  0.110" in result.stdout


def test_clock_report_slew_over_limit_fails(tmp_path):
    folders = [clock_session(tmp_path, corner, "0.16", True) for corner in ("slow", "fast")]
    result = run(TIMING + ["clocks", "--level", "tiny", "--sessions", *folders, "--out", str(tmp_path / "clocks.txt"),
                           "--", sys.executable, "-c", UTILIZATION])
    assert result.returncode == 1
    assert "clock slew 0.160 ns over 0.15 at buf/A" in result.stdout


def test_clock_report_without_limit_says_so(tmp_path):
    folders = [clock_session(tmp_path, corner, "0.16", False) for corner in ("slow", "fast")]
    result = run(TIMING + ["clocks", "--level", "tiny", "--sessions", *folders, "--out", str(tmp_path / "clocks.txt"),
                           "--", sys.executable, "-c", UTILIZATION])
    assert result.returncode == 0
    assert "no slew limit on clock paths" in result.stdout


def test_clock_report_unparsed_utilization_fails(tmp_path):
    folders = [clock_session(tmp_path, corner, "0.12", True) for corner in ("slow", "fast")]
    result = run(TIMING + ["clocks", "--level", "tiny", "--sessions", *folders, "--out", str(tmp_path / "clocks.txt"),
                           "--", sys.executable, "-c", OLD_UTILIZATION])
    assert result.returncode == 1
    assert "unparsed utilization line" in result.stdout


def test_clock_report_without_utilization_fails(tmp_path):
    folders = [clock_session(tmp_path, corner, "0.12", True) for corner in ("slow", "fast")]
    result = run(TIMING + ["clocks", "--level", "tiny", "--sessions", *folders, "--out", str(tmp_path / "clocks.txt"),
                           "--", sys.executable, "-c", "print('check_floorplan: FAIL')"])
    assert result.returncode == 1
    assert "no utilization line" in result.stdout


# A small two-level design through the timer

SLICE_NETLIST = """module tiny_slice (clk, d_in, q_out, ft_in, ft_out);
  input clk, d_in, ft_in;
  output q_out, ft_out;
  wire clk_b, n_in, n_q, n_hi;
  sg13g2_buf_4 u_clock (.A(clk), .X(clk_b));
  sg13g2_tiehi u_tie (.L_HI(n_hi));
  sg13g2_buf_1 u_in (.A(d_in), .X(n_in));
  sg13g2_dfrbpq_1 u_reg (.CLK(clk_b), .D(n_in), .RESET_B(n_hi), .Q(n_q));
  sg13g2_buf_1 u_out (.A(n_q), .X(q_out));
  sg13g2_buf_1 u_ft (.A(ft_in), .X(ft_out));
endmodule
"""

SLICE_SDC = """create_clock -name clk -period 8 [get_ports clk]
set_input_delay -clock clk -max 3.2 [get_ports d_in]
set_input_delay -clock clk -min 0.0 [get_ports d_in]
set_output_delay -clock clk -max 3.2 [get_ports q_out]
set_output_delay -clock clk -min 0.0 [get_ports q_out]
set_max_delay 1.5 -from [get_ports ft_in] -to [get_ports ft_out]
"""

TOP_SDC = """create_clock -name clk -period 8 [get_ports clk]
set_input_delay -clock clk 1.0 [get_ports din]
set_output_delay -clock clk 1.0 [get_ports dout]
"""


def top_netlist(chain):
    """A top whose launch register reaches the slice through a chain of buffers."""
    lines = ["module tiny_top (clk, din, dout, ft);", "  input clk, din;", "  output dout, ft;",
             f"  wire hi, b0, {', '.join(f'a{index}' for index in range(chain + 1))};",
             "  sg13g2_tiehi t (.L_HI(hi));",
             "  sg13g2_dfrbpq_1 r_launch (.CLK(clk), .D(din), .RESET_B(hi), .Q(a0));"]
    for index in range(chain):
        lines.append(f"  sg13g2_buf_1 c{index} (.A(a{index}), .X(a{index + 1}));")
    lines += [f"  tiny_slice u_slice0 (.clk(clk), .d_in(a{chain}), .q_out(b0), .ft_in(a0), .ft_out(ft));",
              "  sg13g2_dfrbpq_1 r_capture (.CLK(clk), .D(b0), .RESET_B(hi), .Q(dout));", "endmodule"]
    return "\n".join(lines) + "\n"


def spef(design, netlist, outputs):
    """Parasitics with one small wire for every net of a flat netlist."""
    nets = {}
    ports = {}
    for line in netlist.splitlines():
        words = line.replace(",", " ").replace(";", " ").split()
        if words and words[0] in ("input", "output"):
            for name in words[1:]:
                ports[name] = "I" if words[0] == "input" else "O"
                nets.setdefault(name, []).append(f"*P {name} {ports[name]}")
        elif words and (words[0].startswith("sg13g2_") or words[0] == "tiny_slice"):
            instance = words[1]
            for connection in line.split("(", 1)[1].rsplit(")", 1)[0].split("."):
                if "(" not in connection:
                    continue
                pin, net = connection.split("(")[0].strip(), connection.split("(")[1].split(")")[0].strip()
                direction = "O" if pin in outputs else "I"
                nets.setdefault(net, []).append(f"*I {instance}:{pin} {direction}")
    text = [f'*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "today"', '*VENDOR "test"', '*PROGRAM "test"',
            '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
            "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for net, connections in nets.items():
        text += [f"*D_NET {net} 0.002", "*CONN", *connections, "*CAP", f"1 {net}:1 0.002", "*RES"]
        for index, connection in enumerate(connections, 1):
            text.append(f"{index} {net}:1 {connection.split()[1]} 10")
        text += ["*END", ""]
    return "\n".join(text) + "\n"


def tiny_design(folder, chain, bad_constraint=False):
    """Netlists, parasitics and constraints of the small design."""
    outputs = ("X", "Q", "L_HI", "q_out", "ft_out")
    top = top_netlist(chain)
    (folder / "tiny_slice.v").write_text(SLICE_NETLIST)
    (folder / "tiny_top.v").write_text(top)
    (folder / "tiny_slice.spef").write_text(spef("tiny_slice", SLICE_NETLIST, outputs))
    (folder / "tiny_top.spef").write_text(spef("tiny_top", top, outputs))
    (folder / "tiny_slice.sdc").write_text(SLICE_SDC)
    top_sdc = TOP_SDC + ("set_false_path -from [get_ports no_such_port]\n" if bad_constraint else "")
    (folder / "tiny_top.sdc").write_text(top_sdc)


SLICE_LIMITS = """[[timing.port]]
name = "d_in"
input_ns = [0.0, 3.2]

[[timing.port]]
name = "q_out"
output_ns = [0.0, 3.2]
"""


def tiny_make(folder, target, *settings):
    (folder / "tiny_slice.toml").write_text(SLICE_LIMITS)
    return run(["make", "--no-print-directory", "-f", "Makefile", "-f", "scripts/timing.mk", target, *settings,
                f"TIMING_BUDGET_LIMITS={folder / 'tiny_slice.toml'}",
                f"TIMING_BUILD={folder / 'timing'}", "SLICE=tiny_slice", "TOP=tiny_top",
                "TIMING_MODES=func", "TIMING_CORNERS=slow", f"TIMING_LIBS_slow={CELL_LIB}",
                f"TIMING_SLICE_NETLIST={folder / 'tiny_slice.v'}", f"TIMING_SLICE_SPEF={folder / 'tiny_slice.spef'}",
                f"TIMING_TOP_NETLIST={folder / 'tiny_top.v'}", f"TIMING_TOP_SPEF={folder / 'tiny_top.spef'}",
                f"TIMING_TOP_SDC_func={folder / 'tiny_top.sdc'}", f"TIMING_SLICE_SDC_func={folder / 'tiny_slice.sdc'}",
                "TIMING_TOP_TREE=built", "TIMING_TIMEOUT=300"])


def test_tiny_budgets_pass(tmp_path):
    tiny_design(tmp_path, chain=2)
    result = tiny_make(tmp_path, "port-budgets")
    assert result.returncode == 0
    assert "port budgets: PASS" in result.stdout
    assert "1 compared" in result.stdout


def test_tiny_broken_budget_fails(tmp_path):
    tiny_design(tmp_path, chain=40)
    flat = tiny_make(tmp_path, "flat-timing")
    assert flat.returncode == 0, "the long chain still meets the period"
    result = tiny_make(tmp_path, "port-budgets")
    assert result.returncode != 0
    assert "u_slice0 d in setup at slow in mode func" in result.stdout


def test_tiny_constraint_without_object_fails(tmp_path):
    tiny_design(tmp_path, chain=2, bad_constraint=True)
    result = tiny_make(tmp_path, "flat-timing")
    assert result.returncode != 0
    assert "no_such_port" in result.stdout


def test_tiny_budget_below_its_derivation_fails(tmp_path):
    tiny_design(tmp_path, chain=2)
    result = tiny_make(tmp_path, "port-budgets", "TIMING_BUDGET_MARGIN=5.0")
    assert result.returncode != 0
    assert "d in in mode func: budget 3.2 below the derived" in result.stdout


def test_tiny_budgets_report_the_derivation(tmp_path):
    tiny_design(tmp_path, chain=2)
    result = tiny_make(tmp_path, "port-budgets")
    assert result.returncode == 0
    assert "Budgets derived from the top's needs" in result.stdout
    assert "as derived" in result.stdout


# RC corners

SPEF_HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "tiny"
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 net_a
"""


def test_corner_spef_scales_the_capacitance_unit(tmp_path):
    (tmp_path / "nominal.spef").write_text(SPEF_HEADER + "*D_NET *1 0.002\n*C_UNIT 9 PF\n")
    result = run(TIMING + ["corner-spef", "--source", str(tmp_path / "nominal.spef"),
                           "--out", str(tmp_path / "out" / "slow.spef"), "--cap-scale", "1.12"])
    assert result.returncode == 0
    text = (tmp_path / "out" / "slow.spef").read_text()
    assert "*C_UNIT 1.12 PF" in text
    assert "*C_UNIT 9 PF" in text, "only the header's unit is scaled"


def test_corner_spef_without_unit_fails(tmp_path):
    (tmp_path / "nominal.spef").write_text(SPEF_HEADER.replace("*C_UNIT 1 PF\n", ""))
    result = run(TIMING + ["corner-spef", "--source", str(tmp_path / "nominal.spef"),
                           "--out", str(tmp_path / "slow.spef"), "--cap-scale", "1.12"])
    assert result.returncode == 1
    assert "0 capacitance unit lines" in result.stdout
    assert not (tmp_path / "slow.spef").exists()


# Slice output loads against the top's wires

def load_inputs(folder, loads, limits):
    (folder / "loads.tsv").write_text("".join(f"load\t{instance}\t{port}\tnet\t{load - 2}\t2\t{load}\n"
                                              for instance, port, load in loads))
    session = folder / "slice"
    session.mkdir()
    (session / "budgets.tsv").write_text("".join(f"load\t{port}\t{limit}\n" for port, limit in limits))
    return TIMING + ["loads", "--loads", str(folder / "loads.tsv"), "--slice", str(session),
                     "--out", str(folder / "loads.txt")]


LOADS = [("u_slice0", "scan_out[0]", 301.2), ("u_slice1", "scan_out[0]", 120.0),
         ("u_slice0", "ev_valid", 150.0), ("u_slice1", "ev_valid", 40.0)]


def test_loads_within_set_load_pass(tmp_path):
    result = run(load_inputs(tmp_path, LOADS, [("scan_out[0]", 0.31), ("ev_valid", 0.2)]))
    assert result.returncode == 0
    assert "slice output loads: PASS" in result.stdout
    assert "u_slice0/scan_out[0]" in result.stdout


def test_load_over_set_load_fails(tmp_path):
    result = run(load_inputs(tmp_path, LOADS, [("scan_out[0]", 0.3), ("ev_valid", 0.2)]))
    assert result.returncode == 1
    assert "scan_out[0]: 301.2 fF at u_slice0 over its set_load of 300.0 fF" in result.stdout


def test_output_without_set_load_fails(tmp_path):
    result = run(load_inputs(tmp_path, LOADS, [("scan_out[0]", 0.31)]))
    assert result.returncode == 1
    assert "ev_valid: no set_load" in result.stdout


def test_unparsed_load_line_fails(tmp_path):
    arguments = load_inputs(tmp_path, LOADS, [("scan_out[0]", 0.31), ("ev_valid", 0.2)])
    (tmp_path / "loads.tsv").write_text("load\tu_slice0\tscan_out[0]\n")
    result = run(arguments)
    assert result.returncode == 1
    assert "unparsed line" in result.stdout
