"""Falsterbo-RCE reference model at transaction level."""

from dataclasses import dataclass, replace

PFT_ENTRIES = 32
NUM_COUNTERS = 16
CTRL_RESET = 0x0000_1025
CTRL_MASK = 0x0000_1F3F
ID_VALUE = 0x5243_4501
LA_MASK = (1 << 34) - 1

# counters and events
LOOKUPS, HITS, MISSES, ALLOCS, PENDING_C, INVAL_HITS, CANCELS, FILLS_DONE = range(8)
FILL_STRAYS, PROBES_ISSUED, PROBES_DROPPED, PREFETCH_USED, TAG_PARITY = range(8, 13)
REQ_ERRORS, TRAIN_DROPS, ROW_FETCHES = range(13, 16)
COUNTER_NAMES = ["LOOKUPS", "HITS", "MISSES", "ALLOCS", "PENDING", "INVAL_HITS", "CANCELS",
                 "FILLS_DONE", "FILL_STRAYS", "PROBES_ISSUED", "PROBES_DROPPED",
                 "PREFETCH_USED", "TAG_PARITY", "REQ_ERRORS", "TRAIN_DROPS", "ROW_FETCHES"]

# response status
MISS, HIT, ALLOC, PENDING, ERROR = range(5)
STATUS_NAMES = ["MISS", "HIT", "ALLOC", "PENDING", "ERROR"]


# ---------------------------------------------------------------------------
# words
# ---------------------------------------------------------------------------

def line_hash(la, ns):
    return (la & 0x3FF) ^ ((la >> 10) & 0x3FF) ^ ((la >> 20) & 0x3FF) ^ ((((la >> 30) & 0xF) << 6) | ns)


def line_address(bank, set_index, tag, ns):
    la = tag << 10
    low = ((set_index << 2) | bank) ^ ((la >> 10) & 0x3FF) ^ ((la >> 20) & 0x3FF) ^ ((((la >> 30) & 0xF) << 6) | ns)
    return la | low


def lookup_parity(word):
    parity = 0
    for j in range(90):
        if (word >> j) & 1:
            parity ^= 1 << (j % 6)
    return parity


def lookup_word(la, ns, mask, request_id, remaining=0, allocate=True, train=False):
    word = la | (ns << 34) | (mask << 40) | (request_id << 48) | (remaining << 72)
    word |= (int(allocate) << 88) | (int(train) << 89)
    return word | (lookup_parity(word) << 90)


def xor_bits(value, low, high):
    return bin((value >> low) & ((1 << (high - low + 1)) - 1)).count("1") & 1


@dataclass(frozen=True)
class Response:
    id: int = 0
    status: int = MISS
    vmask: int = 0
    pmask: int = 0
    bank: int = 0
    set: int = 0
    way: int = 0
    entry: int = 0

    def word(self):
        d = self.id | (self.status << 24) | (self.vmask << 27) | (self.pmask << 35)
        d |= (self.way << 43) | (self.set << 46) | (self.bank << 54) | (self.entry << 56)
        d |= xor_bits(d, 0, 30) << 62
        d |= xor_bits(d, 31, 61) << 63
        return d

    @staticmethod
    def decode(d):
        return Response(id=d & 0xFFFFFF, status=(d >> 24) & 7, vmask=(d >> 27) & 0xFF,
                        pmask=(d >> 35) & 0xFF, way=(d >> 43) & 7, set=(d >> 46) & 0xFF,
                        bank=(d >> 54) & 3, entry=(d >> 56) & 0x3F)

    def __str__(self):
        name = STATUS_NAMES[self.status] if self.status < len(STATUS_NAMES) else str(self.status)
        return (f"id={self.id:06x} {name} valid={self.vmask:02x} pending={self.pmask:02x} "
                f"slot={self.bank}/{self.set:02x}/{self.way} entry={self.entry}")


# ---------------------------------------------------------------------------
# tag bank
# ---------------------------------------------------------------------------

@dataclass
class Way:
    tag: int = 0
    ns: int = 0
    valid: int = 0
    pref: int = 0
    pend: int = 0
    canc: int = 0

    def present(self):
        return (self.valid | self.pend) != 0


