#!/usr/bin/env python3
# Clock insertion and skew report

import argparse
import collections
import re
import statistics
import sys

COLUMNS = ["pin", "kind", "clock", "corner", "arrival_ps"]
KINDS = {"register", "port_register", "macro"}
CORNERS = ("slow", "fast")


def read_arrivals(path):
    """Arrivals in ps by (clock, corner, kind), as (pin, arrival) pairs."""
    arrivals = collections.defaultdict(list)
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ValueError(f"{path}: header {header} is not {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            pin, kind, clock, corner, arrival = fields
            if kind not in KINDS or corner not in CORNERS:
                raise ValueError(f"{path}:{number}: unknown kind '{kind}' or corner '{corner}'")
            try:
                arrivals[(clock, corner, kind)].append((pin, float(arrival)))
            except ValueError:
                raise ValueError(f"{path}:{number}: arrival '{arrival}' is not a number") from None
    return arrivals


def main():
    parser = argparse.ArgumentParser(description="Report clock insertion delay and skew at registers and macro pins.")
    parser.add_argument("arrivals", help="clock arrival table written by the stage report")
    parser.add_argument("--period-ps", type=float, default=909.0, help="core_clk period")
    parser.add_argument("--port-skew-ps", type=float, default=30.0, help="allowed distance of a port register from the mean")
    parser.add_argument("--port-skew-share", type=float, default=0.05, help="allowed distance as a share of the period")
    parser.add_argument("--skew-share", type=float, default=0.05, help="allowed core_clk skew over all registers as a share of the period")
    parser.add_argument("--report-only", action="store_true", help="exit 0 when port registers or the skew miss their limits")
    parser.add_argument("--spares", metavar="PATTERN",
                        help="regular expression on instance names of spare flops, which are reported apart from the registers")
    args = parser.parse_args()

    try:
        spares = re.compile(args.spares) if args.spares else None
        arrivals = read_arrivals(args.arrivals)
    except (OSError, ValueError, re.error) as error:
        print(f"clock report: {error}", file=sys.stderr)
        return 1

    # Set the spare flops apart, since they start and end no path until a change puts one to use
    if spares is not None:
        spare_arrivals = collections.defaultdict(list)
        for (clock, corner, kind), pins in arrivals.items():
            if kind == "macro":
                continue
            spare_arrivals[(clock, corner)] += [item for item in pins if spares.search(item[0].rpartition("/")[0])]
            pins[:] = [item for item in pins if not spares.search(item[0].rpartition("/")[0])]
        spare_arrivals = {key: pins for key, pins in spare_arrivals.items() if pins}
        if not spare_arrivals:
            print(f"clock report: no clock pin matches the spare pattern '{spares.pattern}'", file=sys.stderr)
            return 1
        for (clock, corner), pins in sorted(spare_arrivals.items()):
            times = [time for _, time in pins]
            print(f"clock report: {len(pins)} spare flops on {clock} at {corner} set apart, "
                  f"arrivals {min(times):.1f} to {max(times):.1f} ps")

    # Check that every clock and corner has registers, and core_clk its macros
    failed = False
    for clock in ("core_clk", "fab_clk"):
        for corner in CORNERS:
            registers = arrivals[(clock, corner, "register")] + arrivals[(clock, corner, "port_register")]
            if not registers:
                print(f"clock report: no {clock} registers at the {corner} corner", file=sys.stderr)
                failed = True
    for corner in CORNERS:
        if not arrivals[("core_clk", corner, "macro")]:
            print(f"clock report: no core_clk macro clock pins at the {corner} corner", file=sys.stderr)
            failed = True
    if failed:
        return 1

    # Report insertion and skew, and hold port registers to the skew limit
    port_limit = max(args.port_skew_ps, args.port_skew_share * args.period_ps)
    print(f"{'clock':9s} {'corner':6s} {'sinks':>6s} {'mean':>7s} {'min':>7s} {'max':>7s} {'skew':>6s} "
          f"{'port dev':>8s} {'macro ahead':>13s}")
    for clock in ("core_clk", "fab_clk"):
        for corner in CORNERS:
            ports = arrivals[(clock, corner, "port_register")]
            registers = arrivals[(clock, corner, "register")] + ports
            times = [time for _, time in registers]
            mean = statistics.fmean(times)
            port_deviation = max((abs(time - mean) for _, time in ports), default=0.0)
            macros = [time for _, time in arrivals[(clock, corner, "macro")]]
            ahead = f"{mean - max(macros):5.1f}..{mean - min(macros):5.1f}" if macros else "-"
            print(f"{clock:9s} {corner:6s} {len(times):6d} {mean:7.1f} {min(times):7.1f} {max(times):7.1f} "
                  f"{max(times) - min(times):6.1f} {port_deviation:8.1f} {ahead:>13s}")
            if port_deviation > port_limit:
                worst = max(ports, key=lambda item: abs(item[1] - mean))
                print(f"clock report: {clock} {corner} port register {worst[0]} is {worst[1] - mean:+.1f} ps "
                      f"from the mean, beyond {port_limit:.1f} ps")
                failed = True
    print(f"clock report: port registers held to {port_limit:.1f} ps of the mean; "
          f"{'some beyond it' if failed else 'all within'}")

    # Hold core_clk's skew over all registers, and report its insertion delay
    skew_limit = args.skew_share * args.period_ps
    for corner in CORNERS:
        registers = arrivals[("core_clk", corner, "register")] + arrivals[("core_clk", corner, "port_register")]
        times = [time for _, time in registers]
        skew = max(times) - min(times)
        verdict = "within" if skew <= skew_limit else "beyond"
        print(f"clock report: core_clk at {corner}, insertion {statistics.fmean(times):.1f} ps (mean), "
              f"skew {skew:.1f} ps, {verdict} {skew_limit:.1f} ps")
        if skew > skew_limit:
            failed = True
    return 1 if failed and not args.report_only else 0


if __name__ == "__main__":
    sys.exit(main())
