# Strict antenna check's reading of the deck's report

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "antenna_strict.py"

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def rules(skip=""):
    """Every rule of a whole run with its description, as the deck writes them."""
    listed = [("Ant.a", "7.1 Ant.a: Max. ratio of GatPoly over field oxide area to connected Gate area: 200.0"),
              ("Ant.c", "7.1 Ant.c: Max. ratio of Cont area to connected Gate area: 20.0")]
    for metal in METALS:
        listed.append((f"Ant.b_{metal}", f"7.1 Ant.b_{metal}: Max. ratio of cumulative {metal} area to "
                                         "connected Gate area (without protection diode) = 200.0."))
        listed.append((f"Ant.e_{metal}", f"7.1 Ant.e_{metal}: Max. ratio of cumulative {metal} area to "
                                         "connected Gate area (with protection diode) = 20000.0."))
    for via in VIAS:
        listed.append((f"Ant.d_{via}", f"7.1 Ant.d_{via}: Max. ratio of cumulative {via} area to "
                                       "connected Gate area (without protection diode) = 20.0."))
        listed.append((f"Ant.f_{via}", f"7.1 Ant.f_{via}: Max. ratio of cumulative {via} area to "
                                       "connected Gate area (with protection diode) = 500."))
    listed += [("Ant.g", "7.1 Ant.g: Minimum Size of protection diode (um2): 0.16"),
               ("Ant.h", "7.1. Ant.h: dantenna in NWell not allowed."),
               ("Ant.i", "7.1. Ant.i: dpantenna in PWell not allowed.")]
    return [(name, text) for name, text in listed if name != skip]


def item(rule, y, values):
    lines = [f"<value>polygon: (0.435,{y};0.435,{y + 0.5};0.565,{y + 0.5};0.565,{y})</value>"]
    lines += [f"<value>[#{name}] float: {value}</value>" for name, value in values.items()]
    return (f"<item><tags/><category>'{rule}'</category><cell>tiny</cell><visited>false</visited>"
            f"<multiplicity>1</multiplicity><comment/><image/><values>{''.join(lines)}</values></item>")


def report(folder, items, skip=""):
    categories = "".join(f"<category><name>{name}</name><description>{text}</description><categories/></category>"
                         for name, text in rules(skip))
    path = folder / "report.lyrdb"
    path.write_text(f"<?xml version=\"1.0\" encoding=\"utf-8\"?>\n<report-database><description/>"
                    f"<top-cell>tiny</top-cell><categories>{categories}</categories>"
                    f"<cells><cell><name>tiny</name></cell></cells><items>{''.join(items)}</items></report-database>")
    return path


def run_check(path):
    result = subprocess.run([sys.executable, str(SCRIPT), "check", "--report", str(path), "--level", "tiny"],
                            capture_output=True, text=True, timeout=60)
    print(result.stdout)
    return result


def test_ratios_within_allowance_pass(tmp_path):
    path = report(tmp_path, [
        item("Ant.b_Metal2", 0.0, {"m1_ratio": 150, "sum_m1_m2": 215.5, "has_diode": 0}),
        item("Ant.b_Metal3", 0.0, {"m1_ratio": 150, "sum_m1_m2": 215.5, "sum_m1_m3": 219.0, "has_diode": 0}),
        item("Ant.d_Via1", 10.0, {"sum_v1": 21.0, "has_diode": 0})])
    result = run_check(path)
    assert result.returncode == 0
    assert "3 markers at 2 gates" in result.stdout
    assert "worst metal ratio 219.0 (Ant.b_Metal3, limit 200, allowed 220)" in result.stdout
    assert "worst via ratio 21.0" in result.stdout
    assert "tiny: PASS" in result.stdout


def test_ratio_over_allowance_fails(tmp_path):
    path = report(tmp_path, [
        item("Ant.b_Metal1", 0.0, {"m1_ratio": 210, "has_diode": 0}),
        item("Ant.b_Metal4", 20.0, {"m1_ratio": 20, "sum_m1_m2": 40, "sum_m1_m3": 60, "sum_m1_m4": 230.5,
                                    "has_diode": 0})])
    result = run_check(path)
    assert result.returncode == 1
    assert "over the allowance: (0.50, 20.25) in tiny: worst ratio 230.5 up to Metal4" in result.stdout
    assert "within the allowance: (0.50, 0.25)" in result.stdout
    assert "tiny: FAIL: 1 gates over" in result.stdout


def test_via_ratio_over_its_allowance_fails(tmp_path):
    path = report(tmp_path, [item("Ant.d_Via2", 0.0, {"sum_v1": 10, "sum_v1_v2": 22.5, "has_diode": 0})])
    result = run_check(path)
    assert result.returncode == 1
    assert "tiny: FAIL" in result.stdout


def test_marker_without_ratio_fails(tmp_path):
    path = report(tmp_path, [item("Ant.g", 0.0, {})])
    result = run_check(path)
    assert result.returncode == 1
    assert "no ratio in the report" in result.stdout


def test_marker_missing_its_ratio_fails(tmp_path):
    path = report(tmp_path, [item("Ant.b_Metal3", 0.0, {"m1_ratio": 100, "has_diode": 0})])
    result = run_check(path)
    assert result.returncode == 1
    assert "lacks its ratio sum_m1_m3" in result.stdout


def test_unparsed_value_fails(tmp_path):
    path = report(tmp_path, [item("Ant.b_Metal1", 0.0, {"m1_ratio": "many"})])
    result = run_check(path)
    assert result.returncode == 1
    assert "unparsed value" in result.stdout


def test_report_without_every_rule_fails(tmp_path):
    path = report(tmp_path, [], skip="Ant.b_TopMetal2")
    result = run_check(path)
    assert result.returncode == 1
    assert "lacks rules Ant.b_TopMetal2" in result.stdout


def test_cut_report_fails(tmp_path):
    path = report(tmp_path, [])
    path.write_text(path.read_text()[:200])
    result = run_check(path)
    assert result.returncode == 1
    assert "can't be read" in result.stdout


def test_missing_report_fails(tmp_path):
    result = run_check(tmp_path / "none.lyrdb")
    assert result.returncode == 1
    assert "is missing" in result.stdout
