#!/usr/bin/env python3
"""Replay the TXN lines of testbench logs through the reference model and compare."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import rce_model as m  # noqa: E402

A_ID, A_CTRL, A_STATUS, A_BIST, A_SNAPSHOT = 0x000, 0x004, 0x008, 0x00C, 0x010
A_COUNT = 0x100
CORE_REGISTERS = (A_BIST, A_SNAPSHOT)

# AHB accesses this close to a readiness change may see either side of it
READY_MARGIN = 40

# TXN kinds, each with the clk cycle c at which it happened:
#   lookup, winv, fill, resp, fread   d = the word transferred on that link
#   ahb      op, sel, trans, addr, size, d, resp and waits of one AHB data phase
#   reset    domain (core, ahb or both) and state (assert or release)
#   ready, sync, mbist (event start or done), taint (ns, stride), settle (cycles), param, case
#   fault    bank, set, way and state (on or off) of a way that reads with a parity error
FIELD = re.compile(r"(\w+)=(\S+)")


class Replay:
    def __init__(self):
        self.block = m.Block()
        self.ctrl = m.CTRL_RESET
        self.core_ready = False
        self.ready_changed = 0
        self.snapshot = None
        self.quiet = False
        self.last_cycle = 0
        self.lines = 0
        self.checked = {"resp": 0, "fread": 0, "ahb": 0, "counters": 0}
        self.mismatches = []

    def error(self, number, msg):
        self.mismatches.append(f"line {number}: {msg}")

    def advance(self, cycle):
        if cycle > self.last_cycle:
            self.block.tick(cycle - 1)
            self.last_cycle = cycle

    def run(self, path):
        with open(path, errors="replace") as log:
            for number, text in enumerate(log, 1):
                if not text.startswith("TXN "):
                    continue
                self.lines += 1
                parts = text.split()
                kind = parts[1]
                fields = dict(FIELD.findall(text))
                try:
                    self.handle(number, kind, fields)
                except (KeyError, ValueError) as exc:
                    self.error(number, f"unparsed TXN line ({exc}): {text.strip()}")
                for msg in self.block.errors:
                    self.error(number, msg)
                self.block.errors.clear()

    def handle(self, number, kind, f):
        cycle = int(f["c"]) if "c" in f else self.last_cycle
        if kind in ("lookup", "winv", "fill", "resp", "fread"):
            self.advance(cycle)
            word = int(f["d"], 16)
            self.quiet = False
            {"lookup": self.block.on_lookup, "winv": self.block.on_winv, "fill": self.block.on_fill,
             "resp": self.block.on_resp, "fread": self.block.on_fread}[kind](cycle, word)
            if kind in ("resp", "fread"):
                self.checked[kind] += 1
            self.block.tick(cycle)
        elif kind == "param":
            self.block = m.Block(int(f["pft_entries"]), int(f["fill_deadline"]))
        elif kind == "reset":
            self.reset(cycle, f["domain"], f["state"])
        elif kind == "ready":
            self.core_ready = True
            self.ready_changed = cycle
        elif kind == "sync":
            self.advance(cycle)
            self.block.sync()
            self.quiet = True
        elif kind == "case":
            pass
        elif kind == "settle":
            self.block.host_settle = int(f["cycles"])
        elif kind == "taint":
            self.block.taint(int(f["ns"]), int(f["stride"]))
        elif kind == "fault":
            if f["state"] not in ("on", "off"):
                raise ValueError(f"state {f['state']}")
            self.advance(cycle)
            self.block.tag_fault(int(f["bank"]), int(f["set"]), int(f["way"]), f["state"] == "on")
        elif kind == "mbist":
            if f["event"] == "start":
                self.block.mbist_start()
                self.core_ready = False
                self.ready_changed = cycle
            elif f["event"] == "done":
                self.advance(cycle)
                self.block.mbist_done()
                self.core_ready = True
                self.ready_changed = cycle
            else:
                raise ValueError(f"event {f['event']}")
        elif kind == "ahb":
            self.ahb(number, cycle, f)
        else:
            raise ValueError(f"kind {kind}")

    def reset(self, cycle, domain, state):
        if domain not in ("core", "ahb", "both") or state not in ("assert", "release"):
            raise ValueError(f"reset {domain} {state}")
        if domain in ("core", "both") and state == "assert":
            self.block.core_reset()
            self.core_ready = False
            self.ready_changed = cycle
            self.snapshot = [0] * m.NUM_COUNTERS
        if domain in ("ahb", "both") and state == "release":
            self.ctrl = m.CTRL_RESET
            self.block.ahb_reset()

    def ahb(self, number, cycle, f):
        op, sel, trans = f["op"], int(f["sel"]), int(f["trans"])
        addr, size, data = int(f["addr"], 16), int(f["size"]), int(f["d"], 16)
        error, waits = int(f["resp"]), int(f["waits"])
        if op not in ("read", "write"):
            raise ValueError(f"op {op}")
        self.checked["ahb"] += 1

        # not a transfer: no effect, OKAY, no wait
        if not sel or not trans & 2:
            if error or waits:
                self.error(number, f"AHB non-transfer answered with resp {error} after {waits} waits")
            return

        mapped = addr in (A_ID, A_CTRL, A_STATUS, A_BIST, A_SNAPSHOT) or A_COUNT <= addr < A_COUNT + 64
        core_register = addr in CORE_REGISTERS or A_COUNT <= addr < A_COUNT + 64
        settled = cycle - self.ready_changed > READY_MARGIN
        must_error = size != 2 or addr & 3 or not mapped or (core_register and not self.core_ready and settled)
        may_error = must_error or (core_register and not settled)
        if must_error and not error:
            self.error(number, f"AHB {op} of {addr:03x} size {size} answered OKAY, ERROR expected")
            return
        if error and not may_error:
            self.error(number, f"AHB {op} of {addr:03x} answered ERROR, OKAY expected")
            return
        if error:
            if waits != 1:
                self.error(number, f"ERROR response took {waits + 1} cycles")
            return
        if op == "write":
            if waits:
                self.error(number, f"AHB write took {waits} wait states")
            if addr == A_CTRL:
                self.ctrl = data & m.CTRL_MASK
                self.block.set_ctrl(data)
            elif addr == A_SNAPSHOT and data & 1:
                self.take_snapshot()
            return

        if waits < 1 or (waits != 1 and not A_COUNT <= addr < A_COUNT + 64):
            self.error(number, f"AHB read of {addr:03x} took {waits} wait states")
        if addr == A_ID and data != m.ID_VALUE:
            self.error(number, f"ID reads {data:08x}")
        elif addr == A_CTRL and data != self.ctrl:
            self.error(number, f"CTRL reads {data:08x}, model {self.ctrl:08x}")
        elif addr in (A_BIST, A_SNAPSHOT) and data != 0:
            self.error(number, f"write-only register {addr:03x} reads {data:08x}")
        elif A_COUNT <= addr < A_COUNT + 64 and self.snapshot is not None:
            i = (addr - A_COUNT) // 4
            allowed = self.snapshot[i]
            self.checked["counters"] += 1
            if isinstance(allowed, tuple) and not allowed[0] <= data <= allowed[1]:
                self.error(number, f"COUNT_{i} ({m.COUNTER_NAMES[i]}) reads {data}, model {allowed[0]} to {allowed[1]}")
            elif isinstance(allowed, int) and data != allowed:
                self.error(number, f"COUNT_{i} ({m.COUNTER_NAMES[i]}) reads {data}, model {allowed}")

    # Counters are only predictable at a quiescent point, so a snapshot taken in traffic is not compared.
    def take_snapshot(self):
        if not self.quiet:
            self.snapshot = None
            return
        self.snapshot = []
        for i in range(m.NUM_COUNTERS):
            allowed = self.block.counter_range(i)
            self.snapshot.append((0, 1 << 32) if allowed is None else allowed)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    failed = 0
    for path in args.logs:
        replay = Replay()
        replay.run(path)
        c = replay.checked
        status = "FAIL" if replay.mismatches or replay.lines == 0 else "PASS"
        print(f"{status} {path}: {replay.lines} TXN lines, {c['resp']} responses, {c['fread']} reads, "
              f"{c['ahb']} AHB transfers, {c['counters']} counter reads checked")
        if replay.lines == 0:
            print("  no TXN line in the log")
        for msg in replay.mismatches[:20]:
            print("  " + msg)
        if len(replay.mismatches) > 20:
            print(f"  ... {len(replay.mismatches) - 20} more")
        failed += status == "FAIL"
    print(f"{len(args.logs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
