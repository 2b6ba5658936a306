# Commit boundary case checks

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODEL = ROOT / "build" / "mokolo_sgm_1_1" / "src" / "model"
CASES = ROOT / "tests" / "cases_commit"


# The generator runs in its own process, because it imports the release 1.1 model under the module
# names that test_model.py takes from release 1.0.
def test_commit_cases_are_current(tmp_path):
    assert MODEL.is_dir(), f"{MODEL} is missing, run make eco-sources first"
    print(f"regenerating the commit cases and comparing them with {CASES}")
    subprocess.run([sys.executable, str(ROOT / "tests" / "commit_cases.py"), "--model", str(MODEL),
                    "--out", str(tmp_path)], check=True)
    written = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*.hex"))
    committed = sorted(path.relative_to(CASES) for path in CASES.rglob("*.hex"))
    assert written == committed, "the generator and tests/cases_commit hold other cases"
    for name in written:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), f"{CASES / name} is stale"
