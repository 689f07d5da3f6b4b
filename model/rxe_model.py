"""rxe_top reference model"""

import collections

UNITS = 32
LANES = 4
GROUP = 4
VECTOR_BITS = 64
VECTOR_MASK = (1 << VECTOR_BITS) - 1
TOP_BIT = VECTOR_BITS - 1
BYTE_VALUES = 256

SETS = 256
WAYS = 2
SLOTS = 32
PENDING_DEPTH = 8
QUEUE_DEPTH = 128

EXIT_LATENCY = 7
SWITCH_STALL = 4
SWITCH_SPACING = 5
DESCRIPTOR_DELAY = 7
LAST_LOOKUP_DELAY = 3
DECIDE_DELAY = 3
RESTORE_DELAY = 10
TURN_WAIT = 3

RUN_LIMIT = 0xFFFF
COUNT_LIMIT = 0xFFFFFFFF

HIT = 0
MISS = 1
EVICTION = 2
KIND_NAMES = ("hit", "miss", "eviction")

REG_ID = 0x0000
REG_LOG_MASK = 0x0004
REG_DESC_COUNT = 0x0008
REG_DROP_COUNT = 0x000C
REG_DESC_LO = 0x0010
REG_DESC_HI = 0x0014
REG_STATUS = 0x0018
REG_CONTROL = 0x001C
DIRECTORY_BASE = 0x1000
DIRECTORY_END = 0x1800
TILE_BASE = 0x4000
TILE_STRIDE = 0x1000
LOG_MASK_BITS = 0xF07

CLASS_WORDS = 0x100
UNIT_WORDS = 0x100
TILE_STATUS_WORD = 0x120


class ModelError(Exception):
    pass


def set_index(tag):
    return (tag ^ tag >> 8) & 0xFF


def tile_address(tile, word):
    return TILE_BASE + TILE_STRIDE * tile + 4 * word


def class_address(tile, byte):
    return tile_address(tile, byte)


def unit_address(tile, unit):
    return tile_address(tile, UNIT_WORDS + unit)


def directory_address(way, set_):
    return DIRECTORY_BASE + 0x400 * way + 4 * set_


def unit_word(lo, hi, chain=False, enable=True):
    return (lo & 0x3F) | (hi & 0x7F) << 8 | int(chain) << 16 | int(enable) << 24


def repetition_word(low, high, enable=True):
    """Unit register for x{low,high} inside one unit."""
    return unit_word(low - 1, high - 1, False, enable)


class Unit:

    def __init__(self, index):
        self.index = index
        self.write(0)

    def write(self, data):
        self.lo = data & 0x3F
        self.hi = data >> 8 & 0x7F
        self.chain = bool(data >> 16 & 1) and self.index % GROUP != GROUP - 1
        self.enable = bool(data >> 24 & 1)

    def read(self):
        return unit_word(self.lo, self.hi, self.chain, self.enable)

    @property
    def window(self):
        # high bounds 64 to 127 act as 63
        top = min(self.hi, TOP_BIT)
        if self.lo > top:
            return 0
        return (1 << top + 1) - (1 << self.lo)


