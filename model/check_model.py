#!/usr/bin/env python3
"""Model self-checks"""

import itertools
import random
import sys

import rxe_model as rxe

failures = []


def check(name, got, expected):
    if got == expected:
        print("  ok    %s" % name)
        return
    failures.append(name)
    print("  FAIL  %s" % name)
    if isinstance(expected, list) and isinstance(got, list):
        for index, (left, right) in enumerate(zip(got, expected)):
            if left != right:
                print("        first difference at %d: got %r, expected %r" % (index, left, right))
                break
        if len(got) != len(expected):
            print("        got %d items, expected %d" % (len(got), len(expected)))
    else:
        print("        got %r, expected %r" % (got, expected))


def block(classes=None, units=(), log_mask=0):
    """Block with every class word loaded; classes maps (tile, byte) to a word."""
    model = rxe.Rxe()
    writes = []
    for tile in range(rxe.LANES):
        for byte in range(rxe.BYTE_VALUES):
            word = 0
            if classes:
                word = classes(tile, byte)
            writes.append((rxe.class_address(tile, byte), word))
    for tile, unit, data in units:
        writes.append((rxe.unit_address(tile, unit), data))
    writes.append((rxe.REG_LOG_MASK, log_mask))
    model.configure(writes)
    return model


def packet(flow, length, entries=None, gap=0, byte=0x61):
    entries = entries or {}
    return [(gap if index == 0 else 0, flow, byte, entries.get(index, 0)) for index in range(length)]


def bits(accepts, unit):
    return [exit_ >> unit & 1 for edge, exit_ in accepts]


def edges(accepts):
    return [edge for edge, exit_ in accepts]


def descriptors(model):
    words = []
    for index in range(model.apb_read(rxe.REG_DESC_COUNT)):
        low = model.apb_read(rxe.REG_DESC_LO)
        high = model.apb_read(rxe.REG_DESC_HI)
        words.append(rxe.decode_descriptor(high << 32 | low))
    return words


def summary(words, *fields):
    return [tuple(word[field] for field in fields) for word in words]


def only_a(tile, byte):
    return 0xFFFFFFFF if byte == 0x61 else 0


def every_byte(tile, byte):
    return 0xFFFFFFFF


# windows byte by byte

def check_windows():
    print("windows")

    # x{2,3} with a clearing byte
    model = block(only_a, [(0, 0, rxe.repetition_word(2, 3))])
    stream = [(0, 1, 0x61, 1), (0, 1, 0x61, 0), (0, 1, 0x61, 0), (0, 1, 0x61, 0),
              (0, 1, 0x62, 0), (0, 1, 0x61, 1), (0, 1, 0x61, 0)]
    result = model.run([stream, [], [], []])
    check("x{2,3} exits", bits(result.accepts[0], 0), [0, 1, 1, 0, 0, 0, 1])
    check("x{2,3} accept edges", edges(result.accepts[0]), [5, 6, 7, 8, 9, 10, 11])

    # x{3,3} with an entry at every byte
    model = block(only_a, [(0, 0, rxe.repetition_word(3, 3))])
    result = model.run([packet(1, 4, {0: 1, 1: 1, 2: 1, 3: 1}), [], [], []])
    check("x{3,3} overlapping instances", bits(result.accepts[0], 0), [0, 0, 1, 1])

    # x{2,64} with high bounds 63, 64, 100 and 127
    units = [(0, 0, rxe.unit_word(1, 63)), (0, 1, rxe.unit_word(1, 64)),
             (0, 2, rxe.unit_word(1, 100)), (0, 3, rxe.unit_word(1, 127)),
             (0, 4, rxe.unit_word(1, 62)), (0, 5, rxe.unit_word(63, 127)),
             (0, 6, rxe.unit_word(10, 5)), (0, 7, rxe.unit_word(0, 63, enable=False))]
    model = block(only_a, units)
    result = model.run([packet(1, 66, {0: 0xFF}), [], [], []])
    x2_64 = [0] + [1] * 63 + [0, 0]
    for unit in range(4):
        check("x{2,64} with hi %d" % (units[unit][2] >> 8 & 0x7F), bits(result.accepts[0], unit), x2_64)
    check("x{2,63}", bits(result.accepts[0], 4), [0] + [1] * 62 + [0, 0, 0])
    check("x{64,64} from lo 63, hi 127", bits(result.accepts[0], 5), [0] * 63 + [1, 0, 0])
    check("lo above hi is empty", bits(result.accepts[0], 6), [0] * 66)
    check("disabled unit", bits(result.accepts[0], 7), [0] * 66)


