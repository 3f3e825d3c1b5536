#!/usr/bin/env python3

import argparse
import re
import sys

HEADER = re.compile(r"^(func|scan) setup (-?[\d.]+) hold (-?[\d.]+)$")
CLOCK_PINS = re.compile(r"^clock pins slew worst [\d.]+ ns, \d+ of \d+ over [\d.]+ ns$")
CLOCK_MEAN = re.compile(r"^clock \S+ mean -?[\d.]+ ns over \d+ pins$")
SLEW = re.compile(r"^slew (\S+) ([\d.]+) ([\d.]+)$")
NEAR = re.compile(r"^near \S+ [\d.]+$")
CLOCK_NETS = re.compile(r"^clock nets slew worst [\d.]+ ns, (\d+) of (\d+) pins over [\d.]+ ns$")
CLOCK_NET = re.compile(r"^clocknet (\S+) ([\d.]+) ([\d.]+)$")


class TimerError(Exception):
    pass


def read_timer(path):
    """Returns the data pins and the clock-net pins over their limits, as
    lists of (pin, limit, slew)."""
    try:
        with open(path, encoding="utf-8") as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise TimerError(f"{path}: {error}") from error
    if not lines or not HEADER.match(lines[0]):
        raise TimerError(f"{path}: no mode and slack line first")
    if len(lines) < 2 or not CLOCK_PINS.match(lines[1]):
        raise TimerError(f"{path}: no clock pin line second")
    misses = []
    clock_misses = []
    clock_count = None
    means = 0
    for number, line in enumerate(lines[2:], start=3):
        if clock_count is None:
            if CLOCK_MEAN.match(line):
                means += 1
                continue
            if NEAR.match(line):
                continue
            summary = CLOCK_NETS.match(line)
            if summary:
                clock_count = int(summary.group(1))
                if int(summary.group(2)) == 0:
                    raise TimerError(f"{path}:{number}: no clock-net pin was read")
                continue
            match = SLEW.match(line)
            if not match:
                raise TimerError(f"{path}:{number}: unread line '{line}'")
            misses.append((match.group(1), float(match.group(2)), float(match.group(3))))
        else:
            match = CLOCK_NET.match(line)
            if not match:
                raise TimerError(f"{path}:{number}: unread line '{line}' after the clock-net line")
            clock_misses.append((match.group(1), float(match.group(2)), float(match.group(3))))
    if means == 0:
        raise TimerError(f"{path}: no clock mean lines")
    if clock_count is None:
        raise TimerError(f"{path}: no clock-net line")
    if clock_count != len(clock_misses):
        raise TimerError(f"{path}: the clock-net line counts {clock_count} pins over, {len(clock_misses)} are listed")
    return misses, clock_misses


def main():
    parser = argparse.ArgumentParser(description="Fail on any pin over its transition limit in the timer files.")
    parser.add_argument("--clock-nets", action="store_true",
                        help="judge the pins of the clock nets against the clock limit, not the data pins")
    parser.add_argument("timers", nargs="+")
    options = parser.parse_args()
    failed = False
    for path in options.timers:
        try:
            data_misses, clock_misses = read_timer(path)
        except TimerError as error:
            print(f"timer_misses: ERROR {error}")
            failed = True
            continue
        misses = clock_misses if options.clock_nets else data_misses
        kind = "clock-net pins" if options.clock_nets else "pins"
        if misses:
            failed = True
            worst = max(misses, key=lambda miss: miss[2])
            print(f"timer_misses: FAIL {path}: {len(misses)} {kind} over; worst {worst[0]} {worst[2]:.3f} ns"
                  f" (at most {worst[1]:.3f})")
        else:
            print(f"timer_misses: PASS {path}: no {kind[:-1]} over its limit")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
