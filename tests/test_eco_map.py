import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import eco_map  # noqa: E402


def run(*arguments):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "eco_map.py"), *arguments],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


LIBERTY = """library (cells) {
  cell (INVx2_ASAP7_75t_L) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      rise_transition (slew) {
        index_1 ("10, 20, 40, 80");
        index_2 ("1, 2, 4, 8, 16, 32");
        values ("10, 20, 40, 80, 160, 320", "10, 20, 40, 80, 160, 320", "10, 20, 40, 80, 160, 320", \\
                "10, 20, 40, 80, 160, 320");
      }
    }
  }
  cell (NAND2x1_ASAP7_75t_L) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A) + (!B)";
      rise_transition (slew) {
        index_1 ("10, 20, 40, 80");
        index_2 ("1, 2, 4, 8, 16, 32");
        values ("10, 20, 40, 80, 160, 320", "10, 20, 40, 80, 160, 320", "10, 20, 40, 80, 160, 320", \\
                "10, 20, 40, 80, 160, 320");
      }
    }
  }
  cell (NOR2x1_ASAP7_75t_L) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A * !B)";
      rise_transition (slew) {
        index_1 ("10, 20, 40, 80");
        index_2 ("1, 2, 4, 8, 16, 32");
        values ("10, 20, 40, 80, 160, 320", "10, 20, 40, 80, 160, 320", "10, 20, 40, 80, 160, 320", \\
                "10, 20, 40, 80, 160, 320");
      }
    }
  }
  cell (DFFHQNx1_ASAP7_75t_L) {
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
  cell (SDFHx1_ASAP7_75t_L) {
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (SI) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
      rise_transition (slew) {
        index_1 ("10, 20, 40, 80");
        index_2 ("1, 2, 4, 8, 16, 32");
        values ("10, 20, 40, 80, 160, 320", "10, 20, 40, 80, 160, 320", "10, 20, 40, 80, 160, 320", \\
                "10, 20, 40, 80, 160, 320");
      }
    }
  }
  cell (TIEHIx1_ASAP7_75t_L) {
    pin (H) {
      direction : output;
    }
  }
  cell (TIELOx1_ASAP7_75t_L) {
    pin (L) {
      direction : output;
    }
  }
}
"""


def macro(name, width, pins):
    lines = [f"MACRO {name}", "  CLASS CORE ;", f"  SIZE {width} BY 0.27 ;"]
    for pin, direction in pins:
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"  END {pin}"]
    return "\n".join(lines + [f"END {name}"])


LEF = "\n".join(["SITE asap7sc7p5t", "  SIZE 0.054 BY 0.27 ;", "END asap7sc7p5t",
                 macro("TIEHIx1_ASAP7_75t_L", 0.162, [("H", "OUTPUT")]),
                 macro("TIELOx1_ASAP7_75t_L", 0.162, [("L", "OUTPUT")]),
                 macro("INVx2_ASAP7_75t_L", 0.216, [("A", "INPUT"), ("Y", "OUTPUT")]),
                 macro("NAND2x1_ASAP7_75t_L", 0.324, [("A", "INPUT"), ("B", "INPUT"), ("Y", "OUTPUT")]),
                 macro("NOR2x1_ASAP7_75t_L", 0.324, [("A", "INPUT"), ("B", "INPUT"), ("Y", "OUTPUT")]),
                 macro("SDFHx1_ASAP7_75t_L", 1.35, [("CLK", "INPUT"), ("D", "INPUT"), ("SE", "INPUT"),
                                                    ("SI", "INPUT"), ("QN", "OUTPUT")])]) + "\n"

BASE = r"""module top (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire qa, qb, na;
  DFFHQNx1_ASAP7_75t_L \u_x.s1_a$_DFF_P_  (.QN(qa), .CLK(clk), .D(a));
  DFFHQNx1_ASAP7_75t_L \u_x.s1_b$_DFF_P_  (.QN(qb), .CLK(clk), .D(b));
  INVx2_ASAP7_75t_L g1 (.A(qa), .Y(na));
  DFFHQNx1_ASAP7_75t_L \u_x.s3_out$_DFF_P_  (.QN(y), .CLK(clk), .D(na));
endmodule
"""

# a new flag of both inputs, and the output register takes its old value or the flag
PATCHED = r"""module top (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire qa, qb, f, qf, d3;
  DFFHQNx1_ASAP7_75t_L \u_x.s1_a$_DFF_P_  (.QN(qa), .CLK(clk), .D(a));
  DFFHQNx1_ASAP7_75t_L \u_x.s1_b$_DFF_P_  (.QN(qb), .CLK(clk), .D(b));
  NOR2x1_ASAP7_75t_L g2 (.A(qa), .B(qb), .Y(f));
  DFFHQNx1_ASAP7_75t_L \u_x.s2_flag$_DFF_P_  (.QN(qf), .CLK(clk), .D(f));
  NAND2x1_ASAP7_75t_L g3 (.A(qa), .B(qf), .Y(d3));
  DFFHQNx1_ASAP7_75t_L \u_x.s3_out$_DFF_P_  (.QN(y), .CLK(clk), .D(d3));
endmodule
"""

