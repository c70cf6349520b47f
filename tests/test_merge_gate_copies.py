# ---------------------------------------------------------------
# test_merge_gate_copies.py : clock gate copies merged for equivalence
# ---------------------------------------------------------------

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "merge_gate_copies.py"

NETLIST = """module top (clk, enable, test, q);
 input clk;
 input enable;
 input test;
 output q;
 wire root;
 wire branch;
 wire pad;
 wire enable_buffered;
 wire enable_inverted;
 wire enable_again;
 wire \\u_gate.u_icg_out ;
 wire \\u_gate.u_icg_copy1_out ;
 sg13g2_buf_8 clock_root (.A(clk), .X(root));
 sg13g2_buf_16 clock_branch (.A(root), .X(branch));
 sg13g2_dlygate4sd3_1 \\u_gate.u_icg_copy1_pad0  (.A(root), .X(pad));
 sg13g2_buf_2 enable_buffer (.A(enable), .X(enable_buffered));
 sg13g2_inv_2 enable_first (.A(enable_buffered), .Y(enable_inverted));
 sg13g2_inv_2 enable_second (.A(enable_inverted), .Y(enable_again));
 sg13g2_slgcp_1 \\u_gate.u_icg  (.GATE(enable),
    .SCE(test),
    .CLK(branch),
    .GCLK(\\u_gate.u_icg_out ));
 sg13g2_slgcp_1 \\u_gate.u_icg_copy1  (.GATE(COPY_GATE),
    .SCE(test),
    .CLK(pad),
    .GCLK(\\u_gate.u_icg_copy1_out ));
 sg13g2_dfrbpq_1 first (.D(enable), .RESET_B(test), .CLK(\\u_gate.u_icg_out ), .Q(q));
 sg13g2_dfrbpq_1 second (.D(enable), .RESET_B(test), .CLK(\\u_gate.u_icg_copy1_out ), .Q());
endmodule
"""


def run(tmp_path, gate_net):
    netlist = tmp_path / "net.v"
    netlist.write_text(NETLIST.replace("COPY_GATE", gate_net))
    merged = tmp_path / "merged.v"
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist), "--out", str(merged)],
                            capture_output=True, text=True)
    return result, merged


def test_copy_is_merged(tmp_path):
    result, merged = run(tmp_path, "enable_again")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 copies merged" in result.stdout
    text = merged.read_text()
    assert "u_icg_copy1  (" not in text
    assert "second (.D(enable), .RESET_B(test), .CLK(\\u_gate.u_icg_out )" in text


def test_copy_with_another_enable_fails(tmp_path):
    result, merged = run(tmp_path, "enable_inverted")
    assert result.returncode != 0
    assert "GATE comes from" in result.stdout + result.stderr
    assert not merged.exists()