class Tile:

    def __init__(self, index, units=UNITS):
        self.index = index
        self.units = [Unit(u) for u in range(units)]
        self.unit_mask = (1 << units) - 1
        self.classes = [None] * BYTE_VALUES
        self.vectors = [0] * units
        self.contexts = [None] * SLOTS
        self._chains = None

    def write(self, word, data):
        if word < CLASS_WORDS:
            self.classes[word] = data & self.unit_mask
        elif UNIT_WORDS <= word < UNIT_WORDS + len(self.units):
            self.units[word - UNIT_WORDS].write(data)
            self._chains = None

    def read(self, word):
        if word < CLASS_WORDS:
            if self.classes[word] is None:
                raise ModelError("tile %d class word %d read before it was loaded" % (self.index, word))
            return self.classes[word]
        if UNIT_WORDS <= word < UNIT_WORDS + len(self.units):
            return self.units[word - UNIT_WORDS].read()
        if word == TILE_STATUS_WORD:
            return len(self.units)
        return 0

    def chains(self):
        if self._chains is None:
            chains = []
            members = []
            for unit in self.units:
                members.append(unit.index)
                if not (unit.chain and unit.index + 1 < len(self.units)):
                    chains.append(tuple(members))
                    members = []
            self._chains = chains
        return self._chains

    def step(self, byte, entry):
        word = self.classes[byte]
        if word is None:
            raise ModelError("tile %d byte 0x%02x uses a class word that was never loaded" % (self.index, byte))
        old = self.vectors
        new = []
        for unit in self.units:
            u = unit.index
            if not (unit.enable and word >> u & 1):
                new.append(0)
                continue

            # a chained unit takes bit 63 of the lower unit before this update
            if u and self.units[u - 1].chain:
                feed = old[u - 1] >> TOP_BIT
            else:
                feed = entry >> u & 1
            new.append((old[u] << 1 | feed) & VECTOR_MASK)
        self.vectors = new
        return self.exit_vector()

    def exit_vector(self):
        exit_ = 0
        for members in self.chains():
            for u in members:
                if self.vectors[u] & self.units[u].window:
                    exit_ |= 1 << members[-1]
                    break
        return exit_

    def save(self, slot):
        self.contexts[slot] = list(self.vectors)

    def restore(self, slot):
        if self.contexts[slot] is None:
            raise ModelError("tile %d restores slot %d that was never saved" % (self.index, slot))
        self.vectors = list(self.contexts[slot])

    def clear(self):
        self.vectors = [0] * len(self.units)


class Entry:

    def __init__(self):
        self.valid = False
        self.tag = 0
        self.tile = 0
        self.slot = 0

    def read(self):
        if not self.valid:
            return 0
        return self.tag | self.tile << 16 | self.slot << 18 | 1 << 31


Lookup = collections.namedtuple(
    "Lookup",
    "kind slot set way other_tile directory_eviction slot_eviction skipped victims")


class Directory:

    def __init__(self, tiles=LANES):
        self.entries = [[Entry() for way in range(WAYS)] for set_ in range(SETS)]
        self.age = [0] * SETS
        self.free = [[True] * SLOTS for tile in range(tiles)]
        self.pointer = [0] * tiles
        self.owner = [[None] * SLOTS for tile in range(tiles)]

    def _drop(self, set_, way):
        entry = self.entries[set_][way]
        if entry.valid:
            self.free[entry.tile][entry.slot] = True
            self.owner[entry.tile][entry.slot] = None
            entry.valid = False
            return (entry.tag, entry.tile, entry.slot)
        return None

    def find(self, tag):
        set_ = set_index(tag)
        for way, entry in enumerate(self.entries[set_]):
            if entry.valid and entry.tag == tag:
                return set_, way, entry
        return None

    def lookup(self, tag, tile, leaving_slot=None):
        """Look tag up for a tile, as one lookup in arbitration order."""
        set_ = set_index(tag)
        ways = self.entries[set_]

        # hit
        for way, entry in enumerate(ways):
            if entry.valid and entry.tag == tag and entry.tile == tile:
                return Lookup(HIT, entry.slot, set_, way, False, False, False, False, ())

        # choose the way
        victims = []
        target = None
        other_tile = False
        directory_eviction = False
        for way, entry in enumerate(ways):
            if entry.valid and entry.tag == tag:
                target = way
                other_tile = True
                break
        if target is None:
            for way, entry in enumerate(ways):
                if not entry.valid:
                    target = way
                    break
        if target is None:
            target = self.age[set_]
            directory_eviction = True
        dropped = self._drop(set_, target)
        if dropped and not other_tile:
            victims.append(dropped)

        # choose the slot
        free = self.free[tile]
        slot_eviction = False
        skipped = False
        if True in free:
            slot = free.index(True)
        else:
            slot = self.pointer[tile]
            if slot == leaving_slot:
                slot = (slot + 1) % SLOTS
                skipped = True
            self.pointer[tile] = (slot + 1) % SLOTS
            victim_set, victim_way = self.owner[tile][slot]
            victims.append(self._drop(victim_set, victim_way))
            slot_eviction = True

        # install
        entry = ways[target]
        entry.valid = True
        entry.tag = tag
        entry.tile = tile
        entry.slot = slot
        self.free[tile][slot] = False
        self.owner[tile][slot] = (set_, target)
        self.age[set_] = 1 - target

        kind = EVICTION if directory_eviction or slot_eviction else MISS
        return Lookup(kind, slot, set_, target, other_tile, directory_eviction,
                      slot_eviction, skipped, tuple(victims))

    def read(self, way, set_):
        return self.entries[set_][way].read()

    def flush(self):
        for set_ in range(SETS):
            for entry in self.entries[set_]:
                entry.valid = False
            self.age[set_] = 0
        for tile in range(len(self.free)):
            self.free[tile] = [True] * SLOTS
            self.owner[tile] = [None] * SLOTS
            self.pointer[tile] = 0


