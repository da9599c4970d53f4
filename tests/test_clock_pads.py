"""scripts/clock_pads.py on the routed top's clock_skew logs of run r26."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run(*args):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "clock_pads.py"), *map(str, args)],
                          capture_output=True, text=True)


def test_one_pad_for_partitions_late_at_both_corners():
    result = run(CASES / "clock_skew_r26_slow.log", CASES / "clock_skew_r26_fast.log")
    assert result.returncode == 0, result.stderr
    assert result.stdout.strip() == "1"


def test_no_pad_when_a_pad_would_overshoot_at_the_slow_corner():
    result = run(CASES / "clock_skew_r26_slow.log", CASES / "clock_skew_r26_fast.log", "--pad-slow", "0.6")
    assert result.stdout.strip() == "0"


def test_log_without_partitions_fails(tmp_path):
    bad = tmp_path / "bad.log"
    bad.write_text("clock_skew: top registers   4811  3.140 to 3.448, mean 3.323\n")
    result = run(bad, CASES / "clock_skew_r26_fast.log")
    assert result.returncode != 0
    assert "four partitions" in result.stderr
