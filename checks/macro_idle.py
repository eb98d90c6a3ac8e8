#!/usr/bin/env python3
"""No macro enable in the idle run's measured window."""
import sys

MACROS = [f"u_bank{bank}/{name}" for bank in range(4) for name in ("tag0", "tag1", "tag2", "tag3", "plru")]
MACROS += ["u_stream/table0", "u_stream/table1"]


def main(log_path):
    figures = {}
    changes = []
    passed = False
    with open(log_path) as log:
        for line in log:
            fields = line.split()
            if line.startswith("FIGURE "):
                figures[fields[1]] = int(fields[2])
            elif line.startswith("MACRO_CE "):
                changes.append((int(fields[1]), fields[2][::-1]))
            elif line.startswith("BENCH PASS"):
                passed = True

    problems = []
    if not passed:
        problems.append("the idle run did not pass")
    if "idle_start_ns" not in figures or "idle_end_ns" not in figures:
        problems.append("no idle window in the log")
    ever = [any(mask[i] == "1" for _, mask in changes) for i in range(len(MACROS))]
    silent = [name for name, seen in zip(MACROS, ever) if not seen]
    if silent:
        # every macro is written during initialization, so silence means the monitor is not wired
        problems.append("never enabled, not even at initialization: " + " ".join(silent))
    if problems:
        for problem in problems:
            print(f"macro_idle: {problem}")
        print("CHECK macro_idle FAIL not-run 0")
        return 1

    start = figures["idle_start_ns"] * 1000
    end = figures["idle_end_ns"] * 1000
    enabled_ps = [0] * len(MACROS)
    for (time, mask), (next_time, _) in zip(changes, changes[1:] + [(end, "")]):
        overlap = min(next_time, end) - max(time, start)
        if overlap > 0:
            for i, bit in enumerate(mask):
                if bit != "0":
                    enabled_ps[i] += overlap
    offenders = [(name, ps) for name, ps in zip(MACROS, enabled_ps) if ps > 0]
    for name, ps in offenders:
        print(f"macro_idle: {name} enabled for {ps / 1000:.3f} ns in the idle window")
    print(f"macro_idle: window {figures['idle_start_ns']} to {figures['idle_end_ns']} ns, "
          f"{len(offenders)} of {len(MACROS)} macros enabled in it")
    verdict = "FAIL" if offenders else "PASS"
    print(f"CHECK macro_idle {verdict} {len(offenders)} 0")
    return 1 if offenders else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
