from . import hlb


class TraceError(Exception):
    pass


# TRACE LINES
# Cycle numbers count clk_core edges from time zero.
#   TRACE req CYCLE R HDR        request accepted on rq{R}
#   TRACE cmd CYCLE P CMD        command first shown on pc{P} (issue)
#   TRACE cpl CYCLE P CPL        completion captured on pc{P}
#   TRACE rec CYCLE R REC        record released on rq{R}
#   TRACE mask CYCLE W MASK      the testbench wrote window W through the ring
#   TRACE pin CYCLE W 0|1        pin of window W
#   TRACE rewriter CYCLE 0|1     rewriter enable
#   TRACE reset CYCLE            rst_core_n asserted
#   TRACE clocks, TRACE ring    divided clocks and ring bytes, which the testbench checks itself


class Checker:
    def __init__(self):
        self.errors = []
        self.counts = {"req": 0, "cmd": 0, "cpl": 0, "rec": 0}
        self.table = hlb.reset_table()
        self.pinned = [False] * hlb.WINDOWS
        self.rewriter = True
        self.extra = [0] * hlb.WINDOWS
        self.reset(0)

    def reset(self, cycle):
        self.reset_cycle = cycle
        self.pending = {}
        self.allocated = [0] * hlb.REQUESTERS
        self.outstanding = [dict() for _ in range(hlb.CHANNELS)]
        self.released = [0] * hlb.REQUESTERS
        self.completed = [dict() for _ in range(hlb.REQUESTERS)]
        self.last_sequence = {}
        self.table = hlb.reset_table()
        self.extra = [0] * hlb.WINDOWS

    def error(self, line_number, text):
        self.errors.append(f"line {line_number}: {text}")

    def req(self, n, cycle, requester, hdr):
        fields = hlb.decode(hdr)
        fields["sequence"] = self.allocated[requester]
        fields["slot"] = self.allocated[requester] % hlb.ROB_SLOTS
        fields["requester"] = requester
        fields["cycle"] = cycle
        self.allocated[requester] += 1
        key = fields["handle"]
        if key in self.pending:
            self.error(n, f"handle {key:08x} used twice")
        self.pending[key] = fields

    def allowed(self, fields, channel):
        if fields["direct"]:
            return channel == fields["direct_channel"]
        window = fields["window"]
        if self.table[window] >> channel & 1:
            return True
        visits = (fields["cycle"] - self.reset_cycle) // (64 * hlb.WINDOWS) + 1
        if self.rewriter and not self.pinned[window] and self.extra[window] < visits:
            self.extra[window] += 1
            self.table[window] |= 1 << channel
            return True
        return False

    def cmd(self, n, cycle, channel, cmd):
        command = hlb.command_fields(cmd)
        fields = self.pending.pop(command["handle"], None)
        if fields is None:
            self.error(n, f"pc{channel:02d} command {cmd:018x} matches no request")
            return
        if command["upper"] != hlb.command_upper(fields):
            self.error(n, f"pc{channel:02d} command fields {command['upper']:07x}, "
                          f"expected {hlb.command_upper(fields):07x}")
        if command["slot"] != fields["slot"]:
            self.error(n, f"pc{channel:02d} slot {command['slot']}, expected {fields['slot']}")
        if not self.allowed(fields, channel):
            self.error(n, f"pc{channel:02d} is not a channel of window {fields['window']}")
        tags = self.outstanding[channel]
        if command["tag"] in tags:
            self.error(n, f"pc{channel:02d} tag {command['tag']} is still outstanding")
        bank = (fields["bg"] << 2) | fields["bank"]
        same_bank = sum(1 for other in tags.values() if (other["bg"] << 2 | other["bank"]) == bank)
        if same_bank + 1 > hlb.BANK_OCCUPANCY_MAX:
            self.error(n, f"pc{channel:02d} bank {bank} has {same_bank + 1} commands outstanding")
        order_key = (fields["requester"], channel, fields["bg"])
        if self.last_sequence.get(order_key, -1) > fields["sequence"]:
            self.error(n, f"pc{channel:02d} bank group {fields['bg']} out of request order")
        self.last_sequence[order_key] = fields["sequence"]
        fields["issue"] = cycle
        fields["channel"] = channel
        tags[command["tag"]] = fields

    def cpl(self, n, cycle, channel, cpl):
        fields = self.outstanding[channel].pop(hlb.bits(cpl, 0, 5), None)
        if fields is None:
            return
        latency = (cycle - fields["issue"]) // 2
        self.completed[fields["requester"]][fields["sequence"]] = hlb.record(fields, channel, cpl, latency)

    def rec(self, n, cycle, requester, rec):
        sequence = self.released[requester]
        expected = self.completed[requester].pop(sequence, None)
        if expected is None:
            self.error(n, f"rq{requester} record {rec:016x} before request {sequence} completed")
            return
        self.released[requester] += 1
        if rec != expected:
            self.error(n, f"rq{requester} record {rec:016x}, expected {expected:016x}")

    def line(self, n, text):
        words = text.split()
        if len(words) < 3 or words[0] != "TRACE":
            return
        kind, cycle = words[1], int(words[2])
        if kind in ("clocks", "ring"):
            return
        if kind == "reset":
            self.reset(cycle)
            return
        if kind == "rewriter":
            self.rewriter = words[3] == "1"
            return
        index, value = int(words[3]), int(words[4], 16)
        if kind in self.counts:
            self.counts[kind] += 1
        if kind == "req":
            self.req(n, cycle, index, value)
        elif kind == "cmd":
            self.cmd(n, cycle, index, value)
        elif kind == "cpl":
            self.cpl(n, cycle, index, value)
        elif kind == "rec":
            self.rec(n, cycle, index, value)
        elif kind == "mask":
            self.table[index] |= value
        elif kind == "pin":
            self.pinned[index] = bool(value)
        else:
            raise TraceError(f"line {n}: unknown trace kind {kind}")


def check(lines):
    checker = Checker()
    seen = False
    for n, text in enumerate(lines, 1):
        if text.startswith("TRACE "):
            seen = True
            try:
                checker.line(n, text)
            except (ValueError, IndexError) as fault:
                raise TraceError(f"line {n}: cannot parse '{text.strip()}' ({fault})")
    if not seen:
        raise TraceError("no TRACE lines")
    return checker
