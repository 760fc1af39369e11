# Strict antenna check's reading of the deck's report

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "antenna_strict.py"

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def rules(skip="", metal_limit=200.0, via_limit=20.0):
    """Every rule of a whole run with its description, as the deck writes them."""
    listed = [("Ant.a", "7.1 Ant.a: Max. ratio of GatPoly over field oxide area to connected Gate area: 200.0"),
              ("Ant.c", "7.1 Ant.c: Max. ratio of Cont area to connected Gate area: 20.0")]
    for metal in METALS:
        listed.append((f"Ant.b_{metal}", f"7.1 Ant.b_{metal}: Max. ratio of cumulative {metal} area to "
                                         f"connected Gate area (without protection diode) = {metal_limit}."))
        listed.append((f"Ant.e_{metal}", f"7.1 Ant.e_{metal}: Max. ratio of cumulative {metal} area to "
                                         "connected Gate area (with protection diode) = 20000.0."))
    for via in VIAS:
        listed.append((f"Ant.d_{via}", f"7.1 Ant.d_{via}: Max. ratio of cumulative {via} area to "
                                       f"connected Gate area (without protection diode) = {via_limit}."))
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


def report(folder, items, skip="", metal_limit=200.0, via_limit=20.0):
    categories = "".join(f"<category><name>{name}</name><description>{text}</description><categories/></category>"
                         for name, text in rules(skip, metal_limit, via_limit))
    path = folder / "report.lyrdb"
    path.write_text(f"<?xml version=\"1.0\" encoding=\"utf-8\"?>\n<report-database><description/>"
                    f"<top-cell>tiny</top-cell><categories>{categories}</categories>"
                    f"<cells><cell><name>tiny</name></cell></cells><items>{''.join(items)}</items></report-database>")
    return path


def run_check(path, extra=()):
    result = subprocess.run([sys.executable, str(SCRIPT), "check", "--report", str(path), "--level", "tiny",
                             *extra], capture_output=True, text=True, timeout=60)
    print(result.stdout)
    return result


def test_ratios_within_allowance_pass(tmp_path):
    path = report(tmp_path, [
        item("Ant.b_Metal2", 0.0, {"m1_ratio": 150, "sum_m1_m2": 215.5, "has_diode": 0}),
        item("Ant.b_Metal3", 0.0, {"m1_ratio": 150, "sum_m1_m2": 215.5, "sum_m1_m3": 219.0, "has_diode": 0}),
        item("Ant.d_Via1", 10.0, {"sum_v1": 21.0, "has_diode": 0})])
    result = run_check(path)
    assert result.returncode == 0
    assert "3 markers at 2 gate shapes of 2 gates" in result.stdout
    assert "worst metal ratio 219.0 (limit 200, allowed 220) at (0.50, 0.25)" in result.stdout
    assert "worst via ratio 21.0 (limit 20, allowed 22)" in result.stdout
    assert "3 markers over the limit at 2 gates, 0 over 1.1 times the limit" in result.stdout
    assert "tiny: PASS" in result.stdout


def test_ratio_over_allowance_fails(tmp_path):
    path = report(tmp_path, [
        item("Ant.b_Metal1", 0.0, {"m1_ratio": 210, "has_diode": 0}),
        item("Ant.b_Metal4", 20.0, {"m1_ratio": 20, "sum_m1_m2": 40, "sum_m1_m3": 60, "sum_m1_m4": 230.5,
                                    "has_diode": 0})])
    result = run_check(path)
    assert result.returncode == 1
    assert "over the allowance: (0.50, 20.25) in tiny: ratio 230.5 up to Metal4, over 200 from Metal4 up" \
        in result.stdout
    assert "over the limit, within the allowance: (0.50, 0.25)" in result.stdout
    assert "2 markers over the limit at 2 gates, 1 over 1.1 times the limit" in result.stdout
    assert "tiny: FAIL" in result.stdout


def rule_values(folder, metal_limit=200.0):
    path = folder / "rules.json"
    path.write_text('{"drc_rules": {"Ant_a": 200.0, "Ant_b": %s, "Ant_c": 20.0, "Ant_d": 20.0, '
                    '"Ant_e": 20000.0, "Ant_f": 500, "Ant_g": 0.16}}' % metal_limit)
    return path


def test_ratios_reported_under_the_limit_pass(tmp_path):
    path = report(tmp_path, [item("Ant.b_Metal2", 0.0, {"m1_ratio": 150, "sum_m1_m2": 180.0, "has_diode": 0})],
                  metal_limit=100.0, via_limit=10.0)
    result = run_check(path, ["--rules", str(rule_values(tmp_path))])
    assert result.returncode == 0
    assert "metal ratios reported from 100 and via ratios from 10" in result.stdout
    assert "worst metal ratio 180.0 (limit 200, allowed 220)" in result.stdout
    assert "under the limit: (0.50, 0.25) in tiny: ratio 180.0 up to Metal2" in result.stdout
    assert "0 markers over the limit at 0 gates" in result.stdout


def test_report_floor_over_the_limit_fails(tmp_path):
    path = report(tmp_path, [])
    result = run_check(path, ["--rules", str(rule_values(tmp_path, metal_limit=150.0))])
    assert result.returncode == 1
    assert "above its limit 150" in result.stdout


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
