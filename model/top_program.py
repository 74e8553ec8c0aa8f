"""Command lists for the top-level testbench, played against the top model.

Every command here has a twin in tb/dacnis_acq_tb.sv. A list is played
against the model once with the lowest latencies, once with the highest and
several times with random ones, and every value that the bench will compare
must come out the same each time.
"""

import heapq

import top_model as tm
from top_model import Ambiguous

OP_END = 0x00
OP_WAIT = 0x01
OP_UNTIL = 0x02
OP_WRITE = 0x03
OP_READ = 0x04
OP_MEM_WRITE = 0x05
OP_MEM_READ = 0x06
OP_WINDOW = 0x07
OP_CUT = 0x08
OP_RECORDS = 0x09
OP_LOG_READY = 0x0A
OP_CORE_RESET = 0x0B
OP_APB_RESET = 0x0C
OP_TIME = 0x0D
OP_POLL = 0x0E
OP_ROTATION = 0x0F
OP_MEASURE = 0x10
OP_LOG_FULL = 0x11
OP_TORN = 0x12
OP_BALANCE = 0x13
OP_DEFINE = 0x14
OP_STREAM = 0x15
OP_EARLY = 0x16
OP_LIMIT = 0x17
OP_HALT = 0x18
OP_MAP = 0x19
OP_CALIBRATE = 0x1A
OP_CLEAR = 0x1B
OP_EITHER = 0x1C
OP_AIMED_RESET = 0x1D
OP_ALIGNED = 0x1E
OP_ORDER = 0x1F
OP_STEADY = 0x20

EITHER_PLAIN = 0
EITHER_CONTEXT = 1
EITHER_CARRIER = 2
EITHER_BIN = 3
EITHER_CLEARED = 4

EXPECT_NEVER = 0
EXPECT_MUST = 1
EXPECT_MAY = 2

READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2
READY_BEATS = 3

FLAG_ERROR = 1 << 12
FLAG_FILL = 1 << 13
FLAG_RANGE = 1 << 14
FLAG_WAIT = 1 << 15
FLAG_DUE = 1 << 12
FLAG_NOT_EQUAL = 1 << 13
FLAG_READ = 1 << 12
FLAG_SAME = 1 << 12

WINDOW_LENGTH = 1024
RANDOM_READY_SLOWDOWN = 4
PCLK_IN_CLK = 3
# T in the first cycle of sym_ready after a core reset, as the bench counts it
STAMP_OFFSET = 1
ERROR_ACCESS = 10

FINAL = ("refused", "dropped", "cut", "disabled", "sent", "not_logged", "log_dropped", "lost", "torn")


def gap_after(mode, position):
    """Idle cycles the bench leaves after symbol `position` of a window."""
    if mode == 0:
        return 0
    gap = 1 if position % 5 == 2 else 0
    if position % 97 == 50:
        gap += 4
    return gap


