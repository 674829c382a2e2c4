#!/usr/bin/env python3
"""Tap spread, core skew and insertion delay across the levels, from the top's tap report
and each partition's own register arrivals"""

import re
import sys

SPREAD_LIMIT_PS = 20.0
SKEW_LIMIT_PS = 100.0
INSERTION_LIMIT_PS = 595.0
INSTANCES = {"u_lane0": "rqd_lane", "u_lane1": "rqd_lane", "u_lane2": "rqd_lane", "u_lane3": "rqd_lane",
             "u_decider": "rqd_decider"}
TOP_TAPS = ("clk_tap_top", "clk_tap_write", "clk_tap_free")


def fail(text):
    print(f"clock FAIL: {text}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(str(error))


def pending_figures(path):
    """Figures listed as open in the project's pending file (rows figures:NAME)"""
    return set(re.findall(r"^figures:(\S+)\s", read(path), re.M))


def main():
    pending = set()
    if len(sys.argv) > 2 and sys.argv[1] == "--pending":
        pending = pending_figures(sys.argv[2])
        del sys.argv[1:3]
    if len(sys.argv) < 3:
        print("usage: clock_levels.py [--pending FILE] TAP_REPORT_LOG PARTITION_CLOCK_LOG...", file=sys.stderr)
        return 1

    # the top's tap report
    report = read(sys.argv[1])
    header = re.search(r"^tap report, corner (\S+) ", report, re.M)
    registers = re.search(r"^top registers on clk: (\d+), insertion delay (\S+) to (\S+) ps", report, re.M)
    if not header or not registers:
        fail(f"{sys.argv[1]} has no tap report header or no line for the top's registers")
    corner = header.group(1)
    taps = {}
    for tap in (*INSTANCES, *TOP_TAPS):
        row = re.search(rf"^{tap}\s+(-?[\d.]+)\s", report, re.M)
        if not row:
            fail(f"{sys.argv[1]} gives no tap arrival for {tap}")
        taps[tap] = float(row.group(1))

    # each partition's registers from its own clk pin
    own = {}
    for path in sys.argv[2:]:
        text = read(path)
        if "clock FAIL" in text:
            fail(f"{path}: {re.search(r'clock FAIL.*', text).group(0)}")
        for level, level_corner, count, early, late in re.findall(
                r"^clock (\S+) (\S+) registers (\d+) min (\S+) max (\S+) mean \S+ ps", text, re.M):
            if level_corner != corner:
                fail(f"{path} measures {level} at {level_corner}, the tap report is at {corner}")
            own[level] = (int(count), float(early), float(late))
    for level in sorted(set(INSTANCES.values()) - set(own)):
        fail(f"no register arrivals of {level} at {corner}")

    # every register from the clk port
    print(f"clock figures at {corner}, ps from the clk port")
    print(f"{'registers':12} {'count':>6} {'tap':>8} {'earliest':>9} {'latest':>8}")
    earliest = float(registers.group(2))
    latest = float(registers.group(3))
    print(f"{'top':12} {int(registers.group(1)):6} {'':>8} {earliest:9.1f} {latest:8.1f}")
    for tap in TOP_TAPS:
        print(f"{tap:12} {'':>6} {taps[tap]:8.1f}")
    for instance, level in INSTANCES.items():
        count, early, late = own[level]
        first, last = taps[instance] + early, taps[instance] + late
        print(f"{instance:12} {count:6} {taps[instance]:8.1f} {first:9.1f} {last:8.1f}")
        earliest = min(earliest, first)
        latest = max(latest, last)

    failed = 0
    for name, value, limit in (("tap_spread", max(taps.values()) - min(taps.values()), SPREAD_LIMIT_PS),
                               ("core_skew", latest - earliest, SKEW_LIMIT_PS),
                               ("insertion", latest, INSERTION_LIMIT_PS)):
        verdict = "PASS" if value <= limit else "FAIL"
        note = "estimate"
        if name in pending and verdict == "FAIL":
            verdict, note = "OPEN", "estimate; listed as pending"
        elif name in pending:
            verdict, note = "FAIL", "estimate; met, so its pending row must go"
        failed += verdict == "FAIL"
        print(f"figure {name:11} {value:7.1f} ps  limit {limit:.0f} ps  {verdict} ({note})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
