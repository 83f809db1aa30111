import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "scan_chains.py")

MODELS = """
module SDFHx1_ASAP7_75t_L(CLK, D, QN, SE, SI);
  input CLK; input D; output QN; input SE; input SI;
endmodule
module BUFx2_ASAP7_75t_L(A, Y);
  input A; output Y;
endmodule
"""


def flop(chain, position):
    name = f"u_chain{chain}.bit{position}"
    return "u_settings.u_acknowledge_sync.first_stage" if (chain, position) == (3, 1) else name


def design(tmp_path, rows_changed=None, skip_row=None, last_sync=False):
    lines = ["module dms (clk, ring_clk, scan_en, scan_in, scan_out);",
             " input clk;", " input ring_clk;", " input scan_en;",
             " input [15:0] scan_in;", " output [15:0] scan_out;"]
    rows = ["chain\tposition\tinstance\tclock"]
    for chain in range(16):
        clock = "ring_clk" if chain == 15 else "clk"
        previous = f"scan_in[{chain}]"
        for position in range(2):
            name = flop(chain, position) if last_sync else f"u_chain{chain}.bit{position}"
            lines.append(f" SDFHx1_ASAP7_75t_L \\{name}  (.CLK({clock}), .QN(q{chain}_{position}), "
                         f".D(1'b0), .SE(scan_en), .SI({previous}));")
            previous = f"q{chain}_{position}"
            if (chain, position) != skip_row:
                rows.append(f"{chain}\t{position}\t{name}\t{clock}")
        lines.append(f" BUFx2_ASAP7_75t_L out{chain} (.A({previous}), .Y(scan_out[{chain}]));")
    lines.append("endmodule")
    if rows_changed:
        rows = [rows_changed(row) for row in rows]
    (tmp_path / "models.v").write_text(MODELS)
    (tmp_path / "dms.v").write_text("\n".join(lines) + "\n")
    (tmp_path / "chains.tsv").write_text("\n".join(rows) + "\n")


def run(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, "--chains", str(tmp_path / "chains.tsv"),
                             "--netlist", str(tmp_path / "dms.v"), "--models", str(tmp_path / "models.v"),
                             "--plusargs", str(tmp_path / "chains.args"),
                             "--cut-netlist", str(tmp_path / "cut.v")], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_stitched_chains_pass_and_give_lengths_and_a_cut_copy(tmp_path):
    design(tmp_path)
    status, text = run(tmp_path)
    assert status == 0, text
    assert "+chain15=2 +invert15=0" in (tmp_path / "chains.args").read_text()
    assert (tmp_path / "cut.v").read_text().count(".SI(1'b0)") == 1


def test_a_chain_on_the_wrong_clock_fails(tmp_path):
    design(tmp_path, rows_changed=lambda row: row.replace("\tring_clk", "\tclk"))
    status, text = run(tmp_path)
    assert status == 1
    assert "FAIL scan chains: chain 15" in text


def test_a_flop_left_out_of_the_list_fails(tmp_path):
    design(tmp_path, skip_row=(4, 1))
    status, text = run(tmp_path)
    assert status == 1
    assert "u_chain4.bit1 is in no chain" in text


def test_a_chain_ending_on_a_synchronizer_first_stage_fails(tmp_path):
    design(tmp_path, last_sync=True)
    status, text = run(tmp_path)
    assert status == 1
    assert "chain 3 ends on the synchronizer stage" in text


def test_a_list_in_another_order_than_the_netlist_fails(tmp_path):
    design(tmp_path, rows_changed=lambda row: row.replace("u_chain5.bit0", "X").replace("u_chain5.bit1", "u_chain5.bit0")
           .replace("X", "u_chain5.bit1"))
    status, text = run(tmp_path)
    assert status == 1
    assert "chain 5 position 0: SI of u_chain5.bit1 comes from u_chain5.bit0 QN" in text
