"""Transaction-level reference model of the receive placer, from its interface specification."""

from collections import deque
from dataclasses import dataclass, field

# REGISTER MAP
ID_VALUE = 0x5258_5001
REG_ID = 0x000
REG_TICK_INTERVAL = 0x004
REG_STATUS = 0x008
REG_DESC_RESULT = 0x00C
REG_BASE_LO = 0x010
REG_BASE_HI = 0x014
REG_BASE_SET = 0x018
REG_ARM = 0x01C
COUNTER_NAMES = (
    "DROP_UNARMED",
    "DROP_STALE",
    "DROP_RANGE",
    "DROP_DUPLICATE",
    "CTL_REJECTED",
    "WRITE_ERRORS",
    "RECORDS_DONE",
    "RECORDS_EXPIRED",
)
COUNTER_BASE = 0x020
CORE_REGISTERS = {REG_TICK_INTERVAL, REG_STATUS, REG_DESC_RESULT} | {COUNTER_BASE + 4 * i for i in range(8)}
READ_ONLY = {REG_ID, REG_STATUS, REG_DESC_RESULT} | {COUNTER_BASE + 4 * i for i in range(8)}
WRITE_ONLY = {REG_BASE_SET, REG_ARM}
READ_WRITE = {REG_TICK_INTERVAL, REG_BASE_LO, REG_BASE_HI}

# SIZES AND TIMING
LANES = 4
INDICES = 256
SLOTS = 256
REVOLUTIONS = 512
EARLY_REVOLUTIONS = 2
QUEUE_DEPTH = 8
MAX_OUTSTANDING = 32
WHEEL_CLEAR_END = 258
TICK_RESET = 1024
TICK_MIN = 16
MASK32 = 0xFFFF_FFFF

DROP_CODES = ("unarmed", "stale", "range", "duplicate")


def split_id(msg_id):
    return msg_id & 3, msg_id >> 2


@dataclass
class Record:
    msg_id: int
    gen: int
    count: int
    expired: bool
    holes: int
    error: bool = False

    def encode(self):
        return (
            self.holes
            | (self.msg_id << 256)
            | (self.gen << 266)
            | ((self.count - 1) << 272)
            | (int(self.expired) << 280)
            | (int(self.error) << 281)
        )


@dataclass
class Write:
    awid: int
    addr: int
    data: int
    msg_index: int


@dataclass
class Message:
    armed: bool = False
    base: int = 0
    count: int = 0
    slot: int = 0
    gen: int = 0
    revolution: int = 0
    arrived: int = 0
    bitmap: int = 0
    error: bool = False


@dataclass
class PendingRecord:
    record: Record
    fence: int
    msg_index: int


@dataclass
class Lane:
    messages: list = field(default_factory=lambda: [Message() for _ in range(INDICES)])
    wheel: list = field(default_factory=lambda: [0] * SLOTS)
    scan_tick: int = 0
    walk_held: bool = False
    writes_staged: int = 0
    responses: int = 0
    outstanding: deque = field(default_factory=deque)
    records: deque = field(default_factory=deque)