# chains

def check_chains():
    print("chains")

    # x{10,256} over units 4 to 7, with a chain bit on unit 7 that must be ignored
    units = [(0, 4, rxe.unit_word(9, 63, chain=True)), (0, 5, rxe.unit_word(0, 63, chain=True)),
             (0, 6, rxe.unit_word(0, 63, chain=True)), (0, 7, rxe.unit_word(0, 63, chain=True)),
             (0, 8, rxe.unit_word(0, 63))]
    model = block(only_a, units)
    entries = {0: 1 << 4, 3: 0xE0}
    result = model.run([packet(1, 260, entries), [], [], []])
    accepts = result.accepts[0]
    check("x{10,256} exit at unit 7", bits(accepts, 7), [0] * 9 + [1] * 247 + [0] * 4)
    for unit in (4, 5, 6, 8):
        check("x{10,256} unit %d reads zero" % unit, bits(accepts, unit), [0] * 260)
    check("unit 7 chain bit reads zero", model.apb_read(rxe.unit_address(0, 7)) >> 16 & 1, 0)
    check("unit 6 chain bit reads one", model.apb_read(rxe.unit_address(0, 6)) >> 16 & 1, 1)

    # x{60,70} over units 4 and 5
    units = [(0, 4, rxe.unit_word(59, 63, chain=True)), (0, 5, rxe.unit_word(0, 5))]
    model = block(only_a, units)
    result = model.run([packet(1, 75, {0: 1 << 4, 30: 1 << 5}), [], [], []])
    check("x{60,70} exit at unit 5", bits(result.accepts[0], 5), [0] * 59 + [1] * 11 + [0] * 5)
    check("x{60,70} unit 4 reads zero", bits(result.accepts[0], 4), [0] * 75)


# lane timing and a restore

def check_restore():
    print("timing and restore")
    model = block(every_byte, [(0, 0, rxe.repetition_word(5, 8))], log_mask=0xF07)
    stream = (packet(0x0101, 3, {0: 1}) + packet(0x0203, 4) + packet(0x0101, 2)
              + packet(0x0307, 1, gap=3))
    result = model.run([stream, [], [], []])
    check("accept edges", edges(result.accepts[0]), [5, 6, 7, 12, 13, 14, 15, 20, 21, 29])
    check("restored exits", bits(result.accepts[0], 0), [0, 0, 0, 0, 0, 0, 0, 0, 1, 0])
    words = descriptors(model)
    check("descriptors", summary(words, "new_tag", "old_tag", "new_slot", "lane", "kind",
                                 "exit_seen", "had_resident", "old_slot", "run_bytes"),
          [(0x0101, 0, 0, 0, rxe.MISS, 0, 0, 0, 0),
           (0x0203, 0x0101, 1, 0, rxe.MISS, 0, 1, 0, 3),
           (0x0101, 0x0203, 0, 0, rxe.HIT, 0, 1, 1, 4),
           (0x0307, 0x0101, 2, 0, rxe.MISS, 1, 1, 0, 2)])
    check("queue empty after read-out", model.apb_read(rxe.REG_DESC_COUNT), 0)
    check("empty queue reads zero", model.apb_read(rxe.REG_DESC_LO), 0)

    # chain bit on restore, both ways round
    units = [(1, 4, rxe.unit_word(1, 0, chain=True)), (1, 5, rxe.unit_word(0, 1))]
    model = block(every_byte, units)
    flow_a = 0x0A00
    flow_b = 0x0B00
    stream = (packet(flow_b, 64, {0: 1 << 4}) + packet(flow_a, 10) + packet(flow_b, 5)
              + packet(flow_a, 64, {0: 1 << 4}) + packet(flow_b, 3) + packet(flow_a, 2))
    result = model.run([[], stream, [], []])
    exits = [exit_ for edge, exit_ in result.accepts[1]]
    check("B keeps its bit 63 across A", exits[74:79], [32, 32, 0, 0, 0])
    check("A bit 63 does not reach B", exits[143:146], [0, 0, 0])
    check("A keeps its bit 63 across B", exits[146:148], [32, 32])
    check("no other exits", sum(1 for exit_ in exits if exit_), 4)


