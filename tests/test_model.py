"""Reference model checks on the worked examples and the design-review cases."""

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import rce_model as m  # noqa: E402


def line(bank, set_index, tag, ns=0):
    return m.line_address(bank, set_index, tag, ns)


def lookup(bank, la, ns, mask, alloc=True, entry=None):
    h = m.line_hash(la, ns)
    assert h & 3 == bank.index
    return bank.lookup(h >> 2, la >> 10, ns, mask, alloc, la & 0x3FFFFF, entry)[0]


def inval(bank, la, ns, mask):
    h = m.line_hash(la, ns)
    return bank.inval(h >> 2, la >> 10, ns, mask)


def fill(bank, response, sectors, status=0, la=None):
    check = (la if la is not None else 0) & 0x3FFFFF
    return bank.fill(response.entry, sectors, status, check)


def probe(bank, la, ns):
    h = m.line_hash(la, ns)
    return bank.probe(h >> 2, la >> 10, ns, la & 0x3FFFFF)


# words from the interface examples

def test_lookup_word_example():
    word = m.lookup_word(0x2345674, 5, 0xFF, 0x00ABCD, remaining=7, allocate=True, train=True)
    assert word == 0x9B000700ABCDFF1402345674
    assert format(word >> 90, "06b") == "100110"


def test_response_word_example():
    bank = m.Bank(3)
    r = lookup(bank, 0x2345674, 5, 0xFF)
    r = m.Response(**{**r.__dict__, "id": 0x00ABCD})
    assert (r.status, r.bank, r.set, r.way, r.entry, r.pmask) == (m.ALLOC, 3, 209, 0, 0, 0xFF)
    assert r.word() == 0x40F447F80200ABCD


def test_hash_is_invertible_and_rotates_banks():
    for la, ns in [(0x2345674, 5), (0x3FFFFFFFF, 63), (0x123, 0)]:
        h = m.line_hash(la, ns)
        assert m.line_address(h & 3, h >> 2, la >> 10, ns) == la
    assert [m.line_hash(0x1000 + i, 0) & 3 for i in range(4)] == [0, 1, 2, 3]


# pseudo-LRU

def test_plru_example():
    bank = m.Bank(0)
    for w in range(8):
        bank.sets[0][w] = m.Way(tag=w + 1, valid=0xFF)
    assert bank.victim(0) == 0
    bank.touch(0, 0)
    assert bank.plru[0] == 0b0001011
    assert bank.victim(0) == 4


def test_victim_skips_pending_ways():
    bank = m.Bank(0)
    for w in range(8):
        bank.sets[0][w] = m.Way(tag=w + 1, valid=0xFF, pend=0x01 if w < 4 else 0)
    assert bank.victim(0) == 4
    for w in range(8):
        bank.sets[0][w].pend = 1
    assert bank.victim(0) is None


# tag operations: the specification's examples and review R1

def test_invalidate_during_fill():
    bank = m.Bank(1)
    x = line(1, 20, 0x100)
    r = lookup(bank, x, 0, 0xFF)
    assert r.status == m.ALLOC and r.pmask == 0xFF
    ev = inval(bank, x, 0, 0x04)
    assert ev[m.CANCELS] == 1 and ev[m.INVAL_HITS] == 1
    assert lookup(bank, x, 0, 0x04).status == m.MISS
    assert fill(bank, r, 0xFF, la=x)[m.FILLS_DONE] == 1
    assert lookup(bank, x, 0, 0xFB, alloc=False).status == m.HIT
    again = lookup(bank, x, 0, 0x04)
    assert (again.status, again.pmask, again.entry) == (m.ALLOC, 0x04, 0)


