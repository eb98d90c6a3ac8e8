#!/usr/bin/env python3
"""Idle and quarter-rate standard-cell power against full rate, and the peak run's total."""
import sys

WORKLOADS = ("idle", "quarter", "fullrate", "peak")
BANK_COPIES = 4
LIMITS = {"idle": 15.0, "quarter": 40.0}
# SRAM power estimates of the requirements, mW: 16 tag, 4 PLRU and 2 stream macros
SRAM_ESTIMATE_MW = 16 * 4.0 + 4 * 0.5 + 2 * 3.0
# pins with activity from the waves, as signoff's power check asks
MIN_ANNOTATED_PCT = 95.0


def main(path):
    std_cell = {workload: 0.0 for workload in WORKLOADS}
    total = {workload: 0.0 for workload in WORKLOADS}
    seen = {workload: 0 for workload in WORKLOADS}
    basis = []
    with open(path) as figures:
        for line in figures:
            fields = line.split()
            if fields[0] == "POWER_BASIS":
                basis.append(f"{fields[1]} {fields[2]} ({' '.join(fields[3:])})")
            elif fields[0] == "POWER" and fields[2] in std_cell:
                workload = fields[2]
                std_cell[workload] += float(fields[4])
                total[workload] += float(fields[8])
                seen[workload] += 1
            elif fields[0] == "ANNOTATION" and float(fields[4]) < MIN_ANNOTATED_PCT:
                print(f"power: only {fields[4]}% of the pins of {fields[1]} ({fields[3]}) have activity "
                      f"from the {fields[2]} waves")
                seen[fields[2]] = -1

    # the top once and every bank copy
    if any(count != 1 + BANK_COPIES for count in seen.values()) or std_cell["fullrate"] <= 0:
        print(f"power: incomplete figures {seen}")
        print("CHECK power FAIL not-run idle<=15%,quarter<=40%")
        return 1

    print(f"power: netlists {', '.join(basis)}, TT corner, standard cells only")
    for workload in WORKLOADS:
        print(f"power: {workload} {std_cell[workload]:.3f} mW standard cells, "
              f"{total[workload]:.3f} mW with the macros' Liberty power")
    ratios = {name: 100.0 * std_cell[name] / std_cell["fullrate"] for name in LIMITS}
    peak_ir = std_cell["peak"] + SRAM_ESTIMATE_MW
    print(f"power: peak {peak_ir:.1f} mW with the SRAM estimates ({SRAM_ESTIMATE_MW:.0f} mW), "
          f"{1.25 * peak_ir:.1f} mW at 1.25 times for IR")
    verdict = "PASS" if all(ratios[name] <= LIMITS[name] for name in LIMITS) else "FAIL"
    print(f"CHECK power {verdict} idle={ratios['idle']:.1f}%,quarter={ratios['quarter']:.1f}%,"
          f"peak={std_cell['peak']:.2f}mW idle<=15%,quarter<=40%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