# switch spacing

def check_spacing():
    print("switch spacing")

    # flow X is offered for one cycle only, so its run has no byte
    model = block(every_byte, log_mask=0xF07)
    flow_a, flow_x, flow_y = 0x0102, 0x0204, 0x0308
    stream = packet(flow_a, 2) + [(0, flow_x, 0x61, 0, 1)] + packet(flow_y, 3)
    result = model.run([stream, [], [], []])
    check("switch five cycles after a zero-byte run", edges(result.accepts[0]), [5, 6, 16, 17, 18])
    check("switch cycles", [switch.cycle for switch in result.switches], [0, 6, 11])
    check("zero-byte run descriptors", summary(descriptors(model), "new_tag", "old_tag", "new_slot", "kind",
                                               "had_resident", "old_slot", "run_bytes"),
          [(flow_a, 0, 0, rxe.MISS, 0, 0, 0),
           (flow_x, flow_a, 1, rxe.MISS, 1, 0, 2),
           (flow_y, flow_x, 2, rxe.MISS, 1, 1, 0)])


# directory

def check_directory():
    print("directory")

    # hit, miss and eviction in set 0x12
    flow_1 = 0x0012
    flow_2 = 0x0113
    flow_3 = 0x0210
    model = block(every_byte, [(0, 0, rxe.repetition_word(3, 64))], log_mask=0xF07)
    stream = []
    for flow in (flow_1, flow_2, flow_1, flow_3, flow_2, flow_1):
        stream += packet(flow, 2, {0: 1})
    result = model.run([stream, [], [], []])
    words = descriptors(model)
    check("set 0x12 kinds and slots", summary(words, "new_tag", "kind", "new_slot"),
          [(flow_1, rxe.MISS, 0), (flow_2, rxe.MISS, 1), (flow_1, rxe.HIT, 0),
           (flow_3, rxe.EVICTION, 0), (flow_2, rxe.HIT, 1), (flow_1, rxe.EVICTION, 1)])
    check("set 0x12 exits", bits(result.accepts[0], 0), [0, 0, 0, 0, 1, 1, 0, 0, 1, 1, 0, 0])
    check("set 0x12 edges", edges(result.accepts[0]), [5, 6, 11, 12, 17, 18, 23, 24, 29, 30, 35, 36])
    check("set 0x12 way 0", model.apb_read(rxe.directory_address(0, 0x12)), 1 << 31 | flow_3)
    check("set 0x12 way 1", model.apb_read(rxe.directory_address(1, 0x12)), 1 << 31 | 1 << 18 | flow_1)
    check("upper half of the directory space reads zero",
          [model.apb_read(0x1800 + 4 * 0x12), model.apb_read(0x1C00 + 4 * 0x12)], [0, 0])

    # slot eviction and the skip of the leaving flow
    flows = [0x100 | index ^ 1 for index in range(34)]
    model = block(every_byte, log_mask=0xF07)
    stream = []
    for flow in flows[:33] + [flows[1], flows[33], flows[2], flows[0]]:
        stream += packet(flow, 1)
    model.run([stream, [], [], []])
    words = descriptors(model)
    check("first 32 flows fill slots", summary(words[:32], "kind", "new_slot"),
          [(rxe.MISS, slot) for slot in range(32)])
    check("slot evictions with skip", summary(words[32:], "new_tag", "kind", "new_slot", "old_slot"),
          [(flows[32], rxe.EVICTION, 0, 31), (flows[1], rxe.HIT, 1, 0),
           (flows[33], rxe.EVICTION, 2, 1), (flows[2], rxe.EVICTION, 3, 2),
           (flows[0], rxe.EVICTION, 4, 3)])
    check("evicted flow loses its entry", model.apb_read(rxe.directory_address(0, 3)), 0)

    # a flow seen on another lane
    flow_x = 0x0505
    flow_y = 0x0A0B
    model = block(every_byte, [(tile, 0, rxe.repetition_word(3, 64)) for tile in range(4)], log_mask=0xF07)
    lane_0 = packet(flow_x, 2, {0: 1}) + packet(flow_y, 2) + packet(flow_x, 2, gap=30)
    lane_2 = packet(flow_x, 2, gap=20)
    result = model.run([lane_0, [], lane_2, []])
    check("lane 0 edges", edges(result.accepts[0]), [5, 6, 11, 12, 47, 48])
    check("lane 2 edges", edges(result.accepts[2]), [25, 26])
    check("moved flow starts from zero", bits(result.accepts[0], 0) + bits(result.accepts[2], 0), [0] * 8)
    words = descriptors(model)
    check("moved flow kinds", summary(words, "lane", "new_tag", "kind", "new_slot"),
          [(0, flow_x, rxe.MISS, 0), (0, flow_y, rxe.MISS, 1), (2, flow_x, rxe.MISS, 0),
           (0, flow_x, rxe.MISS, 0)])
    check("moved flow entry", model.apb_read(rxe.directory_address(0, 0)), 1 << 31 | flow_x)
    check("moved flow other way", model.apb_read(rxe.directory_address(1, 0)), 0)