def test_reallocation_after_cancel_never_sees_old_read():
    bank = m.Bank(1)
    x, y, z = (line(1, 77, tag) for tag in (0x101, 0x102, 0x103))
    rx = lookup(bank, x, 0, 0xFF)
    inval(bank, x, 0, 0xFF)
    assert lookup(bank, x, 0, 0xFF).status == m.MISS
    ry = lookup(bank, y, 0, 0xFF)
    assert ry.way != rx.way
    fill(bank, ry, 0xFF, la=y)
    fill(bank, rx, 0xFF, la=x)
    assert lookup(bank, x, 0, 0xFF, alloc=False).vmask == 0
    rz = lookup(bank, z, 0, 0xFF)
    assert rz.way == rx.way and rz.entry == rx.entry
    # the read for x arrives again: its check differs, so it is a stray
    assert fill(bank, rx, 0xFF, la=x)[m.FILL_STRAYS] == 1
    assert lookup(bank, z, 0, 0xFF, alloc=False).status == m.PENDING


def test_invalidate_and_fill_commute():
    results = []
    for fill_first in (True, False):
        bank = m.Bank(2)
        x = line(2, 5, 0x200)
        r = lookup(bank, x, 0, 0xFF)
        if fill_first:
            fill(bank, r, 0xFF, la=x)
            ev = inval(bank, x, 0, 0x10)
        else:
            ev = inval(bank, x, 0, 0x10)
            fill(bank, r, 0xFF, la=x)
        w = bank.sets[5][r.way]
        results.append(((w.valid, w.pend, w.canc, w.pref), ev[m.CANCELS]))
    assert results[0][0] == results[1][0] == (0xEF, 0, 0, 0)
    assert (results[0][1], results[1][1]) == (0, 1)


def test_partial_completion():
    bank = m.Bank(0)
    x = line(0, 30, 0x300)
    r = lookup(bank, x, 0, 0xFF)
    fill(bank, r, 0xF7, la=x)
    p = lookup(bank, x, 0, 0xFF)
    assert (p.status, p.vmask, p.pmask) == (m.PENDING, 0xF7, 0x08)
    fill(bank, r, 0x08, la=x)
    assert lookup(bank, x, 0, 0xFF).status == m.HIT
    assert not bank.pft[r.entry].live


def test_error_completion():
    bank = m.Bank(0)
    x = line(0, 31, 0x301)
    r = lookup(bank, x, 0, 0x0F)
    fill(bank, r, 0x0F, status=1, la=x)
    assert lookup(bank, x, 0, 0x0F, alloc=False).status == m.MISS
    assert lookup(bank, x, 0, 0x0F).status == m.ALLOC


def test_stray_completions():
    bank = m.Bank(0)
    x = line(0, 32, 0x302)
    r = lookup(bank, x, 0, 0xFF)
    assert fill(bank, r, 0xFF, la=x ^ 1)[m.FILL_STRAYS] == 1
    assert bank.fill(5, 0xFF, 0, x & 0x3FFFFF)[m.FILL_STRAYS] == 1
    assert fill(bank, r, 0x00, la=x)[m.FILL_STRAYS] == 1
    assert bank.fill(40, 0xFF, 0, 0)[m.FILL_STRAYS] == 1
    fill(bank, r, 0x0F, la=x)
    assert fill(bank, r, 0x0F, la=x)[m.FILL_STRAYS] == 1


def test_same_cycle_lookup_and_invalidate():
    bank = m.Bank(0)
    x = line(0, 33, 0x303)
    r = lookup(bank, x, 0, 0xFF)
    fill(bank, r, 0xFF, la=x)
    inval(bank, x, 0, 0x01)
    a = lookup(bank, x, 0, 0xFF)
    assert (a.status, a.vmask, a.pmask) == (m.ALLOC, 0xFE, 0x01)


def test_empty_mask():
    bank = m.Bank(0)
    x = line(0, 34, 0x304)
    assert lookup(bank, x, 0, 0x00).status == m.MISS
    r = lookup(bank, x, 0, 0x01)
    fill(bank, r, 0x01, la=x)
    assert lookup(bank, x, 0, 0x00).status == m.HIT