def spread(lane, start):
    """Start cycle moved by up to 31 so that start cycles, and with them the
    low time stamp bits, take odd and even values in every lane."""
    if start == 0:
        return 0
    return start + (start // 100 * 13 + lane * 7) % 32


def window_span(mode, length=WINDOW_LENGTH):
    """Cycles from the start symbol to the last symbol of a window."""
    return sum(1 + gap_after(mode, position) for position in range(length - 1))


# One line of a command list is 48 hex digits: op (8 bits), a (24), b (32), c (64), d (64)
class Command:
    def __init__(self, op, **fields):
        self.op = op
        self.fields = fields
        self.expected = {}

    def encode(self):
        a = self.fields.get("a", 0)
        b = self.fields.get("b", 0)
        c = self.fields.get("c", 0)
        d = self.fields.get("d", 0)
        for key in ("a", "b", "c", "d"):
            if key in self.expected:
                value = self.expected[key]
                if key == "a":
                    a |= value
                elif key == "b":
                    b = value
                elif key == "c":
                    c = value
                else:
                    d = value
        return "%02x%06x%08x%016x%016x" % (self.op, a & 0xFFFFFF, b & 0xFFFFFFFF, c & tm.MASK64, d & tm.MASK64)


class Program:
    """A test as a list of bench commands."""

    def __init__(self, name, windows, simulate=True):
        self.name = name
        self.windows = windows
        self.simulate_it = simulate
        self.commands = []
        self.watchdog = None

    def add(self, op, note=None, **fields):
        command = Command(op, **fields)
        command.note = note
        self.commands.append(command)
        return command

    # timing

    def until(self, cycle):
        return self.add(OP_UNTIL, "until cycle %d" % cycle, b=cycle)

    def wait(self, cycles):
        return self.add(OP_WAIT, "wait %d cycles" % cycles, b=cycles)

    # registers

    def write(self, address, data, error=False):
        return self.add(OP_WRITE, "write 0x%03x <- 0x%08x%s" % (address, data, " (error)" if error else ""),
                        a=address | (FLAG_ERROR if error else 0), b=data, address=address, data=data, error=error)

    def read(self, address, mask=0xFFFFFFFF, error=False, fill=False, low=None, high=None, wait=False):
        flags = (FLAG_ERROR if error else 0) | (FLAG_FILL if fill else 0) | (FLAG_WAIT if wait else 0)
        if low is not None:
            flags |= FLAG_RANGE
            return self.add(OP_READ, "read 0x%03x in %d..%d" % (address, low, high), a=address | flags,
                            b=low, c=high, address=address, range=(low, high), error=error)
        return self.add(OP_READ, "read 0x%03x" % address, a=address | flags, c=mask, address=address,
                        mask=mask, error=error, fill=fill)

    def lane_write(self, lane, register, data):
        return self.write(tm.lane_address(lane, register), data)

    def lane_read(self, lane, register, **options):
        return self.read(tm.lane_address(lane, register), **options)

    def mem_write(self, sram, word, data):
        return self.add(OP_MEM_WRITE, "SRAM %d word %d <- 0x%016x" % (sram, word, data),
                        a=(sram << 9) | word, c=data, sram=sram, word=word, data=data)

    def mem_read(self, sram, word, mask=tm.MASK64, due=False):
        return self.add(OP_MEM_READ, "SRAM %d word %d" % (sram, word),
                        a=(sram << 9) | word | (FLAG_DUE if due else 0), d=mask, sram=sram, word=word,
                        mask=mask, due=due)

    def map_dump(self, lane, first=0, count=512):
        """Score map words first to first + count - 1, four to a command."""
        self.lane_write(lane, tm.LANE_MAP_ADDR, first)
        for address in range(first, first + count, 4):
            self.add(OP_MAP, "lane %d map words %d to %d" % (lane, address, address + 3), a=lane, lane=lane)

    def either(self, sram, word, first, second, kind=EITHER_PLAIN):
        note = "SRAM %d word %d is 0x%016x" % (sram, word, first)
        if second != first:
            note += " or 0x%016x" % second
        return self.add(OP_EITHER, note, a=(kind << 12) | (sram << 9) | word, c=first, d=second)

    def keep(self, address, slot):
        """Read a register and keep its value in one of eight slots."""
        return self.add(OP_STEADY, "read 0x%03x into slot %d" % (address, slot), a=address, b=slot)

    def same(self, address, slot):
        """Read a register again, which must equal the value kept in the slot."""
        return self.add(OP_STEADY, "read 0x%03x, same as slot %d" % (address, slot), a=address | FLAG_SAME, b=slot)

    def calibrate(self):
        return self.add(OP_CALIBRATE, "take the cycles of the reports just logged")

    def aimed_clear(self, lane, offset, sram, word, twin, twin_data):
        """The clear is followed by an idle write of the twin word with its own value."""
        return self.add(OP_CLEAR, "clear SRAM %d word %d %+d cycles from the report of lane %d" % (
            sram, word, offset, lane), a=(lane << 12) | (sram << 9) | word, b=offset & 0xFFFFFFFF,
            c=(sram << 9) | twin, d=twin_data)

    def aimed_reset(self, lane, offset, before_edge):
        return self.add(OP_AIMED_RESET, "assert rst_n %+d cycles from the report of lane %d, %s the edge" % (
            offset, lane, "before" if before_edge else "after"), a=lane | (int(before_edge) << 4),
            b=offset & 0xFFFFFFFF)

    def context(self, tag, enable, threshold=0, due=0, due_valid=False):
        return self.mem_write(tm.SRAM_CTX, tag, tm.context_word(enable, threshold, due, due_valid))

    def time_check(self):
        return self.add(OP_TIME, "TIME_LO and TIME_HI")

    # streams and log

    def window(self, lane, window, tag, start, gaps=0, expect=None):
        start = spread(lane, start)
        command = self.add(OP_WINDOW, "lane %d window %d tag %d at %d" % (lane, window, tag, start),
                           a=(gaps << 18) | (lane << 16) | (tag << 8) | window, b=start,
                           lane=lane, window=window, tag=tag, start=start, gaps=gaps, length=WINDOW_LENGTH)
        command.forced_expect = expect
        return command

    def aligned(self, lane, window, tag, start, reference, expect=None):
        """A window whose report is due with the reference lane's: start is
        where it ran in the calibration round, and the bench moves it by the
        difference between the two lanes' calibrated reports."""
        command = self.add(OP_ALIGNED, "lane %d window %d tag %d at %d, moved to report with lane %d" % (
            lane, window, tag, start, reference), a=(reference << 22) | (lane << 16) | (tag << 8) | window, b=start,
            lane=lane, window=window, tag=tag, start=start, reference=reference, gaps=0, length=WINDOW_LENGTH)
        command.forced_expect = expect
        return command

    def cut(self, lane, window, tag, start, length, gaps=0):
        start = spread(lane, start)
        return self.add(OP_CUT, "lane %d window %d tag %d at %d cut after %d symbols" % (lane, window, tag, start, length),
                        a=(gaps << 18) | (lane << 16) | (tag << 8) | window, b=start, c=length,
                        lane=lane, window=window, tag=tag, start=start, gaps=gaps, length=length)

    def records(self, timeout=200000):
        return self.add(OP_RECORDS, "wait for every expected record", b=timeout)

    def log_ready(self, mode, parameter=0):
        return self.add(OP_LOG_READY, "log_tready mode %d (%d)" % (mode, parameter), a=mode, b=parameter,
                        mode=mode, parameter=parameter)

    def core_reset(self, crossing=None, lead=0):
        if crossing is None:
            return self.add(OP_CORE_RESET, "assert rst_n", a=1)
        return self.add(OP_CORE_RESET, "read 0x%03x, assert rst_n %d pclk cycles later" % (crossing, lead),
                        a=3 | (crossing << 12), b=lead, crossing=crossing, lead=lead)

    def early_write(self, address, data, before):
        return self.add(OP_EARLY, "first access after the reset: write 0x%03x <- 0x%08x" % (address, data),
                        a=address, b=data, c=before, address=address, data=data, read=False)

    def early_read(self, address):
        return self.add(OP_EARLY, "first access after the reset: read 0x%03x" % address,
                        a=address | FLAG_READ, address=address, read=True)

    def core_release(self):
        return self.add(OP_CORE_RESET, "release rst_n, wait for sym_ready", a=0)

    def apb_reset(self, length, abandon=None, after=0):
        flags = 0 if abandon is None else (1 | (abandon << 12))
        return self.add(OP_APB_RESET, "APB reset for %d pclk cycles" % length, a=flags, b=after, c=length,
                        abandon=abandon, after=after)

    def poll(self, address, value, mask=0xFFFFFFFF, not_equal=False, timeout=1000000):
        return self.add(OP_POLL, "poll 0x%03x" % address, a=address | (FLAG_NOT_EQUAL if not_equal else 0),
                        b=value, c=mask, d=timeout)

    def rotation(self, first):
        return self.add(OP_ROTATION, "records %d to %d in round-robin order" % (first, first + 3), b=first)

    def order(self, lanes):
        """The first records after the last core reset come from these lanes, in this order."""
        packed = 0
        for index, lane in enumerate(lanes):
            packed |= lane << (2 * index)
        return self.add(OP_ORDER, "first records after the core reset from lanes %s" % " ".join(
            str(lane) for lane in lanes), b=len(lanes), c=packed)

    def measure(self, stop):
        return self.add(OP_MEASURE, "throughput %s" % ("stop" if stop else "start"), a=int(stop))

    def log_full(self):
        return self.add(OP_LOG_FULL, "log full check")

    def torn(self, count):
        return self.add(OP_TORN, "%d torn records so far" % count, b=count)

    def balance(self):
        return self.add(OP_BALANCE, "window balance")

    def end(self):
        return self.add(OP_END, "end")

    # output

    def lines(self):
        limit = Command(OP_LIMIT, b=self.watchdog or 0)
        return [limit.encode()] + [command.encode() for command in self.commands]

    def listing(self):
        text = []
        for index, command in enumerate(self.commands):
            expected = ", ".join("%s=0x%x" % (key, value) for key, value in sorted(command.expected.items()))
            text.append("%4d  %s%s" % (index, command.note, ("   [" + expected + "]") if expected else ""))
        return text


class Runner:
    """Plays a program against TopModel the way the bench executes it."""

    def __init__(self, program, latency):
        self.program = program
        self.latency = latency
        self.model = tm.TopModel(program.windows, latency)
        self.time = 0
        self.ready_mode = READY_HIGH
        self.ready_beats = 0
        self.log_queue = []
        self.log_busy_until = 0
        self.torn = 0
        self.window_keys = []
        self.held = []
        self.calibration = None
        self.values = []
        self.model.on_log_sent = self.on_log_sent

    # log sink, driven through model events

    def sink_delay(self):
        delay = self.latency.pick("log_out")
        if self.ready_mode == READY_RANDOM:
            delay *= RANDOM_READY_SLOWDOWN
        return delay

    def offer_records(self):
        model = self.model
        for record in model.log_records:
            if record["sent"] is not None or record.get("scheduled"):
                continue
            if self.ready_mode in (READY_HIGH, READY_RANDOM):
                start = max(record["time"], self.log_busy_until, model.now)
                record["scheduled"] = True
                self.log_busy_until = start + self.sink_delay()
                model.schedule(self.log_busy_until, "log_sent", record["key"])
            elif self.ready_mode == READY_BEATS and self.ready_beats > 0:
                if self.ready_beats >= tm.RECORD_BEATS:
                    self.ready_beats -= tm.RECORD_BEATS
                    start = max(record["time"], self.log_busy_until, model.now)
                    record["scheduled"] = True
                    self.log_busy_until = start + self.sink_delay()
                    model.schedule(self.log_busy_until, "log_sent", record["key"])
                else:
                    self.ready_beats = 0
                    record["scheduled"] = True
                    record["torn"] = True
                    model.outcomes[record["key"]] = ("torn", model.outcomes[record["key"]][1])

    def on_log_sent(self, key):
        model = self.model
        for record in model.log_records:
            if record["key"] == key:
                record["sent"] = model.now
        model.log_records = [record for record in model.log_records if record["sent"] is None]
        model.log_fill_entries = tm.RECORD_BEATS * len(model.log_records)
        if key in model.outcomes and model.outcomes[key][0] == "logged":
            model.outcomes[key] = ("sent", model.outcomes[key][1])

    def advance(self, time):
        model = self.model
        while True:
            self.offer_records()
            if not model.events or model.events[0][0] > time:
                break
            event_time, _, kind, data = heapq.heappop(model.events)
            model.now = max(model.now, event_time)
            getattr(model, "on_" + kind)(*data)
        model.now = max(model.now, time)
        self.offer_records()

    def advance_until(self, condition, limit):
        model = self.model
        while not condition():
            self.offer_records()
            if not model.events:
                raise Ambiguous("waiting for a condition that never comes")
            event_time = model.events[0][0]
            if event_time > limit:
                raise Ambiguous("condition not reached by cycle %d" % limit)
            self.advance(event_time)
        self.time = max(self.time, model.now)

    # commands

    def apb_time(self, accesses=1):
        total = 0
        for _ in range(accesses):
            total += self.latency.pick("apb")
        return total

    def apb_effect(self, duration, apply):
        self.advance(self.time + duration // 2)
        result = apply()
        self.time += duration
        self.advance(self.time)
        return result

    def run(self):
        for command in self.program.commands:
            self.step(command)
        return self.values

    def record_value(self, command, key, value):
        command.expected[key] = value
        self.values.append((id(command), key, value))

    def step(self, command):
        model = self.model
        fields = command.fields
        op = command.op
        if op == OP_UNTIL:
            target = model.epoch_start + fields["b"]
            if self.time > target:
                raise Ambiguous("command list late at cycle %d (%d): %s" % (
                    fields["b"], self.time - model.epoch_start, self.program.name))
            self.time = target
            self.advance(self.time)
        elif op == OP_WAIT:
            self.time += fields["b"]
            self.advance(self.time)
        elif op == OP_WRITE:
            if model.in_reset != fields["error"]:
                raise Ambiguous("write error flag does not match the reset state")
            if fields["error"]:
                self.time += ERROR_ACCESS
                return
            address = fields["address"]
            if address >= tm.LANE_WINDOW:
                self.check_lane_write(address, fields["data"])
            self.apb_effect(self.apb_time(), lambda: model.write_register(address, fields["data"]))
        elif op == OP_READ:
            if model.in_reset != fields["error"]:
                raise Ambiguous("read error flag does not match the reset state")
            if fields["error"]:
                self.time += ERROR_ACCESS
                return
            address = fields["address"]
            if fields.get("range"):
                self.apb_effect(self.apb_time(), lambda: None)
                return
            if address >= tm.LANE_WINDOW and (address >> 2 & 0x7F) == tm.LANE_MAP_DATA:
                lane = model.lanes[address >> 9 & 3]
                self.advance_until(lambda: not lane.busy, self.time + 100000)
            if address == tm.TIME_LO:
                value = self.apb_effect(self.apb_time(), model.time_lo)
            else:
                value = self.apb_effect(self.apb_time(), lambda: model.read_register(address))
            self.record_value(command, "b", value & fields["mask"])
        elif op == OP_MEM_WRITE:
            if fields["sram"] == tm.SRAM_CTX and fields["word"] < tm.CONTEXTS:
                self.check_context_write(fields["word"])
            self.time += self.apb_time(3)
            self.apb_effect(self.apb_time(), lambda: model.mem_write(fields["sram"], fields["word"], fields["data"]))
            model.mem_addr = (fields["sram"] << 9) | fields["word"]
            model.mem_wdata = fields["data"]
        elif op == OP_MEM_READ:
            self.time += self.apb_time()
            value = self.apb_effect(self.apb_time(), lambda: model.mem_read(fields["sram"], fields["word"], fields["mask"]))
            model.mem_addr = (fields["sram"] << 9) | fields["word"]
            model.mem_rdata = value
            self.time += self.apb_time(2)
            self.advance(self.time)
            self.record_value(command, "c", value & fields["mask"])
        elif op in (OP_WINDOW, OP_CUT):
            self.start_window(command)
        elif op == OP_CALIBRATE:
            reports = model.last_report
            if any(report is None or report[0] != model.epoch for report in reports):
                raise Ambiguous("calibration round without a report from every lane")
            self.calibration = [report[1] for report in reports]
        elif op == OP_ALIGNED:
            if self.calibration is None:
                raise Ambiguous("window aligned before the calibration round")
            self.start_window(command, self.calibration[fields["reference"]] - self.calibration[fields["lane"]])
        elif op == OP_RECORDS:
            keys = list(self.window_keys)
            self.advance_until(lambda: all(self.final(key) for key in keys), self.time + fields["b"])
            self.time += 20
            self.advance(self.time)
        elif op == OP_LOG_READY:
            self.ready_mode = fields["mode"]
            if self.ready_mode == READY_BEATS:
                self.ready_beats = fields["parameter"]
            self.log_busy_until = max(self.log_busy_until, self.time)
            self.advance(self.time)
        elif op == OP_MAP:
            lane = model.lanes[fields["lane"]]
            if lane.busy:
                raise Ambiguous("map dump of lane %d while it processes a window" % fields["lane"])
            address = tm.lane_address(fields["lane"], tm.LANE_MAP_DATA)
            words = [self.apb_effect(self.apb_time(), lambda: model.read_register(address)) for _ in range(4)]
            self.record_value(command, "c", (words[0] << 32) | words[1])
            self.record_value(command, "d", (words[2] << 32) | words[3])
        elif op == OP_EARLY:
            if model.in_reset:
                raise Ambiguous("first access issued in the reset")
            if fields["read"]:
                value = self.apb_effect(self.apb_time(), lambda: model.read_register(fields["address"]))
                self.record_value(command, "b", value)
                self.time += PCLK_IN_CLK * 8
                self.advance(self.time)
            else:
                self.time += PCLK_IN_CLK * 8 + self.apb_time(2)
                self.apb_effect(self.apb_time(), lambda: model.write_register(fields["address"], fields["data"]))
        elif op == OP_CORE_RESET:
            if fields["a"] & 1:
                if fields["a"] & 2:
                    if fields["crossing"] >= tm.LANE_WINDOW and (fields["crossing"] >> 2 & 0x7F) == tm.LANE_MAP_DATA:
                        lane = model.lanes[fields["crossing"] >> 9 & 3]
                        if not lane.busy:
                            raise Ambiguous("the access cut by the reset must wait on a busy lane")
                    self.time += PCLK_IN_CLK * (fields["lead"] + 2)
                    self.advance(self.time)
                self.time += 2
                self.advance(self.time)
                for record in model.log_records:
                    key = record["key"]
                    if model.outcomes.get(key, ("",))[0] in ("logged",):
                        model.outcomes[key] = ("lost", model.outcomes[key][1])
                    if record.get("torn"):
                        self.torn += 1
                model.reset_core()
                model.in_reset = True
                self.log_busy_until = self.time
            else:
                model.in_reset = False
                self.time += model.latency.pick("reset_out")
                model.epoch_start = self.time
                model.epoch += 1
                for lane, window in list(self.held):
                    self.launch(window, held=True)
                self.held = []
                self.advance(self.time)
        elif op == OP_APB_RESET:
            self.apb_reset(command)
        elif op == OP_TIME:
            self.time += self.apb_time(2)
            self.advance(self.time)
        elif op == OP_TORN:
            if fields["b"] != self.torn:
                raise Ambiguous("torn count %d, program says %d" % (self.torn, fields["b"]))
        elif op == OP_STEADY:
            if model.in_reset:
                raise Ambiguous("steady register read in the reset")
            self.apb_effect(self.apb_time(), lambda: None)
        elif op in (OP_ROTATION, OP_ORDER):
            pass
        elif op == OP_END:
            self.advance(self.time)
        else:
            raise Ambiguous("command %d is not played by the model" % op)

    def final(self, key):
        outcome = self.model.outcomes.get(key)
        if outcome is None:
            return False
        name = outcome if isinstance(outcome, str) else outcome[0]
        return name in FINAL

    def start_window(self, command, shift=0):
        fields = command.fields
        key = len(self.window_keys)
        self.window_keys.append(key)
        command.key = key
        if self.model.in_reset:
            if fields["start"] != 0:
                raise Ambiguous("a window queued in reset must start at cycle 0")
            self.held.append((fields["lane"], command))
            return
        self.launch(command, shift=shift)

    def launch(self, command, held=False, shift=0):
        fields = command.fields
        model = self.model
        start = model.epoch_start + fields["start"] + shift
        if start < self.time + 16 and not held:
            raise Ambiguous("window at %d queued late" % fields["start"])
        span = window_span(fields["gaps"], fields["length"])
        last = start + span if fields["length"] == WINDOW_LENGTH else None
        model.start_window(fields["lane"], fields["window"], fields["tag"], start, last, command.key)

    def check_lane_write(self, address, data):
        lane = self.model.lanes[address >> 9 & 3]
        register = address >> 2 & 0x7F
        if lane.requesting and register == tm.LANE_LOCK_THRESHOLD and data != lane.threshold:
            raise Ambiguous("LOCK_THRESHOLD changed while a grant is pending")
        if (lane.busy or lane.requesting) and register == tm.LANE_CTRL and (data ^ lane.ctrl) & 2:
            raise Ambiguous("est enable changed while the lane processes a window")

    def check_context_write(self, tag):
        model = self.model
        if any(owner == tag for owner in model.owner):
            raise Ambiguous("context %d written while a lane owns it" % tag)

    def apb_reset(self, command):
        model = self.model
        fields = command.fields
        if fields["abandon"] is not None:
            address = fields["abandon"]
            lane = model.lanes[address >> 9 & 3]
            if not lane.busy:
                raise Ambiguous("the abandoned access must wait on a busy lane")
            self.time += PCLK_IN_CLK * (fields["after"] + 2)
            self.advance(self.time)
            self.advance_until(lambda: not lane.busy, self.time + 100000)
            model.read_register(address)
        self.time += PCLK_IN_CLK * (fields["c"] + 4)
        self.advance(self.time)

    def outcome_name(self, key):
        outcome = self.model.outcomes.get(key, "none")
        return outcome if isinstance(outcome, str) else outcome[0]


def expectation(runner, command):
    outcome = runner.model.outcomes.get(command.key, "none")
    name = outcome if isinstance(outcome, str) else outcome[0]
    if name == "sent":
        return EXPECT_MUST, outcome[1]
    if name in ("refused", "dropped", "cut", "disabled", "not_logged", "log_dropped", "lost", "torn"):
        if isinstance(outcome, tuple) and name in ("not_logged", "log_dropped", "lost", "torn"):
            return EXPECT_NEVER, outcome[1]
        return EXPECT_NEVER, None
    raise Ambiguous("window %d ends the program as %s" % (command.key, name))


def settle(program, profiles):
    """Play the program under every latency profile and fill in one set of expected values."""
    reference = None
    reference_windows = None
    ends = []
    for latency in profiles:
        for command in program.commands:
            command.expected = {}
        runner = Runner(program, latency)
        values = runner.run()
        ends.append(runner.time)
        windows = []
        for command in program.commands:
            if command.op not in (OP_WINDOW, OP_CUT, OP_ALIGNED):
                continue
            expect, record = expectation(runner, command)
            if command.op in (OP_WINDOW, OP_ALIGNED):
                if command.forced_expect is not None and command.forced_expect != expect:
                    raise Ambiguous("%s: lane %d window at %d expected %d, model gives %d" % (
                        program.name, command.fields["lane"], command.fields["start"], command.forced_expect, expect))
                command.expected["a"] = expect << 20
                if record is not None:
                    command.expected["c"] = record[1]
                    command.expected["d"] = record[2]
            windows.append((expect, runner.outcome_name(command.key),
                            command.expected.get("c"), command.expected.get("d")))
        signature = [value for _, _, value in values]
        if reference is None:
            reference = signature
            reference_windows = windows
        else:
            if signature != reference:
                for index, (first, second) in enumerate(zip(reference, signature)):
                    if first != second:
                        raise Ambiguous("%s: value %d depends on latency (%s, 0x%x against 0x%x)" % (
                            program.name, index, describe(program, values[index][0]), first, second))
                raise Ambiguous("%s: number of values depends on latency" % program.name)
            if windows != reference_windows:
                for index, (first, second) in enumerate(zip(reference_windows, windows)):
                    if first != second:
                        raise Ambiguous("%s: window %d outcome depends on latency (%s against %s)" % (
                            program.name, index, first[1], second[1]))
    program.watchdog = int(max(ends) * 1.25) + 20000
    return program


def describe(program, command_id):
    for command in program.commands:
        if id(command) == command_id:
            return command.note
    return "?"
