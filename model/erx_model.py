import argparse
import os
import random

# FORMATS
FLIT_BYTES = 32
LINE_BYTES = 64
MAX_LENGTH = 4096
NUM_FLOWS = 256
NUM_TOKENS = 2048
ALL_CONTEXTS = 32
FEWEST_CONTEXTS = 8
MOST_CONTEXTS = 20

KIND_COMMAND = 1
KIND_EAGER = 2
KIND_DISCARD = 3

REASON_CRC = 8
REASON_LENGTH = 9
REASON_DISABLED = 10
REASON_RING = 11
REASON_MISMATCH = 12

ID_VALUE = 0x45525803
CONTROL_RESET = 0x40
RING_REGION = 0x1000
RING_STRIDE = 0x20

OKAY = 0
SLVERR = 2


def mask(bits):
    return (1 << bits) - 1


def field(value, lsb, width):
    return (value >> lsb) & mask(width)


# CRC-32 OF IEEE 802.3
def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ 0xEDB88320
            else:
                crc >>= 1
    return crc ^ 0xFFFFFFFF


# HSIAO (64,56) CODE
SECDED_COLUMNS = [value for value in range(256) if bin(value).count("1") == 3][:56]


def secded_check(data):
    check = 0
    for bit in range(56):
        if (data >> bit) & 1:
            check ^= SECDED_COLUMNS[bit]
    return check


def secded_encode(data):
    data &= mask(56)
    return data | (secded_check(data) << 56)


def secded_decode(word):
    data = word & mask(56)
    syndrome = (word >> 56) ^ secded_check(data)
    if syndrome == 0:
        return data, "clean"
    if bin(syndrome).count("1") == 1:
        return data, "corrected"
    if syndrome in SECDED_COLUMNS:
        return data ^ (1 << SECDED_COLUMNS.index(syndrome)), "corrected"
    return data, "uncorrectable"


# HEADER FLIT
def make_header(flow, token, gen, seq, offset, length, software=0, crc_flip=0, reserved=0):
    flit = (flow & 0xFF) | ((token & 0x7FF) << 8) | ((reserved & 0x1F) << 19) | ((gen & 0xFF) << 24)
    flit |= ((seq & 0xFFFF) << 32) | ((offset & 0xFFFFFF) << 48) | ((length & 0xFFFF) << 72)
    flit |= (software & mask(136)) << 88
    crc = crc32(flit.to_bytes(FLIT_BYTES, "little")[:28]) ^ crc_flip
    return flit | (crc << 224)


def header_crc_good(flit):
    return crc32(flit.to_bytes(FLIT_BYTES, "little")[:28]) == flit >> 224


def payload_flits(length):
    return (length + FLIT_BYTES - 1) // FLIT_BYTES


def slots_needed(length):
    return 1 + payload_flits(length)


# EVENTS
def packet_event(kind, reason, flow=0, context=0, gen=0, seq=0, length=0, token=0, slot=0):
    event = kind | (reason << 4) | (flow << 16) | (context << 24)
    event |= (gen << 32) | (seq << 40) | (length << 64) | (slot << 80) | (token << 96)
    return event


def command_event(opcode, tag, status=0, low=0, high=0):
    return KIND_COMMAND | (status << 4) | (opcode << 8) | (tag << 16) | (low << 32) | (high << 64)


class Flow:
    def __init__(self):
        self.seq = 0
        self.gen = 0
        self.context = 0
        self.enabled = 0
        self.diverting = 0
        self.packets = 0
        self.failed = 0

    def pack(self):
        state = self.seq | (self.gen << 16) | (self.context << 24)
        state |= (self.enabled << 29) | (self.diverting << 30)
        return state | (self.packets << 64) | (self.failed << 96)

    def check(self, gen, seq):
        self.packets = (self.packets + 1) & mask(32)
        if gen == (self.gen + 1) & 0xFF and seq == 0:
            self.gen = gen
            self.seq = 1
            self.diverting = 0
            return 0
        if not self.diverting and gen == self.gen and seq == self.seq:
            self.seq = (self.seq + 1) & 0xFFFF
            return 0
        reason = 2 if self.diverting else 1
        self.diverting = 1
        self.failed = (self.failed + 1) & mask(32)
        return reason


