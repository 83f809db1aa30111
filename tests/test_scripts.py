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


def test_clock_report_gives_skew_and_lead_by_region(tmp_path):
    with open(case("clock_report_bad", "outside.tsv")) as text:
        table = text.read().replace("\t95.0\t50.0\t", "\t75.0\t50.0\t")
    path = tmp_path / "inside.tsv"
    path.write_text(table)
    status, text = run("clock_report.py", "--table", str(path), "--plan", case("clock_report_bad", "plan.json"))
    assert status == 0, text
    assert "clk       all           2    370.0    380.0     10.0" in text
    assert "     50.0       50.0" in text


# hold into the macros

def test_macro_hold_fails_on_negative_slack_and_slvt_launch():
    status, text = run("macro_hold.py", "--table", case("macro_hold_bad", "slvt_and_negative.tsv"))
    assert status == 1
    assert "u_m/addr_in[1]: hold slack -3.0 ps from u_b" in text
    assert "u_m/wd_in[0]: launch register u_c is SLVT" in text
    assert "FAIL macro hold: 2 findings" in text


def test_macro_hold_refuses_another_corner(tmp_path):
    with open(case("macro_hold_bad", "slvt_and_negative.tsv")) as text:
        table = text.read().replace("# corner ff", "# corner ss")
    path = tmp_path / "ss.tsv"
    path.write_text(table)
    status, text = run("macro_hold.py", "--table", str(path))
    assert status == 1
    assert "the check is at FF" in text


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