class RxpModel:
    def __init__(self):
        self.base_lo = 0
        self.base_hi = 0
        self.queue = deque()
        self.lanes = [Lane() for _ in range(LANES)]
        self.writes = deque()
        self.counters = [0] * 8
        self.next_lane = 0
        self.core_reset()

    # RESETS
    def core_reset(self):
        """Core reset at its minimum length; edge 0 follows it."""
        for lane in self.lanes:
            for message in lane.messages:
                message.armed = False
                message.arrived = 0
            lane.scan_tick = 0
            lane.walk_held = False
            lane.writes_staged = 0
            lane.responses = 0
            lane.outstanding.clear()
            lane.records.clear()
        self.writes.clear()
        self.counters = [0] * 8
        self.desc_done = 0
        self.desc_rejected = 0
        self.tick_interval = TICK_RESET
        self.queue.clear()
        self.in_core_reset = False
        self.edge = 0
        self.wheel_ready = False
        self.next_tick_edge = None
        self.ticks = 0
        self.next_lane = 0

    def apb_reset(self):
        self.base_lo = 0
        self.base_hi = 0
        self.queue.clear()

    def hold_core_reset(self, asserted):
        """While asserted, accesses that need the core domain end with PSLVERR."""
        if asserted:
            self.core_reset()
        self.in_core_reset = asserted

    # TIME
    def advance(self, edges):
        """Move the core clock on; the wheel clear ends, ticks are taken and descriptors drain."""
        target = self.edge + edges
        while self.edge < target:
            self.edge += 1
            if not self.wheel_ready and self.edge >= WHEEL_CLEAR_END:
                self.lanes_clear_wheel()
                self.wheel_ready = True
                self.next_tick_edge = self.edge + self.tick_interval
            if self.wheel_ready:
                self.drain_descriptors()
                if self.edge == self.next_tick_edge:
                    self.take_tick()
                    self.next_tick_edge = self.edge + self.tick_interval

    def tick_edge(self, n):
        """Edge of tick n with the interval unchanged since the wheel clear."""
        return WHEEL_CLEAR_END + (n + 1) * self.tick_interval

    def lanes_clear_wheel(self):
        for lane in self.lanes:
            lane.wheel = [0] * SLOTS

    # APB
    def apb_write(self, addr, data):
        """Returns True when the access ends with PSLVERR."""
        addr &= 0xFFC
        data &= MASK32
        if addr in READ_ONLY or addr not in READ_WRITE | WRITE_ONLY:
            return True
        if addr in CORE_REGISTERS and self.in_core_reset:
            return True
        if addr == REG_TICK_INTERVAL:
            self.tick_interval = max(data & 0xFFFF, TICK_MIN)
        elif addr == REG_BASE_LO:
            self.base_lo = data & 0xFFFF_FFC0
        elif addr == REG_BASE_HI:
            self.base_hi = data
        else:
            if self.in_core_reset or len(self.queue) >= QUEUE_DEPTH:
                return True
            if addr == REG_BASE_SET:
                self.queue.append(("base", data & 0x3FF, (self.base_hi << 32) | self.base_lo))
            else:
                self.queue.append(
                    ("arm", data & 0x3FF, ((data >> 10) & 0xFF) + 1, (data >> 18) & 0xFF, (data >> 26) & 0x3F)
                )
        return False

    def apb_read(self, addr):
        """Returns (data, PSLVERR)."""
        addr &= 0xFFC
        if addr not in READ_ONLY | READ_WRITE:
            return 0, True
        if addr in CORE_REGISTERS and self.in_core_reset:
            return 0, True
        if addr == REG_ID:
            return ID_VALUE, False
        if addr == REG_TICK_INTERVAL:
            return self.tick_interval, False
        if addr == REG_STATUS:
            return int(self.wheel_ready) | ((QUEUE_DEPTH - len(self.queue)) << 4), False
        if addr == REG_DESC_RESULT:
            return self.desc_done | (self.desc_rejected << 16), False
        if addr == REG_BASE_LO:
            return self.base_lo, False
        if addr == REG_BASE_HI:
            return self.base_hi, False
        return self.counters[(addr - COUNTER_BASE) // 4], False

    def counter(self, name):
        return self.counters[COUNTER_NAMES.index(name)]

    def count(self, name):
        index = COUNTER_NAMES.index(name)
        self.counters[index] = (self.counters[index] + 1) & MASK32

    # DESCRIPTORS
    def drain_descriptors(self):
        while self.queue and self.wheel_ready:
            descriptor = self.queue.popleft()
            if descriptor[0] == "base":
                accepted = self.base_write(descriptor[1], descriptor[2])
            else:
                accepted = self.arm(*descriptor[1:])
            self.desc_done = (self.desc_done + 1) & 0xFFFF
            self.desc_rejected = ((self.desc_rejected << 1) | int(not accepted)) & 0xFFFF

    def base_write(self, msg_id, base):
        """Returns True when the lane accepts the base."""
        lane_number, index = split_id(msg_id)
        message = self.lanes[lane_number].messages[index]
        if message.armed:
            self.count("CTL_REJECTED")
            return False
        message.base = base
        return True

    def arm(self, msg_id, count, slot, gen):
        """Returns True when the lane accepts the arm."""
        lane_number, index = split_id(msg_id)
        lane = self.lanes[lane_number]
        message = lane.messages[index]
        if message.armed:
            self.count("CTL_REJECTED")
            return False
        message.armed = True
        message.count = count
        message.slot = slot
        message.gen = gen
        message.revolution = self.deadline_revolution(slot)
        message.arrived = 0
        message.bitmap = 0
        message.error = False
        lane.wheel[slot] |= 1 << index
        return True

    # FRAGMENTS
    def fragment(self, msg_id, frag, gen, data):
        """Returns the accepted write, or the drop code."""
        lane_number, index = split_id(msg_id)
        lane = self.lanes[lane_number]
        message = lane.messages[index]
        if not message.armed:
            code = "unarmed"
        elif gen != message.gen:
            code = "stale"
        elif frag >= message.count:
            code = "range"
        elif message.bitmap >> frag & 1:
            code = "duplicate"
        else:
            code = None
        if code is not None:
            self.count("DROP_" + code.upper())
            return code

        message.bitmap |= 1 << frag
        message.arrived += 1
        write = Write(lane_number, message.base + 64 * frag, data, index)
        self.writes.append(write)
        lane.writes_staged += 1
        lane.outstanding.append(index)
        if message.arrived == message.count:
            self.close(lane_number, index, expired=False)
            lane.wheel[message.slot] &= ~(1 << index)
        return write

    # WHEEL
    def deadline_revolution(self, slot):
        """Revolution of the first tick, from the next one on, whose row is slot."""
        return (self.ticks // SLOTS + int(slot < self.ticks % SLOTS)) % REVOLUTIONS

    def take_tick(self):
        self.ticks += 1
        for lane_number in range(LANES):
            self.walk(lane_number)

    def walk(self, lane_number):
        """Scan every row that the lane owes, in order, unless back-pressure holds its walk."""
        lane = self.lanes[lane_number]
        # A scanner that owes more than a revolution of ticks drops one and reads its next row a
        # revolution later.
        while self.ticks - lane.scan_tick > SLOTS:
            lane.scan_tick += SLOTS
        while not lane.walk_held and lane.scan_tick < self.ticks:
            row = lane.scan_tick % SLOTS
            revolution = lane.scan_tick // SLOTS % REVOLUTIONS
            lane.scan_tick += 1
            bits = lane.wheel[row]
            lane.wheel[row] = 0
            for index in range(INDICES):
                if bits >> index & 1:
                    self.expire(lane_number, index, row, revolution)

    def hold_walk(self, lane_number, held):
        """Back-pressure on the lane's control bus; the ticks taken meanwhile are owed."""
        self.lanes[lane_number].walk_held = held
        self.walk(lane_number)

    def expire(self, lane_number, index, slot, revolution):
        lane = self.lanes[lane_number]
        message = lane.messages[index]
        if not message.armed or message.slot != slot:
            return
        if 1 <= (message.revolution - revolution) % REVOLUTIONS <= EARLY_REVOLUTIONS:
            lane.wheel[slot] |= 1 << index
            return
        self.close(lane_number, index, expired=True)

    def close(self, lane_number, index, expired):
        lane = self.lanes[lane_number]
        message = lane.messages[index]
        message.armed = False
        holes = ~message.bitmap & ((1 << message.count) - 1) if expired else 0
        record = Record((index << 2) | lane_number, message.gen, message.count, expired, holes)
        lane.records.append(PendingRecord(record, lane.writes_staged, index))

    # HOST SIDE
    def take_write(self):
        return self.writes.popleft() if self.writes else None

    def b_response(self, awid, resp):
        lane = self.lanes[awid]
        if not lane.outstanding:
            raise ValueError(f"B response on AWID {awid} with no write outstanding")
        index = lane.outstanding.popleft()
        lane.responses += 1
        if resp >= 2:
            lane.messages[index].error = True
            self.count("WRITE_ERRORS")

    def take_record(self):
        """Next record whose writes have all been answered, round robin over the lanes."""
        for step in range(LANES):
            lane_number = (self.next_lane + step) % LANES
            lane = self.lanes[lane_number]
            if lane.records and lane.responses >= lane.records[0].fence:
                pending = lane.records.popleft()
                pending.record.error = lane.messages[pending.msg_index].error
                self.count("RECORDS_EXPIRED" if pending.record.expired else "RECORDS_DONE")
                self.next_lane = (lane_number + 1) % LANES
                return pending.record
        return None