def descriptor_word(new_tag, old_tag, new_slot, lane, kind, exit_seen, had_resident, old_slot, run_bytes):
    return (new_tag & 0xFFFF
            | (old_tag & 0xFFFF) << 16
            | new_slot << 32
            | lane << 37
            | kind << 39
            | int(exit_seen) << 41
            | int(had_resident) << 42
            | old_slot << 43
            | min(run_bytes, RUN_LIMIT) << 48)


def decode_descriptor(word):
    return {
        "new_tag": word & 0xFFFF,
        "old_tag": word >> 16 & 0xFFFF,
        "new_slot": word >> 32 & 0x1F,
        "lane": word >> 37 & 0x3,
        "kind": word >> 39 & 0x3,
        "exit_seen": word >> 41 & 1,
        "had_resident": word >> 42 & 1,
        "old_slot": word >> 43 & 0x1F,
        "run_bytes": word >> 48 & 0xFFFF,
    }


class DescriptorLog:

    def __init__(self):
        self.mask = 0
        self.queue = collections.deque()
        self.drops = 0
        self.last_hi = 0
        self.waiting = []

    def selects(self, kind, lane):
        return bool(self.mask >> kind & 1) and bool(self.mask >> 8 + lane & 1)

    def build(self, word, kind, lane, ready):
        if self.selects(kind, lane):
            self.waiting.append((ready, lane, word))

    def tick(self, cycle):
        # write one per cycle, lowest lane first
        ready = [item for item in self.waiting if item[0] <= cycle]
        if not ready:
            return
        chosen = min(ready, key=lambda item: (item[1], item[0]))
        self.waiting.remove(chosen)
        word = chosen[2]
        if len(self.queue) < QUEUE_DEPTH:
            self.queue.append(word)
        else:
            self.drops = min(self.drops + 1, COUNT_LIMIT)

    def pop(self):
        if not self.queue:
            self.last_hi = 0
            return 0
        word = self.queue.popleft()
        self.last_hi = word >> 32
        return word & 0xFFFFFFFF


# An offer with a hold of h cycles is withdrawn if it is not accepted by then.
# The default of None holds it until it is accepted, as the case files do.
LaneByte = collections.namedtuple("LaneByte", "gap flow byte entry hold", defaults=(None,))


class Switch:

    def __init__(self, lane, cycle, tag, old_tag, had_resident, old_slot, run_bytes, run_exit):
        self.lane = lane
        self.cycle = cycle
        self.tag = tag
        self.old_tag = old_tag
        self.had_resident = had_resident
        self.old_slot = old_slot
        self.run_bytes = run_bytes
        self.run_exit = run_exit
        self.served = None
        self.lookup = None
        self.descriptor = None
        self.wanted = None
        self.turn = None
        self.waits = 0

    @property
    def kind(self):
        return self.lookup.kind


