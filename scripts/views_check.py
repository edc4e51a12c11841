#!/usr/bin/env python3
# Hand-off views check

import argparse
import os
import signal
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")

# Agreement between a view and the block
# The view's writer tabulates each arc over slew and load, and the check reads
# the table back at the sign-off load, while the block's own timing reduces the
# port net's parasitics itself. The two differ by a few picoseconds, and the
# share keeps a like allowance on long arcs. The view of the next corner misses
# the block's clock-to-output by several times either bound.
TOLERANCE_PS = 10.0
TOLERANCE_SHARE = 0.05

SESSION_TIMEOUT_S = 900


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        print(f"views: FAIL, {message}", flush=True)
        self.failures.append(message)


def describe_exit(code):
    if code < 0:
        try:
            return f"signal {signal.Signals(-code).name}"
        except ValueError:
            return f"signal {-code}"
    return f"exit code {code}"


# Run one timing session, keep its log, and take over its failure messages
def run_session(check, name, command, environment, log_path):
    print(f"views: {name} session, log {log_path}", flush=True)
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                stdin=subprocess.DEVNULL, timeout=SESSION_TIMEOUT_S, text=True, errors="replace")
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log_path.write_text(output)
        check.fail(f"the {name} session did not end within {SESSION_TIMEOUT_S} s")
        return False
    except OSError as error:
        check.fail(f"the {name} session did not start: {error}")
        return False
    log_path.write_text(result.stdout)
    for line in result.stdout.splitlines():
        if line.startswith("views: FAIL, "):
            check.failures.append(line[len("views: FAIL, "):])
            print(line, flush=True)
        elif line.startswith("views: "):
            print(line, flush=True)
    if result.returncode != 0:
        check.fail(f"the {name} session ended with {describe_exit(result.returncode)}")
        return False
    return True


# Read a figure table written by flow/views.tcl
def read_figures(check, path, name):
    figures = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        check.fail(f"the {name} figures can't be read: {error}")
        return None
    if not lines or lines[0].split("\t") != ["port", "figure", "transition", "ps"]:
        check.fail(f"the {name} figures in {path} have no header")
        return None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 4:
                raise ValueError
            figures[tuple(fields[:3])] = float(fields[3])
        except ValueError:
            check.fail(f"unparsed line {number} in {path}: {line[:80]}")
            return None
    return figures


def parse_corner_paths(values, option):
    paths = {}
    for value in values:
        corner, _, path = value.partition("=")
        if corner not in CORNERS or not path:
            sys.exit(f"views: give {option} as CORNER=PATH with a corner of {', '.join(CORNERS)}")
        paths[corner] = path
    if set(paths) != set(CORNERS):
        sys.exit(f"views: give {option} for each of {', '.join(CORNERS)}")
    return paths


