import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def run(script, *arguments):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *arguments],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def case(name, file):
    return os.path.join(CASES, name, file)


# stage report

def test_stage_report_fails_on_a_stage_far_below_the_slowest():
    status, text = run("stage_report.py", "--table", case("stage_report_bad", "unbalanced.tsv"),
                       "--stages", "bin:s6 motion:s17")
    assert status == 1
    assert "FAIL stage report: motion s17 more than 222.2 ps below" in text


def test_stage_report_fails_on_an_unreadable_row():
    status, text = run("stage_report.py", "--table", case("stage_report_bad", "unreadable.tsv"),
                       "--stages", "bin:s6 motion:s17")
    assert status == 1
    assert "cannot read" in text


def test_stage_report_fails_on_a_missing_stage():
    status, text = run("stage_report.py", "--table", case("stage_report_bad", "unbalanced.tsv"),
                       "--stages", "bin:s6 motion:s17 green:s28")
    assert status == 1
    assert "missing ['green:s28']" in text


def test_stage_report_passes_balanced_stages(tmp_path):
    with open(case("stage_report_bad", "unbalanced.tsv")) as text:
        table = text.read().replace("\t600.0\t", "\t700.0\t")
    path = tmp_path / "balanced.tsv"
    path.write_text(table)
    record = tmp_path / "stage_report.txt"
    status, text = run("stage_report.py", "--table", str(path), "--stages", "bin:s6 motion:s17",
                       "--record", str(record))
    assert status == 0, text
    assert "spread 150.0 ps" in record.read_text()


def test_stage_report_fails_without_a_table(tmp_path):
    status, text = run("stage_report.py", "--table", str(tmp_path / "none.tsv"), "--stages", "bin:s6")
    assert status == 1
    assert text.startswith("FAIL")


# floorplan check

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(FLOW_HOME, "platforms", "asap7"))


def floorplan(*arguments):
    return run("check_floorplan.py", "--settings", os.path.join(ROOT, "flow", "settings.mk"),
               "--platform", PLATFORM, *arguments)


def test_floorplan_settings_follow_the_grade():
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import check_floorplan
    settings = os.path.join(ROOT, "flow", "settings.mk")
    derivative = check_floorplan.read_settings(settings, "dms_w")
    assert derivative["FP_KIND"] == "rows"
    assert derivative["FP_MACRO_MASTER"] == "fakeram7_256x256"
    assert derivative["FP_DIE_HEIGHT"] == "170.37"
    release = check_floorplan.read_settings(settings, "dms_1200")
    assert "FP_KIND" not in release
    assert release["FP_MACRO_MASTER"] == "fakeram7_2048x39"
    assert release["FP_DIE_HEIGHT"] == "180.09"
    assert release["CORE_PERIOD"] == "833.3"


def test_floorplan_check_fails_on_an_unknown_grade():
    status, text = floorplan("--def", case("floorplan_bad", "bad.def"), "--grade", "dms_x")
    assert status == 1
    assert "no core period for the grade dms_x" in text


def test_floorplan_check_fails_on_the_planted_faults_of_the_rows():
    status, text = floorplan("--def", case("floorplan_bad_rows", "bad.def"), "--grade", "dms_w")
    assert status == 1
    assert "FAIL macro raw3 is not in the north row, 0.096 um above raw2" in text
    assert "FAIL macro fused2 is FN, not N, which FP_COLUMN_ORIENTS gives column 5 (R0)" in text
    assert "FAIL macro raw4 faces west into 88.492 to 99.954 um, which has rows in 312 of the core's 623" in text
    assert "FAIL macro raw5 faces west" in text
    assert "floorplan check: 4 failed" in text


def test_floorplan_check_fails_on_the_rows_under_the_release_settings():
    status, text = floorplan("--def", case("floorplan_bad_rows", "bad.def"), "--grade", "dms")
    assert status == 1
    assert "FAIL macros found []" in text


# Vt mix

