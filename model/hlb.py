BG_QUEUE_DEPTH = 8
REQUESTERS = 4
CHANNELS = 16
BANK_GROUPS = 4
WINDOWS = 64
WINDOW_MEMBERS_MAX = 8
ROB_SLOTS = 256
TS_ENTRIES = 32
BANK_OCCUPANCY_MAX = 8

HOP_DONE = 0x3F
OP_WRITE = 1
OP_READ = 2
RING_NODES = 5


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def popcount(value):
    return bin(value).count("1")


# ADDRESS DECODE

def decode(hdr):
    addr = bits(hdr, 0, 40)
    return {
        "column": bits(addr, 5, 6),
        "bank": bits(addr, 11, 2),
        "bg": bits(addr, 13, 2) ^ bits(addr, 15, 2),
        "row": bits(addr, 15, 15),
        "window": bits(addr, 15, 6) ^ bits(addr, 21, 6) ^ bits(addr, 27, 6) ^ bits(addr, 33, 6),
        "write": bits(hdr, 40, 1),
        "direct": bits(hdr, 41, 1),
        "direct_channel": bits(hdr, 42, 4),
        "txn": bits(hdr, 48, 16),
        "handle": bits(hdr, 64, 32),
    }


def make_header(addr, write, direct, direct_channel, txn, handle):
    return ((addr & ((1 << 40) - 1)) | (write << 40) | (direct << 41) | (direct_channel << 42)
            | (txn << 48) | (handle << 64))


def reset_mask(window):
    mask = 0
    for k in range(WINDOW_MEMBERS_MAX):
        mask |= 1 << ((window + k) % CHANNELS)
    return mask


def reset_table():
    return [reset_mask(w) for w in range(WINDOWS)]


def request_mask(fields, table):
    if fields["direct"]:
        return 1 << fields["direct_channel"]
    return table[fields["window"]]


def command_upper(fields):
    """Command bits [31:5], everything the request fixes except the tag."""
    return (fields["write"] | (fields["bg"] << 1) | (fields["bank"] << 3) | (fields["row"] << 5)
            | (fields["column"] << 20) | (fields["direct"] << 26))


def command_fields(cmd):
    return {
        "tag": bits(cmd, 0, 5),
        "upper": bits(cmd, 5, 27),
        "bg": bits(cmd, 6, 2),
        "bank": bits(cmd, 8, 2),
        "handle": bits(cmd, 32, 32),
        "slot": bits(cmd, 64, 8),
    }


def record_latency(latency):
    """The record's latency field and the average's lat: the true latency in clk_div2 cycles, saturated.

    Release 1.1 gives min(255, L) for any L. Release 1.0 took L from a 16-bit count and gave
    min(255, L % 65536)."""
    return min(latency, 255)


def record(fields, channel, cpl, latency):
    latency = record_latency(latency)
    return (fields["txn"] | (fields["write"] << 16) | (bits(cpl, 5, 3) << 17) | (channel << 20)
            | (latency << 24) | (bits(cpl, 8, 32) << 32))


# STEERING

def least_score(candidates, score):
    """Eligible channel with the least score, ties to the lower channel."""
    best = None
    for c in candidates:
        if best is None or score[c] < score[best]:
            best = c
    return best


class Steering:
    """R3 and R4 of the request pipeline: prefix counts, credits, holds, rotating priority."""

    def __init__(self, depth=BG_QUEUE_DEPTH):
        self.depth = depth
        self.credit = [[depth] * BANK_GROUPS for _ in range(CHANNELS)]
        self.pick_r4 = [[0] * BANK_GROUPS for _ in range(CHANNELS)]
        self.priority = 0
        self.inflight = [0] * CHANNELS

    def choose(self, requests, score):
        """requests[r] is (mask, bg) or None. Returns the picked channel per requester or None."""
        order = [(self.priority + i) % REQUESTERS for i in range(REQUESTERS)]
        picks = [None] * REQUESTERS
        for position, r in enumerate(order):
            if requests[r] is None:
                continue
            mask, bg = requests[r]
            prefix = sum(1 for ahead in order[:position]
                         if requests[ahead] is not None and requests[ahead][1] == bg)
            eligible = [c for c in range(CHANNELS)
                        if mask >> c & 1 and self.credit[c][bg] - self.pick_r4[c][bg] > prefix]
            picks[r] = least_score(eligible, score)
        return picks

    def step(self, requests, score, returned):
        """One core cycle. returned[c][bg] counts credits the top counts in this cycle."""
        picks = self.choose(requests, score)
        for c in range(CHANNELS):
            for bg in range(BANK_GROUPS):
                self.credit[c][bg] += returned[c][bg] - self.pick_r4[c][bg]
                assert 0 <= self.credit[c][bg] <= self.depth, "credit out of range"
        self.pick_r4 = [[0] * BANK_GROUPS for _ in range(CHANNELS)]
        for r, c in enumerate(picks):
            if c is not None:
                self.pick_r4[c][requests[r][1]] += 1
                self.inflight[c] += 1
        self.priority = (self.priority + 1) % REQUESTERS
        return picks


