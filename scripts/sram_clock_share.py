#!/usr/bin/env python3
"""Share of clocked cycles of each SRAM in the sign-off workload.

Reads the pin activities that the sign-off power check annotated (its activity/activity.tcl:
transitions per second and duty of each pin) and divides each SRAM clock pin's transitions by those
of the clk port. Prints one line per SRAM and the mean; fails when the file, the clk port or an
SRAM clock pin is missing.
"""
import re
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: sram_clock_share.py ACTIVITY_TCL")
        return 1
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        with open(sys.argv[1]) as handle:
            for line in handle:
                match = pattern.match(line.strip())
                if match:
                    name = match.group(1).replace("\\", "")
                    activity[name] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        print(f"sram_clock_share: FAIL, {error}")
        return 1
    if "clk" not in activity or activity["clk"][0] <= 0.0:
        print("sram_clock_share: FAIL, no activity on the clk port")
        return 1
    clock = activity["clk"][0]
    srams = sorted(name for name in activity if name.endswith(".u_macro.clk"))
    if len(srams) != 16:
        print(f"sram_clock_share: FAIL, {len(srams)} SRAM clock pins found, 16 expected")
        return 1
    print(f"sram_clock_share: clk toggles {clock:.4g} per second in the workload")
    print(f"sram_clock_share: {'SRAM':52s} {'clocked':>8s}")
    total = 0.0
    for name in srams:
        share = activity[name][0] / clock
        total += share
        print(f"sram_clock_share: {name[:-4]:52s} {100.0 * share:7.1f}%")
    print(f"sram_clock_share: mean {100.0 * total / len(srams):.1f}% of cycles, "
          f"{total:.2f} SRAMs clocked in an average cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
