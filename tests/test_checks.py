# Unknown-output and scan shift checks on small made-up designs

import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

TOP_PORTS = """
  input  logic        clk_core, rst_core_n, clk_reg, rst_reg_n,
  input  logic [31:0] a_tdata, b_tdata,
  input  logic        a_tvalid, a_tlast, b_tvalid, b_tlast,
  output logic [31:0] eg_tdata,
  output logic [5:0]  eg_tdest,
  output logic        eg_tvalid, eg_tlast,
  input  logic        eg_tready,
  output logic        fw_valid,
  output logic [5:0]  fw_circuit,
  output logic [31:0] fw_word,
  input  logic        reg_req, reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        mbist_start,
  output logic        mbist_done, mbist_pass,
  input  logic        scan_en, test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
"""


def top_stub(mbist_reset):
    """A top with every output known after reset, or with mbist_done left without reset."""
    done_reset = "if (!rst_core_n) done_q <= 1'b0;\n    else " if mbist_reset else ""
    return f"""module cem_top ({TOP_PORTS});
  logic done_q;
  always_ff @(posedge clk_core or negedge rst_core_n)
    {done_reset}done_q <= done_q | mbist_start;
  always_ff @(posedge clk_reg or negedge rst_reg_n)
    if (!rst_reg_n) reg_ack <= 1'b0;
    else reg_ack <= reg_req;
  assign reg_rdata = '0;
  assign mbist_done = done_q;
  assign mbist_pass = 1'b0;
  assign {{eg_tdata, eg_tdest, eg_tvalid, eg_tlast}} = '0;
  assign {{fw_valid, fw_circuit, fw_word}} = '0;
  assign scan_out = '0;
endmodule
"""


def run_xcheck(folder, mbist_reset):
    stub = folder / "cem_top.sv"
    stub.write_text(top_stub(mbist_reset))
    sources = f"{ROOT}/tb/models/sg13g2_slgcp_1.sv {stub} {ROOT}/tests/xcheck_tb.sv"
    command = ["make", "-s", "--no-print-directory", "xcheck", f"CHECKS_BUILD={folder}",
               f"XCHECK_SOURCES={sources}", "XCHECK_MIN_PACKETS=0"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=300)
    print(result.stdout)
    return result


def test_known_outputs_pass(tmp_path):
    result = run_xcheck(tmp_path, True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "xcheck: PASS" in result.stdout


def test_unreset_output_fails(tmp_path):
    result = run_xcheck(tmp_path, False)
    assert result.returncode != 0, result.stdout + result.stderr
    assert "XCHECK unknown mbist_done" in result.stdout
    assert "xcheck: FAIL" in result.stdout


def chain_netlist(skip_last):
    """Two chains of three and four scan flip-flops; skip_last takes the last flop out of chain 1."""
    lines = ["module tiny_scan (clk_core, rst_core_n, scan_en, test_mode, scan_in, scan_out);",
             "  input clk_core, rst_core_n, scan_en, test_mode;", "  input [1:0] scan_in;",
             "  output [1:0] scan_out;"]
    for chain, length in enumerate((3, 4)):
        lines.append(f"  wire [{length}:0] c{chain};")
        lines.append(f"  assign c{chain}[0] = scan_in[{chain}];")
        for flop in range(length):
            lines.append(f"  sg13g2_sdfrbpq_1 f{chain}_{flop} (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), "
                         f".SCD(c{chain}[{flop}]), .SCE(scan_en), .Q(c{chain}[{flop + 1}]));")
    lines.append("  assign scan_out[0] = c0[3];")
    lines.append(f"  assign scan_out[1] = c1[{3 if skip_last else 4}];")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run_scan(folder, skip_last):
    netlist = folder / "tiny_scan.v"
    netlist.write_text(chain_netlist(skip_last))
    report = folder / "scan_chains.txt"
    report.write_text("chain    flops    length_um  first / last\n0 3 10 f0_0 / f0_2\n1 4 10 f1_0 / f1_3\n")
    command = ["make", "-s", "--no-print-directory", "scan-shift", f"CHECKS_BUILD={folder}", "SCAN_TOP=tiny_scan",
               f"SCAN_NETLIST={netlist}", f"SCAN_REPORT={report}", f"SCAN_BUILD={folder / 'scan'}"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=300)
    print(result.stdout)
    return result


def test_whole_chains_pass(tmp_path):
    result = run_scan(tmp_path, False)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan: PASS, 2 chains of 3, 4 flops" in result.stdout


def test_short_chain_fails(tmp_path):
    result = run_scan(tmp_path, True)
    assert result.returncode != 0, result.stdout + result.stderr
    assert "chain 1 gives 3 against 4" in result.stdout
