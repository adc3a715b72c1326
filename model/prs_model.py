import re
from collections import deque
from pathlib import Path

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "prs_pkg.sv"


# PACKAGE CONSTANTS

def parse_number(text):
    text = text.strip()
    sized = re.fullmatch(r"(\d+)?'([dhb])([0-9a-fA-F_]+)", text)
    if sized:
        base = {"d": 10, "h": 16, "b": 2}[sized.group(2)]
        return int(sized.group(3).replace("_", ""), base)
    return int(text.replace("_", ""), 10)


def read_package(path=PACKAGE_PATH):
    source = Path(path).read_text()
    pattern = r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);"
    constants = {}
    for name, value in re.findall(pattern, source):
        try:
            constants[name] = parse_number(value)
        except ValueError:
            raise ValueError(f"{path}: cannot read {name} = {value}") from None
    return constants


PACKAGE = read_package()


def constant(name):
    if name not in PACKAGE:
        raise KeyError(f"{PACKAGE_PATH} has no {name}")
    return PACKAGE[name]


N_CARRIERS = constant("N_CARRIERS")
N_BINS = constant("N_BINS")
N_BEAMS = constant("N_BEAMS")
SAMPLE_W = constant("SAMPLE_W")
WEIGHT_W = constant("WEIGHT_W")
HOLD_W = constant("HOLD_W")
THRESH_W = constant("THRESH_W")
SUM_W = constant("SUM_W")
REPORT_SUM_W = constant("REPORT_SUM_W")
CARRIER_ID_W = constant("CARRIER_ID_W")
EVT_W = constant("EVT_W")
UNITY = constant("WEIGHT_UNITY")
MASK_CONFIGURED = constant("MASK_CONFIGURED")
MASK_BLANK = constant("MASK_BLANK")
MASK_ID_HI = constant("MASK_ID_HI")
MASK_ID_LO = constant("MASK_ID_LO")
REG_CTRL = constant("REG_CTRL")
REG_STATUS = constant("REG_STATUS")
REG_AVG_SHIFT = constant("REG_AVG_SHIFT")
REG_ATTEN = constant("REG_ATTEN")
REG_HOLD = constant("REG_HOLD")
REG_RELEASE = constant("REG_RELEASE")
REG_RPT_DROPS = constant("REG_RPT_DROPS")
REG_PARAM = constant("REG_PARAM")

BIN_W = (N_BINS - 1).bit_length()
LAST_BIN = N_BINS - 1
SUM_MASK = (1 << SUM_W) - 1
REPORT_SUM_MAX = (1 << REPORT_SUM_W) - 1
SAMPLE_MAX = (1 << (SAMPLE_W - 1)) - 1
SAMPLE_MIN = -(1 << (SAMPLE_W - 1))
WEIGHT_MASK = (1 << WEIGHT_W) - 1
HOLD_MASK = (1 << HOLD_W) - 1
COUNTER_MAX = 0xFFFF
SHARE_RESET = 0xFFFF_FFFF
PLAN_SLOTS = 64
TOP_ID = 0x5052_5301
TELEMETRY_BUFFER = 2
EVENT_QUEUE = 4

assert 1 + 1 + CARRIER_ID_W + BIN_W + WEIGHT_W == EVT_W
assert MASK_ID_HI - MASK_ID_LO + 1 == CARRIER_ID_W and MASK_ID_LO == THRESH_W


# NUMBER FORMATS

def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def split_sample(data):
    return signed(data >> SAMPLE_W, SAMPLE_W), signed(data, SAMPLE_W)


def join_sample(i, q):
    for part in (i, q):
        if not SAMPLE_MIN <= part <= SAMPLE_MAX:
            raise ValueError(f"sample part {part} out of range")
    field = (1 << SAMPLE_W) - 1
    return ((i & field) << SAMPLE_W) | (q & field)


def power(i, q):
    return i * i + q * q


