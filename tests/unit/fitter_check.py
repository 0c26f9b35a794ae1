#!/usr/bin/env python3
"""Compares the fitter records printed by the unit bench (+dump_vectors) with the reference model."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from chenille_model import fit_record  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="bench output with VECTOR lines")
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of every model record")
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    for line in pathlib.Path(arguments.log).read_text().splitlines():
        if not line.startswith("VECTOR "):
            continue
        fields = line.split()
        inputs = [int(text) for text in fields[1:11]]
        record = int(fields[11], 16)
        expected = fit_record(*inputs) ^ int(arguments.corrupt)
        if record == expected:
            passed += 1
        else:
            failed += 1
            if failed <= 10:
                print(f"FAIL: inputs {inputs}: record {record:032x}, model {expected:032x}")

    if passed + failed == 0:
        print("FAIL: no VECTOR lines in the log")
        failed = 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
