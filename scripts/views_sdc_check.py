#!/usr/bin/env python3
# Hand-off SDC check

import argparse
import concurrent.futures
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

FIGURES = ("setup", "setup_from_inputs", "setup_to_outputs", "hold", "hold_from_inputs", "hold_to_outputs")

# Agreement between the written constraints and the block's own
# Both sessions time the same netlist and parasitics with the same libraries at
# the corner that the written file is for, and both take the register nearest
# that corner's mean arrival as the reference. One register chosen for all
# corners at once lay 3.8 ps from the slow mean on the 1,200 MHz grade. Without
# its reference a port figure moves by the whole insertion delay, 150 ps or more.
TOLERANCE_PS = 1.0

# The block's own constraints are timed in openroad with the LEFs, as sign-off
# times them, and the written files in sta. The helper that the block's
# constraints source leaves the SRAM macros out of the mean only in a session
# whose database names them as blocks. In sta it counted their clock pins in,
# which moved the functional mean at TT on the ECO level (make views-eco) by
# 0.04 ps. That chose another register, whose midpoint lay within 0.05 ps of the
# written file's but whose late arrival was 1.3 ps earlier.

SESSION_TIMEOUT_S = 1800

# Ways for an SDC to reach another file
FILE_COMMANDS = {"source", "read_sdc", "read_liberty", "read_verilog", "read_spef", "open", "exec", "load",
                 "package", "glob", "file", "cd"}
HEADING_PATTERN = re.compile(r"^# Amritsar-BVHB (\w+) mode constraints, \w+ level, (\w+) corner ")
PATH_PATTERN = re.compile(r"(?:^|[\s{\"])(/[\w.-]+)+")
FILE_NAME_PATTERN = re.compile(r"[\w.-]+\.(?:sdc|tcl|spef|lib|gz)(?=$|[\s}\]\"])")
NEGATIVE_ZERO = re.compile(r"(?:^|(?<=[\s{\"\[]))-0(?:\.0*)?(?=$|[\s}\"\]])")


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        print(f"views-sdc: FAIL, {message}", flush=True)
        self.failures.append(message)


def describe_exit(code):
    if code < 0:
        try:
            return f"signal {signal.Signals(-code).name}"
        except ValueError:
            return f"signal {-code}"
    return f"exit code {code}"


# Join continued lines, drop comments, and return (line number, command) pairs
def commands_of(text):
    commands = []
    pending = ""
    start = 0
    for number, line in enumerate(text.splitlines(), start=1):
        if not pending:
            start = number
            if line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        command = (pending + line).strip()
        pending = ""
        if command:
            commands.append((start, command))
    if pending.strip():
        commands.append((start, pending.strip()))
    return commands


# Find every place where the SDC reaches another file
def file_references(path):
    problems = []
    for number, command in commands_of(Path(path).read_text()):
        words = command.split()
        shown = command if len(command) <= 70 else command[:67] + "..."
        if words[0] in FILE_COMMANDS:
            problems.append(f"line {number} runs {words[0]} ({shown})")
            continue
        called = [word for word in re.findall(r"\[\s*(\w+)", command) if word in FILE_COMMANDS]
        if called:
            problems.append(f"line {number} calls {called[0]} ({shown})")
        elif re.search(r"\binfo\s+script\b", command):
            problems.append(f"line {number} asks for its own file name ({shown})")
        elif PATH_PATTERN.search(command) or FILE_NAME_PATTERN.search(command):
            problems.append(f"line {number} names a file ({shown})")
    return problems


# Find every value written as a negative zero, comments included
def negative_zeros(path):
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        match = NEGATIVE_ZERO.search(line)
        if match:
            shown = line.strip() if len(line.strip()) <= 70 else line.strip()[:67] + "..."
            problems.append(f"line {number} writes a negative zero, {match.group(0)} ({shown})")
    return problems


# Return the mode and corner that the first line of a written SDC names
def heading_of(path):
    with open(path) as handle:
        match = HEADING_PATTERN.match(handle.readline())
    return match.groups() if match else None