class Ring:
    def __init__(self):
        self.base_low = 0
        self.base_high = 0
        self.config = 0
        self.read = 0
        self.write = 0

    def base(self):
        return (self.base_high << 32) | (self.base_low & 0xFFFFFFC0)

    def size(self):
        log2 = self.config & 0xF
        if not (self.config >> 31) or log2 < 4:
            return 0
        return 1 << log2

    def free(self):
        return self.size() - ((self.write - self.read) & 0xFFFF)


class Counters:
    # Each counter is a range, because some packets may or may not be counted.
    def __init__(self):
        self.low = {}
        self.high = {}

    def add(self, name, certain=True):
        self.high[name] = self.high.get(name, 0) + 1
        if certain:
            self.low[name] = self.low.get(name, 0) + 1

    def range(self, name):
        return self.low.get(name, 0) & mask(32), self.high.get(name, 0) & mask(32)


class Packet:
    def __init__(self, header):
        self.header = header
        self.flow = field(header, 0, 8)
        self.token = field(header, 8, 11)
        self.gen = field(header, 24, 8)
        self.seq = field(header, 32, 16)
        self.offset = field(header, 48, 24)
        self.length = field(header, 72, 16)
        self.route = None
        self.reason = 0
        self.context = 0
        self.address = 0
        self.slot = 0
        self.payload = []
        self.surplus = False


