#!/usr/bin/env python3
"""Case generator for the testbench"""

import argparse
import os
import random
import sys

import rxe_model as rxe

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASE_ROOT = os.path.join(ROOT, "tests", "cases")
ALL_ONES = (1 << rxe.UNITS) - 1
LOG_ALL = 0xF07


class CaseError(Exception):
    pass


class Case:

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.classes = [[0] * rxe.BYTE_VALUES for tile in range(rxe.LANES)]
        self.units = [[0] * rxe.UNITS for tile in range(rxe.LANES)]
        self.log_mask = 0
        self.streams = [[] for lane in range(rxe.LANES)]
        self.packets = [[] for lane in range(rxe.LANES)]
        self.marks = {}

    def config(self):
        writes = []
        for tile in range(rxe.LANES):
            for byte in range(rxe.BYTE_VALUES):
                writes.append((rxe.class_address(tile, byte), self.classes[tile][byte]))
        for tile in range(rxe.LANES):
            for unit in range(rxe.UNITS):
                writes.append((rxe.unit_address(tile, unit), self.units[tile][unit]))
        writes.append((rxe.REG_LOG_MASK, self.log_mask))
        return writes

    def add_packet(self, lane, flow, payload, entries=None, gaps=None):
        entries = entries or [0] * len(payload)
        gaps = gaps or [0] * len(payload)
        self.packets[lane].append((flow, len(self.streams[lane])))
        for gap, byte, entry in zip(gaps, payload, entries):
            self.streams[lane].append((gap, flow, byte, entry))

    def simulate(self):
        model = rxe.Rxe()
        model.configure(self.config())
        return model, model.run(self.streams)


class Tags:
    """Hands out distinct flow tags in chosen directory sets."""

    def __init__(self):
        self.used = set()
        self.next_high = [1] * rxe.SETS

    def new(self, set_):
        while True:
            high = self.next_high[set_]
            self.next_high[set_] += 1
            if high > 0xFF:
                raise CaseError("set %d has no fresh tags left" % set_)
            tag = high << 8 | (set_ ^ high)
            if tag not in self.used:
                self.used.add(tag)
                return tag

    def take(self, tag):
        self.used.add(tag)
        return tag


def chain_windows(low, high, count):
    """Per-unit (lo, hi) for x{low,high} over a chain of count units."""
    windows = []
    for position in range(count):
        base = rxe.VECTOR_BITS * position
        lo = max(low - 1 - base, 0)
        hi = min(high - 1 - base, rxe.TOP_BIT)
        if lo > rxe.TOP_BIT or hi < 0 or lo > hi:
            windows.append((1, 0))
        else:
            windows.append((lo, hi))
    return windows


def alias_high(rng, hi, chance=0.3):
    if hi == rxe.TOP_BIT and rng.random() < chance:
        return rng.randint(64, 127)
    return hi


# random configuration

