# Scan map checks on a made-up two-level netlist

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

LEF = """VERSION 5.8 ;
MACRO sg13g2_sdfrbpq_1
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SCD
    DIRECTION INPUT ;
  END SCD
  PIN SCE
    DIRECTION INPUT ;
  END SCE
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN RESET_B
    DIRECTION INPUT ;
  END RESET_B
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END sg13g2_sdfrbpq_1
MACRO sg13g2_buf_1
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_buf_1
END LIBRARY
"""

BLOCK = """module blk (clk_core,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 sg13g2_sdfrbpq_1 \\first$_DFF_  (.Q(n0),
    .CLK(clk_core),
    .RESET_B(one),
    .SCD(scan_in[0]),
    .D(d0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 second (.Q(n1),
    .CLK(clk_core),
    .RESET_B(one),
    .SCD(n0),
    .D(n0),
    .SCE(scan_en));
 sg13g2_buf_1 out0 (.A(n1),
    .X(scan_out[0]));
endmodule
"""

TOP = """module chip (clk_core,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 blk u_block (.clk_core(clock),
    .scan_en(enable),
    .scan_in({into}),
    .scan_out({from}));
 sg13g2_buf_1 clock_buffer (.A(clk_core),
    .X(clock));
 sg13g2_buf_1 enable_buffer (.A(scan_en),
    .X(enable));
 sg13g2_buf_1 in0 (.A(scan_in[0]),
    .X(into));
 sg13g2_buf_1 out0 (.A(from),
    .X(scan_out[0]));
 sg13g2_sdfrbpq_1 top_first (.Q(m0),
    .CLK(clock),
    .RESET_B(one),
    .SCD(scan_in[1]),
    .D(x),
    .SCE(enable));
 sg13g2_sdfrbpq_1 top_second (.Q(m1),
    .CLK(clock),
    .RESET_B(one),
    .SCD(m0),
    .D(x),
    .SCE(enable));
 sg13g2_buf_1 out1 (.A(m1),
    .X(scan_out[1]));
endmodule
"""


def run_map(folder, top=TOP, block=BLOCK):
    (folder / "cells.lef").write_text(LEF)
    (folder / "chip.v").write_text(top)
    (folder / "blk.v").write_text(block)
    arguments = [sys.executable, str(ROOT / "flow" / "handoff" / "scan_map.py"),
                 "--netlist", str(folder / "chip.v"), str(folder / "blk.v"), "--top", "chip",
                 "--lef", str(folder / "cells.lef"), "--chains", "2", "--max-length", "4",
                 "--interface", str(ROOT / "doc" / "interface.rst"), "--spec", str(ROOT / "doc" / "spec.rst"),
                 "--out", str(folder / "map.json")]
    result = subprocess.run(arguments, capture_output=True, text=True, cwd=ROOT, timeout=120)
    print(result.stdout + result.stderr)
    return result


def test_good_netlist_gives_both_chains(tmp_path):
    result = run_map(tmp_path)
    assert result.returncode == 0
    chains = json.loads((tmp_path / "map.json").read_text())["chains"]
    assert [(chain["scan_in"], chain["scan_out"], chain["clock"], chain["length"]) for chain in chains] == [
        ("scan_in[0]", "scan_out[0]", "clk_core", 2), ("scan_in[1]", "scan_out[1]", "clk_core", 2)]
    assert chains[0]["first_flip_flop"] == "u_block/first$_DFF_"
    assert chains[0]["last_flip_flop"] == "u_block/second"
    assert chains[1]["owner"] == "chip"


def test_broken_chain_fails(tmp_path):
    result = run_map(tmp_path, block=BLOCK.replace(".SCD(n0)", ".SCD(d0)"))
    assert result.returncode == 1
    assert "scan path broken after first$_DFF_" in result.stdout


def test_missing_port_fails(tmp_path):
    top = TOP.replace("output [1:0] scan_out;", "output [0:0] scan_out;")
    result = run_map(tmp_path, top=top)
    assert result.returncode == 1
    assert "chip has no output port scan_out[1]" in result.stdout


def test_forked_chain_fails(tmp_path):
    top = TOP.replace(" sg13g2_buf_1 out1", " sg13g2_sdfrbpq_1 extra (.Q(m2),\n    .CLK(clock),\n    .RESET_B(one),\n"
                      "    .SCD(m0),\n    .D(x),\n    .SCE(enable));\n sg13g2_buf_1 out1")
    result = run_map(tmp_path, top=top)
    assert result.returncode == 1
    assert "scan path forks after top_first" in result.stdout


def test_scan_enable_from_elsewhere_fails(tmp_path):
    result = run_map(tmp_path, top=TOP.replace(".SCD(m0),\n    .D(x),\n    .SCE(enable)", ".SCD(m0),\n    .D(x),\n    .SCE(clock)"))
    assert result.returncode == 1
    assert "top_second takes SCE from clk_core, not scan_en" in result.stdout


def test_long_chain_fails(tmp_path):
    block = BLOCK.replace(" sg13g2_buf_1 out0 (.A(n1)", " sg13g2_sdfrbpq_1 third (.Q(n2),\n    .CLK(clk_core),\n"
                          "    .RESET_B(one),\n    .SCD(n1),\n    .D(d0),\n    .SCE(scan_en));\n"
                          " sg13g2_sdfrbpq_1 fourth (.Q(n3),\n    .CLK(clk_core),\n    .RESET_B(one),\n"
                          "    .SCD(n2),\n    .D(d0),\n    .SCE(scan_en));\n"
                          " sg13g2_sdfrbpq_1 fifth (.Q(n4),\n    .CLK(clk_core),\n    .RESET_B(one),\n"
                          "    .SCD(n3),\n    .D(d0),\n    .SCE(scan_en));\n sg13g2_buf_1 out0 (.A(n4)")
    result = run_map(tmp_path, block=block)
    assert result.returncode == 1
    assert "holds 5 flip-flops, over 4" in result.stdout
