"""The strict antenna check on its bad input.

Writes the fixture (make_fixture.py: inverters whose input wire gives
antenna ratios of 300, 210 and 20), runs scripts/check_antenna_strict.py
on it, and passes only if the check fails with the two gates of the
ratio-300 inverter over the limit, the two of the ratio-210 inverter
standing, and the ratio-20 inverter not named.

Usage: python3 test_check.py OUT_DIR
"""
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))


def main(out):
    os.makedirs(out, exist_ok=True)
    gds = os.path.join(out, "antenna_fixture.gds")
    python = os.environ.get("PYTHON_EXE", "python3")
    subprocess.run([python, os.path.join(HERE, "make_fixture.py"), gds], check=True)
    result = subprocess.run(
        ["python3", os.path.join(ROOT, "scripts/check_antenna_strict.py"), "--gds", gds,
         "--top", "antenna_fixture", "--out", os.path.join(out, "check")],
        capture_output=True, text=True)
    print(result.stdout, end="")
    over = re.findall(r"^antenna strict: over: antenna_fixture gate at \(\S+ (\S+)\): (\S+) on Metal2", result.stdout, re.M)
    stands = re.findall(r"^antenna strict: stands \(up to 220\): antenna_fixture gate at \(\S+ (\S+)\): (\S+) on Metal2",
                        result.stdout, re.M)
    problems = []
    if result.returncode != 1:
        problems.append(f"the check ended with status {result.returncode}, not 1")
    if "antenna strict: FAIL, 2 gates over the limits, 2 gates standing" not in result.stdout:
        problems.append("the verdict line is not the one expected")
    if sorted(ratio for _, ratio in over) != ["300.2", "300.2"] or any(float(y.rstrip(")")) >= 10 for y, _ in over):
        problems.append(f"gates over: {over}, expected the two of the first inverter at 300.2")
    if sorted(ratio for _, ratio in stands) != ["210.2", "210.2"]:
        problems.append(f"gates standing: {stands}, expected the two of the second inverter at 210.2")
    if re.search(r"gate at \(\S+ 4[0-9]\.", result.stdout):
        problems.append("the third inverter (ratio 20) was named")
    if problems:
        for problem in problems:
            print(f"antenna check test: FAIL, {problem}")
        sys.exit(1)
    print("antenna check test: PASS, the check failed on its bad input as expected")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