def test_vt_mix_fails_above_the_slvt_limit():
    status, text = run("vt_mix.py", "--def", case("vt_mix_bad", "slvt_heavy.def"), "--slvt-max", "0.28")
    assert status == 1
    assert "FAIL vt mix: SLVT 33.33% of cells" in text


def test_vt_mix_counts_logic_cells_only():
    status, text = run("vt_mix.py", "--def", case("vt_mix_bad", "slvt_heavy.def"), "--slvt-max", "0.5")
    assert status == 0, text
    assert "taps and fill 1, macros 1" in text


def test_vt_mix_fails_on_a_master_without_a_vt():
    status, text = run("vt_mix.py", "--def", case("vt_mix_bad", "unknown_master.def"), "--slvt-max", "0.5")
    assert status == 1
    assert "no known Vt suffix" in text


# clock report

def test_clock_report_fails_on_a_sink_outside_the_plan():
    status, text = run("clock_report.py", "--table", case("clock_report_bad", "outside.tsv"),
                       "--plan", case("clock_report_bad", "plan.json"))
    assert status == 1
    assert "u_bin.b at (95.0, 50.0) lies in no region" in text


def inside_table(tmp_path, corner="ss"):
    with open(case("clock_report_bad", "outside.tsv")) as text:
        table = text.read().replace("\t95.0\t50.0\t", "\t75.0\t50.0\t").replace("# corner ss", f"# corner {corner}")
    path = tmp_path / "inside.tsv"
    path.write_text(table)
    return str(path)


def test_clock_report_gives_skew_and_lead_by_region(tmp_path):
    status, text = run("clock_report.py", "--table", inside_table(tmp_path),
                       "--plan", case("clock_report_bad", "plan.json"))
    assert status == 0, text
    assert "clk       all           7    370.0    374.4    380.0     10.0" in text
    assert "     50.0       50.0" in text


def test_clock_report_gives_setup_skew_between_units(tmp_path):
    status, text = run("clock_report.py", "--table", inside_table(tmp_path),
                       "--plan", case("clock_report_bad", "plan.json"), "--skew-aim", "25")
    assert status == 0, text
    worst = "u_in               u_bin                   2         20.0      30.0      45.0"
    top = "dms                u_out                   1         60.0      12.0      12.0"
    assert worst in text and top in text
    assert text.index(worst) < text.index(top)
    assert "largest skew on a pair's worst path 30.0 ps (u_in to u_bin) against an aim of 25 ps" in text
    assert "inside one unit: 1 endpoints, worst slack 40.0 ps (u_bin) with skew 5.0 ps" in text


def test_clock_report_fails_without_the_setup_paths():
    status, text = run("clock_report.py", "--table", case("clock_report_bad", "no_paths.tsv"),
                       "--plan", case("clock_report_bad", "plan.json"))
    assert status == 1
    assert "no section of setup paths between registers" in text


def test_clock_report_fails_on_an_unreadable_path():
    status, text = run("clock_report.py", "--table", case("clock_report_bad", "unreadable_path.tsv"),
                       "--plan", case("clock_report_bad", "plan.json"))
    assert status == 1
    assert "unreadable_path.tsv:17: cannot read 'path\tu_in.d" in text


def test_clock_report_fails_on_setup_paths_at_ff(tmp_path):
    status, text = run("clock_report.py", "--table", inside_table(tmp_path, "ff"),
                       "--plan", case("clock_report_bad", "plan.json"))
    assert status == 1
    assert "a section of setup paths at ff" in text


def test_clock_report_fails_on_an_arrival_that_is_not_a_number():
    status, text = run("clock_report.py", "--table", case("clock_report_bad", "nan_arrival.tsv"),
                       "--plan", case("clock_report_bad", "plan.json"))
    assert status == 1
    assert "nan_arrival.tsv:6: cannot read" in text


# hold into the macros

