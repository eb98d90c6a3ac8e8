#!/usr/bin/env python3
"""Chain lengths seen in the shift simulation against the stitched chain order."""
import sys

BANKS = 4
CHAINS_PER_LEVEL = 4
TOP_CHAINS = range(16, 20)
COMPARED_CYCLES = 256


def chain_lengths(path):
    """Flops per chain from a chains.txt: chain, position, instance, clock."""
    lengths = {}
    with open(path) as chains:
        for line in chains:
            if line.startswith("#") or not line.strip():
                continue
            chain, position = (int(field) for field in line.split()[:2])
            lengths[chain] = max(lengths.get(chain, 0), position)
    return lengths


def expected_lengths(bank_chains, top_chains):
    """Top scan port to chain length; bank chain c of bank b is on port 4b + c."""
    expected = {}
    for bank in range(BANKS):
        for chain in range(CHAINS_PER_LEVEL):
            expected[CHAINS_PER_LEVEL * bank + chain] = bank_chains.get(chain)
    for port in TOP_CHAINS:
        expected[port] = top_chains.get(port)
    return expected


def read_shift(path):
    outputs = []
    inputs = []
    with open(path) as log:
        for line in log:
            if line.startswith("SHIFT "):
                _, _, out_bits, in_bits = line.split()
                outputs.append(out_bits[::-1])
                inputs.append(in_bits[::-1])
    return outputs, inputs


def delay_of(outputs, inputs, port, limit):
    """Shortest delay d with scan_out[t] == scan_in[t - d], inverted for odd d, over the last samples."""
    cycles = len(outputs)
    for delay in range(1, limit):
        first = max(delay, cycles - COMPARED_CYCLES)
        if first >= cycles:
            break
        invert = delay % 2
        if all(outputs[t][port] in "01" and int(outputs[t][port]) == int(inputs[t - delay][port]) ^ invert
               for t in range(first, cycles)):
            return delay
    return None


def main(bank_chains_path, top_chains_path, log_path):
    expected = expected_lengths(chain_lengths(bank_chains_path), chain_lengths(top_chains_path))
    outputs, inputs = read_shift(log_path)
    missing = [port for port, length in expected.items() if not length]
    if missing or not outputs:
        print(f"scan_shift: chains missing from the chain files: {missing}" if missing else "scan_shift: no shift log")
        print("CHECK scan_shift FAIL not-run 20")
        return 1

    good = 0
    for port in sorted(expected):
        delay = delay_of(outputs, inputs, port, len(outputs))
        if delay == expected[port]:
            good += 1
            state = "ok"
        elif delay is None:
            state = "broken (no consistent delay)"
        else:
            state = f"wrong length, shifts {delay}"
        print(f"scan_shift: scan_in[{port}] to scan_out[{port}] {expected[port]} flops: {state}")
    verdict = "PASS" if good == len(expected) else "FAIL"
    print(f"CHECK scan_shift {verdict} {good} {len(expected)}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