MAPPED = """module eco_logic (c0, c1, q_s2_flag, b_s3_out, d_s2_flag, d_s3_out);
  input c0;
  input c1;
  input q_s2_flag;
  input b_s3_out;
  output d_s2_flag;
  output d_s3_out;
  wire n1;
  NOR2x1_ASAP7_75t_L m1 (.A(c0), .B(c1), .Y(d_s2_flag));
  INVx2_ASAP7_75t_L m2 (.A(b_s3_out), .Y(n1));
  NAND2x1_ASAP7_75t_L m3 (.A(n1), .B(q_s2_flag), .Y(d_s3_out));
endmodule
"""

GROUP = ["TIEHIx1", "TIELOx1", "INVx2_0", "INVx2_1", "NAND2x1", "NOR2x1", "SDFHx1"]


def group(number, x, y):
    components, ties = [], {"high": [], "low": []}
    for index, entry in enumerate(GROUP):
        base, _, copy = entry.partition("_")
        name = f"spare_{number}_{base}_{copy or 0}"
        components.append(f"    - {name} {base}_ASAP7_75t_L + FIXED ( {x + 540 * index} {y} ) N ;")
        if base == "SDFHx1":
            ties["low"] += [f"( {name} {pin} )" for pin in ("CLK", "D", "SE", "SI")]
        elif base in ("INVx2",):
            ties["high"].append(f"( {name} A )")
        elif base in ("NAND2x1", "NOR2x1"):
            ties["low"] += [f"( {name} A )", f"( {name} B )"]
    nets = [f"    - spare_{number}_tie_high ( spare_{number}_TIEHIx1_0 H ) {' '.join(ties['high'])} + USE SIGNAL ;",
            f"    - spare_{number}_tie_low ( spare_{number}_TIELOx1_0 L ) {' '.join(ties['low'])} + USE SIGNAL ;"]
    return components, nets


def layout():
    near, near_nets = group("00", 8100, 5400)
    far, far_nets = group("01", 30000, 15120)
    components = [
        "    - u_x.s1_a$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 270 ) N ;",
        "    - u_x.s1_b$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 2700 ) N ;",
        "    - u_x.s3_out$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 16200 5400 ) N ;",
        "    - g1 INVx2_ASAP7_75t_L + PLACED ( 10800 270 ) N ;"] + near + far
    nets = [
        "    - clk ( PIN clk ) ( u_x.s1_a$_DFF_P_ CLK ) ( u_x.s1_b$_DFF_P_ CLK ) ( u_x.s3_out$_DFF_P_ CLK ) "
        "+ USE SIGNAL ;",
        "    - a ( PIN a ) ( u_x.s1_a$_DFF_P_ D ) + USE SIGNAL ;",
        "    - b ( PIN b ) ( u_x.s1_b$_DFF_P_ D ) + USE SIGNAL ;",
        "    - qa ( u_x.s1_a$_DFF_P_ QN ) ( g1 A ) + USE SIGNAL ;",
        "    - qb ( u_x.s1_b$_DFF_P_ QN ) + USE SIGNAL ;",
        "    - na ( g1 Y ) ( u_x.s3_out$_DFF_P_ D ) + USE SIGNAL ;",
        "    - y ( u_x.s3_out$_DFF_P_ QN ) ( PIN y ) + USE SIGNAL ;"] + near_nets + far_nets
    pins = [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + PLACED ( 0 {100 * index} ) N ;"
            for index, (name, direction) in enumerate((("clk", "INPUT"), ("a", "INPUT"), ("b", "INPUT"),
                                                      ("y", "OUTPUT")))]
    return "\n".join(["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;",
                      "DIEAREA ( 0 0 ) ( 40000 20000 ) ;",
                      "ROW ROW_0 asap7sc7p5t 0 0 N DO 740 BY 1 STEP 54 0 ;",
                      f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
                      f"PINS {len(pins)} ;", *pins, "END PINS", f"NETS {len(nets)} ;", *nets, "END NETS",
                      "END DESIGN"]) + "\n"


def files(tmp_path, patched=PATCHED, design=None):
    texts = {"cells.lib": LIBERTY, "cells.lef": LEF, "base.v": BASE, "patched.v": patched, "mapped.v": MAPPED,
             "base.def": design or layout()}
    for name, text in texts.items():
        (tmp_path / name).write_text(text)
    regions = {name: [40.0, 0.0, 40.0, 0.0] for name in
               ("west", "raw0", "raw1", "raw2", "motion", "fused0", "fused1", "east")}
    regions["band"] = [0.0, 0.0, 40.0, 20.0]
    (tmp_path / "plan.json").write_text(json.dumps({"regions": regions, "halo": 2.0}))
    return tmp_path