# lanes together

def check_lanes():
    print("lanes together")

    # four lanes in step with 64-byte packets
    model = block(every_byte)
    streams = [packet(0x1000 + lane, 64) + packet(0x2000 + lane, 64) for lane in range(4)]
    result = model.run(streams)
    expected = list(range(5, 69)) + list(range(73, 137))
    for lane in range(4):
        check("lane %d in step" % lane, edges(result.accepts[lane]), expected)

    # pending-update buffer with one-byte packets of new flows on every lane
    # A lane starts only while the count plus its rank stays under eight, so
    # lanes 2 and 3 wait from cycle 10. Both claim a place at edge 14, lane 2
    # first, and start in cycle 14 with ranks 0 and 1. Lane 0 then waits two
    # cycles and starts in 17, lane 1 waits four, claims at edge 19 and starts
    # in 19. Lanes 2 and 3 wait four cycles again and start in 23.
    model = block(every_byte)
    streams = [[(0, 0x3000 + 16 * lane + index, 0x61, 0) for index in range(4)] for lane in range(4)]
    result = model.run(streams)
    check("buffer lane 0", edges(result.accepts[0]), [5, 10, 15, 22])
    check("buffer lane 1", edges(result.accepts[1]), [5, 10, 15, 24])
    check("buffer lane 2", edges(result.accepts[2]), [5, 10, 19, 28])
    check("buffer lane 3", edges(result.accepts[3]), [5, 10, 19, 28])
    check("buffer claims, lane and edge", [(switch.lane, switch.turn) for switch in result.switches
                                           if switch.turn is not None], [(2, 14), (3, 14), (1, 19), (2, 23), (3, 23)])
    check("lane-cycles held by the buffer", result.buffer_stalls, 22)
    check("lane-cycles held by the ranks alone", result.turn_holds, 0)
    check("buffer peak", result.buffer_peak, 7)

    # the same with returning flows, whose hits add no install
    # Lanes 2 and 3 claim at edge 14 and start in that cycle, and every later
    # switch finds room at once.
    model = block(every_byte)
    streams = [[(0, 0x3400 + 16 * lane + index % 2, 0x61, 0) for index in range(4)] for lane in range(4)]
    result = model.run(streams)
    check("buffer with hits, lane 0", edges(result.accepts[0]), [5, 10, 15, 20])
    check("buffer with hits, lane 1", edges(result.accepts[1]), [5, 10, 15, 20])
    check("buffer with hits, lane 2", edges(result.accepts[2]), [5, 10, 19, 24])
    check("buffer with hits, lane 3", edges(result.accepts[3]), [5, 10, 19, 24])
    check("buffer with hits, claims", [(switch.lane, switch.turn) for switch in result.switches
                                       if switch.turn is not None], [(2, 14), (3, 14)])
    check("lane-cycles held with hits", result.buffer_stalls, 8)
    check("lane-cycles held by the ranks with hits", result.turn_holds, 0)

    # an install can be written in the cycle that it enters, which gives lane 1 its switch in cycle 16
    # Lane 3 keeps room for the three lanes ranked ahead, so its third switch waits from cycle 14 to 17
    # and starts in 18 with the place that it claims at that edge.
    model = block(every_byte)
    streams = [packet(0x3000, 1) + packet(0x3001, 2, gap=1) + packet(0x3002, 1),
               packet(0x3010, 1) + packet(0x3011, 1, gap=6) + packet(0x3010, 1),
               packet(0x3020, 1, gap=4) + packet(0x3021, 1) + packet(0x3022, 3),
               packet(0x3030, 1, gap=4) + packet(0x3031, 1) + packet(0x3030, 1)]
    result = model.run(streams)
    check("write on entry, edges", [edges(accepts) for accepts in result.accepts],
          [[5, 11, 12, 17], [5, 16, 21], [9, 14, 19, 20, 21], [9, 14, 23]])

    # a running flow keeps its rate while the buffer holds the other lanes
    model = block(every_byte)
    streams = [packet(0x3100, 60)] + [[(0, 0x3200 + 16 * lane + index, 0x61, 0) for index in range(12)]
                                      for lane in range(1, 4)]
    result = model.run(streams)
    check("long flow beside a full buffer", edges(result.accepts[0]), list(range(5, 65)))
    check("buffer holds a switch during the long flow",
          any(cycle < 64 for cycle, lane in result.buffer_holds), True)

    # queue full with every switch logged, then a mask
    model = block(every_byte, log_mask=0xF07)
    streams = [sum((packet(0x4000 + 64 * lane + index, 4) for index in range(40)), []) for lane in range(4)]
    model.run(streams)
    check("drop count", model.apb_read(rxe.REG_DROP_COUNT), 32)
    check("desc count", model.apb_read(rxe.REG_DESC_COUNT), 128)
    model.apb_write(rxe.REG_DROP_COUNT, 0x1234)
    check("drop count cleared by write", model.apb_read(rxe.REG_DROP_COUNT), 0)

    model = block(every_byte, log_mask=0x202)
    streams = [sum((packet(0x4000 + 64 * lane + index, 4) for index in range(40)), []) for lane in range(4)]
    model.run(streams)
    words = descriptors(model)
    check("mask keeps lane 1 misses", summary(words, "lane", "kind"), [(1, rxe.MISS)] * 32)

    # lane 0's masked descriptor takes no write cycle, so lane 2 goes ahead of lane 1
    model = block(every_byte, log_mask=0x602)
    streams = [packet(0x5000, 2), packet(0x5100, 2, gap=1), packet(0x5200, 2), []]
    model.run(streams)
    check("masked descriptor takes no write cycle", summary(descriptors(model), "lane", "kind"),
          [(2, rxe.MISS), (1, rxe.MISS)])

    # registers
    check("ID", model.apb_read(rxe.REG_ID), 0x52582002)
    check("tile status", model.apb_read(rxe.tile_address(3, rxe.TILE_STATUS_WORD)), 32)
    check("unmapped reads zero", model.apb_read(0x0020), 0)