@dataclass
class PftEntry:
    live: bool = False
    set: int = 0
    way: int = 0
    sectors: int = 0
    check: int = 0
    spec: bool = False


def events(*names):
    ev = [0] * NUM_COUNTERS
    for n in names:
        ev[n] = 1
    return ev


class Bank:
    """One tag bank: 256 sets of 8 ways, their PLRU trees and the PFT."""

    def __init__(self, index, pft_entries=PFT_ENTRIES, parity_bad=None):
        self.index = index
        self.pft_entries = pft_entries
        self.sets = [[Way() for _ in range(8)] for _ in range(256)]
        self.plru = [0] * 256
        self.pft = [PftEntry() for _ in range(pft_entries)]
        # ways that read with a parity error, a mask by set: a fault of the macro, which a clear leaves in place
        self.parity_bad = [0] * 256 if parity_bad is None else parity_bad

    def clear(self):
        self.__init__(self.index, self.pft_entries, self.parity_bad)

    # Candidate orders are tried on a copy of one set and the PFT, because an op
    # reads nothing else.
    def copy_for(self, set_index):
        other = Bank.__new__(Bank)
        other.index = self.index
        other.pft_entries = self.pft_entries
        other.sets = {set_index: [replace(w) for w in self.sets[set_index]]}
        other.plru = {set_index: self.plru[set_index]}
        other.parity_bad = {set_index: self.parity_bad[set_index]}
        other.pft = [replace(e) for e in self.pft]
        return other

    def _ways(self, s):
        if isinstance(self.sets, dict) and s not in self.sets:
            self.sets[s] = [Way() for _ in range(8)]
            self.plru[s] = 0
        return self.sets[s]

    def present(self, s, w):
        """A way with a parity error never matches and reads as empty."""
        return not (self.parity_bad[s] >> w) & 1 and self._ways(s)[w].present()

    def find(self, s, tag, ns):
        for w, way in enumerate(self._ways(s)):
            if self.present(s, w) and way.tag == tag and way.ns == ns:
                return w
        return None

    def free_entries(self):
        return sum(1 for e in self.pft if not e.live)

    def live_entries(self):
        return self.pft_entries - self.free_entries()

    def lowest_free(self):
        for i, e in enumerate(self.pft):
            if not e.live:
                return i
        return None

    def reserve(self, count):
        """Marks the lowest free entries as taken, as unseen probes would have done."""
        taken = []
        for _ in range(count):
            if self.free_entries() == 0:
                return None
            e = self.lowest_free()
            self.pft[e] = PftEntry(live=True)
            taken.append(e)
        return taken

    def release(self, taken):
        for e in taken:
            self.pft[e] = PftEntry()

    def set_state(self, s):
        return tuple(replace(w) for w in self._ways(s)), self.plru[s]

    def free_below(self, entry):
        return sum(1 for e in self.pft[:entry] if not e.live)

    def take_entry(self, dut_entry):
        if dut_entry is not None and 0 <= dut_entry < self.pft_entries and not self.pft[dut_entry].live:
            return dut_entry
        return self.lowest_free()

    def touch(self, s, w):
        self._ways(s)
        b = [(self.plru[s] >> i) & 1 for i in range(7)]
        b[0] = int(w < 4)
        if w < 4:
            b[1] = int(w < 2)
            if w < 2:
                b[3] = int(w == 0)
            else:
                b[4] = int(w == 2)
        else:
            b[2] = int(w < 6)
            if w < 6:
                b[5] = int(w == 4)
            else:
                b[6] = int(w == 6)
        self.plru[s] = sum(bit << i for i, bit in enumerate(b))

    def victim(self, s):
        ways = self._ways(s)
        for w in range(8):
            if not self.present(s, w):
                return w
        eligible = [way.pend == 0 or (self.parity_bad[s] >> w) & 1 for w, way in enumerate(ways)]
        if not any(eligible):
            return None
        bits = self.plru[s]

        def pick(first, count, pointer):
            half = count // 2
            if pointer:
                return first + half if any(eligible[first + half:first + count]) else first
            return first if any(eligible[first:first + half]) else first + half

        base = pick(0, 8, bits & 1)
        pair = pick(base, 4, (bits >> (1 if base == 0 else 2)) & 1)
        leaf_bit = {0: 3, 2: 4, 4: 5, 6: 6}[pair]
        return pick(pair, 2, (bits >> leaf_bit) & 1)

    def lookup(self, s, tag, ns, m, alloc, check, dut_entry=None):
        ways = self._ways(s)
        r = dict(bank=self.index, set=s)
        ev = events(LOOKUPS)
        ev[TAG_PARITY] = int(self.parity_bad[s] != 0)
        w = self.find(s, tag, ns)
        if w is not None:
            x = ways[w]
            r.update(way=w, vmask=x.valid & m)
            if m & x.pend & x.canc:
                status = MISS
                self.touch(s, w)
            elif m & ~x.valid == 0:
                status = HIT
                if x.pref & m:
                    ev[PREFETCH_USED] = 1
                x.pref &= ~m & 0xFF
                self.touch(s, w)
            elif m & x.pend:
                status = PENDING
                r["pmask"] = x.pend & m
                self.touch(s, w)
            elif alloc and self.free_entries() > 0:
                status = ALLOC
                e = self.take_entry(dut_entry)
                a = m & ~x.valid & 0xFF
                x.pend |= a
                self.pft[e] = PftEntry(True, s, w, a, check, False)
                r.update(pmask=a, entry=e)
                self.touch(s, w)
            else:
                status = MISS
        else:
            v = self.victim(s)
            if alloc and m and self.free_entries() > 0 and v is not None:
                status = ALLOC
                e = self.take_entry(dut_entry)
                ways[v] = Way(tag=tag, ns=ns, pend=m)
                self.pft[e] = PftEntry(True, s, v, m, check, False)
                r.update(way=v, pmask=m, entry=e)
                self.touch(s, v)
            else:
                status = MISS
        ev[{HIT: HITS, MISS: MISSES, ALLOC: ALLOCS, PENDING: PENDING_C}[status]] = 1
        return Response(status=status, **r), ev

    def reject(self, request_id, s):
        return Response(id=request_id, status=ERROR, bank=self.index, set=s), events(REQ_ERRORS)

    def inval(self, s, tag, ns, m):
        w = self.find(s, tag, ns)
        ev = events(TAG_PARITY) if self.parity_bad[s] else events()
        if w is None:
            return ev
        x = self._ways(s)[w]
        ev[INVAL_HITS] = 1
        # every pending sector in m gets its cancelled bit, already set or not
        if m & x.pend:
            ev[CANCELS] = 1
        x.canc |= m & x.pend
        cleared = m & ~x.pend & 0xFF
        x.valid &= ~cleared & 0xFF
        x.pref &= ~cleared & 0xFF
        return ev

    def fill(self, entry, c, status, check):
        if entry >= self.pft_entries:
            return events(FILL_STRAYS)
        e = self.pft[entry]
        if not e.live or e.check != check or (c & e.sectors) == 0:
            return events(FILL_STRAYS)
        done = c & e.sectors
        x = self._ways(e.set)[e.way]
        for i in range(8):
            if (done >> i) & 1:
                bit = 1 << i
                valid = status == 0 and not (x.canc & bit)
                x.valid = (x.valid | bit) if valid else (x.valid & ~bit)
                x.pref = (x.pref | bit) if (valid and e.spec) else (x.pref & ~bit)
                x.pend &= ~bit
                x.canc &= ~bit
        e.sectors &= ~done & 0xFF
        if e.sectors == 0:
            e.live = False
        return events(FILLS_DONE)

    def probe_drops(self, s, tag, ns):
        return self.find(s, tag, ns) is not None or self.free_entries() <= 4 or self.victim(s) is None

    def allocate_probe(self, s, tag, ns, check, way, entry):
        """A probe seen on fread_, allocated where the design put it once the checks have passed."""
        self._ways(s)[way] = Way(tag=tag, ns=ns, pend=0xFF)
        self.pft[entry] = PftEntry(True, s, way, 0xFF, check, True)
        self.touch(s, way)

    def probe(self, s, tag, ns, check, dut_entry=None):
        if self.probe_drops(s, tag, ns):
            return None, None, events(PROBES_DROPPED)
        w = self.victim(s)
        e = self.take_entry(dut_entry)
        self._ways(s)[w] = Way(tag=tag, ns=ns, pend=0xFF)
        self.pft[e] = PftEntry(True, s, w, 0xFF, check, True)
        self.touch(s, w)
        return w, e, events(PROBES_ISSUED)