def test_all_ways_pending_and_pft_full():
    bank = m.Bank(0)
    for t in range(8):
        assert lookup(bank, line(0, 99, 0x400 + t), 0, 0xFF).status == m.ALLOC
    assert lookup(bank, line(0, 99, 0x408), 0, 0xFF).status == m.MISS
    assert probe(bank, line(0, 99, 0x409), 0)[0] is None
    for s in range(m.PFT_ENTRIES - 8):
        assert lookup(bank, line(0, s, 0x500 + s), 0, 0xFF).status == m.ALLOC
    r = lookup(bank, line(0, 200, 0x5FF), 0, 0xFF)
    assert (r.status, r.vmask, r.pmask) == (m.MISS, 0, 0)


def test_way_with_parity_error_reads_as_empty():
    bank = m.Bank(0)
    lines = [line(0, 90, 0xD00 + t) for t in range(9)]
    for t in range(8):
        r = lookup(bank, lines[t], 0, 0xFF)
        fill(bank, r, 0xFF, la=lines[t])
    bank.parity_bad[90] = 1 << 3
    r, ev = bank.lookup(90, lines[3] >> 10, 0, 0xFF, False, 0)
    assert (r.status, r.vmask, ev[m.TAG_PARITY]) == (m.MISS, 0, 1)
    r, ev = bank.lookup(90, lines[2] >> 10, 0, 0xFF, False, 0)
    assert (r.status, r.way, ev[m.TAG_PARITY]) == (m.HIT, 2, 1)
    ev = inval(bank, lines[3], 0, 0xFF)
    assert (ev[m.INVAL_HITS], ev[m.TAG_PARITY]) == (0, 1)
    r = lookup(bank, lines[8], 0, 0xFF)
    assert (r.status, r.way) == (m.ALLOC, 3)
    bank.parity_bad[90] = 0
    assert lookup(bank, lines[3], 0, 0xFF, alloc=False).status == m.MISS
    assert lookup(bank, lines[8], 0, 0xFF, alloc=False).status == m.PENDING


def test_probe_keeps_four_entries():
    bank = m.Bank(0)
    for s in range(m.PFT_ENTRIES - 5):
        lookup(bank, line(0, s, 0x700 + s), 0, 0xFF)
    way, entry, ev = probe(bank, line(0, 150, 0x800), 0)
    assert way == 0 and entry == m.PFT_ENTRIES - 5 and ev[m.PROBES_ISSUED]
    way, entry, ev = probe(bank, line(0, 151, 0x801), 0)
    assert way is None and ev[m.PROBES_DROPPED]


def test_probe_of_partly_held_line_is_dropped():
    bank = m.Bank(0)
    x = line(0, 40, 0x900)
    r = lookup(bank, x, 0, 0x0F)
    fill(bank, r, 0x0F, la=x)
    assert probe(bank, x, 0)[0] is None
    assert lookup(bank, x, 0, 0xF0, alloc=False).status == m.MISS


def test_prefetched_bits_and_use():
    bank = m.Bank(0)
    x = line(0, 41, 0x901)
    way, entry, _ = probe(bank, x, 0)
    assert lookup(bank, x, 0, 0x01).status == m.PENDING
    bank.fill(entry, 0xFF, 0, x & 0x3FFFFF)
    assert bank.sets[41][way].pref == 0xFF
    r, ev = bank.lookup(41, x >> 10, 0, 0x03, True, x & 0x3FFFFF)
    assert r.status == m.HIT and ev[m.PREFETCH_USED]
    assert bank.sets[41][way].pref == 0xFC


# stream detector

def train(detector, las, ns=0, cfg=None, remaining=0):
    cfg = cfg or m.Config()
    return [detector.train(la, ns, remaining, cfg)[0] for la in las]


def test_stream_example():
    assert train(m.StreamDetector(), [100, 101, 102, 103, 104]) == [None, None, None, 105, 106]


def test_remaining_lines_hold_back_probes():
    d = m.StreamDetector()
    cfg = m.Config()
    targets = [d.train(100 + i, 0, 7 - i, cfg)[0] for i in range(8)]
    assert targets == [None] * 6 + [108, 109]


