#!/usr/bin/env python3
"""Toggles and time at 1 of every net bit in given scopes of a VCD, over a window"""

import os
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


class Signal:
    __slots__ = ("width", "values", "since", "toggles", "high")

    def __init__(self, width):
        self.width = width
        self.values = "x" * width
        self.since = 0.0
        self.toggles = [0] * width
        self.high = [0.0] * width


def fail(text):
    print(f"vcd_activity: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) < 6:
        fail("usage: vcd_activity.py VCD FROM_NS TO_NS OUTPUT_DIR SCOPE... (rqd_tb.dut.u_lane0 gives u_lane0.tsv)")
    path, start, end, output = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    scopes = {tuple(scope.split(".")): scope.split(".")[-1] for scope in sys.argv[5:]}
    if end <= start:
        fail(f"empty window {start} to {end} ns")

    signals = {}
    entries = {name: [] for name in scopes.values()}
    stack = []
    scale = None

    with open(path, "r", errors="replace") as vcd:
        # header: scopes and variables
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = " ".join(words[1:]) if len(words) > 1 else next(vcd).strip()
                match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                if not match:
                    fail(f"unread timescale {text}")
                scale = int(match.group(1)) * UNITS[match.group(2)]
            elif words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4]
                place = tuple(stack)
                if place not in scopes:
                    continue
                key = scopes[place]
                signal = signals.setdefault(code, Signal(width))
                if width == 1:
                    bits = [(0, name)]
                else:
                    match = re.match(r"\[(-?\d+):(-?\d+)\]", words[5]) if len(words) > 6 else None
                    if not match:
                        fail(f"unread range of {name} in {'.'.join(stack)}")
                    msb, lsb = int(match.group(1)), int(match.group(2))
                    step = -1 if msb >= lsb else 1
                    bits = [(offset, f"{name}[{index}]") for offset, index in enumerate(range(msb, lsb + step, step))]
                for offset, bit in bits:
                    entries[key].append((bit, signal, offset))
            elif words[0] == "$enddefinitions":
                break
        if scale is None:
            fail(f"{path} has no timescale")
        for key, found in entries.items():
            if not found:
                fail(f"{path} has nothing under scope {key}")

        # value changes, from the first time stamp to the end of the window
        def settle(signal, values, now):
            span = min(now, end) - max(signal.since, start)
            for offset, (old, new) in enumerate(zip(signal.values, values)):
                if old == "1" and span > 0:
                    signal.high[offset] += span
                if old != new and old in "01" and new in "01" and start < now <= end:
                    signal.toggles[offset] += 1
            signal.values = values
            signal.since = now

        now = None
        last = None
        for line in vcd:
            head = line[:1]
            if head == "#":
                now = int(line[1:]) * scale
                if last is None:
                    if now > start + 1e-3:
                        fail(f"the dump starts at {now} ns, after the window's start at {start} ns")
                    last = now
                if now > end:
                    break
            elif head in "01xzXZ" and head:
                signal = signals.get(line[1:].strip())
                if signal is not None:
                    settle(signal, head.lower(), now)
            elif head in "bB":
                value, code = line[1:].split()
                signal = signals.get(code)
                if signal is not None:
                    value = value.lower()
                    value = value.rjust(signal.width, "0" if value[0] in "01" else value[0])
                    settle(signal, value, now)
        if now is None or now < end:
            fail(f"the dump ends at {now} ns, before the window's end at {end} ns")

    # close the window
    for signal in signals.values():
        settle(signal, signal.values, end)

    os.makedirs(output, exist_ok=True)
    for key, found in entries.items():
        with open(os.path.join(output, f"{key}.tsv"), "w") as table:
            table.write(f"# window_ns {start} {end}\n")
            for bit, signal, offset in found:
                table.write(f"{bit}\t{signal.toggles[offset]}\t{signal.high[offset]:.4f}\n")
        print(f"vcd_activity: {key}: {len(found)} bits over {end - start:.1f} ns")


if __name__ == "__main__":
    main()
