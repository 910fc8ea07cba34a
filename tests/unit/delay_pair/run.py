#!/usr/bin/env python3
"""Lint the stage-0 delay pair and check it against two plain delays in Verilator."""

import argparse
import os
import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
BUILD = ROOT / "build" / "unit" / "delay_pair"

RTL = ["rtl/foe_fft_delay_pair.sv", "rtl/foe_rf_128x64.sv", "macros/fakeregfile_128x64.v"]
BENCH = "tests/unit/delay_pair/tb_foe_fft_delay_pair.sv"
TOP = "tb_foe_fft_delay_pair"

# Build name and its bench parameters
BUILDS = {
    "default": [],
    "first_words_64": ["-GFIRST_WORDS=64"],
    "second_words_32": ["-GSECOND_WORDS=32"],
    "second_parity_0": ["-GSECOND_PARITY=0"],
}

# Run name, build, seed, plusargs, whether it must pass, text a failing log must hold
RUNS = [
    ("seed 1", "default", 1, [], True, None),
    ("seed 2", "default", 2, [], True, None),
    ("seed 3", "default", 3, [], True, None),
    ("seed 4", "default", 4, [], True, None),
    ("seed 5", "default", 5, ["+resets=12"], True, None),
    ("seed 6", "default", 6, ["+resets=12"], True, None),
    ("steady state", "default", 7, ["+resets=0", "+run_cycles=60000"], True, None),
    ("first ring 64 words", "first_words_64", 1, [], False, "mismatch first"),
    ("second ring 32 words", "second_words_32", 1, [], False, "mismatch second"),
    ("second delay on parity 0", "second_parity_0", 1, [], False, "both delays ask for the memory ports"),
]


def run(command, log, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None, pathlib.Path(log).read_text(errors="replace")
    return result.returncode, pathlib.Path(log).read_text(errors="replace")


def lint():
    out = BUILD / "lint"
    out.mkdir(parents=True, exist_ok=True)
    code, text = run(["verilator", "--lint-only", "-Wall", "--top-module", "foe_fft_delay_pair"] +
                     [str(ROOT / path) for path in RTL], out / "lint.log")
    return code == 0 and "%Warning" not in text and "%Error" not in text


def build(name, parameters, jobs):
    out = BUILD / name
    out.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-j", str(jobs),
               "--top-module", TOP, "-Mdir", str(out / "obj"), "-o", "tb"] + parameters
    command += [str(ROOT / path) for path in RTL] + [str(ROOT / BENCH)]
    code, _ = run(command, out / "build.log")
    return out / "obj" / "tb" if code == 0 else None


def simulate(binary, seed, plusargs, log):
    # Uninitialized registers and memory words start random, drawn from the seed
    command = [str(binary), f"+seed={seed}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"] + plusargs
    code, text = run(command, log, timeout=120)
    verdicts = [line for line in text.splitlines() if line.startswith(("PASS", "FAIL"))]
    passed = code == 0 and len(verdicts) == 1 and verdicts[0].startswith("PASS") and "%Error" not in text
    if code is None:
        summary = "time-out of the runner"
    elif verdicts:
        summary = verdicts[-1]
    else:
        errors = [line for line in text.splitlines() if line.startswith(("%Error", "["))]
        summary = errors[0] if errors else f"no verdict, exit {code}"
    return passed, summary, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=4, help="Verilator build threads, at most 4")
    args = parser.parse_args()
    jobs = max(1, min(args.jobs, 4))

    if shutil.which("verilator") is None:
        print("FAIL verilator is not on PATH")
        return 1
    BUILD.mkdir(parents=True, exist_ok=True)
    failures = 0

    clean = lint()
    print(f"{'PASS' if clean else 'FAIL'} lint foe_fft_delay_pair -Wall, see {BUILD / 'lint' / 'lint.log'}")
    failures += not clean

    binaries = {}
    for name, parameters in BUILDS.items():
        binaries[name] = build(name, parameters, jobs)
        if binaries[name] is None:
            print(f"FAIL build {name}, see {BUILD / name / 'build.log'}")
            failures += 1

    for label, name, seed, plusargs, must_pass, marker in RUNS:
        if binaries[name] is None:
            print(f"FAIL {label}: no build")
            failures += 1
            continue
        log = BUILD / name / f"{label.replace(' ', '_')}.log"
        passed, summary, text = simulate(binaries[name], seed, plusargs, log)
        if must_pass:
            good = passed
        else:
            good = not passed and marker in text
            summary = f"must fail, {'failed' if not passed else 'passed'}; " + \
                      f"'{marker}' {'seen' if marker in text else 'not seen'}; {summary}"
        print(f"{'PASS' if good else 'FAIL'} {label}: {summary}")
        failures += not good

    print(f"{'PASS' if failures == 0 else 'FAIL'} delay pair, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    os.environ.setdefault("TMPDIR", "/tmp")
    sys.exit(main())