# ---------------------------------------------------------------------------
# stream detector
# ---------------------------------------------------------------------------

@dataclass
class Stream:
    last: int = 0
    stride: int = 0
    conf: int = 0
    valid: bool = False
    reanchor: bool = False
    age: int = 0


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class StreamDetector:
    """Eight streams per namespace and the two row buffers."""

    def __init__(self):
        self.rows = [[Stream() for _ in range(8)] for _ in range(64)]
        self.dropped = [False] * 64
        self.buffered = []

    def clear(self):
        self.__init__()

    def touch_row(self, ns):
        fetched = ns not in self.buffered
        if not fetched:
            self.buffered.remove(ns)
        self.buffered.insert(0, ns)
        del self.buffered[2:]
        return fetched

    def drop(self, ns):
        # The hardware clears the flag when the namespace's next event enters the
        # training queue. This model has no queue, so entry and processing coincide.
        self.dropped[ns] = True

    def train(self, la, ns, remaining, cfg):
        """One training event. Returns (probe target or None, row fetched)."""
        fetched = self.touch_row(ns)
        row = self.rows[ns]
        if self.dropped[ns]:
            self.dropped[ns] = False
            for st in row:
                st.reanchor = True
        deltas = [signed(la - st.last, 34) for st in row]
        candidate = [st.valid and ((0 < abs(d) <= cfg.window) or (st.stride != 0 and d == st.stride))
                     for st, d in zip(row, deltas)]
        chosen = None
        for i, st in enumerate(row):
            if st.valid and st.stride != 0 and not st.reanchor and deltas[i] == st.stride:
                chosen = i
                break
        if chosen is None:
            chosen = next((i for i in range(8) if candidate[i]), None)

        confirm = False
        if chosen is not None:
            st = row[chosen]
            old_age = st.age
            if st.reanchor:
                st.reanchor = False
            elif st.stride != 0 and deltas[chosen] == st.stride:
                confirm = True
                st.conf = min(st.conf + 1, 3)
            else:
                st.stride = signed(deltas[chosen], 8)
                st.conf = 0
            st.last = la
        else:
            chosen = next((i for i in range(8) if not row[i].valid), None)
            if chosen is None:
                chosen = max(range(8), key=lambda i: (row[i].age, -i))
            old_age = row[chosen].age
            row[chosen] = Stream(last=la, valid=True, age=old_age)

        for i, st in enumerate(row):
            if i != chosen and st.age <= old_age:
                st.age = min(st.age + 1, 7)
        row[chosen].age = 0

        st = row[chosen]
        if confirm and st.conf >= cfg.pf_conf and cfg.pf_en and cfg.pf_dist > remaining:
            return (la + st.stride * cfg.pf_dist) & LA_MASK, fetched
        return None, fetched


