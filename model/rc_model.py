"""barreleye-rc reference model"""

MIDDLES = 128
SWITCHES = 64
BANKS = 8
MAP_BANKS = 4

# result status codes
ADD_DONE = 0
DROP_DONE = 1
ADD_REFUSED = 2
FORMAT_ERROR = 3
SOURCE_BUSY = 4
DESTINATION_BUSY = 5
NOT_CONNECTED = 6
DROP_MISMATCH = 7
PARITY_ERROR = 8

STATUS_NAMES = {
    ADD_DONE: "ADD_DONE",
    DROP_DONE: "DROP_DONE",
    ADD_REFUSED: "ADD_REFUSED",
    FORMAT_ERROR: "FORMAT_ERROR",
    SOURCE_BUSY: "SOURCE_BUSY",
    DESTINATION_BUSY: "DESTINATION_BUSY",
    NOT_CONNECTED: "NOT_CONNECTED",
    DROP_MISMATCH: "DROP_MISMATCH",
    PARITY_ERROR: "PARITY_ERROR",
}

# opcodes
OP_ADD = 1
OP_DROP = 2

# debug memory codes
MEMORY_AVAILABILITY = 0
MEMORY_INGRESS = 1
MEMORY_EGRESS = 2

# register addresses
REG_ID = 0x000
REG_CONTROL = 0x004
REG_STATUS = 0x008
REG_IRQ_STATUS = 0x00C
REG_IRQ_ENABLE = 0x010
REG_ADDS_DONE = 0x020
REG_ADDS_REFUSED = 0x024
REG_ADDS_REJECTED = 0x028
REG_DROPS_DONE = 0x02C
REG_DROPS_REJECTED = 0x030
REG_FRAMES = 0x034
REG_PARITY_ERRORS = 0x038
REG_STALL_CYCLES = 0x03C
REG_RESERVED = 0x040
REG_THRESHOLD = 0x040
REG_DEBUG_ADDRESS = 0x080
REG_DEBUG_COMMAND = 0x084
REG_DEBUG_DATA_LOW = 0x088
REG_DEBUG_DATA_HIGH = 0x08C

ID_VALUE = 0x42520100

# protection-reserve revision
THRESHOLD_RESET = 127
PROTECTION_FLAG = 0x10

MASK64 = (1 << 64) - 1


def popcount(value):
    return bin(value).count("1")


def egress_bank(destination):
    return (destination & 3) ^ ((destination >> 4) & 3)


def ingress_bank(source):
    return (source & 3) ^ ((source >> 4) & 3)


def map_address(tributary):
    return tributary >> 2


def availability_address(page, kind, slot):
    return (page << 5) | (kind << 4) | slot


def with_parity(word):
    return word | (popcount(word) & 1)


def header_word(opcode, count, source, tag, flags=0, reserved=0):
    """Build a request header beat"""
    return ((opcode & 3) << 62) | ((flags & 0x1F) << 57) | ((count & 0x7F) << 50) \
        | ((source & 0x3FF) << 40) | ((reserved & 0xFFFFFF) << 16) | (tag & 0xFFFF)


def destination_beats(destinations, filler=0):
    """Pack destinations six to a beat, unused fields filled with filler"""
    beats = []
    for first in range(0, len(destinations), 6):
        group = destinations[first:first + 6]
        word = 0
        for position in range(6):
            value = group[position] if position < len(group) else filler
            word |= (value & 0x3FF) << (10 * position)
        beats.append(word)
    return beats


def request_beats(opcode, source, destinations, tag, flags=0, count=None):
    """Header beat followed by the destination beats"""
    if count is None:
        count = len(destinations)
    return [header_word(opcode, count, source, tag, flags)] + destination_beats(destinations)


def result_header(status, flags, source, middles, tag):
    word = (status << 60) | (len(middles) << 58) | ((flags & 0x1F) << 53) | ((source & 0x3FF) << 40)
    for index, middle in enumerate(middles):
        word |= middle << (16 + 7 * index)
    return word | (tag & 0xFFFF)