def test_negative_and_larger_strides():
    assert train(m.StreamDetector(), [500, 499, 498, 497]) == [None, None, None, 495]
    assert train(m.StreamDetector(), [0, 5, 10, 15]) == [None, None, None, 25]
    assert train(m.StreamDetector(), [0, 17, 34, 51]) == [None] * 4


def test_reanchor_after_drop():
    d = m.StreamDetector()
    cfg = m.Config()
    for la in (100, 500, 101, 502, 102, 504):
        d.train(la, 0, 100, cfg)
    d.drop(0)
    d.train(506, 0, 100, cfg)
    assert d.rows[0][1].last == 506 and d.rows[0][1].stride == 2 and not d.rows[0][1].reanchor
    assert d.rows[0][0].reanchor
    d.train(104, 0, 100, cfg)
    assert d.rows[0][0].stride == 1 and d.rows[0][0].last == 104


def test_row_buffers_count_fetches():
    d = m.StreamDetector()
    cfg = m.Config()
    fetched = [d.train(i, ns, 9, cfg)[1] for i, ns in enumerate([1, 2, 1, 2, 3, 1])]
    assert fetched == [True, True, False, False, True, True]


def test_configuration_from_ctrl():
    assert m.Config.from_ctrl(m.CTRL_RESET) == m.Config()
    cfg = m.Config.from_ctrl(0x817)
    assert (cfg.pf_en, cfg.pf_dist, cfg.pf_conf, cfg.window) == (True, 3, 1, 8)
    assert train(m.StreamDetector(), [10, 11, 12], cfg=cfg) == [None, None, 15]


# the block at its ports: where the order is free, either order is accepted

def run_block(order):
    block = m.Block()
    x = 0x4000
    block.on_lookup(10, m.lookup_word(x, 0, 0xFF, 1))
    h = m.line_hash(x, 0)
    alloc = m.Response(id=1, status=m.ALLOC, pmask=0xFF, bank=h & 3, set=h >> 2)
    block.on_resp(20, alloc.word())
    block.on_fill(30, (h & 3) | (0xFF << 8) | ((x & 0x3FFFFF) << 18))
    block.on_lookup(31, m.lookup_word(x, 0, 0xFF, 2))
    if order == "fill first":
        seen = m.Response(id=2, status=m.HIT, vmask=0xFF, bank=h & 3, set=h >> 2)
    else:
        seen = m.Response(id=2, status=m.PENDING, pmask=0xFF, bank=h & 3, set=h >> 2)
    block.on_resp(40, seen.word())
    block.sync()
    return block


@pytest.mark.parametrize("order", ["fill first", "lookup first"])
def test_block_accepts_either_order(order):
    assert run_block(order).errors == []


def test_block_rejects_impossible_answer():
    block = m.Block()
    block.on_lookup(10, m.lookup_word(0x4000, 0, 0xFF, 1))
    h = m.line_hash(0x4000, 0)
    block.on_resp(20, m.Response(id=1, status=m.HIT, vmask=0xFF, bank=h & 3, set=h >> 2).word())
    assert block.errors and "want" in block.errors[0]


def test_block_after_core_reset_allocates_every_entry():
    block = m.Block()
    for i in range(m.PFT_ENTRIES):
        block.on_lookup(10 + i, m.lookup_word(line(2, 10 + i, 0x900 + i), 0, 0xFF, 100 + i))
        h = m.line_hash(line(2, 10 + i, 0x900 + i), 0)
        block.on_resp(200 + i, m.Response(id=100 + i, status=m.ALLOC, pmask=0xFF, bank=2, set=h >> 2,
                                          entry=i).word())
    block.core_reset()
    assert block.banks[2].free_entries() == m.PFT_ENTRIES
    block.on_fill(500, 2 | (0 << 2) | (0xFF << 8) | ((line(2, 10, 0x900) & 0x3FFFFF) << 18))
    block.sync()
    assert block.lo[m.FILL_STRAYS] == 1 and block.errors == []
