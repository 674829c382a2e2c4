#!/usr/bin/env python3
"""Idle against workload standard-cell power, per level and for the whole top"""

import re
import sys

LIMIT_PCT = 15.0
INSTANCES = {
    "dut": "rqd_top",
    "u_lane0": "rqd_lane",
    "u_lane1": "rqd_lane",
    "u_lane2": "rqd_lane",
    "u_lane3": "rqd_lane",
    "u_decider": "rqd_decider",
}
LINE = re.compile(r"^power (\S+) (workload|idle)/(\S+) (\S+) mW .* pins \d+ of \d+ \((\S+) %\)")


def main():
    if len(sys.argv) < 2:
        print("usage: idle_power.py POWER_LOG...", file=sys.stderr)
        return 1

    power = {}
    annotated = {}
    for path in sys.argv[1:]:
        try:
            text = open(path).read()
        except OSError as error:
            print(f"idle power FAIL: {error}")
            return 1
        if "power FAIL" in text:
            print(f"idle power FAIL: {path} says {re.search(r'power FAIL.*', text).group(0)}")
            return 1
        for line in text.splitlines():
            match = LINE.match(line)
            if match:
                level, run, instance, milliwatts, share = match.groups()
                power[run, instance] = float(milliwatts)
                annotated[instance] = min(annotated.get(instance, 100.0), float(share))

    missing = [f"{run}/{instance}" for instance in INSTANCES for run in ("workload", "idle") if (run, instance) not in power]
    if missing:
        print(f"idle power FAIL: no figure for {', '.join(missing)}")
        return 1

    print(f"{'instance':10} {'level':12} {'workload mW':>12} {'idle mW':>9} {'idle/workload':>14} {'pins annotated':>15}")
    for instance, level in INSTANCES.items():
        workload, idle = power["workload", instance], power["idle", instance]
        print(f"{instance:10} {level:12} {workload:12.3f} {idle:9.3f} {100.0 * idle / workload:13.1f}% {annotated[instance]:14.1f}%")
    workload = sum(power["workload", instance] for instance in INSTANCES)
    idle = sum(power["idle", instance] for instance in INSTANCES)
    share = 100.0 * idle / workload
    print(f"{'whole top':23} {workload:12.3f} {idle:9.3f} {share:13.1f}%")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"figure idle_power {share:.2f} %  limit {LIMIT_PCT:.0f} %  {verdict} (estimate)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
