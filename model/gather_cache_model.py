#!/usr/bin/env python3
"""Reference model of the vertex gather cache; writes the testbench's case files."""

import argparse
import pathlib
import random
import sys

MASK32 = 0xFFFFFFFF
BANK_MASKS = (0xBF7EFDF9, 0x6AD5AB52, 0x48912244)
COMMAND = "python3 model/gather_cache_model.py --out tests/cases"

# Case flags
COUNTS = 1          # counts and miss list hold under any fill timing
HELD = 2            # counts and miss list hold only if fills wait until every lookup is decided


def bank_of(index):
    bank = 0
    for bit, mask in enumerate(BANK_MASKS):
        bank |= (bin(index & mask).count("1") & 1) << bit
    return bank


def set_of(index):
    return index & 63


def mix32(value):
    x = value & MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def record_of(index):
    """The NoC's record of an index: the index itself in word 0, mixed words above it."""
    record = index & MASK32
    for word in range(1, 8):
        salt = (0x9E3779B9 * word) & MASK32
        record |= mix32(index ^ salt) << (32 * word)
    return record


class Element:
    def __init__(self, indices, mask=0xFF, tag=0):
        assert len(indices) == 8
        self.indices = [index & MASK32 for index in indices]
        self.mask = mask & 0xFF
        self.tag = tag & 0xFFFF

    def used(self):
        return [index for k, index in enumerate(self.indices) if self.mask >> k & 1]

    def beats(self):
        """Four beats: (index0, index1, keep, tag, last); an unused lane carries index 0 and a zero record."""
        result = []
        for beat in range(4):
            keep = (self.mask >> (2 * beat)) & 3
            lanes = [self.indices[2 * beat + lane] if keep >> lane & 1 else 0 for lane in range(2)]
            result.append((lanes[0], lanes[1], keep, self.tag, int(beat == 3)))
        return result

    def row(self):
        value = 0
        for k, index in enumerate(self.indices):
            value |= index << (32 * k)
        return (self.tag << 264) | (self.mask << 256) | value


class CacheState:
    """Resident indices of a cold cache with no evictions, as a group of cases leaves it."""

    def __init__(self):
        self.resident = set()
        self.known = True

    def occupancy_ok(self, extra):
        lines = {}
        for index in self.resident | set(extra):
            key = (bank_of(index), set_of(index))
            lines[key] = lines.get(key, 0) + 1
        return all(count <= 4 for count in lines.values())

    def counts(self, elements):
        """Hits, misses, merges and requested indices, with every lookup decided before any fill of the case."""
        assert self.known, "cache state unknown: reset before counting"
        hits = misses = merges = 0
        outstanding = []
        repeated_miss = False
        for element in elements:
            for index in element.used():
                if index in self.resident:
                    hits += 1
                elif index in outstanding:
                    merges += 1
                    repeated_miss = True
                else:
                    misses += 1
                    outstanding.append(index)
        fits = self.occupancy_ok(outstanding)
        self.resident |= set(outstanding)
        if not fits:
            self.known = False
        flags = COUNTS if not repeated_miss else HELD
        return hits, misses, merges, outstanding, flags

    def credit_ok(self, elements):
        """Held fills must not starve a bank of credits: at most seven misses a bank, 64 lookups a bank."""
        per_bank_misses = {}
        per_bank_lookups = {}
        seen = set(self.resident)
        for element in elements:
            for index in element.used():
                bank = bank_of(index)
                per_bank_lookups[bank] = per_bank_lookups.get(bank, 0) + 1
                if index not in seen:
                    seen.add(index)
                    per_bank_misses[bank] = per_bank_misses.get(bank, 0) + 1
        return (all(count <= 7 for count in per_bank_misses.values())
                and all(count <= 64 for count in per_bank_lookups.values())
                and len(elements) <= 32)