class Lane:

    def __init__(self, index, stream):
        self.index = index
        self.stream = [LaneByte(*item) for item in stream]
        for item in self.stream:
            if not 0 <= item.gap < 0xFF:
                raise ModelError("lane %d gap %d out of range" % (index, item.gap))
            if item.hold is not None and item.hold < 1:
                raise ModelError("lane %d offer held for %d cycles" % (index, item.hold))
        self.position = 0
        self.offer_cycle = self.stream[0].gap if self.stream else None
        self.resident = None
        self.slot = 0
        self.stall_end = 0
        self.next_switch = 0
        self.run_bytes = 0
        self.run_exit = False
        self.wanted = None
        self.turn = None
        self.waits = 0
        self.accepts = []
        self.switches = []
        self.flows = []

    @property
    def finished(self):
        return self.position >= len(self.stream)

    def offered(self, cycle):
        while not self.finished and cycle >= self.offer_cycle:
            item = self.stream[self.position]
            if item.hold is None or cycle < self.offer_cycle + item.hold:
                return item
            self.advance(self.offer_cycle + item.hold)
        return None

    def advance(self, edge):
        """Move to the next byte, whose gap counts from this edge."""
        self.position += 1
        if not self.finished:
            self.offer_cycle = edge + self.stream[self.position].gap


class Turn:
    """Room rule of the switch starts, with the ranks that bound each lane's wait."""

    def __init__(self):
        self.claimed = []
        self.waited = [0] * LANES
        self.ranks = list(range(LANES))
        self.new_claims = []

    def free(self):
        """Keep every rank and count, which no flush or idle time clears."""
        self.new_claims = []

    def admit(self, wanting, occupancy):
        """Return the lanes that start and those that wait in a cycle, and rank the lanes at its end."""
        # each lane keeps room for every lane ranked ahead of it
        starting = [wants and occupancy + self.ranks[lane] < PENDING_DEPTH
                    for lane, wants in enumerate(wanting)]
        waiting = [wants and not start for wants, start in zip(wanting, starting)]

        # a lane claims a place at its fourth wait since its last start and keeps it until it starts
        self.new_claims = [lane for lane in range(LANES)
                           if waiting[lane] and self.waited[lane] == TURN_WAIT and lane not in self.claimed]
        self.claimed = [lane for lane in self.claimed if not starting[lane]] + self.new_claims
        self.waited = [0 if start else min(count + int(wait), TURN_WAIT)
                       for count, start, wait in zip(self.waited, starting, waiting)]
        order = self.claimed + [lane for lane in range(LANES) if lane not in self.claimed]
        self.ranks = [order.index(lane) for lane in range(LANES)]
        return starting, waiting


class Result:

    def __init__(self, block, cycles):
        self.cycles = cycles
        self.accepts = [list(lane.accepts) for lane in block.lanes]
        self.flows = [list(lane.flows) for lane in block.lanes]
        self.switches = [switch for lane in block.lanes for switch in lane.switches]
        self.switches.sort(key=lambda switch: (switch.served, switch.lane))
        self.descriptors = list(block.log.queue)
        self.drop_count = block.log.drops
        self.desc_count = len(block.log.queue)
        self.buffer_holds = list(block.buffer_holds)
        self.buffer_stalls = len(self.buffer_holds)
        self.turn_holds = block.turn_holds
        self.buffer_peak = block.buffer_peak

    def kinds(self, since=0):
        counts = [0, 0, 0]
        for switch in self.switches:
            if switch.cycle >= since:
                counts[switch.kind] += 1
        return counts


