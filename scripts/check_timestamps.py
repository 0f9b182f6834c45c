#!/usr/bin/env python3
"""usage: check_timestamps.py [WORKLOAD_LOG]

Timestamp accuracy per port and direction in the bench's sustained workload run."""
import re
import sys

DEFAULT_LOG = "build/signoff/full/bench/run.test=workload.log"
PORTS = ["a", "b", "i"]
DIRECTIONS = ["ingress", "egress"]
WORST_LIMIT_NS = 2.0
MEAN_LIMIT_NS = 0.5
NUMBER = r"(-?\d+\.\d+)"


def fail(message):
    print(f"timestamps: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) > 2:
        fail(__doc__.strip().splitlines()[0])
    path = sys.argv[1] if len(sys.argv) == 2 else DEFAULT_LOG
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    rows = {}
    figures = {}
    row_pattern = re.compile(r"workload port ([abi]) (ingress|egress): (\d+) frames, mean " + NUMBER
                             + r" ns, range " + NUMBER + r" to " + NUMBER + r" ns")
    for line in lines:
        if re.match(r"workload port [abi] (ingress|egress):", line):
            match = row_pattern.fullmatch(line.strip())
            if not match:
                fail(f"cannot parse '{line}'")
            key = (match.group(1), match.group(2))
            if key in rows:
                fail(f"two lines for port {key[0]} {key[1]}")
            frames = int(match.group(3))
            mean, low, high = (float(match.group(index)) for index in (4, 5, 6))
            rows[key] = (frames, mean, max(abs(low), abs(high)))
        elif line.startswith("FIGURE ts_"):
            match = re.fullmatch(r"FIGURE (ts_error_ns|ts_mean_error_ns) " + NUMBER, line.strip())
            if not match:
                fail(f"cannot parse '{line}'")
            if match.group(1) in figures:
                fail(f"two FIGURE {match.group(1)} lines")
            figures[match.group(1)] = float(match.group(2))

    missing = [f"{port} {direction}" for port in PORTS for direction in DIRECTIONS if (port, direction) not in rows]
    if missing:
        fail(f"{path} has no workload line for {', '.join(missing)}")
    for name in ("ts_error_ns", "ts_mean_error_ns"):
        if name not in figures:
            fail(f"{path} has no FIGURE {name} line")

    print(f"timestamps of {path}")
    print(f"{'port':<5} {'direction':<10} {'frames':>6} {'worst_ns':>9} {'mean_ns':>8}")
    problems = []
    for port in PORTS:
        for direction in DIRECTIONS:
            frames, mean, worst = rows[(port, direction)]
            print(f"{port:<5} {direction:<10} {frames:>6} {worst:>9.3f} {mean:>+8.3f}")
            if frames == 0:
                problems.append(f"port {port} {direction} has no frames")
            if worst > WORST_LIMIT_NS:
                problems.append(f"port {port} {direction} worst error {worst:.3f} ns is over {WORST_LIMIT_NS} ns")
            if abs(mean) > MEAN_LIMIT_NS:
                problems.append(f"port {port} {direction} mean error {mean:+.3f} ns is over {MEAN_LIMIT_NS} ns")

    # the bench's own figures must agree with its per-port lines to their rounding
    worst = max(row[2] for row in rows.values())
    worst_mean = max(abs(row[1]) for row in rows.values())
    if abs(figures["ts_error_ns"] - worst) > 0.0015:
        problems.append(f"FIGURE ts_error_ns {figures['ts_error_ns']:.3f} disagrees with the worst port line {worst:.3f}")
    if abs(figures["ts_mean_error_ns"] - worst_mean) > 0.0015:
        problems.append(f"FIGURE ts_mean_error_ns {figures['ts_mean_error_ns']:.3f} disagrees with the port lines {worst_mean:.3f}")
    print(f"worst {worst:.3f} ns (limit {WORST_LIMIT_NS} ns), worst mean {worst_mean:.3f} ns (limit {MEAN_LIMIT_NS} ns)")

    for problem in problems:
        print(f"timestamps: {problem}")
    if problems:
        fail("the limits are not met")
    print("timestamps: PASS")


main()