def test_macro_hold_fails_on_negative_slack_and_slvt_launch():
    status, text = run("macro_hold.py", "--table", case("macro_hold_bad", "slvt_and_negative.tsv"),
                       "--clocks", case("macro_hold_bad", "clocks_ff.tsv"))
    assert status == 1
    assert "u_m/addr_in[1]: hold slack -3.0 ps from u_b" in text
    assert "u_m/wd_in[0]: launch register u_c is SLVT" in text
    assert "FAIL macro hold: 2 findings" in text


def test_macro_hold_gives_the_clock_lead_at_ff():
    status, text = run("macro_hold.py", "--table", case("macro_hold_bad", "slvt_and_negative.tsv"),
                       "--clocks", case("macro_hold_bad", "clocks_ff.tsv"))
    assert "u_m                                       -3.0      24.0      18.0       20.7  u_c" in text


def test_macro_hold_refuses_another_corner(tmp_path):
    with open(case("macro_hold_bad", "slvt_and_negative.tsv")) as text:
        table = text.read().replace("# corner ff", "# corner ss")
    path = tmp_path / "ss.tsv"
    path.write_text(table)
    status, text = run("macro_hold.py", "--table", str(path), "--clocks", case("macro_hold_bad", "clocks_ff.tsv"))
    assert status == 1
    assert "the check is at FF" in text


def test_macro_hold_refuses_a_clock_table_at_ss(tmp_path):
    with open(case("macro_hold_bad", "clocks_ff.tsv")) as text:
        table = text.read().replace("# corner ff", "# corner ss")
    path = tmp_path / "clocks_ss.tsv"
    path.write_text(table + "kind\tlaunch\tcapture\tslack\tskew\npath\tu_a\tu_b\t10.0\t4.0\n")
    status, text = run("macro_hold.py", "--table", case("macro_hold_bad", "slvt_and_negative.tsv"),
                       "--clocks", str(path))
    assert status == 1
    assert "the clock table is at ss, the lead is taken at FF" in text


def test_macro_hold_fails_without_a_launch_arrival():
    status, text = run("macro_hold.py", "--table", case("macro_hold_bad", "slvt_and_negative.tsv"),
                       "--clocks", case("macro_hold_bad", "clocks_missing_launch.tsv"))
    assert status == 1
    assert "no clock arrival at u_b, which launches into u_m/addr_in[1]" in text


# cloning record

def record(*arguments):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "clone_record.py"), *arguments],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_clone_record_fails_when_copies_lose_loads():
    status, text = record("--table", case("clone_record_bad", "lost_loads.tsv"))
    assert status == 1
    assert "u_window.s22_span_last: its copies drive fewer loads than it did" in text


def test_clone_record_writes_the_run_record(tmp_path):
    with open(case("clone_record_bad", "lost_loads.tsv")) as text:
        table = text.read().replace("_clone2\t32\t", "_clone2\t48\t")
    path = tmp_path / "clones.tsv"
    path.write_text(table)
    rst = tmp_path / "cloning.rst"
    status, text = record("--table", str(path), "--record", str(rst))
    assert status == 0, text
    written = rst.read_text()
    assert written.startswith("Cloning of high-fanout registers\n")
    assert "clone2    48            580.6" in written


def test_clone_record_fails_on_unreadable_settings(tmp_path):
    with open(case("clone_record_bad", "lost_loads.tsv")) as text:
        table = text.read().replace("max_copies 8", "max_copies")
    path = tmp_path / "clones.tsv"
    path.write_text(table)
    status, text = record("--table", str(path))
    assert status == 1
    assert "cannot read '# settings" in text


# spare report

SPARE_LEF = """SITE asap7sc7p5t
  SIZE 0.054 BY 0.27 ;
END asap7sc7p5t
MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_L
MACRO TIEHIx1_ASAP7_75t_L
  CLASS CORE TIEHIGH ;
  SIZE 0.162 BY 0.27 ;
  PIN H
    DIRECTION OUTPUT ;
  END H
END TIEHIx1_ASAP7_75t_L
MACRO TIELOx1_ASAP7_75t_L
  CLASS CORE TIELOW ;
  SIZE 0.162 BY 0.27 ;
  PIN L
    DIRECTION OUTPUT ;
  END L
END TIELOx1_ASAP7_75t_L
MACRO INVx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END INVx2_ASAP7_75t_L
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_L
"""