# flush after a unit is reprogrammed

def reprogram(flush):
    """Flow F saved with bit 10 of unit 5 set, then unit 5 moved to class b and x{11,20}, then F again."""
    flow_f = 0x0F05
    flow_g = 0x0C03
    model = block(lambda tile, byte: 1 << 5 if byte == 0x61 else 0,
                  [(0, 5, rxe.repetition_word(30, 40))], log_mask=0xF07)
    model.run([packet(flow_f, 11, {0: 1 << 5}) + packet(flow_g, 3, byte=0x63), [], [], []])
    saved = model.tiles[0].contexts[0][5]

    # firmware sequence, with or without step 3
    model.apb_write(rxe.unit_address(0, 5), rxe.repetition_word(11, 20, enable=False))
    model.apb_write(rxe.class_address(0, 0x61), 0)
    model.apb_write(rxe.class_address(0, 0x62), 1 << 5)
    if flush:
        model.apb_write(rxe.REG_CONTROL, 1)
    registers = [model.apb_read(rxe.REG_STATUS), model.apb_read(rxe.directory_address(0, rxe.set_index(flow_f))),
                 model.apb_read(rxe.directory_address(0, rxe.set_index(flow_g))), model.apb_read(rxe.REG_CONTROL)]
    model.apb_write(rxe.unit_address(0, 5), rxe.repetition_word(11, 20))

    result = model.run([packet(flow_f, 22, {0: 1 << 5}, byte=0x62), [], [], []])
    return model, saved, registers, result