class CaseBook:
    def __init__(self):
        self.elements = []
        self.misses = []
        self.cases = []
        self.names = set()
        self.state = CacheState()
        self.tag = 0x0100

    def cold(self):
        self.state = CacheState()

    def next_tag(self):
        self.tag = (self.tag + 1) & 0xFFFF
        return self.tag

    def add(self, name, elements, counted=True, extra=0, misses=None):
        """Store a case. counted: the model's counts apply (cold cache or the group's known state)."""
        assert len(name) == 4 and name not in self.names, name
        self.names.add(name)
        hits = miss_count = merges = 0
        flags = 0
        if counted and elements:
            starves = not self.state.credit_ok(elements)
            hits, miss_count, merges, requested, flags = self.state.counts(elements)
            assert flags != HELD or not starves, f"{name}: held fills would starve a bank"
            misses = requested if misses is None else misses
        elif elements:
            # Unknown effect on the cache
            self.state.known = False
        misses = misses or []
        row = dict(name=name, first=len(self.elements), count=len(elements), first_miss=len(self.misses),
                   miss_count=len(misses), hits=hits, misses=miss_count, merges=merges, flags=flags, extra=extra)
        self.elements.extend(elements)
        self.misses.extend(misses)
        self.cases.append(row)
        return row

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        header = f"// Generated by {COMMAND}; do not edit\n"

        def write_rows(file_name, rows, digits):
            lines = [header, f"{len(rows):0{digits}x}\n"]
            lines += [f"{row:0{digits}x}\n" for row in rows]
            (folder / file_name).write_text("".join(lines))

        write_rows("elements.hex", [element.row() for element in self.elements], 70)
        beats = []
        for element in self.elements:
            for index0, index1, keep, tag, last in element.beats():
                beats.append((last << 82) | (tag << 66) | (keep << 64) | (index1 << 32) | index0)
        write_rows("beats.hex", beats, 21)
        write_rows("misses.hex", self.misses, 8)
        case_rows = []
        for case in self.cases:
            name = int.from_bytes(case["name"].encode("ascii"), "big")
            words = [name, case["first"], case["count"], case["first_miss"], case["miss_count"],
                     case["hits"], case["misses"], case["merges"], case["flags"], case["extra"]]
            value = 0
            for word in words:
                value = (value << 32) | (word & MASK32)
            case_rows.append(value)
        write_rows("cases.hex", case_rows, 80)
        record_indices = [0, 1, 27, 34, MASK32, 0x80000000, 0x12345678] + [mix32(k) for k in range(25)]
        write_rows("records.hex", [(record_of(index) << 32) | index for index in record_indices], 72)


def find(bank=None, set_=None, count=1, region=0x40000000, avoid=()):
    """The first count indices from region with the given bank and set."""
    found = []
    index = region
    step = 1
    if set_ is not None:
        index = (region & ~63) | set_
        step = 64
    while len(found) < count:
        if (bank is None or bank_of(index) == bank) and index not in avoid and index not in found:
            found.append(index)
        index = (index + step) & MASK32
    return found


def group_of_eight(base):
    return [base + k for k in range(8)]


def garbage(rng):
    return rng.getrandbits(32)


def random_elements(book, rng, pool, count, mask_density=0.8, duplicate=0.1):
    elements = []
    for _ in range(count):
        indices = []
        for k in range(8):
            if indices and rng.random() < duplicate:
                indices.append(rng.choice(indices))
            else:
                indices.append(rng.choice(pool))
        mask = 0
        for k in range(8):
            if rng.random() < mask_density:
                mask |= 1 << k
        if rng.random() < 0.03:
            mask = 0
        # Unused lanes carry stray indices, some of them live ones
        indices = [index if mask >> k & 1 else (rng.choice(pool) if rng.random() < 0.5 else garbage(rng))
                   for k, index in enumerate(indices)]
        elements.append(Element(indices, mask, book.next_tag()))
    return elements


