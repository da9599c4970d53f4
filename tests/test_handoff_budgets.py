"""scripts/handoff_budgets.py on small budget files against constraints/ntff_part_ports.sdc."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
PORTS = ROOT / "constraints" / "ntff_part_ports.sdc"
REFERENCE = "-reference_pin [get_pins {u_phasor/product_phase[0]$_DFF_PN0_/CLK}]"
HOLDS = {"slow": {"rsp_data[0]": -0.35, "ovf[1]": -0.35, "bist_done": -0.35, "bist_fail": -0.35},
         "typ": {"rsp_data[0]": -0.22, "ovf[1]": -0.22, "bist_done": -0.20, "bist_fail": -0.20}}
HOLDS["fast"] = HOLDS["typ"]


def budget_file(folder, corner, holds=None):
    lines = [f"# ntff_part port budgets at the {corner} corner", "current_design ntff_part"]
    for port, value in (holds or HOLDS[corner]).items():
        lines.append(f"set_output_delay {value:.4f} -clock [get_clocks {{clk}}] -min -add_delay {REFERENCE} "
                     f"[get_ports {{{port}}}]")
        lines.append(f"set_output_delay 6.1000 -clock [get_clocks {{clk}}] -max -add_delay {REFERENCE} "
                     f"[get_ports {{{port}}}]")
    lines.append(f"set_output_delay -0.1000 -clock [get_clocks {{clk}}] -min -add_delay {REFERENCE} "
                 f"[get_ports {{ft_rsp_data[0]}}]")
    path = folder / f"ntff_part_budgets_{corner}.sdc"
    path.write_text("\n".join(lines) + "\n")
    return path


def run(sdc=PORTS, **files):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "handoff_budgets.py"), "--sdc", str(sdc),
                           *(f"{corner}={path}" for corner, path in files.items())],
                          capture_output=True, text=True)


def test_each_corner_with_its_own_holds_passes(tmp_path):
    result = run(**{corner: budget_file(tmp_path, corner) for corner in ("slow", "typ", "fast")})
    assert result.returncode == 0, result.stdout + result.stderr
    assert "slow: 4 ports at -0.350 ns" in result.stdout
    assert result.stdout.strip().endswith("HANDOFF_BUDGETS PASS")


def test_slow_file_without_its_corner_fails(tmp_path):
    files = {corner: budget_file(tmp_path, corner) for corner in ("slow", "typ", "fast")}
    faulty = tmp_path / "faulty_slow.sdc"
    subprocess.run([sys.executable, str(ROOT / "tests" / "cases" / "budgets_slow_without_corner.py"),
                    str(files["slow"]), str(files["typ"]), str(faulty)], check=True, capture_output=True)
    result = run(slow=faulty, typ=files["typ"], fast=files["fast"])
    assert result.returncode == 1
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    assert failures and all(line.startswith("FAIL: slow: ") for line in failures)
    assert "gives -0.350 ns at slow_1p08V_125C" in failures[0]


def test_missing_corner_fails(tmp_path):
    result = run(typ=budget_file(tmp_path, "typ"), fast=budget_file(tmp_path, "fast"))
    assert result.returncode == 1
    assert "FAIL: slow: no budget file given" in result.stdout


def test_two_holds_on_one_port_fail(tmp_path):
    slow = budget_file(tmp_path, "slow")
    slow.write_text(slow.read_text() + f"set_output_delay 0.0000 -clock [get_clocks {{clk}}] -min -add_delay "
                    f"{REFERENCE} [get_ports {{bist_done}}]\n")
    result = run(slow=slow, typ=budget_file(tmp_path, "typ"), fast=budget_file(tmp_path, "fast"))
    assert result.returncode == 1
    assert "-0.350, 0.000 ns" in result.stdout


def test_sdc_without_corner_test_cannot_run(tmp_path):
    sdc = tmp_path / "ports.sdc"
    sdc.write_text("set_output_delay -clock clk -min 0.0 [all_outputs]\n")
    result = run(sdc=sdc, **{corner: budget_file(tmp_path, corner) for corner in ("slow", "typ", "fast")})
    assert result.returncode != 0
    assert "nothing to check" in result.stderr