def check_flush():
    print("flush")
    model, saved, registers, result = reprogram(flush=True)
    check("F leaves with bit 10 of unit 5", saved, 1 << 10)
    check("STATUS, F and G entries and CONTROL after the flush", registers, [0, 0, 0, 0])
    check("F starts from zero under x{11,20}", bits(result.accepts[0], 5), [0] * 10 + [1] * 10 + [0] * 2)
    check("F accept edges after the flush", edges(result.accepts[0]), list(range(5, 27)))
    words = descriptors(model)
    check("first switch after the flush", summary(words[-1:], "new_tag", "old_tag", "new_slot", "kind",
                                                 "had_resident", "old_slot", "run_bytes"),
          [(0x0F05, 0, 0, rxe.MISS, 0, 0, 0)])
    check("queue kept through the flush", len(words), 3)
    check("unit 5 register kept", model.apb_read(rxe.unit_address(0, 5)), rxe.repetition_word(11, 20))
    check("log mask kept", model.apb_read(rxe.REG_LOG_MASK), 0xF07)

    # without step 3 the restored bit 10 shifts into the new window on the first byte
    model, saved, registers, result = reprogram(flush=False)
    check("without a flush F exits at once", bits(result.accepts[0], 5), [1] * 9 + [0] + [1] * 10 + [0] * 2)
    check("without a flush F hits", summary(descriptors(model)[-1:], "kind", "had_resident", "old_tag"),
          [(rxe.HIT, 1, 0x0C03)])
    check("without a flush STATUS and the F entry", registers[:2], [1, 1 << 31 | 0x0F05])


# room turn

WAIT_BOUND = 7
READ_SPACING = 25
OFFER_CYCLE = 300


def starvation(length, lead=0, packets=640, pattern=None):
    """Lanes 0 to 2 switch to a new flow at every packet, and lane 3 offers a new flow in cycle 300.

    With a pattern (high, low), lane 3 drops its valid for the low cycles
    after every run of high cycles until its byte is taken.
    """
    streams = []
    for lane in range(3):
        stream = []
        for index in range(packets):
            stream += packet(0x1000 * (lane + 1) + index, 1 if index < lead else length)
        streams.append(stream)

    # lane 3 takes a flow with the others, has a byte of it accepted in cycle 259 and then holds a new tag
    if pattern is None:
        offer = [(OFFER_CYCLE - 260, 0x7F00, 0x61, 0)]
    else:
        high, low = pattern
        offer = [(OFFER_CYCLE - 260, 0x7F00, 0x61, 0, high)] + [(low, 0x7F00, 0x61, 0, high)] * 400
    streams.append(packet(0x7E00, 1) + [(254, 0x7E00, 0x61, 0)] + offer)
    result = block(every_byte).run(streams)
    accept = edges(result.accepts[3])[result.flows[3].index(0x7F00)]
    start = [switch for switch in result.switches if switch.lane == 3][-1]
    return result, start, accept


def waits(result):
    """Most cycles that a lane waited for room before one of its switches started."""
    return max(switch.waits for switch in result.switches)


def stress_streams(rng, fresh, pools, cycles, gap_limit, gap_chance, hold_chance):
    """One- and two-byte packets on four lanes, new flows or flows that return."""
    streams = []
    for lane in range(rxe.LANES):
        stream = []
        time = 0
        current = None
        while time < cycles:
            flow = next(fresh)
            if pools and rng.random() < 0.6:
                flow = rng.choice(pools[lane] if rng.random() < 0.8 else pools[rng.randrange(rxe.LANES)])
                if flow == current:
                    flow = next(fresh)
            length = rng.choice((1, 2))
            gap = rng.randint(1, gap_limit) if rng.random() < gap_chance else 0
            hold = rng.randint(1, 12) if rng.random() < hold_chance else None
            stream += [(gap, flow, 0x61, 0, hold)] + [(0, flow, 0x61, 0)] * (length - 1)
            time += gap + length + rxe.SWITCH_SPACING - 1
            current = flow
        streams.append(stream)
    return streams