def workload_cases(book):
    base = 0x00012000
    book.cold()
    warm = [Element(group_of_eight(base + 8 * e), 0xFF, book.next_tag()) for e in range(64)]
    book.add("WARM", warm)
    steady = [Element(group_of_eight(base + (5 * e) % 504), 0xFF, book.next_tag()) for e in range(512)]
    book.add("STDY", steady)
    book.add("LATS", [Element(group_of_eight(base + 8 * 17), 0xFF, book.next_tag())])

    # Uniform indices over the same resident set; the extra word is the model's cycles per element times 1000
    rng = random.Random(2)
    uniform = [Element([base + rng.randrange(512) for _ in range(8)], 0xFF, book.next_tag()) for _ in range(384)]
    same_bank_beats = sum(1 for element in uniform for beat in range(4)
                          if bank_of(element.indices[2 * beat]) == bank_of(element.indices[2 * beat + 1]))
    estimate = (4 * len(uniform) + same_bank_beats) / len(uniform)
    book.add("UNIF", uniform, extra=round(1000 * estimate))
    return estimate


def latency_cases(book):
    book.cold()
    for bank, region in ((2, 0x20000000), (7, 0x21000000)):
        indices = [find(bank=bank, set_=s, region=region)[0] for s in range(8, 16)]
        book.add(f"1B{bank}M", [Element(indices, 0xFF, book.next_tag())])
        book.add(f"1B{bank}H", [Element(indices, 0xFF, book.next_tag())])
    spread = group_of_eight(0x22000040)
    book.add("SPRM", [Element(spread, 0xFF, book.next_tag())])
    book.add("SPRH", [Element(spread, 0xFF, book.next_tag())])
    # Indices 27 to 34: the beat (31, 32) crosses an aligned group
    run = list(range(27, 35))
    book.add("R27M", [Element(run, 0xFF, book.next_tag())])
    book.add("R27H", [Element(run, 0xFF, book.next_tag()) for _ in range(64)])


def miss_cases(book):
    rng = random.Random(4)
    book.cold()
    names = find(count=9, region=0x31000000)
    a, b, c, d, e, f, g, h, i = names
    book.add("MDUP", [Element([a, a, b, c, a, d, b, e], 0xFF, book.next_tag()),
                      Element([b, f, a, g, h, h, c, i], 0xFF, book.next_tag())])

    j, k, m, n, p = find(count=5, region=0x31100000)
    never = find(count=4, region=0x31200000)
    stray = never + [a, b]
    masked = []
    for mask, used in ((0x00, []), (0x81, [j, k]), (0x5A, [m, j, n, k]), (0xA5, [p, m, p, j]),
                       (0xFE, [k, m, n, p, j, k, n]), (0x00, [])):
        indices = []
        used_iter = iter(used)
        for lane in range(8):
            indices.append(next(used_iter) if mask >> lane & 1 else rng.choice(stray))
        masked.append(Element(indices, mask, book.next_tag()))
    book.add("MMSK", masked)

    again = [a, b, c, d, e, f, g, h, i, j, k, m, n, p]
    book.add("MHIT", [Element(again[0:8], 0xFF, book.next_tag()),
                      Element(again[8:14] + [a, i], 0xFF, book.next_tag())])

    twice = find(count=6, region=0x31300000)
    book.add("MDFL", [Element(twice + twice[:2], 0xFF, book.next_tag())])

    # More than four indices of one element in one set of one bank
    crowd_a = find(bank=3, set_=17, count=6, region=0x31400000)
    crowd_b = find(bank=6, set_=40, count=5, region=0x31400000)
    others = [index for index in group_of_eight(0x31500000) if bank_of(index) not in (3, 6)][:3]
    book.add("MSET", [Element(crowd_a + others[0:2], 0xFF, book.next_tag()),
                      Element(crowd_b + crowd_b[0:2] + others[2:3], 0xFF, book.next_tag())])

    # Fills that no miss asked for: eight in different banks, then four in one bank
    spread = group_of_eight(0x31700000)
    one_bank = find(bank=5, count=4, region=0x31800000)
    book.add("DROP", [], counted=False, misses=spread + one_bank)

    # Random traffic over a pool with crowded sets
    pool = find(count=24, region=0x32000000)
    pool += find(bank=1, set_=9, count=6, region=0x32100000)
    pool += find(bank=4, set_=9, count=5, region=0x32100000)
    pool += group_of_eight(0x32200000) + group_of_eight(0x32200008)
    book.add("RND1", random_elements(book, rng, pool, 160), counted=False)