SPARE_DEF = """VERSION 5.8 ;
DESIGN dms ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10000 ) ;
ROW ROW_1 asap7sc7p5t 0 0 N DO 400 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - spare_00_TIEHIx1_0 TIEHIx1_ASAP7_75t_L + FIXED ( 540 0 ) N ;
    - spare_00_TIELOx1_0 TIELOx1_ASAP7_75t_L + FIXED ( 702 0 ) N ;
    - spare_00_INVx2_0 INVx2_ASAP7_75t_L + FIXED ( 864 0 ) N ;
    - spare_00_SDFHx1_0 SDFHx1_ASAP7_75t_L + FIXED ( 1080 0 ) N ;
    - u_a.s1_flag SDFHx1_ASAP7_75t_L + PLACED ( 5400 270 ) FS ;
END COMPONENTS
NETS 3 ;
    - spare_00_tie_high ( spare_00_TIEHIx1_0 H ) ( spare_00_INVx2_0 A ) + USE SIGNAL ;
    - spare_00_tie_low ( spare_00_TIELOx1_0 L ) ( spare_00_SDFHx1_0 CLK ) ( spare_00_SDFHx1_0 D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_a.s1_flag CLK ) + USE SIGNAL ;
END NETS
END DESIGN
"""


def spares(tmp_path, *extra, text=SPARE_DEF):
    (tmp_path / "cells.lef").write_text(SPARE_LEF)
    (tmp_path / "spares.def").write_text(text)
    regions = {name: [40.0, 0.0, 40.0, 0.0] for name in
               ("raw0", "raw1", "raw2", "motion", "fused0", "fused1", "east", "band")}
    regions["west"] = [0.0, 0.0, 21.6, 10.0]
    (tmp_path / "plan.json").write_text(json.dumps({"regions": regions, "halo": 2.0}))
    return run("spare_report.py", "--def", str(tmp_path / "spares.def"), "--plan", str(tmp_path / "plan.json"),
               "--lef", str(tmp_path / "cells.lef"), "--prefix", "spare_",
               "--cells", "INVx2_ASAP7_75t_L:1 SDFHx1_ASAP7_75t_L:1", "--tie-high", "TIEHIx1_ASAP7_75t_L",
               "--tie-low", "TIELOx1_ASAP7_75t_L", "--clearance-sites", "3", "--cover", "25",
               "--reserve-distance", "40", "--reserve-groups", "1", "--ranks", "u_a.s1", *extra)


def test_spare_report_passes_a_complete_group(tmp_path):
    status, text = spares(tmp_path)
    assert status == 0, text
    assert "00    west        1.03     0.14     4     8    0  as set" in text
    assert "PASS spare reserve: at least 1 groups within 40 um of every register of the 1 ranks" in text


def test_spare_report_fails_on_planted_faults(tmp_path):
    status, text = spares(tmp_path, "--fault", "open_input")
    assert status == 1
    assert "FAIL spare ties: spare_00_INVx2_0 A is open" in text
    status, text = spares(tmp_path, "--fault", "clock_net")
    assert status == 1
    assert "FAIL spare ties: spare_00_SDFHx1_0 CLK is on the clock net clk, not on spare_00_tie_low" in text


def test_spare_report_fails_on_a_far_register_and_a_near_tap(tmp_path):
    text = SPARE_DEF.replace("( 5400 270 ) FS", "( 40000 270 ) FS").replace("FIXED ( 0 0 )", "FIXED ( 2484 0 )")
    status, text = spares(tmp_path, text=text)
    assert status == 1
    assert "FAIL spare placement: spare_00_SDFHx1_0 stands 1 sites from a row end or tap" in text
    assert "FAIL spare cover: u_a.s1_flag is 39.6 um from the nearest group" in text