def average_update(old, p, shift):
    # Python's >> on a negative int is the arithmetic shift of the 33-bit signed difference
    return old + (((p << 4) - old) >> shift)


def level_of(average):
    return average >> 8


def sat14(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def scale(x, weight):
    return sat14((x * weight + 256) >> 9)


def scale_sample(data, weight):
    i, q = split_sample(data)
    return join_sample(scale(i, weight), scale(q, weight))


# WORD LAYOUTS

def mask_entry(configured=True, blank=False, ident=0, threshold=0):
    if not 0 <= ident < 1 << CARRIER_ID_W or not 0 <= threshold < 1 << THRESH_W:
        raise ValueError("mask field out of range")
    return (int(configured) << MASK_CONFIGURED) | (int(blank) << MASK_BLANK) \
        | (ident << MASK_ID_LO) | threshold


def mask_fields(entry):
    configured = bool(entry >> MASK_CONFIGURED & 1)
    blank = bool(entry >> MASK_BLANK & 1)
    ident = entry >> MASK_ID_LO & ((1 << CARRIER_ID_W) - 1)
    threshold = entry & ((1 << THRESH_W) - 1)
    return configured, blank, ident, threshold


def report_word(flag, carrier, total):
    return (int(flag) << (CARRIER_ID_W + REPORT_SUM_W)) | (carrier << REPORT_SUM_W) \
        | min(total >> 8, REPORT_SUM_MAX)


def event_word(over_share, run_over, ident, bin_index, weight):
    return (int(over_share) << (EVT_W - 1)) | (int(run_over) << (EVT_W - 2)) \
        | (ident << (BIN_W + WEIGHT_W)) | (bin_index << WEIGHT_W) | weight


def event_fields(word):
    return {
        "over_share": word >> (EVT_W - 1) & 1,
        "run_over": word >> (EVT_W - 2) & 1,
        "ident": word >> (BIN_W + WEIGHT_W) & ((1 << CARRIER_ID_W) - 1),
        "bin": word >> WEIGHT_W & (N_BINS - 1),
        "weight": word & WEIGHT_MASK,
    }


def telemetry_word(beam, report):
    return (beam << 30) | (report & ((1 << 30) - 1))


def log_low_word(beam, event):
    return (beam << 30) | (event & ((1 << EVT_W) - 1))


def plan_words(share, weight, upper=0):
    return share & 0xFFFF_FFFF, ((upper << WEIGHT_W) | (weight & WEIGHT_MASK)) & 0xFFFF_FFFF


# APB ADDRESS MAP

PLAN_BASE = 0x1000
LOG_BASE = 0x2000
BEAM_BASE = 0x4000
BEAM_STRIDE = 0x800
MASK_OFFSET = 0x400

TOP_ID_ADDR = 0x00
TOP_STATUS = 0x04
LOG_CTRL = 0x08
LOG_STATUS = 0x0C
EVT_DROPS = 0x10
CYCLE = 0x20


def beam_register(beam, register):
    return BEAM_BASE + BEAM_STRIDE * beam + 4 * register


def beam_mask(beam, bin_index):
    return BEAM_BASE + BEAM_STRIDE * beam + MASK_OFFSET + 4 * bin_index


def plan_address(beam, slot, high=False):
    return PLAN_BASE + 8 * (PLAN_SLOTS * beam + slot) + 4 * int(high)


def log_address(entry, high=False):
    return LOG_BASE + 8 * entry + 4 * int(high)


# ONE BEAM

class Step:
    """What one valid sample produces: the output sample, reports as (cycle offset, word), event."""

    def __init__(self, sof, bin_index, data):
        self.out = (sof, bin_index, data)
        self.reports = []
        self.event = None


class Beam:
    def __init__(self, carriers=N_CARRIERS):
        self.carriers = carriers

        # registers
        self.enable = 0
        self.avg_shift = 3
        self.atten = 0x080
        self.hold = 4
        self.release = 0x040
        self.rpt_drops = 0

        # SRAM contents after the sweep
        self.mask = [0] * N_BINS
        self.average = [0] * N_BINS
        self.weight = [UNITY] * N_BINS
        self.hold_count = [0] * N_BINS

        # carriers
        self.share = [SHARE_RESET] * carriers
        self.share_weight = [UNITY] * carriers
        self.flag = [False] * carriers
        self.total = [0] * carriers

        # frame state
        self.tracking = False
        self.active = False
        self.run_key = None
        self.run_over = False

        # plan slots written but not yet known to be broadcast
        self.plan_pending = set()

        # uses of behaviour that the specification leaves open
        self.unsettled = []

    # CONFIGURATION BUS

    def write(self, address, data):
        data &= 0xFFFF_FFFF
        if address >= N_BINS:
            self.mask[address - N_BINS] = data
        elif address == REG_CTRL:
            self.enable = data & 1
        elif address == REG_AVG_SHIFT:
            self.avg_shift = data & 7
        elif address == REG_ATTEN:
            self.atten = data & WEIGHT_MASK
        elif address == REG_HOLD:
            self.hold = data & HOLD_MASK
        elif address == REG_RELEASE:
            self.release = data & WEIGHT_MASK
        elif address == REG_RPT_DROPS:
            self.rpt_drops = 0

    def read(self, address):
        if address >= N_BINS:
            return self.mask[address - N_BINS]
        status = int(self.active) | 1 << 1 | int(self.tracking) << 2
        registers = {
            REG_CTRL: self.enable,
            REG_STATUS: status,
            REG_AVG_SHIFT: self.avg_shift,
            REG_ATTEN: self.atten,
            REG_HOLD: self.hold,
            REG_RELEASE: self.release,
            REG_RPT_DROPS: self.rpt_drops,
            REG_PARAM: self.carriers,
        }
        return registers.get(address, 0)

    def load_plan(self, slot, share, weight, pending=False):
        if slot >= self.carriers:
            return
        self.share[slot] = share & 0xFFFF_FFFF
        self.share_weight[slot] = weight & WEIGHT_MASK
        if pending:
            self.plan_pending.add(slot)

    def note(self, text):
        self.unsettled.append(text)

    # FRAME START

    def start_frame(self, plan_fresh):
        if self.enable and not self.active:
            if plan_fresh is None:
                self.note("enable pending at a start of frame with plan_fresh unknown")
            elif plan_fresh:
                self.active = True
                if any(self.total) or self.run_key is not None:
                    self.note("beam became active with a sum or run left over")
                if any(self.flag):
                    self.note("beam became active with an over-share flag kept from before")
                self.total = [0] * self.carriers
                self.run_key = None
        elif not self.enable and self.active:
            self.active = False
            if self.run_key is not None or any(self.total):
                self.note("beam became idle with a run open or a sum not cleared")
            self.total = [0] * self.carriers
            self.run_key = None

    # CLOSE

    def close(self, key):
        if key in self.plan_pending:
            self.note(f"carrier {key} closed before its plan write was broadcast")
        self.flag[key] = self.total[key] > self.share[key]
        return report_word(self.flag[key], key, self.total[key])

    # PER SAMPLE

    def step(self, sof, bin_index, data, plan_fresh=True):
        result = Step(sof, bin_index, data)

        # before the first start of frame after the sweep nothing is touched
        if not self.tracking:
            if not sof:
                return result
            self.tracking = True

        if sof:
            # a run left open by a truncated frame closes on the start of frame that makes the beam idle
            if self.active and not self.enable and self.run_key is not None:
                result.reports.append((0, self.close(self.run_key)))
                self.run_key = None
            self.start_frame(plan_fresh)

        i, q = split_sample(data)
        new_average = average_update(self.average[bin_index], power(i, q), self.avg_shift)
        self.average[bin_index] = new_average
        if not self.active:
            return result

        # mask and key
        level = level_of(new_average)
        configured, blank, ident, threshold = mask_fields(self.mask[bin_index])
        over_mask = configured and level > threshold
        key = ident if configured and ident < self.carriers else None

        # run
        continues = key is not None and key == self.run_key and not sof
        if self.run_key is not None and not continues:
            result.reports.append((0, self.close(self.run_key)))
            self.run_key = None
        if sof and any(self.total):
            self.note("start of frame found a sum not cleared by bin 255")
            self.total = [0] * self.carriers
        run_over = over_mask or (continues and self.run_over)
        if key is not None:
            self.run_key = key
            self.run_over = run_over
            self.total[key] = min(self.total[key] + level, SUM_MASK)
        over_share = key is not None and self.flag[key]

        # weight and hold
        weight_old = self.weight[bin_index]
        hold_old = self.hold_count[bin_index]
        if not configured:
            weight_new, hold_new = UNITY, 0
        elif run_over:
            weight_new, hold_new = (0 if blank else self.atten), self.hold
        elif over_share:
            if key in self.plan_pending:
                self.note(f"carrier {key} over-share weight used before its plan write was broadcast")
            weight_new, hold_new = self.share_weight[key], self.hold
        elif hold_old > 0:
            weight_new, hold_new = weight_old, hold_old - 1
        elif weight_old >= UNITY:
            weight_new, hold_new = UNITY, 0
        else:
            weight_new, hold_new = min(weight_old + self.release, UNITY), 0
        self.weight[bin_index] = weight_new
        self.hold_count[bin_index] = hold_new

        if weight_new != weight_old:
            result.event = event_word(over_share, run_over, ident, bin_index, weight_new)
        result.out = (sof, bin_index, scale_sample(data, weight_new))

        # the close after bin 255 falls one cycle after the sample
        if bin_index == LAST_BIN:
            if self.run_key is not None:
                result.reports.append((1, self.close(self.run_key)))
            self.run_key = None
            self.total = [0] * self.carriers
        return result


# TOP

class Top:
    # Only what a configuration between streams makes certain is predicted. An outcome that
    # depends on timing the specification leaves free reads back with mask 0 or is noted in
    # unsettled, which the case generator refuses.

    def __init__(self, carriers=N_CARRIERS):
        self.beams = [Beam(carriers) for _ in range(N_BEAMS)]
        self.carriers = carriers

        # plan SRAM, staging and read latch
        self.plan = [plan_words(SHARE_RESET, UNITY) for _ in range(PLAN_SLOTS * N_BEAMS)]
        self.plan_staging = 0
        self.plan_latch = 0

        # plan_fresh: True, False or None (unknown); cycles since the last plan write
        self.plan_fresh = None
        self.since_plan_write = None

        # telemetry
        self.tlm_ready = 1
        self.report_queues = [deque() for _ in range(N_BEAMS)]
        self.tlm_buffer = deque()
        self.delivered = [[] for _ in range(N_BEAMS)]
        self.drain_cycles = 0

        # event log
        self.freeze = 0
        self.log_entries = [0] * 256
        self.log_written = 0          # None once drops make the pointer unknown
        self.evt_drops = [0] * N_BEAMS
        self.log_latch = 0

        self.unsettled = []

    # APB

    APB_CYCLES = 64                   # upper bound of one access in clk cycles

    def pass_time(self, cycles):
        if self.since_plan_write is not None:
            self.since_plan_write += cycles

    def apb_write(self, address, data):
        self.pass_time(self.APB_CYCLES)
        data &= 0xFFFF_FFFF
        if address >= BEAM_BASE:
            beam, word = divmod(address - BEAM_BASE, BEAM_STRIDE)
            self.beams[beam].write(word >> 2, data)
        elif address >= LOG_BASE:
            return
        elif address >= PLAN_BASE:
            entry, high = divmod((address - PLAN_BASE) >> 2, 2)
            if not high:
                self.plan_staging = data
                return
            self.plan[entry] = (self.plan_staging, data)
            beam, slot = divmod(entry, PLAN_SLOTS)
            self.beams[beam].load_plan(slot, self.plan_staging, data, pending=True)
            self.plan_fresh = False
            self.since_plan_write = 0
        elif address == LOG_CTRL:
            self.freeze = data & 1
        elif EVT_DROPS <= address < EVT_DROPS + 4 * N_BEAMS:
            self.evt_drops[(address - EVT_DROPS) >> 2] = 0

    def apb_read(self, address):
        """Returns (value, mask): the bits under mask are certain."""
        self.pass_time(self.APB_CYCLES)
        if address >= BEAM_BASE:
            beam, word = divmod(address - BEAM_BASE, BEAM_STRIDE)
            return self.beams[beam].read(word >> 2), 0xFFFF_FFFF
        if address >= LOG_BASE:
            entry, high = divmod((address - LOG_BASE) >> 2, 2)
            if high:
                return self.log_latch, 0
            value = self.log_entries[entry]
            return (0, 0) if value is None else (value, 0xFFFF_FFFF)
        if address >= PLAN_BASE:
            entry, high = divmod((address - PLAN_BASE) >> 2, 2)
            if high:
                return self.plan_latch, 0xFFFF_FFFF
            low, self.plan_latch = self.plan[entry]
            return low, 0xFFFF_FFFF
        if address == TOP_ID_ADDR:
            return TOP_ID, 0xFFFF_FFFF
        if address == TOP_STATUS:
            active = sum(int(beam.active) << (4 + index) for index, beam in enumerate(self.beams))
            fresh = self.plan_fresh_at(0)
            mask = 0xFFFF_FFFF if fresh is not None else 0xFFFF_FFFD
            return active | int(bool(fresh)) << 1 | 1, mask
        if address == LOG_CTRL:
            return self.freeze, 0xFFFF_FFFF
        if address == LOG_STATUS:
            if self.log_written is None:
                return 0, 0
            wraps = min(self.log_written // 256, COUNTER_MAX)
            return wraps << 16 | self.log_written % 256, 0xFFFF_FFFF
        if EVT_DROPS <= address < EVT_DROPS + 4 * N_BEAMS:
            drops = self.evt_drops[(address - EVT_DROPS) >> 2]
            return (0, 0) if drops is None else (drops, 0xFFFF_FFFF)
        if address == CYCLE:
            return 0, 0
        return 0, 0xFFFF_FFFF

    def plan_seen_fresh(self):
        """A poll has seen plan_fresh at 1: every plan write has been broadcast."""
        self.plan_fresh = True
        self.since_plan_write = None
        for beam in self.beams:
            beam.plan_pending.clear()

    def plan_fresh_at(self, cycle):
        if self.plan_fresh:
            return True
        # a round takes at least 256 cycles, and 200 leaves room for the bench's own delays
        if self.plan_fresh is False and self.since_plan_write + cycle < 200:
            return False
        return None

    # STREAMING

    def stream(self, lines):
        """lines[beam] is one list of (valid, sof, bin, data) per clk cycle, equal in length.

        Returns outputs, reports and events as lists per beam; reports and events carry their
        cycle within the stream."""
        length = len(lines[0])
        if any(len(beam_lines) != length for beam_lines in lines):
            raise ValueError("beam streams differ in length")
        outputs = [[] for _ in range(N_BEAMS)]
        reports = []
        events = []
        for cycle in range(length):
            fresh = self.plan_fresh_at(cycle)
            for index, beam in enumerate(self.beams):
                valid, sof, bin_index, data = lines[index][cycle]
                if not valid:
                    continue
                result = beam.step(sof, bin_index, data, fresh)
                outputs[index].append(result.out)
                for offset, word in result.reports:
                    reports.append((cycle + offset, index, word))
                if result.event is not None:
                    events.append((cycle, index, result.event))
        self.pass_time(length + 16)
        for beam in self.beams:
            self.unsettled += beam.unsettled
            beam.unsettled = []
        self.take_reports(reports, length)
        self.take_events(events)
        return outputs, reports, events

    # TELEMETRY

    def take_reports(self, reports, length):
        reports = sorted(reports, key=lambda item: item[0])
        if self.tlm_ready:
            self.reports_flowing(reports, length)
        else:
            self.reports_held(reports)

    def reports_flowing(self, reports, length):
        # Round-robin gives every non-empty queue at least one report in four cycles, so a beam's
        # queue is checked against that service, with a two-report margin for the merge's latency.
        for beam in range(N_BEAMS):
            arrivals = [cycle for cycle, index, _ in reports if index == beam]
            occupancy = 0
            served_at = None
            position = 0
            for cycle in range(length + 4 * len(arrivals) + 8):
                while position < len(arrivals) and arrivals[position] == cycle:
                    occupancy += 1
                    position += 1
                    if served_at is None:
                        served_at = cycle + 4
                if occupancy > self.carriers - TELEMETRY_BUFFER:
                    self.unsettled.append(f"beam {beam} report queue may overflow with tlm_ready 1")
                    break
                if served_at is not None and cycle >= served_at and occupancy:
                    occupancy -= 1
                    served_at = cycle + 4 if occupancy else None
        for _, beam, word in reports:
            self.delivered[beam].append(word)

        # every report out at one a cycle, counted from the end of the stream's drain time
        finish = 0
        for cycle, _, _ in reports:
            finish = max(finish, cycle) + 1
        self.drain_cycles = max(0, finish + 16 - (length + 16))

    def reports_held(self, reports):
        filled_at = None
        for cycle, beam, word in reports:
            if len(self.tlm_buffer) < TELEMETRY_BUFFER:
                if any(index != beam for index, _ in self.tlm_buffer):
                    self.unsettled.append("reports of two beams compete for the telemetry buffer")
                self.tlm_buffer.append((beam, word))
                if len(self.tlm_buffer) == TELEMETRY_BUFFER:
                    filled_at = cycle
                continue
            if filled_at is not None and beam != self.tlm_buffer[0][0] and cycle < filled_at + 8:
                self.unsettled.append("a report of another beam arrives as the telemetry buffer fills")
            queue = self.report_queues[beam]
            if len(queue) < self.carriers:
                queue.append(word)
            else:
                self.beams[beam].rpt_drops = min(self.beams[beam].rpt_drops + 1, COUNTER_MAX)
        self.drain_cycles = 0

    def set_ready(self, level):
        self.tlm_ready = level
        if level:
            for beam, word in self.tlm_buffer:
                self.delivered[beam].append(word)
            self.tlm_buffer.clear()
            held = sum(len(queue) for queue in self.report_queues)
            for beam, queue in enumerate(self.report_queues):
                self.delivered[beam] += queue
                queue.clear()
            self.drain_cycles = held + TELEMETRY_BUFFER + 16

    # EVENT LOG

    def take_events(self, events):
        if self.freeze:
            for _, beam, _ in events:
                if self.evt_drops[beam] is not None:
                    self.evt_drops[beam] = min(self.evt_drops[beam] + 1, COUNTER_MAX)
            return
        per_cycle = {}
        for cycle, _, _ in events:
            per_cycle[cycle] = per_cycle.get(cycle, 0) + 1
        if any(count > 1 for count in per_cycle.values()) or self.log_written is None:
            # the arbiter's order and the drops now depend on timing the model leaves open
            self.log_written = None
            self.log_entries = [None] * 256
            self.evt_drops = [None] * N_BEAMS
            return
        for _, beam, word in sorted(events):
            self.log_entries[self.log_written % 256] = log_low_word(beam, word)
            self.log_written += 1