def parity_cases(book):
    book.cold()
    quiet = find(bank=4, set_=3, region=0x41000000)
    book.add("PHTM", [Element(quiet + [0] * 7, 0x01, book.next_tag())])
    book.add("PHTH", [Element(quiet + [0] * 7, 0x01, book.next_tag())])
    target = find(bank=4, set_=5, region=0x41000000)
    book.add("PONE", [Element(target + [0] * 7, 0x01, book.next_tag())])
    book.add("PON2", [Element(target + [0] * 7, 0x01, book.next_tag())], counted=False)
    group = group_of_eight(0x41100090)
    assert not {3, 5} & {set_of(index) for index in group if bank_of(index) == 4}
    book.cold()
    book.add("PALL", [Element(group, 0xFF, book.next_tag())])
    book.add("PAL2", [Element(group, 0xFF, book.next_tag())], counted=False)


def register_cases(book):
    book.cold()
    book.add("REGE", [Element(group_of_eight(0x51000000), 0xFF, book.next_tag()),
                      Element(group_of_eight(0x51000008), 0xFF, book.next_tag())])


def hazard_cases(book):
    # Stale tag after a victim choice: set 21 of bank 1 holds Z0..Z3, then X takes one of their ways
    book.cold()
    crowd = find(bank=1, set_=21, count=5, region=0x61000000)
    zs, x = crowd[:4], crowd[4]
    book.add("HZW0", [Element(zs + [0] * 4, 0x0F, book.next_tag())])
    for turn in range(4):
        order = [x] + [zs[(turn + k) % 4] for k in range(4)] + [0] * 3
        book.add(f"HZX{turn}", [Element(order, 0x1F, book.next_tag())], counted=False)

    # Orphan-line twin: bank 6 full, then five new indices of set 33
    book.cold()
    full = []
    for s in range(64):
        full += find(bank=6, set_=s, count=4, region=0x62000000)
    book.add("HOFL", [Element(full[8 * e:8 * e + 8], 0xFF, book.next_tag()) for e in range(32)])
    fresh = find(bank=6, set_=33, count=5, region=0x62800000)
    probes = [index for index in full if set_of(index) != 33]
    fillers = [full[0], full[4]]
    book.add("HOTR", [Element(fresh + [full[8]] + fillers, 0xFF, book.next_tag())], counted=False)
    probe_elements = [Element(probes[8 * e:8 * e + 8], 0xFF, book.next_tag()) for e in range(len(probes) // 8)]
    book.add("HOPR", probe_elements, counted=False, misses=probes)

    # Release while reads of the previous element are in flight, bank 3
    book.cold()
    first = [find(bank=3, set_=s, region=0x63000000)[0] for s in range(8)]
    others = [index for index in group_of_eight(0x63100000) if bank_of(index) != 3]
    book.add("HRW0", [Element(first, 0xFF, book.next_tag()), Element([0] + others, 0xFE, book.next_tag())])
    late = [find(bank=3, set_=s, region=0x63200000)[0] for s in range(16, 32)]
    pairs = []
    for d in range(16):
        pairs.append(Element(first, 0xFF, book.next_tag()))
        pairs.append(Element([late[d]] + others, 0xFF, book.next_tag()))
    book.add("HREL", pairs, counted=False, misses=late)

    # Miss table full: twelve new indices of bank 5
    book.cold()
    twelve = [find(bank=5, set_=s, region=0x64000000)[0] for s in range(12)]
    filler = [index for index in group_of_eight(0x64100000) if bank_of(index) != 5][:4]
    interleaved = [twelve[8], filler[0], twelve[9], filler[1], twelve[10], filler[2], twelve[11], filler[3]]
    book.add("HMTF", [Element(twelve[:8], 0xFF, book.next_tag()), Element(interleaved, 0xFF, book.next_tag())],
             counted=False)

    # Pointer queue full: a slow miss in bank 0, then fourteen elements of hits in bank 0, more than 96 entries
    book.cold()
    warm = [find(bank=0, set_=s, region=0x65000000)[0] for s in range(8)]
    book.add("HPQW", [Element(warm, 0xFF, book.next_tag())])
    slow = find(bank=0, set_=40, region=0x65100000)
    book.add("HPQM", [Element(slow + [0] * 7, 0x01, book.next_tag())])
    book.add("HPQH", [Element(warm, 0xFF, book.next_tag()) for _ in range(14)])

    # Late fills after a core reset
    book.cold()
    late = find(count=4, region=0x66000000)
    book.add("HLA1", [Element(late + [0] * 4, 0x0F, book.next_tag())])
    book.cold()
    book.add("HLA2", [Element(late[:2] + [0] * 6, 0x03, book.next_tag())])

    # Four missing indices of one bank dispatched back to back
    book.cold()
    four = [find(bank=4, set_=s, region=0x67000000)[0] for s in (2, 9, 30, 61)]
    mates = [index for index in group_of_eight(0x67100000) if bank_of(index) != 4][:4]
    book.add("H4BB", [Element([four[0], mates[0], four[1], mates[1], four[2], mates[2], four[3], mates[3]],
                              0xFF, book.next_tag())])

    # Four ways of a set pinned behind a slow fill, then two new indices of the set in consecutive cycles
    book.cold()
    pinned = find(bank=2, set_=50, count=6, region=0x68000000)
    mates = [index for index in group_of_eight(0x68100000) if bank_of(index) != 2][:6]
    book.add("HPI1", [Element(pinned[:4] + mates[:4], 0xFF, book.next_tag())], counted=False)
    book.add("HPI2", [Element([pinned[4], mates[4], pinned[5], mates[5]] + [0] * 4, 0x0F, book.next_tag())],
             counted=False)

    # Borrowed lines while the odd sets 1 to 9 of every bank are pinned behind a slow miss: seven or
    # eight new indices of set 56 in each bank need borrowed lines, and the odd sets offer none. The
    # even sets 0 to 10 hold unpinned resident lines, which the probe then looks up again.
    book.cold()
    warm = {}
    for bank in range(8):
        for set_ in range(11):
            warm[bank, set_] = find(bank=bank, set_=set_, count=4, region=0x6A000000)
    odd = [[warm[bank, set_][way] for bank in range(8)] for set_ in range(1, 10, 2) for way in range(4)]
    even = [[warm[bank, set_][way] for bank in range(8)] for set_ in range(0, 11, 2) for way in range(4)]
    book.add("HOW0", [Element(indices, 0xFF, book.next_tag()) for indices in odd + even])
    slow = find(bank=0, region=0x6A100000)
    crowds = []
    for bank in range(8):
        crowd = find(bank=bank, set_=56, count=8, region=0x6A200000)
        # The slow miss takes one of bank 0's eight miss-table entries
        if bank == 0:
            crowds.append(Element(crowd[:7] + [0], 0x7F, book.next_tag()))
        else:
            crowds.append(Element(crowd, 0xFF, book.next_tag()))
    book.add("HOWB", [Element(slow + [0] * 7, 0x01, book.next_tag())]
             + [Element(indices, 0xFF, book.next_tag()) for indices in odd] + crowds)
    book.add("HOWP", [Element(indices, 0xFF, book.next_tag()) for indices in even], counted=False)

    # Every pointer-queue slot of every bank at the head while its fill is outstanding: groups of
    # eight one-vertex elements, one a bank, 96 groups
    book.cold()
    slots = []
    for group in range(96):
        for bank in range(8):
            index = find(bank=bank, region=0x6B000000 + 0x100 * group)[0]
            slots.append(Element([index] + [0] * 7, 0x01, book.next_tag()))
    book.add("HQSL", slots, counted=False)

    # Four ways pinned in every set of every bank in turn, five sets a round, while a fifth index
    # of each set arrives behind a slow miss in bank 0, in a set outside the round
    for round_ in range(13):
        book.cold()
        sets = range(5 * round_, min(5 * round_ + 5, 64))
        lines = {(bank, set_): find(bank=bank, set_=set_, count=5, region=0x6C000000 + 0x10000 * round_)
                 for bank in range(8) for set_ in sets}
        warm = [Element(lines[bank, set_][:4] + lines[bank + 1, set_][:4], 0xFF, book.next_tag())
                for set_ in sets for bank in range(0, 8, 2)]
        book.add(f"PS{round_:02d}", warm)
        slow = find(bank=0, set_=(5 * round_ + 32) % 64, region=0x6C800000)
        fifth = []
        for bank in range(8):
            indices = [lines[bank, set_][4] for set_ in sets]
            fifth.append(Element(indices + [0] * (8 - len(indices)), (1 << len(indices)) - 1, book.next_tag()))
        book.add(f"PP{round_:02d}", [Element(slow + [0] * 7, 0x01, book.next_tag())]
                 + [Element(element.indices, 0xFF, book.next_tag()) for element in warm] + fifth)

    # One way of set 59 filling in every bank, then four new indices of the set, so the last one
    # borrows a line right after an allocation. The probes take the new indices' tags into the other
    # sets that hash to the same bank as set 59 (0, 9, 19, 26, 33, 40 and 50), where no tag may hit.
    book.cold()
    first = [find(bank=bank, set_=59, region=0x6D000000)[0] for bank in range(8)]
    book.add("HPH0", [Element(first, 0xFF, book.next_tag())], counted=False)
    news = [find(bank=bank, set_=59, count=3, region=0x6D100000) + find(bank=bank, set_=59, region=0x6D200000)
            for bank in range(8)]
    book.add("HPH1", [Element(indices + [0] * 4, 0x0F, book.next_tag()) for indices in news], counted=False)
    phantoms = [(index & ~63) | set_
                for indices in news for index in indices[:3] for set_ in (0, 9, 19, 26, 33, 40, 50)]
    assert all(bank_of(index) == bank_of(source) for index, source in
               zip(phantoms, [index for indices in news for index in indices[:3] for _ in range(7)]))
    book.add("HPH2", [Element(phantoms[8 * e:8 * e + 8], 0xFF, book.next_tag()) for e in range(len(phantoms) // 8)],
             counted=False, misses=phantoms)

    # Hits streaming through one bank at a time, 128 entries a bank, so every queue wraps
    book.cold()
    rows = [[find(bank=bank, set_=set_, region=0x6E000000)[0] for set_ in range(8)] for bank in range(8)]
    book.add("HSW0", [Element(indices, 0xFF, book.next_tag()) for indices in rows])
    book.add("HSTR", [Element(indices, 0xFF, book.next_tag()) for indices in rows for _ in range(16)])

    # Fills for a bank while its records are read: three elements of reads in bank 7, then four misses there
    book.cold()
    readers = [find(bank=7, set_=s, region=0x69000000)[0] for s in range(8)]
    book.add("HFRW", [Element(readers, 0xFF, book.next_tag())])
    fillers = [index for index in group_of_eight(0x69100000) if bank_of(index) != 7][:4]
    waves = []
    news = []
    for d in range(12):
        fresh = [find(bank=7, set_=8 + 4 * d + k, region=0x69200000)[0] for k in range(4)]
        news += fresh
        waves += [Element(readers, 0xFF, book.next_tag()) for _ in range(3)]
        waves.append(Element([fresh[0], fillers[0], fresh[1], fillers[1], fresh[2], fillers[2], fresh[3], fillers[3]],
                             0xFF, book.next_tag()))
    book.add("HFRD", waves, counted=False, misses=news)

    # A lookup held for a borrowed line after bank 3's pointer queue has wrapped
    held_after_wrap(book, "HWR", 3, 0x6F000000)


def held_after_wrap(book, prefix, bank, region):
    """Set 1 resident and way 0 of set 0 allocated, 13 laps of hits in set 10, then all four ways
    of set 1 with way 0 last and a fifth index of set 1 behind them."""
    book.cold()
    resident = find(bank=bank, set_=1, count=5, region=region)
    crowd = find(bank=bank, set_=10, count=4, region=region)
    book.add(f"{prefix}0", [Element([resident[0], 0, resident[1], 0, resident[2], 0, resident[3], 0], 0x55,
                                    book.next_tag())], counted=False)
    book.add(f"{prefix}1", [Element(find(bank=bank, set_=0, region=region) + [0] * 7, 0x01, book.next_tag())],
             counted=False)
    book.add(f"{prefix}2", [Element([crowd[(k + lap) % 4] for k in range(8)], 0xFF, book.next_tag())
                            for lap in range(13)], counted=False)
    book.add(f"{prefix}3", [Element([resident[1], 0, resident[2], 0, resident[3], 0, resident[0], resident[4]], 0xD5,
                                    book.next_tag())], counted=False)


def reset_cases(book):
    rng = random.Random(8)
    book.cold()
    book.add("RFST", [Element(group_of_eight(0x71000000), 0xFF, book.next_tag())])
    book.add("RUNR", [], counted=False, misses=find(count=4, region=0x71100000))
    pool = find(count=40, region=0x72000000) + find(bank=2, set_=7, count=6, region=0x72100000)
    book.add("RND2", random_elements(book, rng, pool, 96), counted=False)
    book.add("RSML", [Element(group_of_eight(0x73000000 + 8 * e), 0xFF, book.next_tag()) for e in range(4)],
             counted=False)

    # Eight unsent misses in every bank when a core reset comes, then two new misses a bank, then
    # eight more a bank with their fills held, one for each entry of the bank's miss table
    book.add("RUNS", [Element(group_of_eight(0x76000000 + 8 * e), 0xFF, book.next_tag()) for e in range(8)],
             counted=False)
    book.cold()
    book.add("RAFT", [Element(group_of_eight(0x76100000 + 8 * e), 0xFF, book.next_tag()) for e in range(2)])
    book.add("RAF8", [Element(group_of_eight(0x76200000 + 8 * e), 0xFF, book.next_tag()) for e in range(8)])

    # Lines pinned when a core reset comes, then four lines in every set of every bank, looked up twice
    book.add("RPIN", [Element(group_of_eight(0x75000000 + 8 * e), 0xFF, book.next_tag()) for e in range(16)],
             counted=False)
    book.cold()
    full = {(bank, set_): find(bank=bank, set_=set_, count=4, region=0x74000000)
            for bank in range(8) for set_ in range(64)}
    rows = [[full[bank, set_][way] for bank in range(8)] for way in range(4) for set_ in range(64)]
    book.add("FULL", [Element(indices, 0xFF, book.next_tag()) for indices in rows])
    book.add("FULP", [Element(indices, 0xFF, book.next_tag()) for indices in rows])


def random_cases(book):
    rng = random.Random(10)
    pool = [rng.getrandbits(32) for _ in range(200)]
    for bank, set_ in ((0, 0), (3, 63), (5, 12), (7, 44)):
        pool += find(bank=bank, set_=set_, count=7, region=rng.getrandbits(32))
    pool += group_of_eight(0xFFFFFFF8) + group_of_eight(0)
    book.add("RND3", random_elements(book, rng, pool, 480, mask_density=0.85, duplicate=0.15), counted=False)


def bank_zero_cases(book):
    # The partition's sign-off mutates bank 0 alone, so these repeat hazards of other banks there
    held_after_wrap(book, "HWQ", 0, 0x6F400000)

    # Decision hold: set 1 resident, then way 0 of set 0 allocated, so the orphan scan keeps way 0
    # of set 1. The trigger hits all four ways of set 1, way 0 last, and two new indices of set 1
    # follow in consecutive cycles. The probe looks up the four resident indices again.
    book.cold()
    resident = find(bank=0, set_=1, count=4, region=0x6F800000)
    fresh = find(bank=0, set_=1, count=2, region=0x6F900000)
    book.add("HDH0", [Element([resident[0], 0, resident[1], 0, resident[2], 0, resident[3], 0], 0x55,
                              book.next_tag())])
    book.add("HDH1", [Element(find(bank=0, set_=0, region=0x6F800000) + [0] * 7, 0x01, book.next_tag())])
    book.add("HDH2", [Element(resident[1:] + resident[:1] + fresh + [0] * 2, 0x3F, book.next_tag())])
    book.add("HDH3", [Element(resident + [0] * 4, 0x0F, book.next_tag())], counted=False)

    # A free slot of the pointer queue that still names a line when a fill writes that line. In
    # the first lap P0 to P3 fill set 20 at slots 54 to 57, P0 in way 0. In the second lap A, a
    # new index of set 20, takes way 0 from P0 at slot 46, and its fill writes the line that slot
    # 54 still names. The last element hits at slots 47 to 53, set 1's way 0 last, while the scan
    # holds that way as its candidate, so the new index of set 1 behind it is held for a cycle
    # before it takes slot 54. That cycle lets the release see the free slot if it were counted.
    # Slot 54 is the one whose valid flag the partition's mutant draw holds.
    book.cold()
    resident = find(bank=0, set_=1, count=5, region=0x6FA00000)
    crowd = find(bank=0, set_=10, count=4, region=0x6FA00000)
    victims = find(bank=0, set_=20, count=5, region=0x6FA00000)

    def hits(count):
        return ([Element(crowd + crowd, 0xFF, book.next_tag()) for _ in range(count // 8)]
                + [Element(crowd[:count % 8] + [0] * (8 - count % 8), (1 << count % 8) - 1, book.next_tag())])

    book.add("HPV0", [Element([resident[0], 0, resident[1], 0, resident[2], 0, resident[3], 0], 0x55,
                              book.next_tag())], counted=False)
    book.add("HPV1", [Element(find(bank=0, set_=0, region=0x6FA00000) + [0] * 7, 0x01, book.next_tag())]
             + hits(49) + [Element(victims[:4] + [0] * 4, 0x0F, book.next_tag())], counted=False)
    book.add("HPV2", hits(84), counted=False)
    book.add("HPV3", [Element(victims[4:] + [0] * 7, 0x01, book.next_tag())], counted=False)
    book.add("HPV4", [Element(crowd[:3] + resident[1:4] + resident[:1] + resident[4:], 0xFF, book.next_tag())],
             counted=False)


def self_check():
    assert all(bank_of(index) != bank_of(index + 1) for index in range(0, 1 << 16))
    assert all(len({bank_of(8 * group + k) for k in range(8)}) == 8 for group in range(4096))
    assert bank_of(31) != bank_of(32)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the case files")
    arguments = parser.parse_args()
    self_check()
    book = CaseBook()
    estimate = workload_cases(book)
    latency_cases(book)
    miss_cases(book)
    parity_cases(book)
    register_cases(book)
    hazard_cases(book)
    reset_cases(book)
    random_cases(book)
    bank_zero_cases(book)
    book.write(arguments.out)
    size = sum(path.stat().st_size for path in arguments.out.glob("*.hex"))
    print(f"{len(book.cases)} cases, {len(book.elements)} elements, {len(book.misses)} listed misses, "
          f"{size // 1024} kB; uniform indices: {estimate:.3f} cycles per element", file=sys.stderr)
    for case in book.cases:
        print(f"  {case['name']}: {case['count']:4d} elements  hits {case['hits']:5d}  misses {case['misses']:4d}  "
              f"merges {case['merges']:3d}  flags {case['flags']}", file=sys.stderr)


if __name__ == "__main__":
    main()
