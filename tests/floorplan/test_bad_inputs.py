import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
LEVEL = os.environ.get("FLOORPLAN_LEVEL", "rxp_lane")
GOOD = Path(os.environ.get("FLOORPLAN_DB", ROOT / "build/flow" / LEVEL / "7_place.odb"))
CONFIG = Path(os.environ.get("FLOORPLAN_CONFIG", ROOT / "flow" / LEVEL / "config.mk"))
BAD = Path(os.environ.get("FLOORPLAN_BAD_DIR", ROOT / "build/sdc/floorplan_test" / LEVEL))

# Each damaged copy must turn a passing check into a failing one.
CASES = {
    "macro_flipped": "macro orientation",
    "pin_moved": "pin side",
    "chain_broken": "scan chain",
}
if LEVEL == "rxp_top" and os.environ.get("L2_FEEDTHROUGH") == "1":
    CASES["repeater_moved"] = "feedthrough rows"


def results(db):
    run = subprocess.run(
        ["openroad", "-python", "-exit", str(ROOT / "tests/floorplan/check_floorplan.py"), LEVEL, str(db), str(CONFIG)],
        capture_output=True, text=True, timeout=600,
    )
    lines = [line for line in run.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]
    assert lines, run.stdout + run.stderr
    return run.returncode, {line[5:].split(":")[0]: line[:4] for line in lines}


@pytest.fixture(scope="module")
def damaged():
    assert GOOD.is_file(), f"{GOOD} is missing"
    subprocess.run(["openroad", "-python", "-exit", str(ROOT / "tests/floorplan/make_bad_db.py"), str(GOOD), str(BAD)],
                   check=True, timeout=600)
    return results(GOOD)[1]


@pytest.mark.parametrize("case", CASES)
def test_damage_is_caught(damaged, case):
    code, status = results(BAD / f"{case}.odb")
    prefix = CASES[case]
    passed_before = [name for name, result in damaged.items() if name.startswith(prefix) and result == "PASS"]
    assert passed_before, f"no '{prefix}' check passes on {GOOD}, so the case shows nothing"
    failed_after = [name for name in passed_before if status.get(name) == "FAIL"]
    assert code != 0 and failed_after, f"{case}: {status}"


def flush(db):
    chains = os.environ.get("FLOORPLAN_CHAINS", str(ROOT / "build/flow" / LEVEL / "reports/scan_chains.tsv"))
    run = subprocess.run([str(ROOT / "scripts/scan_shift_sim"), LEVEL, "--db", str(db), "--chains", chains],
                         capture_output=True, text=True, timeout=1800)
    return run.returncode, run.stdout + run.stderr


def test_broken_chain_fails_flush(damaged):
    code, output = flush(GOOD)
    assert code == 0 and "SCAN PASS" in output, output[-2000:]
    code, output = flush(BAD / "chain_broken.odb")
    assert code != 0 and "SCAN FAIL" in output, output[-2000:]
