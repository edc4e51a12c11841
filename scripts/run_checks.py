#!/usr/bin/env python3
"""Check runner for CI."""

import argparse
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path


def parse_lane(text):
    steps = []
    for item in text.split(";;"):
        item = item.strip()
        if not item:
            continue
        name, _, command = item.partition("=")
        steps.append((name.strip(), command.strip()))
    return steps


def read_listed(path):
    listed = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if ":" not in key:
            listed[key] = reason.strip()
    return listed


def run_lane(steps, log_dir, results, lock, keep_going, limits, listed):
    blocked_by = None
    for name, command in steps:
        if blocked_by is not None:
            with lock:
                results.append((name, False, 0.0, f"not run, because {blocked_by} failed"))
                print(f"check {name}: FAIL (not run, because {blocked_by} failed)", flush=True)
            continue

        # Wait for a place where a limit holds steps of this kind, then run the step and keep its log
        log_path = log_dir / f"{name}.log"
        held = [semaphore for suffix, semaphore in limits if name.endswith(suffix)]
        for semaphore in held:
            semaphore.acquire()
        with lock:
            print(f"check {name}: start: {command}", flush=True)
        start = time.monotonic()
        try:
            with open(log_path, "w") as log:
                status = subprocess.call(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
        finally:
            for semaphore in held:
                semaphore.release()
        seconds = time.monotonic() - start
        passed = status == 0
        note = f"exit {status}"

        # A listed miss must still fail; once it passes, its row is out of date
        if name in listed:
            if passed:
                passed = False
                note = "exit 0, but listed as a miss: remove its row"
            else:
                passed = None
                note = f"exit {status}, listed miss: {listed[name]}"
        with lock:
            results.append((name, passed, seconds, note))
            verdict = {True: "PASS", False: "FAIL", None: "MISS (listed)"}[passed]
            print(f"check {name}: {verdict} in {seconds:.0f} s ({note}, log {log_path})", flush=True)
            if passed is not True:
                lines = log_path.read_text(errors="replace").splitlines()
                for line in lines[-30:]:
                    print(f"  {name}| {line}", flush=True)
        if passed is False and not keep_going:
            blocked_by = name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", default="build/ci")
    parser.add_argument("--keep-going", action="store_true",
                        help="run the later steps of a lane after a step fails")
    parser.add_argument("--lane", action="append", default=[],
                        help="steps NAME=COMMAND separated by ';;', run in order; lanes run side by side")
    parser.add_argument("--at-once", action="append", default=[],
                        help="SUFFIX=N: at most N steps whose names end in SUFFIX run at the same time")
    parser.add_argument("--level", action="append", default=[],
                        help="LEVEL=PREFIX: end with one line for the checks named PREFIX..., with the sign-off verdict in their logs")
    parser.add_argument("--listed", default=None,
                        help="file of open items: a check named by a key without a colon is a listed miss, "
                             "which must fail and does not count as failed")
    parser.add_argument("--min-free-gb", type=float, default=0.0,
                        help="refuse to start unless the log folder's file system has this many GB free")
    args = parser.parse_args()

    log_dir = Path(args.logs)
    log_dir.mkdir(parents=True, exist_ok=True)
    results = []
    listed = read_listed(args.listed) if args.listed else {}

    # A run that fills the disk fails in many places at once: refuse to start without the room
    # that a run needs, and tell the lowest free space seen while the lanes ran
    free_gb = shutil.disk_usage(log_dir).free / 1e9
    if free_gb < args.min_free_gb:
        print(f"check disk_space: FAIL, {free_gb:.1f} GB free on the file system of {log_dir}, "
              f"a run needs {args.min_free_gb:.1f} GB; no check was run", flush=True)
        print("0 passed, 1 failed")
        return 1
    print(f"check disk_space: PASS, {free_gb:.1f} GB free on the file system of {log_dir}, "
          f"a run needs {args.min_free_gb:.1f} GB", flush=True)
    lowest = [free_gb]
    done = threading.Event()

    def watch_disk():
        while not done.wait(5.0):
            lowest[0] = min(lowest[0], shutil.disk_usage(log_dir).free / 1e9)
    lock = threading.Lock()
    limits = []
    for item in args.at_once:
        suffix, _, count = item.partition("=")
        if not suffix or not count.isdigit() or int(count) < 1:
            parser.error(f"--at-once takes SUFFIX=N with N at least 1, not '{item}'")
        limits.append((suffix, threading.Semaphore(int(count))))

    # Start every lane
    watcher = threading.Thread(target=watch_disk, daemon=True)
    watcher.start()
    threads = []
    for lane in args.lane:
        thread = threading.Thread(target=run_lane, args=(parse_lane(lane), log_dir, results, lock, args.keep_going, limits,
                                                             listed))
        thread.start()
        threads.append(thread)
    for thread in threads:
        thread.join()
    done.set()
    watcher.join()

    # Summarize
    passed = sum(1 for result in results if result[1] is True)
    missed = sum(1 for result in results if result[1] is None)
    failed = len(results) - passed - missed
    print("", flush=True)
    for name, ok, seconds, note in results:
        print(f"  {({True: 'PASS', False: 'FAIL', None: 'MISS'})[ok]}  {name:24s} {seconds:6.0f} s  {note}")
    if not results:
        print("no checks were run")
        return 1
    print(f"disk: {free_gb:.1f} GB free at the start, {lowest[0]:.1f} GB at the lowest while the checks ran")
    print(f"{passed} passed, {failed} failed" + (f", {missed} listed misses" if missed else ""))

    # Give one line for each level, with its sign-off verdict and own checks
    levels_ok = True
    for item in args.level:
        level, _, prefix = item.partition("=")
        mine = [result for result in results if result[0].startswith(prefix)]
        verdicts = []
        for name, _, _, _ in mine:
            log_path = log_dir / f"{name}.log"
            if log_path.exists():
                verdicts += [line.strip() for line in log_path.read_text(errors="replace").splitlines()
                             if line.startswith("SIGNOFF ")]
        verdict = verdicts[-1] if verdicts else "no sign-off verdict found"
        level_passed = sum(1 for result in mine if result[1] is True)
        level_missed = sum(1 for result in mine if result[1] is None)
        if not mine or not verdict.startswith("SIGNOFF PASS") or level_passed != len(mine):
            levels_ok = False
        print(f"level {level}: {verdict}; {level_passed} of {len(mine)} checks passed"
              + (f", {level_missed} listed misses" if level_missed else ""))
    return 0 if failed == 0 and levels_ok else 1


if __name__ == "__main__":
    sys.exit(main())
