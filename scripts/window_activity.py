#!/usr/bin/env python3
# Net activity of one window of a simulation

import re
import sys

# The simulator's SAIF writer gives the duration from time zero and counts a bit that is high
# when the file opens as one toggle. The window file is therefore read together with a file that
# holds nothing but the values at the window's start, and the two are subtracted.

NET_LINE = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)\)\s*$")


def read_saif(path, scope):
    duration = None
    stack = []
    nets = {}
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE"):
                stack.append(text.split()[1])
            elif text == "(NET":
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            elif text.startswith("(") and stack and stack[-1] is None:
                match = NET_LINE.match(line)
                if not match:
                    sys.exit(f"window_activity: FAIL, cannot read line of {path}: {text}")
                if [name for name in stack if name is not None] == scope:
                    name = match.group(1).replace("\\", "")
                    nets[name] = (int(match.group(3)), int(match.group(4)))
    if duration is None:
        sys.exit(f"window_activity: FAIL, no DURATION in {path}")
    if not nets:
        sys.exit(f"window_activity: FAIL, no nets under {'/'.join(scope)} in {path}")
    return duration, nets


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: window_activity.py WINDOW.saif START.saif SCOPE CLOCK_NET OUTPUT")
    window_file, start_file, scope, clock_net, output = sys.argv[1:]
    scope = scope.split("/")

    end_time, window = read_saif(window_file, scope)
    start_time, start = read_saif(start_file, scope)
    if set(window) != set(start):
        sys.exit("window_activity: FAIL, the window and start files name different nets")
    duration = end_time - start_time
    if duration <= 0:
        sys.exit("window_activity: FAIL, the window has no length")

    # Count the window in cycles of the main clock
    if clock_net not in window:
        sys.exit(f"window_activity: FAIL, no clock net {clock_net}")
    cycles = (window[clock_net][1] - start[clock_net][1]) / 2.0
    if cycles < 1:
        sys.exit(f"window_activity: FAIL, {clock_net} does not toggle in the window")

    toggling = 0
    with open(output, "w") as out:
        out.write(f"# window of {duration} time units and {cycles:g} cycles of {clock_net}, "
                  f"written by scripts/window_activity.py\n")
        out.write(f"cycles {cycles:g}\n")
        for name in sorted(window):
            high, toggles = window[name]
            toggles -= start[name][1]
            if toggles < 0:
                sys.exit(f"window_activity: FAIL, {name} has fewer toggles than at the window's start")
            if toggles:
                toggling += 1
            out.write(f"{name} {toggles / cycles:.6g} {high / duration:.6g}\n")
    print(f"window_activity: {len(window)} nets, {toggling} toggling, {cycles:g} cycles of {clock_net} "
          f"in {duration} time units, written to {output}")


if __name__ == "__main__":
    main()