def parse_pairs(values, option):
    pairs = {}
    for value in values:
        key, _, path = value.partition("=")
        if not key or not path:
            sys.exit(f"views-sdc: give {option} as NAME=PATH")
        pairs[key] = path
    return pairs


# Time one mode at one corner in a session of its own, in openroad when LEFs are given, else in sta
def time_mode(arguments, libraries, name, sdc, corner, work, lefs=None):
    result = work / f"{name}_{corner}.tsv"
    log_path = work / f"{name}_{corner}.log"
    result.unlink(missing_ok=True)
    environment = dict(os.environ, VIEWS_STEP="check_sdc", VIEWS_CORNER=corner, VIEWS_LIBRARIES=" ".join(libraries[corner]),
                       VIEWS_NETLIST=arguments.netlist, VIEWS_SPEF=arguments.spef[corner], VIEWS_SDC=str(Path(sdc).resolve()),
                       VIEWS_RESULT=str(result))
    environment.pop("VIEWS_LEFS", None)
    timer = arguments.sta
    if lefs:
        environment["VIEWS_LEFS"] = " ".join(lefs)
        timer = arguments.openroad
    command = [timer, "-no_init", "-no_splash", "-threads", "1", "-exit", arguments.script]
    print(f"views-sdc: {name} at {corner} started in {Path(timer).name}, log {log_path}", flush=True)
    messages = []
    try:
        finished = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                  stdin=subprocess.DEVNULL, timeout=SESSION_TIMEOUT_S, text=True, errors="replace")
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log_path.write_text(output)
        return None, [f"{name} at {corner} did not end within {SESSION_TIMEOUT_S} s"]
    except OSError as error:
        return None, [f"{name} at {corner} did not start: {error}"]
    log_path.write_text(finished.stdout)
    for line in finished.stdout.splitlines():
        if line.startswith("views: FAIL, "):
            messages.append(f"{name} at {corner}: {line[len('views: FAIL, '):]}")
        elif line.startswith("Error") or line.startswith("[ERROR"):
            messages.append(f"{name} at {corner}: {line.strip()[:160]}")
    if finished.returncode != 0:
        messages.append(f"{name} at {corner} ended with {describe_exit(finished.returncode)}")
    if messages:
        return None, messages
    figures = {}
    try:
        lines = result.read_text().splitlines()
    except OSError as error:
        return None, [f"{name} at {corner} wrote no figures: {error}"]
    if not lines or lines[0] != "figure\tps":
        return None, [f"{name} at {corner}: {result} has no header"]
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 2:
                raise ValueError
            figures[fields[0]] = float(fields[1])
        except ValueError:
            return None, [f"{name} at {corner}: unparsed line {number} of {result}: {line[:80]}"]
    print(f"views-sdc: {name} at {corner} done, setup {figures.get('setup', float('nan')):.2f} ps, "
          f"hold {figures.get('hold', float('nan')):.2f} ps", flush=True)
    return figures, []


# Run the sessions side by side, at most one a thread
def time_all(check, arguments, libraries, jobs, work, lefs=None):
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        futures = {pool.submit(time_mode, arguments, libraries, name, sdc, corner, work, lefs): (mode, corner)
                   for mode, name, sdc, corner in jobs}
        for future in concurrent.futures.as_completed(futures):
            figures, messages = future.result()
            for message in messages:
                check.fail(message)
            if figures is not None:
                results[futures[future]] = figures
    return results