class Engine:
    def __init__(self, contexts=FEWEST_CONTEXTS):
        self.contexts = contexts
        self.flows = [Flow() for _ in range(NUM_FLOWS)]
        self.tokens = [secded_encode(0)] * NUM_TOKENS
        self.rings = [Ring() for _ in range(contexts)]
        self.control = CONTROL_RESET
        self.counters = Counters()
        self.memory = {}
        self.bytes_written = 0
        self.events = []
        self.packet = None

    # MEMORY
    def write_bytes(self, address, data):
        for index, value in enumerate(data):
            self.memory[address + index] = value
        self.bytes_written += len(data)

    # LINK
    def flit(self, data, sop, eop):
        if sop:
            if self.packet is not None:
                self.close(early=True)
            self.packet = Packet(data)
            self.check(self.packet)
            if eop:
                self.close(early=self.packet.length > 0)
            return
        if self.packet is None:
            return
        if len(self.packet.payload) < payload_flits(self.packet.length):
            self.packet.payload.append(data)
        else:
            self.packet.surplus = True
        if eop:
            self.close(early=len(self.packet.payload) < payload_flits(self.packet.length))

    def check(self, packet):
        if not header_crc_good(packet.header):
            self.counters.add("crc")
            self.discard(packet, REASON_CRC)
            return
        self.token_read(packet)
        if packet.length == 0 or packet.length > MAX_LENGTH:
            self.discard(packet, REASON_LENGTH)
            return
        flow = self.flows[packet.flow]
        packet.context = flow.context
        if not flow.enabled:
            self.discard(packet, REASON_DISABLED)
            return
        reason = flow.check(packet.gen, packet.seq)
        if reason:
            self.eager(packet, reason)
            return
        data, status = secded_decode(self.tokens[packet.token])
        if status == "uncorrectable":
            self.eager(packet, 7)
            return
        frame = field(data, 0, 36)
        page_code = field(data, 36, 4)
        if not field(data, 53, 1):
            self.eager(packet, 3)
        elif field(data, 40, 8) != packet.gen:
            self.eager(packet, 4)
        elif field(data, 48, 5) != flow.context:
            self.eager(packet, 5)
        elif page_code > 9 or packet.offset + packet.length > (4096 << page_code):
            self.eager(packet, 6)
        else:
            packet.route = "direct"
            packet.address = (frame << 12) + packet.offset

    # Every header with a good CRC reads its token entry.
    def token_read(self, packet):
        status = secded_decode(self.tokens[packet.token])[1]
        if status == "corrected":
            self.counters.add("ecc_corrected")
        if status == "uncorrectable":
            self.counters.add("ecc_uncorrectable")

    def discard(self, packet, reason):
        packet.route = "discard"
        packet.reason = reason
        self.counters.add("discards")
        if reason == REASON_RING:
            self.counters.add("ring_discards")
        if reason == REASON_CRC:
            event = packet_event(KIND_DISCARD, reason)
        else:
            context = packet.context if reason >= REASON_RING else 0
            event = packet_event(KIND_DISCARD, reason, packet.flow, context, packet.gen,
                                 packet.seq, packet.length, packet.token)
        self.events.append(event)

    def eager(self, packet, reason):
        ring = self.rings[packet.context] if packet.context < self.contexts else Ring()
        if ring.size() == 0 or ring.free() < slots_needed(packet.length):
            self.discard(packet, REASON_RING)
            return
        packet.route = "eager"
        packet.reason = reason
        packet.slot = ring.write
        ring.write = (ring.write + slots_needed(packet.length)) & 0xFFFF
        self.write_slot(ring, packet.slot, packet.header)

    def write_slot(self, ring, index, flit):
        address = ring.base() + FLIT_BYTES * (index % ring.size())
        self.write_bytes(address, flit.to_bytes(FLIT_BYTES, "little"))

    def close(self, early):
        packet = self.packet
        self.packet = None
        mismatch = early or packet.surplus
        if packet.route == "direct":
            data = b"".join(flit.to_bytes(FLIT_BYTES, "little") for flit in packet.payload)
            self.write_bytes(packet.address, data[:packet.length])
            if mismatch:
                self.counters.add("discards", certain=False)
                self.counters.add("direct", certain=False)
                self.events.append(packet_event(KIND_DISCARD, REASON_MISMATCH, packet.flow,
                                                packet.context, packet.gen, packet.seq,
                                                packet.length, packet.token))
            else:
                self.counters.add("direct")
        elif packet.route == "eager":
            ring = self.rings[packet.context]
            for index, flit in enumerate(packet.payload):
                self.write_slot(ring, packet.slot + 1 + index, flit)
            self.counters.add("eager", certain=not mismatch)
            reason = REASON_MISMATCH if mismatch else packet.reason
            self.events.append(packet_event(KIND_EAGER, reason, packet.flow, packet.context,
                                            packet.gen, packet.seq, packet.length,
                                            packet.token, packet.slot))

    # COMMANDS
    def command(self, data):
        opcode = field(data, 0, 4)
        tag = field(data, 8, 8)
        if opcode == 1:
            token = field(data, 16, 11)
            word = secded_encode(field(data, 32, 56))
            if field(data, 102, 1):
                word ^= 1 << field(data, 96, 6)
            if field(data, 110, 1):
                word ^= 1 << field(data, 104, 6)
            self.tokens[token] = word
            event = command_event(opcode, tag, low=token)
        elif opcode == 2:
            flow = self.flows[field(data, 16, 8)]
            if field(data, 24, 1):
                flow.seq = field(data, 32, 16)
            if field(data, 25, 1):
                flow.gen = field(data, 48, 8)
            if field(data, 26, 1):
                flow.context = field(data, 56, 5)
            if field(data, 27, 1):
                flow.enabled = field(data, 61, 1)
                flow.diverting = field(data, 62, 1)
            if field(data, 28, 1):
                flow.packets = 0
                flow.failed = 0
            event = command_event(opcode, tag)
        elif opcode == 3:
            state = self.flows[field(data, 16, 8)].pack()
            event = command_event(opcode, tag, low=state & mask(32), high=state >> 64)
        else:
            event = command_event(opcode, tag, status=1)
        self.events.append(event)
        return event

    # REGISTERS
    def ring_register(self, address):
        if address < RING_REGION:
            return None, None
        context, offset = divmod(address - RING_REGION, RING_STRIDE)
        if context >= self.contexts or offset > 0x10 or offset % 4:
            return None, None
        return self.rings[context], offset

    def register_read(self, address):
        fixed = {
            0x00: ID_VALUE,
            0x04: self.control,
            0x08: 1,
            0x0C: self.contexts,
            0x10: self.counters.range("crc")[0],
            0x14: self.counters.range("ecc_corrected")[0],
            0x18: self.counters.range("ecc_uncorrectable")[0],
            0x1C: self.counters.range("discards")[0],
            0x20: self.counters.range("direct")[0],
            0x24: self.counters.range("eager")[0],
            0x28: self.counters.range("ring_discards")[0],
        }
        if address in fixed:
            return fixed[address], OKAY
        ring, offset = self.ring_register(address)
        if ring is None:
            return 0, SLVERR
        values = {0x0: ring.base_low & 0xFFFFFFC0, 0x4: ring.base_high, 0x8: ring.config,
                  0xC: ring.read, 0x10: ring.write}
        return values[offset], OKAY

    def register_write(self, address, data, strobe=0xF):
        byte_mask = sum(0xFF << (8 * lane) for lane in range(4) if (strobe >> lane) & 1)

        def merge(old):
            return (old & ~byte_mask) | (data & byte_mask)

        if address == 0x04:
            self.control = merge(self.control)
            return OKAY
        if address < RING_REGION:
            return OKAY if address <= 0x28 and address % 4 == 0 else SLVERR
        ring, offset = self.ring_register(address)
        if ring is None:
            return SLVERR
        if offset == 0x0:
            ring.base_low = merge(ring.base_low) & 0xFFFFFFC0
        elif offset == 0x4:
            ring.base_high = merge(ring.base_high)
        elif offset == 0x8:
            ring.config = merge(ring.config)
        elif offset == 0xC:
            ring.read = merge(ring.read) & 0xFFFF
        return OKAY

    def counter_range(self, address):
        names = {0x10: "crc", 0x14: "ecc_corrected", 0x18: "ecc_uncorrectable",
                 0x1C: "discards", 0x20: "direct", 0x24: "eager",
                 0x28: "ring_discards"}
        return self.counters.range(names[address])