def turn_search(read_spacing=0):
    """Most waiting cycles before a start over every reachable state of the room rule and the ranks.

    The buffer is reduced to its counts. In every cycle the spacing allows, a
    lane may offer a new tag or not, whether it has waited before or not, and
    every lookup may hit or install. With a read spacing, a directory read may
    take the macro from a buffer write, at most once in that many cycles.
    """
    free = rxe.SWITCH_SPACING
    limit = 40
    turn = rxe.Turn()

    # A state holds the buffer's entries, the waiting lookups by lane, the
    # lookups served one and two cycles ago, the lanes, the claims in order
    # and the cycles to the next read. A lane counts the cycles since its
    # last start up to the spacing, and the cycles in which it has waited
    # since then.
    start = (0, 0, 0, 0, ((free, 0),) * rxe.LANES, (), 0)
    seen = {start}
    stack = [start]
    longest = 0
    while stack:
        pending, lookups, served_1, served_2, lanes, claimed, next_read = stack.pop()
        occupancy = pending + bin(lookups).count("1") + served_1 + served_2
        choices = [(False, True) if since >= free else (False,) for since, waits in lanes]
        for wants in itertools.product(*choices):
            turn.claimed = list(claimed)
            turn.waited = [min(waits, rxe.TURN_WAIT) for since, waits in lanes]
            order = turn.claimed + [lane for lane in range(rxe.LANES) if lane not in turn.claimed]
            turn.ranks = [order.index(lane) for lane in range(rxe.LANES)]
            starting, waiting = turn.admit(list(wants), occupancy)

            # lanes after the edge
            after = []
            for lane, (since, waits) in enumerate(lanes):
                if starting[lane]:
                    longest = max(longest, waits)
                    after.append((1, 0))
                else:
                    if waits + int(waiting[lane]) >= limit:
                        raise rxe.ModelError("a lane waits %d cycles in the rank search" % limit)
                    after.append((min(since + 1, free), waits + int(waiting[lane])))

            # one lookup served, lowest lane first, else one install written
            candidates = lookups
            for lane in range(rxe.LANES):
                if starting[lane]:
                    candidates |= 1 << lane
            served = int(candidates != 0)
            left = candidates & (candidates - 1)
            writes = [(pending, max(next_read - 1, 0))]
            if pending and not served:
                writes = [(pending - 1, max(next_read - 1, 0))]
                if read_spacing and not next_read:
                    writes.append((pending, read_spacing - 1))
            for entries, read in writes:
                for install in ((0, 1) if served_2 else (0,)):
                    state = (entries + install, left, served, served_1, tuple(after), tuple(turn.claimed), read)
                    if state not in seen:
                        seen.add(state)
                        stack.append(state)
    return longest, len(seen)