def top_score(part_score, inflight):
    return min(255, part_score + 2 * inflight)


def part_score(lat_avg, lat_shift, occupancy, throttle, outstanding):
    return min(255, (lat_avg >> (4 + lat_shift)) + occupancy // 4 + throttle // 4 + outstanding // 2)


def lat_average(lat_avg, latency, avg_shift):
    """12-bit fixed point with 4 fraction bits, taking the record's latency field for a true latency."""
    step = ((record_latency(latency) << 4) - lat_avg) >> avg_shift
    return max(0, min(4095, lat_avg + step))


# REORDER BUFFER

class Rob:
    """Per-requester slots allocated in request order and released in the same order."""

    def __init__(self):
        self.next_slot = 0
        self.head = 0
        self.records = {}

    def allocate(self):
        assert self.next_slot - self.head < ROB_SLOTS, "ROB full"
        slot = self.next_slot % ROB_SLOTS
        self.next_slot += 1
        return slot

    def complete(self, sequence, rec):
        self.records[sequence] = rec

    def release(self):
        rec = self.records.pop(self.head, None)
        if rec is not None:
            self.head += 1
        return rec


# CONFIGURATION RING

# Addresses that are not listed read as 0, and writes to them are acknowledged
TOP_RESET = {0x08: 0x01, 0x09: 16, 0x0A: 0x00}
PART_RESET = {0x00: 2, 0x01: 3, 0x02: 1, 0x03: 0}


class TopRegisters:
    """A mask is known only while the rewriter can't change it: pinned or disabled since the last write."""

    def __init__(self):
        self.table = reset_table()
        self.known = [False] * WINDOWS
        self.reset()

    def reset(self):
        self.pin = [0] * 8
        self.control = TOP_RESET[0x08]
        self.hysteresis = TOP_RESET[0x09]
        self.status = 0
        self.low_byte = None
        self.forget()

    def reset_core(self):
        self.table = reset_table()
        self.known = [not self.rewriter()] * WINDOWS

    def rewriter(self):
        return self.control & 1

    def forget(self):
        for window in range(WINDOWS):
            if self.rewriter() and not self.pinned(window):
                self.known[window] = False

    def read(self, addr):
        if addr < 0x08:
            return self.pin[addr]
        if addr == 0x08:
            return self.control
        if addr == 0x09:
            return self.hysteresis
        if addr == 0x0A:
            return self.status
        if 0x40 <= addr <= 0xBF:
            window, high = divmod(addr - 0x40, 2)
            if not self.known[window]:
                return None
            return bits(self.table[window], 8 * high, 8)
        return 0

    def write(self, addr, data):
        if addr < 0x08:
            self.pin[addr] = data
            self.forget()
        elif addr == 0x08:
            self.control = data & 1
            self.forget()
        elif addr == 0x09:
            self.hysteresis = data
        elif addr == 0x0A:
            self.status &= ~data & 0xFF
        elif 0x40 <= addr <= 0xBF:
            window, high = divmod(addr - 0x40, 2)
            if not high:
                self.low_byte = (window, data)
                return
            if self.low_byte is None or self.low_byte[0] != window:
                self.status |= 1
                return
            mask = self.low_byte[1] | (data << 8)
            if mask == 0 or popcount(mask) > WINDOW_MEMBERS_MAX:
                self.status |= 1
            else:
                self.table[window] = mask
                self.known[window] = not self.rewriter() or bool(self.pinned(window))

    def pinned(self, window):
        return bits(self.pin[window // 8], window % 8, 1)


class PartitionRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.value = dict(PART_RESET)

    def read(self, addr):
        return self.value.get(addr, 0)

    def write(self, addr, data):
        if addr in (0x00, 0x01):
            self.value[addr] = data & 7
        if addr == 0x02:
            self.value[addr] = data & 1


class Ring:
    """Five nodes in ring order: the top (0), then partitions 0 to 3 (1 to 4)."""

    def __init__(self):
        self.top = TopRegisters()
        self.parts = [PartitionRegisters() for _ in range(4)]

    def node(self, number):
        return self.top if number == 0 else self.parts[number - 1]

    def frame(self, b0, b1, b2, b3):
        """Returns the frame as it leaves the ring, and whether its B2 is known."""
        known = True
        for number in range(RING_NODES):
            op, hop = b0 >> 6, b0 & 0x3F
            if hop == 0 and op in (OP_WRITE, OP_READ):
                node = self.node(number)
                if op == OP_WRITE:
                    node.write(b1, b2)
                else:
                    value = node.read(b1)
                    known = value is not None
                    b2 = value if known else 0
                b3 |= 1
                hop = HOP_DONE
            elif hop != HOP_DONE:
                hop = (hop - 1) & 0x3F
            b0 = (op << 6) | hop
        return (b0, b1, b2, b3), known