class Rxe:
    """rxe_top as seen at its ports and registers."""

    def __init__(self, units=UNITS):
        self.units = units
        self.tiles = [Tile(t, units) for t in range(LANES)]
        self.directory = Directory()
        self.log = DescriptorLog()
        self.lanes = [Lane(index, []) for index in range(LANES)]
        self.pending = 0
        self.waiting = []
        self.deciding = collections.deque()
        self.cycle = 0
        self.turn = Turn()
        self.buffer_holds = []
        self.turn_holds = 0
        self.buffer_peak = 0

    # registers

    def apb_write(self, addr, data):
        addr &= 0xFFFC
        data &= 0xFFFFFFFF
        if addr == REG_LOG_MASK:
            self.log.mask = data & LOG_MASK_BITS
        elif addr == REG_DROP_COUNT:
            self.log.drops = 0
        elif addr == REG_CONTROL:
            if data & 1:
                self.flush()
        elif TILE_BASE <= addr < TILE_BASE + LANES * TILE_STRIDE:
            tile = (addr - TILE_BASE) // TILE_STRIDE
            self.tiles[tile].write(addr >> 2 & 0x3FF, data)

    def apb_read(self, addr):
        addr &= 0xFFFC
        if addr == REG_ID:
            return 0x5258 << 16 | self.units << 8 | 2
        if addr == REG_LOG_MASK:
            return self.log.mask
        if addr == REG_DESC_COUNT:
            return len(self.log.queue)
        if addr == REG_DROP_COUNT:
            return self.log.drops
        if addr == REG_DESC_LO:
            return self.log.pop()
        if addr == REG_DESC_HI:
            return self.log.last_hi
        if addr == REG_STATUS:
            status = 0
            for lane in self.lanes:
                status |= int(lane.resident is not None) << lane.index
            return status
        if DIRECTORY_BASE <= addr < DIRECTORY_END:
            return self.directory.read(addr >> 10 & 1, addr >> 2 & 0xFF)
        if TILE_BASE <= addr < TILE_BASE + LANES * TILE_STRIDE:
            tile = (addr - TILE_BASE) // TILE_STRIDE
            return self.tiles[tile].read(addr >> 2 & 0x3FF)
        return 0

    def configure(self, writes):
        for addr, data in writes:
            self.apb_write(addr, data)

    # traffic

    def flush(self):
        """CONTROL flush between runs: every saved and resident context is discarded."""
        if any(not lane.finished for lane in self.lanes) or self.waiting or self.deciding:
            raise ModelError("the model flushes only between runs")
        for lane in self.lanes:
            lane.resident = None
            lane.slot = 0
            lane.run_bytes = 0
            lane.run_exit = False
        self.directory.flush()
        self.pending = 0

    def run(self, streams, limit=1000000):
        """Replay one byte stream per lane from edge 0 and return the result.

        A later run goes on from the lanes, directory and log that the run
        before it left, once the block has settled. Its edge 0 comes after
        any writes made between the two runs.
        """
        previous = self.lanes
        self.lanes = [Lane(index, stream) for index, stream in enumerate(streams)]
        for lane, before in zip(self.lanes, previous):
            lane.resident = before.resident
            lane.slot = before.slot
            lane.run_bytes = before.run_bytes
            lane.run_exit = before.run_exit
            lane.waits = before.waits
            lane.turn = before.turn

        # the buffer writes its last installs while the block settles, and the ranks stay
        self.pending = 0
        self.turn.free()
        self.buffer_holds = []
        self.turn_holds = 0
        self.buffer_peak = 0
        cycle = 0
        while not self._idle(cycle):
            self._step(cycle)
            cycle += 1
            if cycle > limit:
                raise ModelError("traffic did not finish in %d cycles" % limit)
        self.cycle = cycle
        return Result(self, cycle)

    def _idle(self, cycle):
        if not all(lane.finished for lane in self.lanes) or self.waiting or self.log.waiting:
            return False

        # run on until the last exit is launched and the last restore has loaded
        settle = 0
        for lane in self.lanes:
            if lane.accepts:
                settle = max(settle, lane.accepts[-1][0] + EXIT_LATENCY)
            if lane.switches:
                settle = max(settle, lane.switches[-1].cycle + RESTORE_DELAY)
        return cycle >= settle

    def _step(self, cycle):
        # installs of lookups decided at this edge enter the buffer
        while self.deciding and self.deciding[0][0] == cycle:
            edge, installs = self.deciding.popleft()
            self.pending += int(installs)
        self.buffer_peak = max(self.buffer_peak, self.pending)

        # room counted at the start of the cycle
        occupancy = self.pending + len(self.waiting) + len(self.deciding)

        # bytes of resident flows, and the lanes that want a switch
        items = [lane.offered(cycle) for lane in self.lanes]
        wanting = []
        for lane, item in zip(self.lanes, items):
            if item is not None and item.flow == lane.resident and cycle >= lane.stall_end:
                self._accept(lane, item, cycle + 1)
            wanting.append(item is not None and item.flow != lane.resident and cycle >= lane.next_switch)

        # switch starts under the room rule and the turn
        starting, waiting = self.turn.admit(wanting, occupancy)
        for lane, item in zip(self.lanes, items):
            if not wanting[lane.index]:
                lane.wanted = None
                continue
            if lane.wanted is None:
                lane.wanted = cycle
            if starting[lane.index]:
                self._start_switch(lane, item, cycle)
            else:
                lane.waits += 1
                self.buffer_holds.append((cycle, lane.index))
                self.turn_holds += int(occupancy + lane.index < PENDING_DEPTH)
        for index in self.turn.new_claims:
            self.lanes[index].turn = cycle + 1

        # one lookup per cycle, or one buffered install written
        if self.waiting:
            switch = min(self.waiting, key=lambda item: item.lane)
            self.waiting.remove(switch)
            self._serve(switch, cycle)
        elif self.pending:
            self.pending -= 1

        self.log.tick(cycle)

    def _accept(self, lane, item, edge):
        exit_ = self.tiles[lane.index].step(item.byte, item.entry)
        lane.accepts.append((edge, exit_))
        lane.flows.append(item.flow)
        lane.run_bytes += 1
        lane.run_exit = lane.run_exit or exit_ != 0
        lane.advance(edge)

    def _start_switch(self, lane, item, cycle):
        had_resident = lane.resident is not None
        switch = Switch(
            lane=lane.index,
            cycle=cycle,
            tag=item.flow,
            old_tag=lane.resident if had_resident else 0,
            had_resident=had_resident,
            old_slot=lane.slot if had_resident else 0,
            run_bytes=lane.run_bytes,
            run_exit=lane.run_exit)
        switch.wanted = lane.wanted
        switch.turn = lane.turn
        switch.waits = lane.waits
        lane.wanted = None
        lane.turn = None
        lane.waits = 0
        lane.switches.append(switch)
        lane.resident = item.flow
        lane.stall_end = cycle + SWITCH_STALL
        lane.next_switch = cycle + SWITCH_SPACING
        lane.run_bytes = 0
        lane.run_exit = False
        self.waiting.append(switch)

    def _serve(self, switch, cycle):
        if cycle > switch.cycle + LAST_LOOKUP_DELAY:
            raise ModelError("lane %d lookup served %d cycles after its switch" % (switch.lane, cycle - switch.cycle))
        lane = self.lanes[switch.lane]
        tile = self.tiles[switch.lane]
        leaving = switch.old_slot if switch.had_resident else None
        lookup = self.directory.lookup(switch.tag, switch.lane, leaving)
        switch.lookup = lookup
        switch.served = cycle

        # save the old flow, then restore or clear
        if switch.had_resident:
            tile.save(switch.old_slot)
        if lookup.kind == HIT:
            tile.restore(lookup.slot)
        else:
            tile.clear()
        self.deciding.append((cycle + DECIDE_DELAY, lookup.kind != HIT))
        lane.slot = lookup.slot

        switch.descriptor = descriptor_word(
            switch.tag, switch.old_tag, lookup.slot, switch.lane, lookup.kind,
            switch.run_exit, switch.had_resident, switch.old_slot, switch.run_bytes)
        self.log.build(switch.descriptor, lookup.kind, switch.lane, switch.cycle + DESCRIPTOR_DELAY)