def test_spare_report_fails_on_a_group_without_its_tie_low(tmp_path):
    text = SPARE_DEF.replace("    - spare_00_TIELOx1_0 TIELOx1_ASAP7_75t_L + FIXED ( 702 0 ) N ;\n", "")
    status, text = spares(tmp_path, text=text)
    assert status == 1
    assert "FAIL spare groups: group 00 lacks 1 TIELOx1_ASAP7_75t_L" in text
    assert "FAIL spare ties: group 00 has no TIELOx1_ASAP7_75t_L" in text


def test_spare_report_exempts_a_used_spare(tmp_path):
    text = SPARE_DEF.replace("( spare_00_INVx2_0 A ) + USE", "+ USE").replace(
        "( u_a.s1_flag CLK )", "( u_a.s1_flag CLK ) ( spare_00_INVx2_0 A )")
    used = tmp_path / "used.tsv"
    used.write_text("# first change\nspare_00_INVx2_0\tu_a.s1_flag_n\n")
    status, text = spares(tmp_path, "--used", str(used), text=text)
    assert status == 0, text
    assert "spare_00_INVx2_0             INVx2_ASAP7_75t_L      u_a.s1_flag_n" in text


def test_spare_report_fails_on_what_it_cannot_read(tmp_path):
    used = tmp_path / "used.tsv"
    used.write_text("spare_00_INVx2_0 u_a.s1_flag_n\n")
    status, text = spares(tmp_path, "--used", str(used))
    assert status == 1
    assert "used.tsv:1: cannot read" in text
    status, text = spares(tmp_path, text=SPARE_DEF.replace("spare_00_", "keep_00_"))
    assert status == 1
    assert "FAIL spare report:" in text and "no spare cells" in text


# macro clock edges, the gating check and its netlist copies

MACRO_NETLIST = """module dms (clk, ce);
 input clk;
 input ce;
 wire gated;
 wire buffered;
 wire \\u_raw.u_macro_clock_net ;
 ICGx1_ASAP7_75t_L \\u_raw.u_gate  (.CLK(clk),
    .ENA(ce),
    .SE(1'b0),
    .GCLK(\\u_raw.u_macro_clock_net ));
 BUFx4_ASAP7_75t_L u_buffer (.A(clk),
    .Y(buffered));
 fakeram7_2048x39 \\u_raw.u_macro  (.ce_in(ce),
    .clk(\\u_raw.u_macro_clock_net ));
 fakeram7_2048x39 \\u_fused.u_macro  (.ce_in(ce),
    .clk(buffered));
endmodule
"""

MACRO_MODELS = """module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule
module BUFx4_ASAP7_75t_L(A, Y);
  input A;
  output Y;
endmodule
module fakeram7_2048x39 (clk, ce_in);
  input clk;
  input ce_in;
endmodule
"""


def macro_netlist(tmp_path):
    (tmp_path / "dms.v").write_text(MACRO_NETLIST)
    (tmp_path / "models.v").write_text(MACRO_MODELS)
    return ["--netlist", str(tmp_path / "dms.v"), "--models", str(tmp_path / "models.v")]


def test_tie_enable_ties_the_gate_on_a_macro_clock(tmp_path):
    status, text = run("macro_clocks.py", "tie-enable", *macro_netlist(tmp_path), "--macro", "u_raw.u_macro",
                       "--out", str(tmp_path / "tied.v"))
    assert status == 0, text
    tied = (tmp_path / "tied.v").read_text()
    assert ".ENA(1'b1)" in tied and ".ENA(ce)" not in tied
    assert tied.replace(".ENA(1'b1)", ".ENA(ce)") == MACRO_NETLIST


