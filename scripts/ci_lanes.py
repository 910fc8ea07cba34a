#!/usr/bin/env python3
"""Runs make steps in lanes side by side, each lane in turn, and prints each step's log when it ends.

A step written STEP@FIRST+SECOND starts only once the steps FIRST and SECOND of other lanes have
ended, passed or failed, since it reads what they write. A step that waits for a step no lane
holds fails without running."""

import argparse
import os
import shlex
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path


def minutes(seconds):
    return f"{int(seconds) // 60}:{int(seconds) % 60:02d}"


def show(log):
    text = log.read_bytes()
    if text and not text.endswith(b"\n"):
        text += b"\n"
    sys.stdout.flush()
    sys.stdout.buffer.write(text)
    sys.stdout.flush()


class Lanes:
    def __init__(self, make, logs):
        self.make = make
        self.logs = logs
        self.print_lock = threading.Lock()
        self.results = []
        self.running = {}
        self.ended = {}
        self.known = set()

    def ended_event(self, step):
        return self.ended.setdefault(step, threading.Event())

    def say(self, text):
        with self.print_lock:
            sys.stdout.write(text)
            sys.stdout.flush()

    def run_step(self, lane, entry):
        step, _, waits = entry.partition("@")
        waits = [name for name in waits.split("+") if name]
        log = self.logs / f"{step}.log"
        unknown = [name for name in waits if name not in self.known]
        if waits and not unknown:
            self.say(f"--- {step} in lane {lane} waits for {', '.join(waits)}\n")
            for name in waits:
                self.ended_event(name).wait()
        self.say(f"--- {step} started in lane {lane}\n")
        start = time.monotonic()
        cpu = 0.0
        passed = False
        with open(log, "wb") as handle:
            if unknown:
                handle.write(f"no lane holds the step {', '.join(unknown)} that {step} waits for\n".encode())
            else:
                try:
                    process = subprocess.Popen(self.make + ["--no-print-directory", step], stdout=handle,
                                               stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
                    self.running[step] = log
                    _, status, usage = os.wait4(process.pid, 0)
                    passed = os.waitstatus_to_exitcode(status) == 0
                    cpu = usage.ru_utime + usage.ru_stime
                except OSError as error:
                    handle.write(f"could not start make: {error}\n".encode())
        self.running.pop(step, None)
        wall = time.monotonic() - start
        result = "passed" if passed else "failed"
        self.results.append((step, lane, result, wall, cpu))
        with self.print_lock:
            sys.stdout.write(f"=== {step}\n")
            show(log)
            sys.stdout.write(f"=== {step} {result} in {minutes(wall)}\n")
            sys.stdout.flush()
        self.ended_event(step).set()

    def run_lane(self, lane, steps):
        for step in steps:
            self.run_step(lane, step)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--make", default="make")
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("lanes", nargs="+", help="the steps of one lane, separated by spaces")
    args = parser.parse_args()

    args.logs.mkdir(parents=True, exist_ok=True)
    for old in args.logs.glob("*.log"):
        old.unlink()
    lanes = Lanes(shlex.split(args.make), args.logs)
    start = time.monotonic()

    # A time-out stops every process of the run, so show what was still going. A second signal is
    # ignored, because its handler would wait forever on the lock that the first one holds.
    def stopped(number, frame):
        signal.signal(signal.SIGTERM, signal.SIG_IGN)
        signal.signal(signal.SIGINT, signal.SIG_IGN)
        locked = lanes.print_lock.acquire(timeout=10)
        for step, log in list(lanes.running.items()):
            print(f"=== {step} stopped after {minutes(time.monotonic() - start)} of the run, its log so far:")
            show(log)
        if locked:
            lanes.print_lock.release()
        os._exit(1)

    signal.signal(signal.SIGTERM, stopped)
    signal.signal(signal.SIGINT, stopped)

    threads = []
    expected = []
    for number, text in enumerate(args.lanes, 1):
        steps = text.split()
        expected += [(step.partition("@")[0], number) for step in steps]
        lanes.known.update(step.partition("@")[0] for step in steps)
        print(f"--- lane {number}: {' '.join(steps)}")
        threads.append(threading.Thread(target=lanes.run_lane, args=(number, steps), daemon=True))
    sys.stdout.flush()
    for thread in threads:
        thread.start()
    for thread in threads:
        while thread.is_alive():
            thread.join(1)

    # Times, and a step that never ran counts as failed
    finished = {row[0] for row in lanes.results}
    results = lanes.results + [(step, lane, "not run", 0, 0) for step, lane in expected if step not in finished]
    print(f"{'step':<26}{'lane':>5}  {'result':<8}{'time':>7}{'cores':>7}")
    for step, lane, result, wall, cpu in sorted(results, key=lambda row: row[1]):
        print(f"{step:<26}{lane:>5}  {result:<8}{minutes(wall):>7}{cpu / max(wall, 1):>7.1f}")
    work = sum(row[4] for row in results)
    print(f"work {work / 60:.0f} core-minutes, {work / 60 / (os.cpu_count() or 1):.1f} minutes on {os.cpu_count()} cores")
    print(f"wall time {minutes(time.monotonic() - start)}")
    passed = sum(1 for row in results if row[2] == "passed")
    failed = len(expected) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