def mapper(tmp_path, *extra):
    return run("--base-synth", str(tmp_path / "base.v"), "--patched-synth", str(tmp_path / "patched.v"),
               "--def", str(tmp_path / "base.def"), "--plan", str(tmp_path / "plan.json"),
               "--liberty", str(tmp_path / "cells.lib"), "--lef", str(tmp_path / "cells.lef"),
               "--map-command", f"cp {tmp_path / 'mapped.v'} \"$SPARE_MAP_OUT\"", "--period-ps", "500",
               "--masters", "INVx2 NAND2x1 NOR2x1", "--alternatives", "", "--blocks", "2", "--name", "t",
               "--out-dir", str(tmp_path / "out"), *extra)


def test_liberty_functions_evaluate_bit_parallel():
    tree = eco_map.parse_function("(A * B) + (!A * !B)")
    function = eval(f"lambda v, m: {eco_map.python_of(tree)}")
    assert function({"A": 0b1100, "B": 0b1010}, 0b1111) == 0b1001
    assert eco_map.pins_of(eco_map.parse_function("!(A1 B1) + C'")) == {"A1", "B1", "C"}


def test_two_input_gates_cover_or_with_an_inverted_input():
    mask = 0b1111
    assert eco_map.two_input(0b1101, 0b0011, 0b0101, mask) == 0b1011
    assert eco_map.depends_on_both(0b1101) == (True, True)
    assert eco_map.depends_on_both(0b1100) == (True, False)


def test_map_finds_the_new_register_cuts_and_assigns_the_near_group(tmp_path):
    status, text = mapper(files(tmp_path))
    assert status == 0, text
    assert "new      u_x.s2_flag$_DFF_P_  clk" in text
    assert "changed  u_x.s3_out$_DFF_P_" in text
    assert "g truth table 1011" in text
    assert "qa           qa        same      qa          same      by name" in text
    changes = (tmp_path / "out" / "changes.tsv").read_text()
    assert changes.startswith("# generated by scripts/eco_map.py")
    assert "connect\tspare_00_NOR2x1_0/A\tqa\n" in changes
    assert "move\tu_x.s3_out$_DFF_P_/D\teco_t_d_s3_out\n" in changes
    assert re.search(r"^connect\tspare_00_INVx2_[01]/A\tna$", changes, re.M)
    assert "scan\tspare_00_SDFHx1_0\n" in changes
    assert "clock\tspare_00_SDFHx1_0\tu_x." in changes
    names = (tmp_path / "out" / "names.tsv").read_text()
    assert "spare_00_SDFHx1_0\tu_x.s2_flag$_DFF_P_\n" in names
    assert "spare_01" not in changes + names


def test_map_check_fails_on_a_planted_fault(tmp_path):
    status, text = mapper(files(tmp_path), "--fault", "swap_inputs")
    assert status == 1
    assert "fault planted: m1/A and m2/A swapped their nets" in text
    assert "FAIL eco map: mapping check: d_s" in text
    assert not (tmp_path / "out" / "changes.tsv").exists()


def test_map_fails_on_a_wrong_mapping(tmp_path):
    files(tmp_path)
    (tmp_path / "mapped.v").write_text(MAPPED.replace("NOR2x1_ASAP7_75t_L m1", "NAND2x1_ASAP7_75t_L m1"))
    status, text = mapper(tmp_path)
    assert status == 1
    assert "FAIL eco map: mapping check of the first set: d_s2_flag differs" in text


def test_map_fails_on_a_removed_register(tmp_path):
    patched = PATCHED.replace(r"  DFFHQNx1_ASAP7_75t_L \u_x.s1_b$_DFF_P_  (.QN(qb), .CLK(clk), .D(b));" + "\n", "")
    status, text = mapper(files(tmp_path, patched=patched.replace(".B(qb)", ".B(b)")))
    assert status == 1
    assert "FAIL endpoints: removed register u_x.s1_b$_DFF_P_" in text


def test_map_fails_when_a_master_runs_short(tmp_path):
    design = "\n".join(line for line in layout().split("\n") if "NOR2x1_ASAP7_75t_L + FIXED" not in line)
    status, text = mapper(files(tmp_path, design=design.replace("( spare_00_NOR2x1_0 A ) ( spare_00_NOR2x1_0 B )", "")
                               .replace("( spare_01_NOR2x1_0 A ) ( spare_01_NOR2x1_0 B )", "")))
    assert status == 1
    assert "spares run short: NOR2x1_ASAP7_75t_L needs 1, 1 missing" in text


def test_map_fails_when_a_new_net_passes_the_slew_aim_without_a_spare_buffer(tmp_path):
    status, text = mapper(files(tmp_path))
    assert status == 0, text
    assert "0 spare buffers where a new net's estimated load would take its driver past 240 ps" in text

    # at 15 ps a new net of 5 um or more is over; the net onto the moved D pin has no new cell to
    # put behind a buffer, and the fixture holds no spare buffer for the others
    status, text = mapper(tmp_path, "--slew-ps", "15")
    assert status == 1
    assert "FAIL eco map: slew: the loads of d_s3_out are not new cells" in text