def test_tie_enable_fails_on_a_macro_clock_without_a_gate(tmp_path):
    status, text = run("macro_clocks.py", "tie-enable", *macro_netlist(tmp_path), "--macro", "u_fused.u_macro",
                       "--out", str(tmp_path / "tied.v"))
    assert status == 1
    assert "FAIL macro clocks: the clock pin of u_fused.u_macro (net buffered) is driven by u_buffer " \
           "(BUFx4_ASAP7_75t_L, pin Y), which is no clock gate" in text
    assert not (tmp_path / "tied.v").exists()


def test_gate_clocks_puts_a_gate_on_the_buffered_macro_clock(tmp_path):
    gated = str(tmp_path / "gated.v")
    status, text = run("macro_clocks.py", "gate-clocks", *macro_netlist(tmp_path), "--out", gated)
    assert status == 1
    assert "driven by \\u_raw.u_gate" not in text and "u_raw.u_gate (ICGx1_ASAP7_75t_L), which is no buffer" in text
    netlist = MACRO_NETLIST.replace(" ICGx1_ASAP7_75t_L \\u_raw.u_gate", " BUFx4_ASAP7_75t_L \\u_raw.u_gate") \
        .replace("(.CLK(clk),\n    .ENA(ce),\n    .SE(1'b0),\n    .GCLK(", "(.A(clk),\n    .Y(")
    (tmp_path / "dms.v").write_text(netlist)
    status, text = run("macro_clocks.py", "gate-clocks", "--netlist", str(tmp_path / "dms.v"), "--models",
                       str(tmp_path / "models.v"), "--out", str(tmp_path / "gated.v"))
    assert status == 0, text
    gated = (tmp_path / "gated.v").read_text()
    assert " ICGx1_ASAP7_75t_L u_buffer (.CLK(clk),\n    .ENA(ce),\n    .SE(1'b0),\n    .GCLK(buffered));" in gated
    assert gated.count("ICGx1_ASAP7_75t_L") == 2


def macro_table(tmp_path, rows):
    path = tmp_path / "macros.tsv"
    path.write_text("macro\twindow_cycles\tclock_edges\tenabled_cycles\twrite_cycles\n"
                    + "".join("\t".join(str(field) for field in row) + "\n" for row in rows))
    return str(path)


def test_gating_check_fails_on_a_clock_edge_without_an_access(tmp_path):
    status, text = run("macro_clocks.py", "check", "--table",
                       macro_table(tmp_path, [("u_a", 100, 100, 12, 6), ("u_b", 100, 12, 12, 6)]), "--names", "idle")
    assert status == 1
    assert "FAIL gating check: 1 of 2 macro windows have clock edges without an access" in text
    status, text = run("macro_clocks.py", "check", "--table", macro_table(tmp_path, [("u_b", 100, 12, 12, 6)]))
    assert status == 0, text
    status, text = run("macro_clocks.py", "check", "--table", macro_table(tmp_path, [("u_b", 100, "x", 12, 6)]))
    assert status == 1
    assert "macros.tsv:2: cannot read the row" in text


def test_macro_table_fails_on_a_run_that_did_not_pass(tmp_path):
    log = tmp_path / "sim.log"
    probe = "MACRO dms_power_tb.bench.dut.u_raw.u_macro.power_probe 40 10 4\n"
    log.write_text("power window: cycles 10 to 49\nBENCH PASS\npower window closed at 44.4 ns\n" + probe)
    out = str(tmp_path / "macros.tsv")
    status, text = run("macro_clocks.py", "table", "--log", str(log), "--first", "10", "--last", "49", "--out", out)
    assert status == 0, text
    assert open(out).read().splitlines()[1] == "u_raw.u_macro\t40\t40\t10\t4"
    log.write_text("BENCH FAIL\n" + probe)
    status, text = run("macro_clocks.py", "table", "--log", str(log), "--first", "10", "--last", "49", "--out", out)
    assert status == 1 and "the testbench did not pass" in text
    log.write_text("POWER FAIL the run ends at 50.000 ns, the window at 44.445 ns\nBENCH PASS\n" + probe)
    status, text = run("macro_clocks.py", "table", "--log", str(log), "--first", "10", "--last", "49", "--out", out)
    assert status == 1 and "the run ends at 50.000 ns" in text