class Model:
    """Transaction-level model of the block's memories, results and registers

    With reserve set the model is the protection-reserve revision: a threshold
    register at 0x040 and the protection flag in request header bit 61.
    """

    def __init__(self, reserve=False):
        self.reserve = reserve
        self.reset()

    # core reset and initialization
    def reset(self):
        self.availability = [[MASK64] * 64 for _ in range(BANKS)]
        self.ingress_map = [[0] * 256 for _ in range(MAP_BANKS)]
        self.egress_map = [[0] * 256 for _ in range(MAP_BANKS)]
        self.changed = False
        self.counters = {
            REG_ADDS_DONE: 0,
            REG_ADDS_REFUSED: 0,
            REG_ADDS_REJECTED: 0,
            REG_DROPS_DONE: 0,
            REG_DROPS_REJECTED: 0,
            REG_FRAMES: 0,
            REG_PARITY_ERRORS: 0,
            REG_STALL_CYCLES: 0,
        }
        self.irq_status = 0
        self.irq_enable = 0
        self.control = 0
        self.debug_address = 0
        self.debug_data = 0
        self.threshold = THRESHOLD_RESET

    # availability access
    def free_egress(self, middle, page=0):
        return self.availability[middle % 8][availability_address(page, 0, middle // 8)]

    def set_free_egress(self, middle, value):
        self.availability[middle % 8][availability_address(0, 0, middle // 8)] = value & MASK64

    def input_free(self, ingress, middle, page=0):
        word = self.availability[middle % 8][availability_address(page, 1, ingress // 4)]
        return (word >> (16 * (ingress % 4) + middle // 8)) & 1

    def set_input_free(self, ingress, middle, free):
        bank = middle % 8
        address = availability_address(0, 1, ingress // 4)
        bit = 1 << (16 * (ingress % 4) + middle // 8)
        if free:
            self.availability[bank][address] |= bit
        else:
            self.availability[bank][address] &= ~bit

    # map access
    def ingress_entry(self, source):
        return self.ingress_map[ingress_bank(source)][map_address(source)]

    def set_ingress_entry(self, source, word):
        self.ingress_map[ingress_bank(source)][map_address(source)] = word & 0xFFFFFFFF

    def egress_entry(self, destination):
        return self.egress_map[egress_bank(destination)][map_address(destination)]

    def set_egress_entry(self, destination, word):
        self.egress_map[egress_bank(destination)][map_address(destination)] = word & 0xFFFF

    # debug window
    def debug_word(self, memory, bank, word):
        if memory == MEMORY_AVAILABILITY:
            return self.availability[bank][word]
        if memory == MEMORY_INGRESS:
            return self.ingress_map[bank][word]
        return self.egress_map[bank][word]

    def debug_write(self, memory, bank, word, value):
        if memory == MEMORY_AVAILABILITY:
            self.availability[bank][word] = value & MASK64
            self.changed = True
        elif memory == MEMORY_INGRESS:
            self.ingress_map[bank][word] = value & 0xFFFFFFFF
        else:
            self.egress_map[bank][word] = value & 0xFFFF

    @staticmethod
    def debug_access_legal(memory, bank, word):
        if memory == MEMORY_AVAILABILITY:
            return bank <= 7 and word <= 63
        if memory in (MEMORY_INGRESS, MEMORY_EGRESS):
            return bank <= 3 and word <= 255
        return False

    # frame boundary
    def frame(self):
        """Copy the next page into the live page when anything changed"""
        copied = self.changed
        if copied:
            for bank in range(BANKS):
                for address in range(32):
                    self.availability[bank][32 + address] = self.availability[bank][address]
        self.changed = False
        self.counters[REG_FRAMES] += 1
        return copied

    # request decoding
    @staticmethod
    def decode(beats):
        header = beats[0]
        opcode = (header >> 62) & 3
        flags = (header >> 57) & 0x1F
        count = (header >> 50) & 0x7F
        source = (header >> 40) & 0x3FF
        tag = header & 0xFFFF
        format_ok = opcode in (OP_ADD, OP_DROP) and 1 <= count <= 64
        destinations = []
        if format_ok and len(beats) != 1 + (count + 5) // 6:
            format_ok = False
        if format_ok:
            for index in range(count):
                beat = beats[1 + index // 6]
                destinations.append((beat >> (10 * (index % 6))) & 0x3FF)
            for index in range(1, count):
                if destinations[index] <= destinations[index - 1]:
                    format_ok = False
        return opcode, flags, count, source, tag, destinations, format_ok

    # route computation
    def eligible(self, middle, protected):
        """Middles above the threshold are kept for protection adds"""
        return not self.reserve or protected or middle <= self.threshold

    def route(self, source, uncovered, protected=False):
        """Greedy three-pass cover; returns the picks or None when refused"""
        ingress = source >> 4
        picks = []
        for _ in range(3):
            if uncovered == 0:
                break
            best_middle = 0
            best_count = 0
            for middle in range(MIDDLES):
                if not self.input_free(ingress, middle) or not self.eligible(middle, protected):
                    continue
                count = popcount(self.free_egress(middle) & uncovered)
                if count > best_count:
                    best_count = count
                    best_middle = middle
            if best_count == 0:
                return None
            cover = self.free_egress(best_middle) & uncovered
            picks.append((best_middle, cover))
            uncovered &= ~cover
        if uncovered != 0:
            return None
        return picks

    # one request, whatever its outcome
    def process(self, beats):
        """Apply one request and return its result beats and status"""
        opcode, flags, count, source, tag, destinations, format_ok = self.decode(beats)
        if not format_ok:
            status, picks = FORMAT_ERROR, []
        elif opcode == OP_ADD:
            status, picks = self.add(source, destinations, bool(flags & PROTECTION_FLAG))
        else:
            status, picks = self.drop(source, destinations)
        self.count(opcode, status)
        middles = [middle for middle, _ in picks]
        result = [result_header(status, flags, source, middles, tag)]
        result += [cover for _, cover in picks]
        return result, status

    def add(self, source, destinations, protected=False):
        entries = [self.egress_entry(destination) for destination in destinations]

        # check parity, source, destinations
        if any(popcount(entry) & 1 for entry in entries):
            return PARITY_ERROR, []
        if self.ingress_entry(source) >> 31:
            return SOURCE_BUSY, []
        if any(entry >> 15 for entry in entries):
            return DESTINATION_BUSY, []

        # route
        uncovered = 0
        for destination in destinations:
            uncovered |= 1 << (destination >> 4)
        picks = self.route(source, uncovered, protected)
        if picks is None:
            return ADD_REFUSED, []

        # reserve links
        ingress = source >> 4
        for middle, cover in picks:
            self.set_input_free(ingress, middle, 0)
            self.set_free_egress(middle, self.free_egress(middle) & ~cover)

        # write maps
        middles = [middle for middle, _ in picks] + [0, 0, 0]
        self.set_ingress_entry(source, (1 << 31) | (len(picks) << 29) | (middles[0] << 22)
                               | (middles[1] << 15) | (middles[2] << 8) | len(destinations))
        for destination in destinations:
            switch = destination >> 4
            middle = [m for m, cover in picks if (cover >> switch) & 1][0]
            self.set_egress_entry(destination, with_parity((1 << 15) | (middle << 8) | (ingress << 2)))
        self.changed = True
        return ADD_DONE, picks

    def drop(self, source, destinations):
        entries = [self.egress_entry(destination) for destination in destinations]
        ingress_word = self.ingress_entry(source)
        ingress = source >> 4

        # check parity and connection
        if any(popcount(entry) & 1 for entry in entries):
            return PARITY_ERROR, []
        if not ingress_word >> 31:
            return NOT_CONNECTED, []
        stored_k = (ingress_word >> 29) & 3
        stored_middles = [(ingress_word >> 22) & 0x7F, (ingress_word >> 15) & 0x7F,
                          (ingress_word >> 8) & 0x7F][:stored_k]
        stored_count = ingress_word & 0x7F
        if stored_count != len(destinations):
            return DROP_MISMATCH, []
        for entry in entries:
            if not entry >> 15:
                return DROP_MISMATCH, []
            if (entry >> 2) & 0x3F != ingress:
                return DROP_MISMATCH, []
            if (entry >> 8) & 0x7F not in stored_middles:
                return DROP_MISMATCH, []

        # rebuild covers from the egress entries
        covers = [0] * stored_k
        for destination, entry in zip(destinations, entries):
            covers[stored_middles.index((entry >> 8) & 0x7F)] |= 1 << (destination >> 4)

        # free links and invalidate entries
        for middle, cover in zip(stored_middles, covers):
            self.set_input_free(ingress, middle, 1)
            self.set_free_egress(middle, self.free_egress(middle) | cover)
        self.set_ingress_entry(source, 0)
        for destination in destinations:
            self.set_egress_entry(destination, 0)
        self.changed = True
        return DROP_DONE, list(zip(stored_middles, covers))

    # counters and interrupt status
    def count(self, opcode, status):
        if status == ADD_DONE:
            self.counters[REG_ADDS_DONE] += 1
        elif status == ADD_REFUSED:
            self.counters[REG_ADDS_REFUSED] += 1
            self.irq_status |= 1
        elif status == DROP_DONE:
            self.counters[REG_DROPS_DONE] += 1
        elif opcode == OP_DROP:
            self.counters[REG_DROPS_REJECTED] += 1
        else:
            self.counters[REG_ADDS_REJECTED] += 1
        if status == PARITY_ERROR:
            self.counters[REG_PARITY_ERRORS] += 1
            self.irq_status |= 2

    def register(self, address):
        """Register value as read over APB, None for unmapped"""
        if address in self.counters:
            return self.counters[address] & 0xFFFFFFFF
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.control
        if address == REG_IRQ_STATUS:
            return self.irq_status
        if address == REG_IRQ_ENABLE:
            return self.irq_enable
        if address == REG_THRESHOLD:
            return self.threshold if self.reserve else 0
        if address == REG_DEBUG_ADDRESS:
            return self.debug_address
        if address == REG_DEBUG_COMMAND:
            return 0
        if address == REG_DEBUG_DATA_LOW:
            return self.debug_data & 0xFFFFFFFF
        if address == REG_DEBUG_DATA_HIGH:
            return self.debug_data >> 32
        return None

    def write_register(self, address, value):
        """Registers whose writes the model follows"""
        if address == REG_THRESHOLD and self.reserve:
            self.threshold = value & 0x7F

    def irq(self):
        return int(bool(self.irq_status & self.irq_enable))

    # egress-map accesses for the add start bound
    @staticmethod
    def bank_counts(destinations):
        counts = [0] * MAP_BANKS
        for destination in destinations:
            counts[egress_bank(destination)] += 1
        return counts

    @staticmethod
    def stall_excess(previous_destinations, destinations):
        """Cycles an add start waits behind the previous request's map writes"""
        # A bank's walker reaches this add's reads only after the previous request's decision, so at
        # most 62 reads fit before the read deadline, however few writes came before them.
        previous = Model.bank_counts(previous_destinations)
        current = Model.bank_counts(destinations)
        return max(0, max(max(p + c - 64, c - 62) for p, c in zip(previous, current)))


def self_check():
    """Work a few cases by hand against the model"""
    model = Model()

    # add from idle picks middle 0
    result, status = model.process(request_beats(OP_ADD, 0x015, [0x020, 0x031], 7))
    assert status == ADD_DONE and result[1] == (1 << 2) | (1 << 3), result
    assert (result[0] >> 16) & 0x7F == 0

    # same ingress goes to middle 1
    result, status = model.process(request_beats(OP_ADD, 0x016, [0x021], 8))
    assert status == ADD_DONE and (result[0] >> 16) & 0x7F == 1

    # busy source, busy destination, order
    assert model.process(request_beats(OP_ADD, 0x015, [0x100], 9))[1] == SOURCE_BUSY
    assert model.process(request_beats(OP_ADD, 0x200, [0x031], 9))[1] == DESTINATION_BUSY
    assert model.process(request_beats(OP_ADD, 0x200, [0x031, 0x031], 9))[1] == FORMAT_ERROR

    # mismatch then drop
    assert model.process(request_beats(OP_DROP, 0x015, [0x020], 10))[1] == DROP_MISMATCH
    assert model.process(request_beats(OP_DROP, 0x015, [0x020, 0x032], 10))[1] == DROP_MISMATCH
    result, status = model.process(request_beats(OP_DROP, 0x015, [0x020, 0x031], 11))
    assert status == DROP_DONE and result[1] == (1 << 2) | (1 << 3)
    assert model.process(request_beats(OP_DROP, 0x015, [0x020, 0x031], 12))[1] == NOT_CONNECTED
    assert model.free_egress(0) == MASK64

    # parity
    destination = 0x021
    model.set_egress_entry(destination, model.egress_entry(destination) ^ 0x8000)
    assert model.process(request_beats(OP_ADD, 0x300, [destination], 13))[1] == PARITY_ERROR
    assert model.process(request_beats(OP_DROP, 0x016, [destination], 13))[1] == PARITY_ERROR
    assert model.counters[REG_PARITY_ERRORS] == 2

    # protection reserve at threshold 0
    model = Model(reserve=True)
    assert model.register(REG_THRESHOLD) == THRESHOLD_RESET
    model.write_register(REG_THRESHOLD, 0x100)
    result, status = model.process(request_beats(OP_ADD, 0x015, [0x020], 14))
    assert status == ADD_DONE and (result[0] >> 16) & 0x7F == 0
    assert model.process(request_beats(OP_ADD, 0x016, [0x021], 15))[1] == ADD_REFUSED
    result, status = model.process(request_beats(OP_ADD, 0x016, [0x021], 16, flags=PROTECTION_FLAG))
    assert status == ADD_DONE and (result[0] >> 16) & 0x7F == 1
    assert Model().register(REG_THRESHOLD) == 0
    return True


if __name__ == "__main__":
    print("model self check", "passed" if self_check() else "failed")