def check_turn():
    print("room turn")

    # lanes 0 to 2 keep the buffer full with packets of new flows
    # Lane 3 waits from cycle 300 to 303 and claims a place at edge 304. With
    # one-byte packets it starts in 304 as rank 0. With two-byte packets the
    # lanes ahead of it filled the buffer in 303, and it starts in 307.
    for length, lead, name, expected in ((1, 0, "one-byte", (304, 304, 309)), (2, 3, "two-byte", (304, 307, 312))):
        result, start, accept = starvation(length, lead)
        print("  %s packets: lane 3 offers in cycle %d, claims at edge %d, starts in cycle %d"
              " (%d cycles) and has its byte accepted at edge %d (%d cycles)"
              % (name, OFFER_CYCLE, start.turn, start.cycle, start.cycle - OFFER_CYCLE,
                 accept, accept - OFFER_CYCLE))
        check("%s packets run past 3,000 cycles" % name, result.cycles > 3000, True)
        check("%s packets install at every lookup" % name, result.kinds()[rxe.HIT], 0)
        check("%s packets, lane 3 accepted within the bound" % name,
              accept - OFFER_CYCLE <= WAIT_BOUND + rxe.SWITCH_SPACING, True)
        check("%s packets, lane 3 claim, start and accept" % name, (start.turn, start.cycle, accept), expected)
        others = [switch for switch in result.switches
                  if switch.lane < 3 and start.cycle <= switch.cycle < start.cycle + 20]
        check("%s packets, lanes 0 to 2 switch on after lane 3" % name, len(others) >= 3, True)

    # lane 3 drops its valid between offers
    # Its waiting cycles count towards its claim across the gaps, so it
    # starts within the bound of waiting cycles however it offers.
    for pattern, name in (((3, 1), "three cycles of four"), ((1, 1), "every other cycle")):
        for length, lead in ((1, 0), (2, 3)):
            result, start, accept = starvation(length, lead, pattern=pattern)
            print("  %d-byte packets, lane 3 valid in %s: starts in cycle %d after %d waiting cycles,"
                  " byte accepted at edge %d (%d cycles)"
                  % (length, name, start.cycle, start.waits, accept, accept - OFFER_CYCLE))
            check("%d-byte packets, valid in %s, waiting cycles within the bound" % (length, name),
                  start.waits <= WAIT_BOUND, True)
            check("%d-byte packets, valid in %s, lane 3 accepted" % (length, name),
                  accept - OFFER_CYCLE <= 2 * WAIT_BOUND + rxe.SWITCH_SPACING, True)

    # every reachable state, offers, withdrawals, hits and installs chosen freely
    wait, states = turn_search()
    print("  rank search: %d states, most waiting cycles before a start %d" % (states, wait))
    check("most waiting cycles over every state", wait, WAIT_BOUND)

    # the same with directory reads, each of which can take one write cycle
    # A read is a whole APB access of several pclk cycles, so reads are more
    # than 25 cycles apart.
    wait, states = turn_search(READ_SPACING)
    print("  rank search with directory reads: %d states, most waiting cycles before a start %d"
          % (states, wait))
    check("most waiting cycles with directory reads", wait, WAIT_BOUND + 1)

    # random traffic and lanes timed against the buffer, replayed in the model
    longest = 0
    runs = 0
    rng = random.Random(0x7E57)
    fresh = itertools.count(0x100)
    for trial in range(40):
        for mixed in (False, True):
            for gap_limit, gap_chance, hold_chance in ((1, 0.1, 0.0), (3, 0.3, 0.0), (8, 0.5, 0.0), (3, 0.3, 0.1)):
                pools = [[next(fresh) for index in range(3)] for lane in range(rxe.LANES)] if mixed else None
                streams = stress_streams(rng, fresh, pools, 1200, gap_limit, gap_chance, hold_chance)
                result = block(every_byte).run(streams)
                longest = max(longest, waits(result))
                runs += 1
    for victim in range(rxe.LANES):
        loaded = [lane for lane in range(rxe.LANES) if lane != victim]
        for length, lead in ((1, 0), (2, 3)):
            for phases in itertools.product(range(length + 4), repeat=2):
                gaps = (0,) + phases
                for offer in range(100, 110):
                    streams = [[] for lane in range(rxe.LANES)]
                    for position, lane in enumerate(loaded):
                        for index in range(40):
                            streams[lane] += packet(0x1000 * (lane + 1) + index, 1 if index < lead else length,
                                                    gap=gaps[position] if index == 0 else 0)
                    streams[victim] = packet(0x7E00, 1, gap=offer)
                    result = block(every_byte).run(streams)
                    longest = max(longest, waits(result))
                    runs += 1
    print("  stress: %d runs, most waiting cycles before a start %d" % (runs, longest))
    check("stress wait within the bound", longest <= WAIT_BOUND, True)


def main():
    check_windows()
    check_chains()
    check_restore()
    check_spacing()
    check_directory()
    check_lanes()
    check_flush()
    check_turn()
    if failures:
        print("model check failed: %d mismatches" % len(failures))
        return 1
    print("model check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