def read_block_figures(check, path):
    figures = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        check.fail(f"the block's figures can't be read: {error}")
        return figures
    if not lines or lines[0] != "mode\tcorner\tfigure\tps":
        check.fail(f"the block's figures in {path} have no header")
        return figures
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 4:
                raise ValueError
            figures.setdefault((fields[0], fields[1]), {})[fields[2]] = float(fields[3])
        except ValueError:
            check.fail(f"unparsed line {number} in {path}: {line[:80]}")
            return {}
    return figures


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off SDC of each mode to the block's own constraints")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", action="append", default=[], help="CORNER=SPEF")
    parser.add_argument("--libraries", action="append", default=[], help="CORNER=FILE that lists the corner's Liberty files")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--block", action="append", default=[], help="MODE=SDC of the block's own constraints, to time")
    parser.add_argument("--block-figures", required=True, help="the block's figures, written with --block, read otherwise")
    parser.add_argument("--sdc", action="append", default=[], help="MODE:CORNER=SDC written for the hand-off, timed at CORNER")
    parser.add_argument("--folder", help="folder that must hold exactly the SDC files given with --sdc")
    parser.add_argument("--work", required=True)
    parser.add_argument("--script", default="flow/views.tcl")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--lefs", help="FILE that lists the LEFs, which the block's own timing reads")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--expect", help="pass only if the check fails with this text in a message")
    parser.add_argument("--case", default="the written SDC", help="what the expected failure is about")
    arguments = parser.parse_args()

    corners = arguments.corners.split()
    arguments.spef = parse_pairs(arguments.spef, "--spef")
    library_files = parse_pairs(arguments.libraries, "--libraries")
    for corner in corners:
        if corner not in arguments.spef or corner not in library_files:
            sys.exit(f"views-sdc: give --spef and --libraries for each of {', '.join(corners)}")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    check = Check()

    libraries = {}
    for corner in corners:
        path = library_files[corner]
        try:
            libraries[corner] = Path(path).read_text().split()
        except OSError as error:
            sys.exit(f"views-sdc: FAIL, the {corner} library list can't be read: {error}")
        if not libraries[corner]:
            sys.exit(f"views-sdc: FAIL, the {corner} library list {path} is empty")

    # Time the block's own constraints and keep the figures
    if arguments.block:
        blocks = parse_pairs(arguments.block, "--block")
        if not arguments.lefs:
            sys.exit("views-sdc: give --lefs with --block")
        try:
            lefs = Path(arguments.lefs).read_text().split()
        except OSError as error:
            sys.exit(f"views-sdc: FAIL, the LEF list can't be read: {error}")
        if not lefs:
            sys.exit(f"views-sdc: FAIL, the LEF list {arguments.lefs} is empty")
        jobs = [(mode, f"block_{mode}", sdc, corner) for mode, sdc in blocks.items() for corner in corners]
        results = time_all(check, arguments, libraries, jobs, work, lefs)
        if check.failures or len(results) != len(jobs):
            print(f"views-sdc: FAIL, the block's own timing is incomplete ({len(results)} of {len(jobs)} sessions)")
            sys.exit(1)
        with open(arguments.block_figures, "w") as handle:
            handle.write("mode\tcorner\tfigure\tps\n")
            for mode in blocks:
                for corner in corners:
                    for figure, value in results[(mode, corner)].items():
                        handle.write(f"{mode}\t{corner}\t{figure}\t{value:.3f}\n")
        print(f"views-sdc: wrote the block's figures of {len(blocks)} modes at {len(corners)} corners to {arguments.block_figures}")
        return

    written = {}
    for key, sdc in parse_pairs(arguments.sdc, "--sdc").items():
        mode, _, corner = key.partition(":")
        if not mode or corner not in corners:
            sys.exit(f"views-sdc: give --sdc as MODE:CORNER=SDC with a corner of {', '.join(corners)}, not {key}")
        written[(mode, corner)] = sdc
    if not written:
        sys.exit("views-sdc: give --sdc MODE:CORNER=SDC, or --block MODE=SDC to time the block")
    block = read_block_figures(check, arguments.block_figures)

    # Hold the folder to the modes and corners
    if arguments.folder:
        present = {path.name for path in Path(arguments.folder).glob("*") if path.is_file()}
        expected = {Path(path).name for path in written.values()}
        if present != expected:
            check.fail(f"{arguments.folder} holds {', '.join(sorted(present)) or 'nothing'}, "
                       f"not exactly {', '.join(sorted(expected))}")

    # Refuse a file that is written for another mode or corner, reaches another file or writes -0, before timing it
    jobs = []
    for (mode, corner), sdc in written.items():
        try:
            heading = heading_of(sdc)
            problems = file_references(sdc) + negative_zeros(sdc)
        except OSError as error:
            check.fail(f"the {mode} SDC for {corner} can't be read: {error}")
            continue
        if heading is None:
            problems.insert(0, "has no first line that names its mode and corner")
        elif heading != (mode, corner):
            problems.insert(0, f"is written for the {heading[1]} corner of the {heading[0]} mode, "
                               f"not for the {corner} corner of the {mode} mode")
        for problem in problems:
            check.fail(f"the {mode} SDC {sdc} {problem}")
        if problems:
            print(f"views-sdc: the {mode} SDC for {corner} is not timed")
            continue
        print(f"views-sdc: the {mode} SDC for {corner} names its corner and no other file, and writes no negative zero")
        jobs.append((mode, f"written_{mode}", sdc, corner))
    results = time_all(check, arguments, libraries, jobs, work) if jobs else {}

    # Compare each figure with the block's at the same corner
    rows = []
    for mode, _, _, corner in jobs:
        ours = block.get((mode, corner))
        theirs = results.get((mode, corner))
        if ours is None:
            check.fail(f"the block's figures have no {mode} mode at {corner}")
            continue
        if theirs is None:
            check.fail(f"the written {mode} SDC is not compared at {corner}")
            continue
        for figure in FIGURES:
            if figure not in ours or figure not in theirs:
                check.fail(f"{mode} {corner} {figure} is missing from the "
                           + ("block's figures" if figure not in ours else "written SDC's figures"))
                continue
            difference = theirs[figure] - ours[figure]
            rows.append((mode, corner, figure, theirs[figure], ours[figure], difference))
            text = (f"{mode} {corner} {figure.replace('_', ' ')} slack: written {theirs[figure]:.2f} ps, "
                    f"block {ours[figure]:.2f} ps, {abs(difference):.2f} ps apart")
            if abs(difference) > TOLERANCE_PS:
                check.fail(f"{text}, more than {TOLERANCE_PS:.1f} ps")
            else:
                print(f"views-sdc: {text}")

    # Report the worst difference of each mode and corner
    for mode, corner in written:
        differences = [abs(row[5]) for row in rows if row[:2] == (mode, corner)]
        if differences:
            print(f"views-sdc: {mode} at {corner} worst difference {max(differences):.2f} ps of {len(differences)} figures")

    with open(work / "agreement.tsv", "w") as handle:
        handle.write("mode\tcorner\tfigure\twritten_ps\tblock_ps\tdifference_ps\n")
        for mode, corner, figure, theirs, ours, difference in rows:
            handle.write(f"{mode}\t{corner}\t{figure}\t{theirs:.3f}\t{ours:.3f}\t{difference:.3f}\n")

    # Verdict, or the self-test's verdict on a bad input
    if arguments.expect is None:
        if check.failures:
            print(f"views-sdc-check: FAIL, {len(check.failures)} problems")
            sys.exit(1)
        worst = max((abs(row[5]) for row in rows), default=0.0)
        print(f"views-sdc-check: PASS, {len(written)} SDC files stand alone and agree with the block at their own "
              f"corners within {TOLERANCE_PS:.1f} ps ({len(rows)} figures, worst {worst:.2f} ps)")
        return
    if not check.failures:
        print(f"views-sdc-check-selftest: FAIL, {arguments.case} passed")
        sys.exit(1)
    if not any(arguments.expect in message for message in check.failures):
        print(f"views-sdc-check-selftest: FAIL, {arguments.case} failed without '{arguments.expect}'")
        sys.exit(1)
    print(f"views-sdc-check-selftest: PASS, {arguments.case} refused with '{arguments.expect}'")


if __name__ == "__main__":
    main()