def label(key):
    port, figure, transition = key
    return f"{port} {transition} {figure.replace('_', '-')}"


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and hold them to the routed block")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lib", action="append", default=[], help="CORNER=LIBERTY")
    parser.add_argument("--block", action="append", default=[], help="CORNER=FIGURES of the routed block")
    parser.add_argument("--work", required=True)
    parser.add_argument("--script", default="flow/views.tcl")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--expect", help="pass only if the check fails with this text in a message")
    parser.add_argument("--case", default="the views", help="what the expected failure is about")
    arguments = parser.parse_args()

    libraries = parse_corner_paths(arguments.lib, "--lib")
    blocks = parse_corner_paths(arguments.block, "--block")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    check = Check()

    # Hold the abstract to the DEF and the pin order
    environment = dict(os.environ, VIEWS_STEP="check_abstract", VIEWS_DEF=arguments.def_file,
                       VIEWS_LEF=arguments.lef, VIEWS_TECH_LEF=arguments.tech_lef, VIEWS_PINS=arguments.pins)
    run_session(check, "abstract",
                [arguments.openroad, "-exit", "-no_init", "-no_splash", "-threads", arguments.threads, arguments.script],
                environment, work / "abstract.log")

    # Time each view in a session of its own
    models = {}
    for corner in CORNERS:
        result = work / f"model_{corner}.tsv"
        result.unlink(missing_ok=True)
        environment = dict(os.environ, VIEWS_STEP="check_model", VIEWS_CORNER=corner, VIEWS_LIB=libraries[corner],
                           VIEWS_PINS=arguments.pins, VIEWS_CHECK_DIR=str(work), VIEWS_RESULT=str(result))
        if run_session(check, f"{corner} view", [arguments.sta, "-no_init", "-no_splash", "-exit", arguments.script],
                       environment, work / f"model_{corner}.log"):
            models[corner] = read_figures(check, result, f"{corner} view")

    # Hold each view to the routed block at its corner
    rows = []
    for corner in CORNERS:
        model = models.get(corner)
        block = read_figures(check, blocks[corner], f"{corner} block")
        if model is None or block is None:
            check.fail(f"the {corner} view is not compared with the block")
            continue
        timed = {key for key in model if key[1] != "arc_sets"}
        if not timed or timed != set(block) or {key[1] for key in timed} != {"clock_to_output", "setup"}:
            check.fail(f"the {corner} view and block figures name different ports or lack a kind "
                       f"({len(timed)} and {len(block)} figures)")
            continue
        for key in sorted(timed):
            difference = model[key] - block[key]
            tolerance = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(block[key]))
            rows.append((corner, *key, model[key], block[key], difference, tolerance))
            text = (f"{corner} {label(key)}: view {model[key]:.1f} ps, block {block[key]:.1f} ps, "
                    f"{abs(difference):.1f} ps apart")
            if abs(difference) > tolerance:
                check.fail(f"{text}, more than {tolerance:.1f} ps")
            else:
                print(f"views: {text}")

    with open(work / "agreement.tsv", "w") as handle:
        handle.write("corner\tport\tfigure\ttransition\tview_ps\tblock_ps\tdifference_ps\ttolerance_ps\n")
        for corner, port, figure, transition, view, block, difference, tolerance in rows:
            handle.write(f"{corner}\t{port}\t{figure}\t{transition}\t{view:.2f}\t{block:.2f}\t{difference:.2f}\t{tolerance:.2f}\n")

    # Hold the corners in order: clock-to-output falls from slow to fast
    if len(models) == len(CORNERS) and all(models.values()):
        keys = sorted(key for key in models["slow"] if key[1] == "clock_to_output")
        for key in keys:
            for faster, slower in (("fast", "typical"), ("typical", "slow")):
                if key not in models[faster] or key not in models[slower]:
                    check.fail(f"{label(key)} is missing at the {faster} or {slower} corner")
                elif models[faster][key] >= models[slower][key]:
                    check.fail(f"{label(key)} at {faster} ({models[faster][key]:.1f} ps) is not below "
                               f"{slower} ({models[slower][key]:.1f} ps)")
        counts = {corner: models[corner].get(("bvhb", "arc_sets", "-")) for corner in CORNERS}
        if None in counts.values() or len(set(counts.values())) != 1:
            check.fail("the corners have different arc set counts ("
                       + ", ".join(f"{corner} {count}" for corner, count in counts.items()) + ")")
    else:
        check.fail("the corner order is unchecked, because a view was not timed")

    # Verdict, or the self-test's verdict on a bad input
    if arguments.expect is None:
        if check.failures:
            print(f"views: FAIL, {len(check.failures)} problems")
            sys.exit(1)
        print("views: PASS, abstract and timing views read back and agree with the block")
        return
    if not check.failures:
        print(f"views-check-selftest: FAIL, {arguments.case} passed")
        sys.exit(1)
    if not any(arguments.expect in message for message in check.failures):
        print(f"views-check-selftest: FAIL, {arguments.case} failed without '{arguments.expect}'")
        sys.exit(1)
    print(f"views-check-selftest: PASS, {arguments.case} refused with '{arguments.expect}'")


if __name__ == "__main__":
    main()