@dataclass
class Config:
    pf_en: bool = True
    pf_dist: int = 2
    pf_conf: int = 2
    window: int = 16

    @staticmethod
    def from_ctrl(value):
        return Config(bool(value & 1), (value >> 1) & 7, (value >> 4) & 3, (value >> 8) & 0x1F)

    def ctrl(self):
        return int(self.pf_en) | (self.pf_dist << 1) | (self.pf_conf << 4) | (self.window << 8)


# ---------------------------------------------------------------------------
# the block at its ports
# ---------------------------------------------------------------------------

@dataclass
class HostOp:
    kind: str
    cycle: int
    la: int
    ns: int
    set: int
    tag: int
    mask: int
    alloc: bool = False
    id: int = 0


@dataclass
class FillOp:
    cycle: int
    entry: int
    sectors: int
    status: int
    check: int


@dataclass
class ProbeOp:
    cycle: int
    la: int
    ns: int
    set: int
    tag: int
    distance: int
    maybe: bool


@dataclass
class InvalRecord:
    cycle: int
    set: int
    tag: int
    ns: int
    hit: int
    cancel: int
    limit: int = -1


@dataclass
class Obligation:
    bank: int
    entry: int
    sectors: int
    check: int
    la: int
    ns: int
    spec: bool


class Block:
    """The block at its ports.

    Host ops of one bank are applied in arrival order. Completions and probes have
    no order against them, so each is applied lazily, at the earliest position that
    explains what was observed. A completion accepted ``fill_deadline`` cycles
    before a host op is taken to have reached the bank first, because completions
    have the arbiter's first priority.
    """

    def __init__(self, pft_entries=PFT_ENTRIES, fill_deadline=64):
        self.pft_entries = pft_entries
        self.fill_deadline = fill_deadline
        self.cfg = Config()
        self.errors = []
        self.host_settle = -1
        self.parity_bad = [[0] * 256 for _ in range(4)]
        self.core_reset()

    # state
    def core_reset(self):
        self.banks = [Bank(b, self.pft_entries, self.parity_bad[b]) for b in range(4)]
        self.stream = StreamDetector()
        self.hq = [[] for _ in range(4)]
        self.fq = [[] for _ in range(4)]
        self.pq = [[] for _ in range(4)]
        self.alloc_cycles = [[] for _ in range(4)]
        self.free_cycles = [[] for _ in range(4)]
        self.inval_records = [[] for _ in range(4)]
        self.outstanding = {}
        self.answered = {}
        self.obligations = []
        self.lo = [0] * NUM_COUNTERS
        self.hi = [0] * NUM_COUNTERS
        self.stream_counts_known = True
        self.tainted = set()
        self.legal_strides = {}
        self.probes_maybe = False

    def ahb_reset(self):
        self.cfg = Config()

    def set_ctrl(self, value):
        self.cfg = Config.from_ctrl(value)

    def fail(self, msg):
        self.errors.append(msg)

    def count(self, ev):
        for i in range(NUM_COUNTERS):
            self.lo[i] += ev[i]
            self.hi[i] += ev[i]

    # host ops
    def probe_blocks(self, b, s):
        return any(p.set == s for p in self.pq[b])

    def host_blocks(self, b, s, now):
        return any(op.set == s and (self.host_settle < 0 or op.cycle + self.host_settle >= now) for op in self.hq[b])

    def on_winv(self, now, d):
        la, ns, mask = d & LA_MASK, (d >> 34) & 63, (d >> 40) & 0xFF
        h = line_hash(la, ns)
        op = HostOp("inval", now, la, ns, h >> 2, la >> 10, mask)
        if self.probe_blocks(h & 3, op.set):
            self.fail(f"bench rule: invalidate of {la:09x} meets an unresolved probe")
        self.hq[h & 3].append(op)
        self.flush_invals(h & 3)

    def on_lookup(self, now, d):
        la, ns, mask = d & LA_MASK, (d >> 34) & 63, (d >> 40) & 0xFF
        request_id, remaining = (d >> 48) & 0xFFFFFF, (d >> 72) & 0xFFFF
        good = lookup_parity(d & ((1 << 90) - 1)) == (d >> 90) & 63
        h = line_hash(la, ns)
        b = h & 3
        op = HostOp("lookup" if good else "reject", now, la, ns, h >> 2, la >> 10, mask, bool((d >> 88) & 1), request_id)
        if request_id in self.outstanding:
            self.fail(f"bench rule: id {request_id:06x} reused while outstanding")
        if self.probe_blocks(b, op.set):
            self.fail(f"bench rule: lookup of {la:09x} meets an unresolved probe")
        self.outstanding[request_id] = b
        self.hq[b].append(op)
        if not good or not (d >> 89) & 1:
            return
        if ns in self.tainted:
            self.stream_counts_known = False
            if self.cfg.pf_en and self.cfg.pf_dist > remaining:
                for stride in self.legal_strides.get(ns, []):
                    self.add_probe(ProbeOp(now, (la + stride * self.cfg.pf_dist) & LA_MASK, ns, 0, 0,
                                           self.cfg.pf_dist, True))
            return
        target, fetched = self.stream.train(la, ns, remaining, self.cfg)
        self.lo[ROW_FETCHES] += fetched
        self.hi[ROW_FETCHES] += fetched
        if target is not None:
            self.add_probe(ProbeOp(now, target, ns, 0, 0, self.cfg.pf_dist, self.probes_maybe))

    def add_probe(self, p):
        h = line_hash(p.la, p.ns)
        p.set, p.tag = h >> 2, p.la >> 10
        if self.host_blocks(h & 3, p.set, p.cycle):
            self.fail(f"bench rule: probe of {p.la:09x} meets an unresolved host op")
        self.pq[h & 3].append(p)

    def on_fill(self, now, d):
        self.fq[d & 3].append(FillOp(now, (d >> 2) & 63, (d >> 8) & 0xFF, (d >> 16) & 3, (d >> 18) & 0x3FFFFF))

    # commits
    def apply_fills(self, bank, b, k):
        for f in self.fq[b][:k]:
            bank.fill(f.entry, f.sectors, f.status, f.check)

    def commit_fill(self, b):
        f = self.fq[b].pop(0)
        bank = self.banks[b]
        if f.entry >= self.pft_entries:
            self.count(events(FILL_STRAYS))
            return
        e = replace(bank.pft[f.entry])
        w = replace(bank.sets[e.set][e.way])
        ev = bank.fill(f.entry, f.sectors, f.status, f.check)
        self.count(ev)
        if not ev[FILLS_DONE]:
            return
        if not bank.pft[f.entry].live:
            self.free_cycles[b] = (self.free_cycles[b] + [f.cycle])[-64:]
        # an invalidate still queued may have been overtaken by this completion
        for rec in self.inval_records[b]:
            if (rec.cycle < f.cycle and (rec.limit < 0 or f.cycle < rec.limit) and rec.set == e.set
                    and rec.tag == w.tag and rec.ns == w.ns):
                self.lo[CANCELS] -= rec.cancel
                self.lo[INVAL_HITS] -= rec.hit
                rec.cancel = rec.hit = 0

    def flush_invals(self, b):
        while self.hq[b] and self.hq[b][0].kind == "inval":
            op = self.hq[b].pop(0)
            results = []
            for k in range(len(self.fq[b]) + 1):
                scratch = self.banks[b].copy_for(op.set)
                self.apply_fills(scratch, b, k)
                results.append(scratch.inval(op.set, op.tag, op.ns, op.mask))
            lo = [min(r[i] for r in results) for i in range(NUM_COUNTERS)]
            hi = [max(r[i] for r in results) for i in range(NUM_COUNTERS)]
            self.banks[b].inval(op.set, op.tag, op.ns, op.mask)
            for i in range(NUM_COUNTERS):
                self.lo[i] += lo[i]
                self.hi[i] += hi[i]
            self.inval_records[b].append(InvalRecord(op.cycle, op.set, op.tag, op.ns, lo[INVAL_HITS], lo[CANCELS]))

    def fills_before(self, b, limit):
        return sum(1 for f in self.fq[b] if f.cycle < limit)

    def on_resp(self, now, d):
        got = Response.decode(d)
        if xor_bits(d, 0, 30) != (d >> 62) & 1 or xor_bits(d, 31, 61) != (d >> 63) & 1:
            self.fail(f"response parity wrong: {d:016x}")
        if got.id not in self.outstanding:
            self.fail(f"response with no outstanding lookup: {got}")
            return
        b = self.outstanding.pop(got.id)
        self.flush_invals(b)
        if not self.hq[b] or self.hq[b][0].id != got.id:
            self.fail(f"bank {b} answered id {got.id:06x} out of order")
            self.hq[b] = [op for op in self.hq[b] if not (op.kind != "inval" and op.id == got.id)]
            return
        op = self.hq[b].pop(0)
        if op.kind == "reject":
            want, ev = self.banks[b].reject(op.id, op.set)
            self.count(ev)
            if want != got:
                self.fail(f"reject: want {want}, got {got}")
            self.answered[got.id] = got
            self.flush_invals(b)
            return

        kmin = self.fills_before(b, op.cycle - self.fill_deadline + 1)
        kmax = self.fills_before(b, now)
        chosen, reserved, first, matches = None, 0, None, []
        for k in range(kmin, kmax + 1):
            for q in range(len(self.pq[b]) + 1):
                scratch = self.banks[b].copy_for(op.set)
                self.apply_fills(scratch, b, k)
                if scratch.reserve(q) is None:
                    break
                want, _ = scratch.lookup(op.set, op.tag, op.ns, op.mask, op.alloc, op.la & 0x3FFFFF)
                want = replace(want, id=op.id)
                first = first or want
                if want == got:
                    if chosen is None:
                        chosen, reserved = k, q
                    matches.append((k, q))
                    break
        if chosen is None:
            self.fail(f"lookup {op.la:09x} ns {op.ns} mask {op.mask:02x} alloc {int(op.alloc)}: "
                      f"want {first}, got {got}")
            chosen = kmin
        if len(matches) > 1:
            self.check_same_outcome(b, op, matches)
        for _ in range(chosen):
            self.commit_fill(b)
        taken = self.banks[b].reserve(reserved) or []
        want, ev = self.banks[b].lookup(op.set, op.tag, op.ns, op.mask, op.alloc, op.la & 0x3FFFFF, got.entry)
        self.banks[b].release(taken)
        self.count(ev)
        for rec in self.inval_records[b]:
            if rec.limit < 0:
                rec.limit = now
        while (self.inval_records[b] and self.inval_records[b][0].limit >= 0
               and (not self.fq[b] or self.fq[b][0].cycle >= self.inval_records[b][0].limit)):
            self.inval_records[b].pop(0)
        if want.status == ALLOC:
            self.obligations.append(Obligation(b, want.entry, want.pmask, op.la & 0x3FFFFF, op.la, op.ns, False))
            self.alloc_cycles[b] = (self.alloc_cycles[b] + [op.cycle])[-64:]
        self.answered[got.id] = got
        self.flush_invals(b)

    def check_same_outcome(self, b, op, matches):
        """Fill positions that give the same answer must leave the same state, or the traffic has to avoid them."""
        outcomes = []
        last = matches[-1][0]
        for k, q in matches:
            scratch = self.banks[b].copy_for(op.set)
            self.apply_fills(scratch, b, k)
            taken = scratch.reserve(q) or []
            scratch.lookup(op.set, op.tag, op.ns, op.mask, op.alloc, op.la & 0x3FFFFF)
            scratch.release(taken)
            for f in self.fq[b][k:last]:
                scratch.fill(f.entry, f.sectors, f.status, f.check)
            outcomes.append(scratch.set_state(op.set))
        if any(o != outcomes[0] for o in outcomes):
            self.fail(f"bench rule: lookup id {op.id:06x} of {op.la:09x} answers alike before and after a "
                      "completion but leaves different states")

    def retire_probe(self, b, p):
        bank = self.banks[b]
        self.hi[PROBES_DROPPED] += 1
        if not p.maybe:
            self.lo[PROBES_DROPPED] += 1
        return bank.probe_drops(p.set, p.tag, p.ns)

    def freed_since(self, b, since):
        return sum(1 for c in self.free_cycles[b] if c + self.fill_deadline > since)

    def on_fread(self, now, d):
        la, ns, way = d & LA_MASK, (d >> 34) & 63, (d >> 40) & 7
        set_index, slot_bank, entry, distance = (d >> 43) & 0xFF, (d >> 51) & 3, (d >> 53) & 63, (d >> 59) & 7
        if xor_bits(d, 0, 30) != (d >> 62) & 1 or xor_bits(d, 31, 61) != (d >> 63) & 1:
            self.fail(f"fread parity wrong: {d:016x}")
        h = line_hash(la, ns)
        b = h & 3
        if ((set_index << 2) | slot_bank) != h:
            self.fail(f"fread {la:09x} names slot {slot_bank}/{set_index:02x}, hash gives {h & 3}/{h >> 2:02x}")
        index = next((i for i, p in enumerate(self.pq[b]) if p.la == la and p.ns == ns and p.distance == distance), None)
        if index is None:
            self.fail(f"fread of {la:09x} ns {ns} distance {distance} matches no predicted probe")
            return
        for p in self.pq[b][:index]:
            self.retire_probe(b, p)
        p = self.pq[b][index]
        del self.pq[b][:index + 1]

        kmin = self.fills_before(b, p.cycle - self.fill_deadline + 1)
        kmax = self.fills_before(b, now)
        recent = sum(1 for c in self.alloc_cycles[b] if c + 512 >= p.cycle)
        chosen, why = None, ""
        for k in range(kmin, kmax + 1):
            scratch = self.banks[b].copy_for(p.set)
            self.apply_fills(scratch, b, k)
            if scratch.find(p.set, p.tag, p.ns) is not None:
                why = "line already present"
            elif scratch.free_entries() + recent <= 4:
                why = "four or fewer free entries"
            elif scratch.victim(p.set) != way:
                why = f"victim is way {scratch.victim(p.set)}"
            elif entry >= self.pft_entries or scratch.pft[entry].live:
                why = f"entry {entry} is live"
            elif scratch.free_below(entry) > self.freed_since(b, p.cycle):
                why = f"entry {entry} taken with {scratch.free_below(entry)} lower entries free"
            else:
                chosen = k
                break
        if chosen is None:
            self.fail(f"fread {la:09x} ns {ns} way {way} entry {entry}: {why}")
            chosen = kmin
        for _ in range(chosen):
            self.commit_fill(b)
        if entry < self.pft_entries:
            self.banks[b].allocate_probe(p.set, p.tag, p.ns, la & 0x3FFFFF, way, entry)
        self.count(events(PROBES_ISSUED))
        self.obligations.append(Obligation(b, entry, 0xFF, la & 0x3FFFFF, la, ns, True))

    def fill_meets_probe(self, b, f):
        if not self.pq[b]:
            return False
        bank = self.banks[b]
        if bank.free_entries() <= 8:
            return True
        if f.entry >= self.pft_entries or not bank.pft[f.entry].live:
            return False
        s = bank.pft[f.entry].set
        return any(p.cycle < f.cycle + self.fill_deadline and p.set == s for p in self.pq[b])

    def tick(self, now):
        for b in range(4):
            self.flush_invals(b)
            while (self.fq[b] and self.fq[b][0].cycle + self.fill_deadline <= now
                   and (not self.hq[b] or self.hq[b][0].cycle >= self.fq[b][0].cycle + self.fill_deadline)
                   and not self.fill_meets_probe(b, self.fq[b][0])):
                self.commit_fill(b)

    def sync(self):
        for b in range(4):
            self.flush_invals(b)
            while self.hq[b]:
                op = self.hq[b].pop(0)
                self.fail(f"bank {b} never answered lookup id {op.id:06x}")
                self.outstanding.pop(op.id, None)
                self.flush_invals(b)
            while self.fq[b]:
                self.commit_fill(b)
            for p in self.pq[b]:
                self.retire_probe(b, p)
            self.pq[b] = []
            self.inval_records[b] = []

    def mbist_start(self):
        self.probes_maybe = True
        for q in self.pq:
            for p in q:
                p.maybe = True

    def mbist_done(self):
        self.sync()
        for b, bank in enumerate(self.banks):
            if bank.live_entries():
                self.fail(f"MBIST finished while bank {b} had {bank.live_entries()} live fill entries")
            bank.clear()
        self.stream.clear()
        self.tainted = set()
        self.legal_strides = {}
        self.probes_maybe = False

    def tag_fault(self, b, s, w, on):
        """Way w of set s in bank b reads with a parity error from now on, or no longer does."""
        bad = self.parity_bad[b]
        bad[s] = (bad[s] | 1 << w) if on else (bad[s] & ~(1 << w))

    def taint(self, ns, stride):
        self.tainted.add(ns)
        self.stream_counts_known = False
        if stride:
            self.legal_strides.setdefault(ns, []).append(stride)

    def counter_range(self, i):
        if i in (TRAIN_DROPS, ROW_FETCHES) and not self.stream_counts_known:
            return None
        return self.lo[i], self.hi[i]