def random_tile(case, tile, alphabet):
    rng = case.rng
    classes = case.classes[tile]
    units = case.units[tile]

    # class words, dense on the payload alphabet
    for unit in range(rxe.UNITS):
        density = rng.choice((0.4, 0.7, 0.9, 1.0, 1.0))
        for byte in range(rxe.BYTE_VALUES):
            chance = density if byte in alphabet else 0.05
            if rng.random() < chance:
                classes[byte] |= 1 << unit

    # windows and chains by group
    for group in range(rxe.UNITS // rxe.GROUP):
        first = rxe.GROUP * group
        if rng.random() < 0.4:
            count = rng.randint(2, 4)
            span = rxe.VECTOR_BITS * count
            low = rng.randint(1, span - 20)
            high = rng.randint(low, min(span, low + rng.choice((8, 40, 120, 256))))
            members = range(first, first + count)
            for byte in range(rxe.BYTE_VALUES):
                if classes[byte] >> first & 1:
                    for unit in members:
                        classes[byte] |= 1 << unit
                else:
                    for unit in members:
                        classes[byte] &= ~(1 << unit)
            for position, (lo, hi) in enumerate(chain_windows(low, high, count)):
                unit = first + position
                units[unit] = rxe.unit_word(lo, alias_high(rng, hi), chain=unit < first + count - 1)
            start = first + count
        else:
            start = first
        for unit in range(start, first + rxe.GROUP):
            low = rng.choice((1, 1, 2, 3, 5, 8, 12, 20, 40))
            high = min(rxe.VECTOR_BITS, low + rng.choice((0, 1, 3, 6, 12, 30, 64)))
            lo, hi = low - 1, alias_high(rng, high - 1)
            if rng.random() < 0.05:
                lo, hi = rng.randint(1, 63), 0
            units[unit] = rxe.unit_word(lo, hi, enable=rng.random() < 0.92)

        # a chain bit on the last unit of a group must be ignored
        last = first + rxe.GROUP - 1
        if rng.random() < 0.3:
            units[last] |= 1 << 16


def random_payload(rng, alphabet, length):
    return [rng.choice(alphabet) if rng.random() < 0.9 else rng.randrange(rxe.BYTE_VALUES)
            for index in range(length)]


def random_entries(rng, length, chance=0.1):
    entries = []
    for index in range(length):
        entry = 0
        for unit in range(rxe.UNITS):
            if rng.random() < chance:
                entry |= 1 << unit
        entries.append(entry)
    return entries


def random_alphabet(rng, size=12):
    return rng.sample(range(rxe.BYTE_VALUES), size)


# workload

def make_workload():
    case = Case("workload", 0x5EED0001)
    rng = case.rng
    tags = Tags()
    alphabet = random_alphabet(rng)
    for tile in range(rxe.LANES):
        random_tile(case, tile, alphabet)
    case.log_mask = LOG_ALL

    # six regular flows a lane, two lanes to each of twelve shared sets
    shared_sets = rng.sample(range(rxe.SETS), 12)
    regular = [[tags.new(shared_sets[(3 * lane + index) % 12]) for index in range(6)]
               for lane in range(rxe.LANES)]
    quiet_sets = [s for s in range(rxe.SETS) if s not in shared_sets]

    # in step, a switch at every packet
    current = [None] * rxe.LANES
    for index in range(44):
        for lane in range(rxe.LANES):
            draw = rng.random()
            if draw < 0.65 or index < 3:
                flow = rng.choice([tag for tag in regular[lane] if tag != current[lane]])
            elif draw < 0.8:
                flow = tags.new(rng.choice(shared_sets))
            else:
                flow = tags.new(rng.choice(quiet_sets))
            current[lane] = flow
            case.add_packet(lane, flow, random_payload(rng, alphabet, 64), random_entries(rng, 64))
    return case


def check_workload(case, result):
    steady = 10 * 68
    kinds = result.kinds(since=steady)
    print("  steady-state kinds: %d hits, %d misses, %d evictions" % tuple(kinds))
    require(all(kinds), "workload lacks a kind of lookup in steady state")
    span = 20 * 68
    accepted = 0
    for lane, accepts in enumerate(result.accepts):
        window = [edge for edge, exit_ in accepts if steady <= edge < steady + span]
        require(len(window) == 20 * 64, "lane %d is not at 64 bytes in 68 cycles" % lane)
        accepted += len(window)
    print("  steady-state rate: %.1f bytes per kcycle over four lanes" % (1000.0 * accepted / span))
    require(result.drop_count > 0, "workload does not fill the descriptor queue")


# random

def make_random():
    case = Case("random", 0x5EED0002)
    rng = case.rng
    tags = Tags()
    alphabet = random_alphabet(rng, 16)
    for tile in range(rxe.LANES):
        random_tile(case, tile, alphabet)
    case.log_mask = 0xD06

    # flows of one lane, flows of every lane, fresh flows
    group_sets = rng.sample(range(rxe.SETS), 14)
    regular = [[tags.new(rng.choice(group_sets)) for index in range(5)] for lane in range(rxe.LANES)]
    shared = [tags.new(rng.choice(group_sets)) for index in range(4)]

    for lane in range(rxe.LANES):
        current = None
        budget = 3700 - rng.randrange(400)
        cycles = rng.randrange(60)
        first = True
        while cycles < budget:
            draw = rng.random()
            if current is not None and draw < 0.05:
                flow = current
            elif draw < 0.55:
                flow = rng.choice(regular[lane])
            elif draw < 0.68:
                flow = rng.choice(shared)
            elif draw < 0.76:
                flow = tags.new(rng.choice(group_sets))
            else:
                flow = tags.new(rng.randrange(rxe.SETS))
            length = rng.randint(1, 8) if rng.random() < 0.3 else rng.randint(9, 80)
            gaps = []
            for index in range(length):
                draw = rng.random()
                if index == 0:
                    gap = 0 if draw < 0.6 else rng.randint(1, 6) if draw < 0.9 else rng.randint(10, 80)
                else:
                    gap = 0 if draw < 0.85 else rng.randint(1, 3) if draw < 0.97 else rng.randint(5, 40)
                gaps.append(gap)
            if first:
                gaps[0] = cycles
                first = False
            cycles += length + sum(gaps) + (4 if flow != current else 0)
            current = flow
            case.add_packet(lane, flow, random_payload(rng, alphabet, length),
                            random_entries(rng, length, 0.15), gaps)
    return case


def check_random(case, result):
    kinds = result.kinds()
    print("  kinds: %d hits, %d misses, %d evictions" % tuple(kinds))
    require(all(kinds), "random lacks a kind of lookup")
    moved = sum(1 for switch in result.switches if switch.lookup.other_tile)
    print("  flows taken from another lane: %d" % moved)
    require(moved > 0, "random has no flow seen on another lane")


# switch

SIGNATURE_UNITS = 0xFFFF | 1 << 16 | 1 << 20 | 1 << 24 | 1 << 28


def signature(tag):
    value = (tag * 0x9E3779B1 + 0x7F4A7C15) & 0xFFFFFFFF
    value ^= value >> 15
    return (value | 1) & SIGNATURE_UNITS


def switch_config(case):
    for tile in range(rxe.LANES):
        case.classes[tile] = [ALL_ONES] * rxe.BYTE_VALUES
        units = case.units[tile]

        # single units fire from byte u + 1 to byte 64 of a flow
        for unit in range(16):
            units[unit] = rxe.unit_word(unit, 63)

        # four chains with windows far into a flow
        for first, (low, high) in zip((16, 20, 24, 28), ((1, 256), (20, 256), (70, 200), (128, 256))):
            for position, (lo, hi) in enumerate(chain_windows(low, high, 4)):
                units[first + position] = rxe.unit_word(lo, hi, chain=position < 3)


def make_switch():
    case = Case("switch", 0x5EED0003)
    rng = case.rng
    tags = Tags()
    switch_config(case)
    case.log_mask = 0xF05
    rounds = []

    # directed directory rounds, first flow after reset with tag 0
    zero = tags.take(0x0000)
    d1 = tags.new(8)
    a1, a2, a3 = tags.new(5), tags.new(5), tags.new(5)
    b1, b2 = tags.new(6), tags.new(9)
    c1, c2, c3 = tags.new(7), tags.new(10), tags.new(5)
    moved = tags.new(11)
    both = tags.new(12)
    for flows in ((zero, a1, b1, c1), (d1, a2, b2, c2), (zero, a1, b1, c1), (d1, a3, b2, c2),
                  (zero, a1, moved, c1), (moved, a2, b1, c3), (d1, a3, moved, c1),
                  (both, a1, both, c2), (zero, a2, b2, c1), (d1, a3, b1, c3)):
        rounds.append((8, list(flows)))

    # fill every tile past its 32 slots
    for index in range(36):
        rounds.append((4, [tags.new(64 + 4 * index + lane) for lane in range(rxe.LANES)]))
    build_rounds(case, rounds)
    model, result = case.simulate()
    directory = model.directory

    # return to the flow at each replacement pointer, then leave it for a new flow
    pointer_flows = [slot_owner(directory, lane, directory.pointer[lane]) for lane in range(rxe.LANES)]
    victims = [slot_owner(directory, lane, directory.pointer[lane] + 1) for lane in range(rxe.LANES)]
    rounds.append((8, pointer_flows))
    case.marks["skip_round"] = len(rounds)
    rounds.append((8, [tags.new(232 + lane) for lane in range(rxe.LANES)]))

    # the flow that lost its slot to the skip comes back, then the pointer flow again
    rounds.append((8, victims))
    rounds.append((8, pointer_flows))

    # in step with 64-byte packets: misses into full tiles, one set, then hits
    first_new = [tags.new(224 + lane) for lane in range(rxe.LANES)]
    second_new = [tags.new(228 + lane) for lane in range(rxe.LANES)]
    one_set = [tags.new(240) for lane in range(rxe.LANES)]
    case.marks["step_round"] = len(rounds)
    for flows in (first_new, second_new, one_set, first_new, second_new):
        rounds.append((64, flows))
    build_rounds(case, rounds)

    # one-byte packets fill the pending-update buffer, with and without hits
    for index in range(10):
        for lane in range(rxe.LANES):
            case.add_packet(lane, tags.new(rng.randrange(rxe.SETS)), [rng.randrange(256)])
    for index in range(4):
        for lane in range(rxe.LANES):
            pair = [tags.new(rng.randrange(rxe.SETS)) for flow in range(2)]
            for flow in pair + pair:
                case.add_packet(lane, flow, [rng.randrange(256)])

    # lane 0 runs one flow at full rate while the buffer holds the other lanes
    case.marks["long_byte"] = len(case.streams[0])
    case.add_packet(0, tags.new(rng.randrange(rxe.SETS)), [rng.randrange(256) for index in range(100)])
    for index in range(20):
        for lane in range(1, rxe.LANES):
            case.add_packet(lane, tags.new(rng.randrange(rxe.SETS)), [rng.randrange(256)])

    # entries carry a flow signature into every flow that starts from zero
    model, result = case.simulate()
    for lane in range(rxe.LANES):
        switches = model.lanes[lane].switches
        require(len(switches) == len(case.packets[lane]), "lane %d has a packet without a switch" % lane)
        for (flow, start), switch in zip(case.packets[lane], switches):
            if switch.kind != rxe.HIT:
                gap, tag, byte, entry = case.streams[lane][start]
                case.streams[lane][start] = (gap, tag, byte, signature(flow))
    return case


def slot_owner(directory, tile, slot):
    set_, way = directory.owner[tile][slot % rxe.SLOTS]
    return directory.entries[set_][way].tag


def build_rounds(case, rounds):
    case.streams = [[] for lane in range(rxe.LANES)]
    case.packets = [[] for lane in range(rxe.LANES)]
    for length, flows in rounds:
        for lane, flow in enumerate(flows):
            if case.packets[lane] and case.packets[lane][-1][0] == flow:
                raise CaseError("lane %d keeps flow 0x%04x across a round" % (lane, flow))
            case.add_packet(lane, flow, [case.rng.randrange(256) for index in range(length)])


def per_lane(switches):
    return [[switch for switch in switches if switch.lane == lane] for lane in range(rxe.LANES)]


def check_switch(case, result):
    kinds = result.kinds()
    print("  kinds: %d hits, %d misses, %d evictions" % tuple(kinds))
    lookups = [switch.lookup for switch in result.switches]
    directory_evictions = sum(1 for lookup in lookups if lookup.directory_eviction)
    slot_evictions = sum(1 for lookup in lookups if lookup.slot_eviction)
    skips = sum(1 for lookup in lookups if lookup.skipped)
    moved = sum(1 for lookup in lookups if lookup.other_tile)
    print("  directory evictions %d, slot evictions %d, pointer skips %d, moved flows %d"
          % (directory_evictions, slot_evictions, skips, moved))
    require(directory_evictions and slot_evictions and moved, "switch lacks an eviction or a moved flow")
    lanes = per_lane(result.switches)
    require(lanes[0][0].tag == 0 and not lanes[0][0].had_resident, "lane 0 must start with tag 0")
    require(all(switches[case.marks["skip_round"]].lookup.skipped for switches in lanes),
            "every lane should skip the leaving flow in the skip round")

    # in-step rounds keep exactly 68 cycles a packet
    start = case.marks["step_round"]
    for lane, switches in enumerate(lanes):
        step = switches[start:start + 5]
        cycles = [switch.cycle for switch in step]
        require(all(later - earlier == 68 for earlier, later in zip(cycles, cycles[1:])),
                "lane %d loses cycles in the in-step rounds" % lane)
        require(all(switch.kind == rxe.EVICTION for switch in step[:3]),
                "lane %d should evict in full tiles" % lane)
        require(all(switch.kind == rxe.HIT for switch in step[3:]),
                "lane %d should hit when its flows return" % lane)
    ways = [switches[start + 2].lookup.way for switches in lanes]
    require(ways == [0, 1, 0, 1], "four tags in one set should take ways in lane order")

    # the buffer holds back switches but never the bytes of a running flow
    print("  buffer peak %d, lane-cycles with a switch held by the buffer %d"
          % (result.buffer_peak, result.buffer_stalls))
    require(result.buffer_stalls > 0, "switch never holds a switch back at the buffer limit")
    long_edges = [edge for edge, exit_ in result.accepts[0][case.marks["long_byte"]:]]
    lost = sum(later - earlier - 1 for earlier, later in zip(long_edges, long_edges[1:]))
    beside = sum(1 for cycle, lane in result.buffer_holds if long_edges[0] <= cycle < long_edges[-1])
    print("  switches held beside the one-flow lane %d, cycles it lost %d" % (beside, lost))
    require(beside > 0, "the buffer never binds while lane 0 runs one flow")
    require(lost == 0, "the buffer holds back the bytes of a running flow")

    # lanes 1 to 3 claim places, and a claim ranks a lane ahead of a lower lane that then waits
    # Lane 0 ranks first unless another lane has claimed, so it rarely waits four cycles here.
    claims = [switch.lane for switch in result.switches if switch.turn is not None]
    print("  switches started after a claim %d, lanes %s, lane-cycles held by the ranks alone %d"
          % (len(claims), sorted(set(claims)), result.turn_holds))
    require(set(claims) >= {1, 2, 3}, "lanes 1 to 3 do not all claim a place in switch")
    require(result.turn_holds > 0, "no claim ever holds back a lane that has room by its number")

    # one-byte runs put a lane's switches exactly five cycles apart
    # A run without a byte cannot occur here, because a case holds every byte
    # until it is accepted. check_model.py covers it with a withdrawn offer.
    spacings = []
    for switches in lanes:
        cycles = [switch.cycle for switch in switches]
        spacings += [later - earlier for earlier, later in zip(cycles, cycles[1:])]
    print("  closest switches %d cycles apart, %d pairs at five"
          % (min(spacings), spacings.count(rxe.SWITCH_SPACING)))
    require(min(spacings) == rxe.SWITCH_SPACING, "switch never starts a switch at the five-cycle spacing")
    require(result.drop_count > 0, "switch does not fill the descriptor queue")


# review

def make_review():
    case = Case("review", 0x5EED0004)
    rng = case.rng
    tags = Tags()
    case.log_mask = LOG_ALL
    a, b, c = 0x61, 0x62, 0x63

    # tile 0: 7-bit high bound
    units = case.units[0]
    for unit, hi in enumerate((63, 64, 100, 127)):
        units[unit] = rxe.unit_word(1, hi)
    units[4] = rxe.unit_word(1, 62)
    units[5] = rxe.unit_word(63, 127)
    units[6] = rxe.unit_word(10, 5)
    for first, hi in ((8, 63), (12, 127), (16, 64)):
        units[first] = rxe.unit_word(49, hi, chain=True)
        units[first + 1] = rxe.unit_word(0, 35)
    for byte in (a, b):
        case.classes[0][byte] = ALL_ONES

    # tile 1: chain bits on restore, in both beats
    units = case.units[1]
    for first, (low, high) in ((4, (65, 66)), (8, (64, 65)), (12, (65, 128)), (28, (60, 70))):
        for position, (lo, hi) in enumerate(chain_windows(low, high, 2)):
            units[first + position] = rxe.unit_word(lo, hi, chain=position == 0)
    case.classes[1] = [ALL_ONES] * rxe.BYTE_VALUES
    chain_entry = 1 << 4 | 1 << 8 | 1 << 12 | 1 << 28

    # tile 2: chain bits on five units in a row and on unit 3
    units = case.units[2]
    for unit in range(10):
        units[unit] = rxe.unit_word(0, 63, chain=unit != 9)
    case.classes[2] = [ALL_ONES] * rxe.BYTE_VALUES
    case.classes[2][c] = 0

    # tile 3: random
    alphabet = random_alphabet(rng)
    random_tile(case, 3, alphabet)

    # lane 0: windows at the bound, also after a restore
    first_flow, second_flow = tags.new(20), tags.new(21)
    case.add_packet(0, first_flow, [a] * 70, [ALL_ONES] + [0] * 69)
    case.add_packet(0, second_flow, [b] * 110, [ALL_ONES] + [0] * 29 + [ALL_ONES] + [0] * 79)
    case.add_packet(0, first_flow, [a] * 40)
    mix = [rng.choice((a, a, b, b, b, c)) for index in range(160)]
    case.add_packet(0, second_flow, mix, [ALL_ONES if rng.random() < 0.05 else 0 for byte in mix])

    # lane 1: B leaves bit 63 set, A runs, B returns, then the mirror case
    flow_a, flow_b = tags.new(30), tags.new(31)
    for flow, length, entry in ((flow_b, 64, chain_entry), (flow_a, 10, 0), (flow_b, 5, 0),
                                (flow_a, 64, chain_entry), (flow_b, 3, 0), (flow_a, 2, 0),
                                (flow_b, 70, chain_entry), (flow_a, 6, 0), (flow_b, 8, 0)):
        case.add_packet(1, flow, [rng.randrange(256) for index in range(length)],
                        [entry] + [0] * (length - 1))

    # lane 2: a 300-byte run through both chains
    flow_long, flow_other = tags.new(40), tags.new(41)
    case.add_packet(2, flow_long, [a] * 300, [1 | 1 << 4] + [0] * 299)
    case.add_packet(2, flow_other, [a] * 20 + [c] + [a] * 20, [1 | 1 << 4 | 1 << 8] + [0] * 40)
    case.add_packet(2, flow_long, [a] * 10)

    # lane 3: random
    for index in range(6):
        length = rng.randint(20, 80)
        case.add_packet(3, tags.new(rng.randrange(rxe.SETS)), random_payload(rng, alphabet, length),
                        random_entries(rng, length))

    # every lane: short packets of fresh flows overfill the descriptor queue
    for index in range(36):
        for lane in range(rxe.LANES):
            payload = [rng.choice((a, b)) for byte in range(6)]
            case.add_packet(lane, tags.new(rng.randrange(rxe.SETS)), payload, random_entries(rng, 6))
    return case


def check_review(case, result):
    exits = [[exit_ for edge, exit_ in accepts] for accepts in result.accepts]

    # lane 0 aliases agree over its own packets
    scenario = exits[0][:380]
    for unit in (1, 2, 3):
        require(all((exit_ >> unit & 1) == (exit_ & 1) for exit_ in scenario), "hi alias of unit %d differs" % unit)
    require(all((exit_ >> 13 & 1) == (exit_ >> 9 & 1) == (exit_ >> 17 & 1) for exit_ in scenario),
            "chained hi aliases differ")
    require(any(exit_ >> 9 & 1 for exit_ in scenario[180:]), "x{50,100} never fires after its restore")

    # lane 1 restores fire exactly where the chain carries bit 63
    require(exits[1][74] & 1 << 5 and not exits[1][143] & 1 << 5 and exits[1][146] & 1 << 5,
            "chain restore scenario does not fire as planned")

    # lane 2 chain stops at unit 7
    require(not any(exit_ >> 9 & 1 for exit_ in exits[2][:300]), "fifth chained unit leaks")
    require(exits[2][255] >> 7 & 1 and not exits[2][256] >> 7 & 1, "x{1,256} ends at byte 256")
    print("  descriptors written %d, dropped %d" % (result.desc_count, result.drop_count))
    require(result.drop_count > 0, "review does not overfill the queue")


def require(condition, message):
    if not condition:
        raise CaseError(message)


# files

def hex_lines(words, digits):
    return "".join("%0*x\n" % (digits, word) for word in words)


def write_case(case, result, folder):
    os.makedirs(folder, exist_ok=True)
    files = {}
    files["config.hex"] = hex_lines([addr << 32 | data for addr, data in case.config()] + [(1 << 48) - 1], 12)
    for lane in range(rxe.LANES):
        words = [gap << 56 | flow << 40 | byte << 32 | entry for gap, flow, byte, entry in case.streams[lane]]
        files["lane%d.hex" % lane] = hex_lines(words + [(1 << 64) - 1], 16)
        words = [edge << 32 | exit_ for edge, exit_ in result.accepts[lane]]
        files["exp%d.hex" % lane] = hex_lines(words + [(1 << 64) - 1], 16)
    files["desc.hex"] = hex_lines(result.descriptors + [(1 << 64) - 1], 16)
    files["final.hex"] = hex_lines([result.drop_count, result.desc_count, 0xFFFFFFFF], 8)
    for name, text in sorted(files.items()):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
    return files


def build(name):
    if name == "workload":
        case = make_workload()
        check = check_workload
    elif name == "random":
        case = make_random()
        check = check_random
    elif name == "switch":
        case = make_switch()
        check = check_switch
    elif name == "review":
        case = make_review()
        check = check_review
    else:
        raise CaseError("unknown case %s" % name)
    model, result = case.simulate()
    check(case, result)
    return case, result


CASES = ("workload", "random", "switch", "review")


def summarize(case, result):
    accepted = sum(len(accepts) for accepts in result.accepts)
    exits = sum(1 for accepts in result.accepts for edge, exit_ in accepts if exit_)
    print("  %d cycles, %d bytes, %d switches, %d with an exit bit, %d descriptors, %d dropped"
          % (result.cycles, accepted, len(result.switches), exits, result.desc_count, result.drop_count))
    print("  lane-cycles held by the pending-update buffer: %d" % result.buffer_stalls)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases of rxe_top.")
    parser.add_argument("--out", default=CASE_ROOT, help="folder that receives one folder per case")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to write (default all)")
    args = parser.parse_args(argv)
    for name in args.cases:
        print("case %s" % name)
        try:
            case, result = build(name)
        except (CaseError, rxe.ModelError) as error:
            print("  error: %s" % error)
            return 1
        summarize(case, result)
        write_case(case, result, os.path.join(args.out, name))
        print("  written to %s" % os.path.relpath(os.path.join(args.out, name)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