# SCENARIO
# Record types of the stimulus file, in bits [263:256] of each line.
RECORD_END = 0x00
RECORD_FLIT = 0x10          # plus 1 for sop and 2 for eop
RECORD_COMMAND = 0x20
RECORD_WRITE = 0x30         # [47:32] address, [31:0] value, [49:48] response
RECORD_READ = 0x31          # [47:32] address, [31:0] expected value, [49:48] response
RECORD_READ_RANGE = 0x32    # [47:32] address, [31:0] lowest value, [95:64] highest value
RECORD_BARRIER = 0x40       # [15:0] idle cycles after the last flit


# The scenario uses contexts below FEWEST_CONTEXTS and the last of the 32, so
# its outcome is the same for every accepted NUM_CONTEXTS.
class Scenario:
    def __init__(self, seed, contexts=FEWEST_CONTEXTS):
        self.random = random.Random(seed)
        self.engine = Engine(contexts)
        self.records = []
        self.tag = 0

    def barrier(self, cycles=200):
        self.records.append((RECORD_BARRIER, cycles))

    def write(self, address, data):
        response = self.engine.register_write(address, data)
        self.records.append((RECORD_WRITE, (response << 48) | (address << 32) | data))

    def read(self, address):
        value, response = self.engine.register_read(address)
        self.records.append((RECORD_READ, (response << 48) | (address << 32) | value))

    def read_counter(self, address):
        low, high = self.engine.counter_range(address)
        self.records.append((RECORD_READ_RANGE, (high << 64) | (address << 32) | low))

    def read_context_count(self):
        self.records.append((RECORD_READ_RANGE, (MOST_CONTEXTS << 64) | (0x0C << 32) | FEWEST_CONTEXTS))

    def command(self, data):
        self.tag = (self.tag + 1) & 0xFF
        data |= self.tag << 8
        self.records.append((RECORD_COMMAND, data))
        self.engine.command(data)

    def token_write(self, token, frame, page_code, gen, context, valid, flips=()):
        entry = frame | (page_code << 36) | (gen << 40) | (context << 48) | (valid << 53)
        data = 1 | (token << 16) | (entry << 32)
        if len(flips) > 0:
            data |= (flips[0] << 96) | (1 << 102)
        if len(flips) > 1:
            data |= (flips[1] << 104) | (1 << 110)
        self.command(data)

    def flow_write(self, flow, seq, gen, context, enabled, diverting=0, clear=1):
        data = 2 | (flow << 16) | (0xF << 24) | (clear << 28)
        data |= (seq << 32) | (gen << 48) | (context << 56) | (enabled << 61) | (diverting << 62)
        self.command(data)

    def flow_read(self, flow):
        self.command(3 | (flow << 16))

    def flit(self, data, sop, eop):
        self.records.append((RECORD_FLIT | sop | (eop << 1), data))
        self.engine.flit(data, sop, eop)

    def packet(self, flow, token, gen, seq, offset, length, flits=None, crc_flip=0, last_eop=True):
        software = self.random.getrandbits(136)
        count = payload_flits(length) if flits is None else flits
        reserved = self.random.getrandbits(5)
        self.flit(make_header(flow, token, gen, seq, offset, length, software, crc_flip, reserved),
                  1, int(count == 0 and last_eop))
        for index in range(count):
            last = index == count - 1 and last_eop
            self.flit(self.random.getrandbits(256), 0, int(last))

    def stimulus_lines(self):
        lines = [f"{kind:02x}{data:064x}" for kind, data in self.records]
        lines.append(f"{RECORD_END:02x}{0:064x}")
        return lines

    def event_lines(self):
        lines = [f"{event:032x}" for event in self.engine.events]
        lines.append(f"{0:032x}")
        return lines

    def image_lines(self):
        lines = {}
        for address, value in self.engine.memory.items():
            line, byte = divmod(address, LINE_BYTES)
            enables, data = lines.get(line, (0, 0))
            lines[line] = (enables | (1 << byte), data | (value << (8 * byte)))
        text = [f"{line * LINE_BYTES:016x}{enables:016x}{data:0128x}"
                for line, (enables, data) in sorted(lines.items())]
        text.append(f"{0:016x}{0:016x}{0:0128x}")
        text.append(f"{0:016x}{self.engine.bytes_written:016x}{0:0128x}")
        return text