# activity from the power harness

SAIF = """// Generated by the simulator
(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(PROGRAM_NAME "sim")
(DIVIDER / )
(TIMESCALE 1ps)
(DURATION 20000)
 (INSTANCE dms_power_tb
  (INSTANCE bench
   (NET
    (clk (T0 10000) (T1 10000) (TZ 0) (TX 0) (TB 0) (TC 40))
   )
   (INSTANCE dut
    (NET
     (clk (T0 15000) (T1 5000) (TZ 0) (TX 0) (TB 0) (TC 20))
     (in_px\\[3\\] (T0 17500) (T1 2500) (TZ 0) (TX 0) (TB 0) (TC 4))
     (u_a\\.tie_high (T0 10000) (T1 10000) (TZ 0) (TX 0) (TB 0) (TC 1))
    )
    (INSTANCE u_a\\.u_macro
     (INSTANCE power_probe
      (NET
       (edges\\[0\\] (T0 10000) (T1 10000) (TZ 0) (TX 0) (TB 0) (TC 9))
      )
     )
    )
   )
  )
 )
)
"""


def activity(tmp_path, text=SAIF, *extra):
    (tmp_path / "window.saif").write_text(text)
    out = tmp_path / "activity.tsv"
    status, report = run("power_activity.py", "--saif", str(tmp_path / "window.saif"), "--scope",
                         "dms_power_tb/bench/dut", "--first", "10", "--last", "19", "--period-ns", "1.0",
                         "--out", str(out), *extra)
    return status, report, out


def test_activity_covers_the_window_of_the_block(tmp_path):
    status, text, out = activity(tmp_path)
    assert status == 0, text
    assert "1 held high throughout" in text
    assert out.read_text().splitlines() == ["clk\t2e+09\t0.5", "in_px[3]\t4e+08\t0.25", "u_a.tie_high\t0\t1"]


def test_activity_fails_on_another_window_and_on_unknown_values(tmp_path):
    status, text, _ = activity(tmp_path, SAIF.replace("(TC 20)", "(TC 26)"))
    assert status == 1
    assert "FAIL activity: clk toggles 26 times, 20 in the 10 cycles of the window" in text
    status, text, _ = activity(tmp_path, SAIF.replace("(TX 0) (TB 0) (TC 4)", "(TX 100) (TB 0) (TC 4)"))
    assert status == 1
    assert "1 nets are unknown or floating within the window, such as in_px[3]" in text
    status, text, _ = activity(tmp_path, SAIF.replace("(T1 2500)", "(T1 2500"))
    assert status == 1
    assert "FAIL activity:" in text
    status, text, _ = activity(tmp_path, SAIF.replace("dut", "top"))
    assert status == 1
    assert "has no nets under dms_power_tb/bench/dut" in text


# clock stages

def test_clock_stages_splits_the_clock_path_at_its_last_shared_stage(tmp_path):
    table = tmp_path / "stages.tsv"
    status, text = run("clock_stages.py", "--report", case("clock_stages", "worst.rpt"), "--table", str(table))
    assert status == 0, text
    assert "clock_spine_7_2_0" in text and "   53.0     43.9" in text
    assert "launch-late skew 14.5, data path 777.1, setup 15.9, uncertainty 26.7 ps" in text
    row = table.read_text().splitlines()[1].split("\t")
    assert row[2:10] == ["54.6", "259.3", "214.0", "30.8", "14.5", "777.1", "15.9", "26.7"]
    assert row[10:] == ["clock_spine_7_2_0", "ICGx4_ASAP7_75t_L", "49.6", "ICGx4_ASAP7_75t_L", "36.7"]


def test_clock_stages_fails_on_a_path_without_its_capture_clock():
    status, text = run("clock_stages.py", "--report", case("clock_stages", "cut.rpt"))
    assert status == 1
    assert "cannot read the path to u_direction.s25_green_v[16]$_DFF_P_" in text