def build_scenario(seed, contexts=FEWEST_CONTEXTS):
    scenario = Scenario(seed, contexts)
    pick = scenario.random

    # RINGS: contexts 0 to 3 enabled, 4 disabled, 5 short
    ring_sizes = {0: 8, 1: 8, 2: 6, 3: 7, 5: 4}
    for context, log2 in ring_sizes.items():
        base = 0x4000_0000 + context * 0x10_0000
        scenario.write(RING_REGION + RING_STRIDE * context, base & 0xFFFFFFFF)
        scenario.write(RING_REGION + RING_STRIDE * context + 4, 0x12 if context == 1 else 0)
        scenario.write(RING_REGION + RING_STRIDE * context + 8, (1 << 31) | log2)
    scenario.write(RING_REGION + RING_STRIDE * 4 + 8, 0x3)
    scenario.write(0x04, 24)

    # TOKENS
    tokens = {}
    for token in (3, 17, 260, 511, 1024, 2047):
        frame = 0x10000 + token * 0x80
        if token == 2047:
            frame |= 0xA_5000_0000
        page_code = pick.choice((1, 2, 4))
        context = pick.choice((0, 1, 2, 3))
        tokens[token] = [frame, page_code, 0x20 + token % 7, context, 0]
        scenario.token_write(token, frame, page_code, tokens[token][2], context, 1)
    scenario.token_write(40, 0x30000, 0, 0x23, 2, 0)
    scenario.token_write(41, 0x30100, 10, 0x23, 2, 1)
    scenario.token_write(42, 0x30200, 0, 0x23, 2, 1, flips=(5, 50))
    scenario.token_write(43, 0x30300, 1, 0x23, 2, 1, flips=(60,))
    scenario.token_write(44, 0x30400, 1, 0x23, 0, 1, flips=(17,))
    scenario.token_write(45, 0x30500, 0, 0x99, 2, 1)

    # FLOWS
    flows = {}
    for flow, token in ((1, 3), (9, 17), (33, 260), (100, 511), (200, 1024), (255, 2047)):
        context = tokens[token][3]
        gen = tokens[token][2]
        flows[flow] = token
        scenario.flow_write(flow, pick.randrange(0, 0x10000), gen, context, 1)
    scenario.flow_write(7, 5, 0x23, 2, 1)
    scenario.flow_write(8, 0, 0x10, 5, 1, diverting=1)
    scenario.flow_write(12, 0, 0, 4, 1, diverting=1)
    scenario.flow_write(14, 0, 0, ALL_CONTEXTS - 1, 1, diverting=1)
    scenario.command(9)
    scenario.command(0)
    scenario.barrier(20)
    for flow in list(flows) + [7, 8]:
        scenario.flow_read(flow)

    # TRAFFIC
    def in_order(flow):
        state = scenario.engine.flows[flow]
        return state.gen, state.seq

    for index, token in enumerate((40, 41, 42, 43, 44, 45)):
        scenario.packet(7, token, 0x23, in_order(7)[1], 64 * index + 8, 40)
    scenario.packet(8, 3, 0x10, 9, 0, 70, flits=2)
    scenario.packet(8, 3, 0x10, 9, 0, 20, flits=2)

    for _ in range(170):
        flow = pick.choice(list(flows))
        token = flows[flow]
        gen, seq = in_order(flow)
        if scenario.engine.flows[flow].diverting and pick.randrange(2):
            gen, seq = (gen + 1) & 0xFF, 0
            tokens[token][2] = gen
            scenario.barrier(20)
            frame, page_code, _, context, _ = tokens[token]
            scenario.token_write(token, frame, page_code, gen, context, 1)
        length = pick.choice((1, 5, 31, 32, 33, 64, 96, 100, 200, 255, 300))
        cursor = tokens[token]
        offset = cursor[4]
        cursor[4] += length + pick.randrange(0, 40)
        kind = pick.randrange(100)
        if kind < 55:
            scenario.packet(flow, token, gen, seq, offset, length)
        elif kind < 60:
            scenario.packet(flow, token, (gen + 1) & 0xFF, 0, offset, length)
            tokens[token][2] = (gen + 1) & 0xFF
            frame, page_code, new_gen, context, _ = tokens[token]
            scenario.barrier(20)
            scenario.token_write(token, frame, page_code, new_gen, context, 1)
        elif kind < 65:
            scenario.packet(flow, token, gen, (seq + 3) & 0xFFFF, offset, length)
        elif kind < 68:
            scenario.packet(flow, token, gen, seq, offset, length, crc_flip=1 << pick.randrange(32))
        elif kind < 71:
            scenario.packet(flow, token, gen, seq, offset, pick.choice((0, 4097, 0xFFFF)), flits=2)
        elif kind < 74:
            scenario.packet(pick.choice((12, 13)), token, 0, 0, offset, length)
        elif kind < 77:
            # Three headers that need a flow check in consecutive cycles are
            # avoided, because the middle one would depend on link timing.
            scenario.packet(flow, token, gen, seq, offset, length, flits=payload_flits(length) - 1)
            if payload_flits(length) == 1:
                gen, seq = in_order(flow)
                offset = cursor[4]
                cursor[4] += 64
                scenario.packet(flow, token, gen, seq, offset, 64)
        elif kind < 80:
            scenario.packet(flow, token, gen, seq, offset, length, flits=payload_flits(length) + 1)
        elif kind < 83:
            scenario.packet(flow, token, gen, seq, offset, max(length, 33), last_eop=False)
            gen, seq = in_order(flow)
            offset = cursor[4]
            cursor[4] += length
            scenario.packet(flow, token, gen, seq, offset, length)
        elif kind < 85:
            scenario.flit(pick.getrandbits(256), 0, pick.randrange(2))
        elif kind < 88:
            scenario.packet(7, pick.choice((40, 41, 42, 43, 44, 45)), 0x23, in_order(7)[1],
                            pick.randrange(0, 8192), length)
        elif kind < 91:
            scenario.packet(8, token, 0x10, 9, offset, length)
        elif kind < 94:
            page = 4096 << tokens[token][1]
            scenario.packet(flow, token, gen, seq, page - length // 2, length)
        else:
            scenario.packet(flow, 44, gen, seq, offset, length)
    scenario.packet(1, 3, in_order(1)[0], in_order(1)[1], tokens[3][4], MAX_LENGTH)
    scenario.barrier(400)

    # CONTEXT WITHOUT RING REGISTERS
    scenario.write(RING_REGION + RING_STRIDE * (ALL_CONTEXTS - 1) + 8, (1 << 31) | 6)
    scenario.read(RING_REGION + RING_STRIDE * (ALL_CONTEXTS - 1) + 8)
    for length in (40, 100):
        scenario.packet(14, 3, 0, 0, 0, length)
    scenario.barrier(200)

    # RESULTS
    for flow in list(flows) + [7, 8, 12, 13, 14]:
        scenario.flow_read(flow)
    scenario.barrier(20)
    for address in (0x10, 0x14, 0x18, 0x1C, 0x20, 0x24, 0x28):
        scenario.read_counter(address)
    for context in range(6):
        scenario.read(RING_REGION + RING_STRIDE * context + 0x10)
    scenario.read(0x00)
    scenario.read_context_count()
    scenario.read(0x2C)
    return scenario


def write_cases(directory, seed):
    scenario = build_scenario(seed)
    command = f"python3 model/erx_model.py --cases {directory} --seed {seed}"
    files = {
        "model_stimulus.hex": scenario.stimulus_lines(),
        "model_events.hex": scenario.event_lines(),
        "model_image.hex": scenario.image_lines(),
    }
    for name, lines in files.items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write(f"// generated by: {command}\n")
            handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    write_cases(arguments.cases, arguments.seed)


if __name__ == "__main__":
    main()
