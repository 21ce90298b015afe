#!/usr/bin/env python3
# ############################################################################
# dvse_model.py    Reference model of the vector stream and lanes
# ############################################################################

import argparse
import collections
import dataclasses
import functools
import itertools
import pathlib
import sys

# ############################################################################
# Constants
# ############################################################################

LANES            = 8
PINS             = 32
BEATS_PER_ROW    = 4
RECORD_FIFO_ROWS = 9
LOG_RECORDS      = 256
COUNTER_MAX      = 0xFFFF
STAMP_MASK       = (1 << 48) - 1
WORD             = 0xFFFFFFFF
DRIVE_LATENCY    = 3
EXPECT_DEPTH     = 24

# The FIFO read register and the format register keep the last two rows
# popped, because the stall gate closes once the lane FIFO is empty.
PIPELINE_HOLD = DRIVE_LATENCY - 1

OP_LITERAL   = 0x01
OP_REPEAT    = 0x02
OP_ALTERNATE = 0x03
OP_FLUSH     = 0x04

FORMAT_NORMAL     = 0
FORMAT_INVERT     = 1
FORMAT_FORCE_LOW  = 2
FORMAT_FORCE_HIGH = 3

ERROR_UNKNOWN_OPCODE = "unknown opcode"
ERROR_DATA_BEAT      = "data beat where a header is expected"
ERROR_HEADER_IN_DATA = "header during literal data"

# Record FIFO crossing latencies in core_clk cycles, from a record write to
# the merger seeing it and from a merger read to the freed slot reaching the
# writer. Log contents that differ anywhere over this range are left open.
VISIBLE_LATENCIES = (1, 2, 3, 4, 6, 8)
FREE_LATENCIES    = (1, 2, 3, 4, 6, 8)

# The merger takes at most one record a cycle, and a registered grant can
# waste every second cycle, so both rates are tried.
MERGE_INTERVALS = (1, 2)


# ############################################################################
# Slices and rows
# ############################################################################

def make_slice(drive, drive_en, expect, mask):
    return ((mask & WORD) << 96) | ((expect & WORD) << 64) | ((drive_en & WORD) << 32) | (drive & WORD)


def slice_fields(value):
    return (value & WORD, (value >> 32) & WORD, (value >> 64) & WORD, (value >> 96) & WORD)


ZERO_ROW = (0,) * LANES


def flush_row(last):
    rows = []
    for value in last:
        drive, drive_en, expect, _ = slice_fields(value)
        rows.append(make_slice(drive, drive_en, expect, WORD))
    return tuple(rows)


# ############################################################################
# Stream beats
# ############################################################################

@dataclasses.dataclass(frozen=True)
class Beat:
    tuser: int = 0
    tdata: int = 0
    tlast: bool = False
    valid: bool = True

    @property
    def is_header(self):
        return bool(self.tuser & 1)


HEADER_RESERVED = ((1 << 256) - 1) & ~(WORD << 32) & ~0xFF


def header_beat(opcode, count, tlast=False, tuser=1, reserved=0):
    tdata = (reserved & HEADER_RESERVED) | ((count & WORD) << 32) | (opcode & 0xFF)
    return Beat(tuser=tuser, tdata=tdata, tlast=tlast)


def data_beats(row, tlast=False, tuser=0):
    beats = []
    for k in range(BEATS_PER_ROW):
        tdata = row[2 * k] | (row[2 * k + 1] << 128)
        beats.append(Beat(tuser=tuser, tdata=tdata, tlast=tlast and k == BEATS_PER_ROW - 1))
    return beats


def idle_beat():
    return Beat(valid=False)


# ############################################################################
# Decoder
# ############################################################################

@dataclasses.dataclass
class Decoded:
    rows: list
    row_cycles: list
    errors: list
    tlast_seen: bool
    valid_beats: int


def literal_row(assembly):
    row = []
    for tdata in assembly:
        row.append(tdata & ((1 << 128) - 1))
        row.append(tdata >> 128)
    return tuple(row)


def command_rows(opcode, count, last, second):
    if opcode == OP_REPEAT:
        return [last] * count
    if opcode == OP_ALTERNATE:
        return [second if k % 2 == 0 else last for k in range(count)]
    return [flush_row(last)] * count


def decode(beats):
    last = ZERO_ROW
    second = ZERO_ROW
    expected_data = 0
    assembly = []
    waiting = None
    running = collections.deque()
    rows = []
    row_cycles = []
    errors = []
    tlast_seen = False
    valid_beats = 0
    line = 0
    cycle = 0

    # One pass a core_clk cycle. Idle lines are cycles without a beat at the
    # decoder, although the ingest buffer could absorb them during a decoder
    # stall; no case relies on that. Unknown opcodes and data beats where a
    # header is expected are taken at once, since the acceptance rules name
    # neither.
    while line < len(beats) or running or waiting is not None:

        # Row emission, the running command first
        command_ends = len(running) == 1
        waiting_emitted = not running and waiting is not None
        row_waits = waiting is not None and not waiting_emitted
        command_runs = bool(running) and not command_ends
        if running:
            rows.append(running.popleft())
            row_cycles.append(cycle)
        elif waiting is not None:
            rows.append(waiting)
            row_cycles.append(cycle)
            waiting = None

        if line == len(beats):
            cycle += 1
            continue
        beat = beats[line]
        if not beat.valid:
            line += 1
            cycle += 1
            continue

        # Beat acceptance
        opcode = beat.tdata & 0xFF
        count = (beat.tdata >> 32) & WORD
        if beat.is_header:
            waits = opcode in (OP_REPEAT, OP_ALTERNATE, OP_FLUSH) and count and (command_runs or row_waits)
        else:
            waits = expected_data and not assembly and row_waits
        if waits:
            cycle += 1
            continue
        line += 1
        valid_beats += 1
        tlast_seen = tlast_seen or beat.tlast

        # Data beats
        if not beat.is_header:
            if expected_data == 0:
                errors.append((line - 1, ERROR_DATA_BEAT))
            else:
                assembly.append(beat.tdata)
                expected_data -= 1
                if len(assembly) == BEATS_PER_ROW:
                    waiting = literal_row(assembly)
                    second, last = last, waiting
                    assembly = []
            cycle += 1
            continue

        # Header beats
        if expected_data:
            errors.append((line - 1, ERROR_HEADER_IN_DATA))
            expected_data = 0
            assembly = []
        if opcode == OP_LITERAL:
            expected_data = BEATS_PER_ROW * count
        elif opcode in (OP_REPEAT, OP_ALTERNATE, OP_FLUSH):
            running.extend(command_rows(opcode, count, last, second))
        else:
            errors.append((line - 1, ERROR_UNKNOWN_OPCODE))
        cycle += 1

    return Decoded(rows, row_cycles, errors, tlast_seen, valid_beats)


# Fewest and most rows in a window of that many cycles, over every start after
# the first first_row rows, with the window closed by the last of last_row rows
def window_rows(row_cycles, first_row, last_row, window):
    first = row_cycles[first_row - 1] + 1
    end = row_cycles[last_row - 1] + 1
    if end - first < window:
        raise ValueError(f"{end - first} cycles from row {first_row} to row {last_row}, window {window}")
    emitted = [0] * (end + 1)
    for cycle in row_cycles[:last_row]:
        emitted[cycle + 1] += 1
    for cycle in range(end):
        emitted[cycle + 1] += emitted[cycle]
    counts = [emitted[start + window] - emitted[start] for start in range(first, end - window + 1)]
    return min(counts), max(counts)


# ############################################################################
# Lane configuration and formatter
# ############################################################################

@dataclasses.dataclass(frozen=True)
class LaneConfig:
    format0: int = 0
    format1: int = 0
    den_ovr_en: int = 0
    den_ovr_val: int = 0
    expect_delay: int = 1
    compare_ctrl: int = 1

    def pin_format(self, pin):
        word = self.format0 if pin < 16 else self.format1
        return (word >> (2 * (pin % 16))) & 3

    def delay(self, depth=EXPECT_DEPTH):
        return max(1, min(depth, self.expect_delay & 0x1F))

    @property
    def compare_enabled(self):
        return bool(self.compare_ctrl & 1)

    @property
    def is_reset_value(self):
        return self == LaneConfig()

    @functools.cached_property
    def format_masks(self):
        invert = 0
        low = 0
        high = 0
        for pin in range(PINS):
            code = self.pin_format(pin)
            if code == FORMAT_INVERT:
                invert |= 1 << pin
            elif code == FORMAT_FORCE_LOW:
                low |= 1 << pin
            elif code == FORMAT_FORCE_HIGH:
                high |= 1 << pin
        return invert, low, high

    def format(self, value):
        drive, drive_en, _, _ = slice_fields(value)
        invert, low, high = self.format_masks
        drive = ((drive ^ invert) & ~low & WORD) | high
        drive_en = (drive_en & ~self.den_ovr_en & WORD) | (self.den_ovr_val & self.den_ovr_en)
        return drive, drive_en


def formatted_drive(config, drive):
    return config.format(make_slice(drive, 0, 0, 0))[0]


# ############################################################################
# Lanes, board and compare
# ############################################################################

@dataclasses.dataclass
class LaneResult:
    pins: list
    records: list
    counters: list
    rows_compared: int


def rows_at_pins(row_total):
    return max(0, row_total - PIPELINE_HOLD)


def run_lane(lane, rows, config, flips):
    pins = []
    records = []
    counters = [0] * PINS
    compared = rows_at_pins(len(rows))

    for index, row in enumerate(rows):
        drive, drive_en = config.format(row[lane])
        _, _, expect, mask = slice_fields(row[lane])
        pins.append((drive, drive_en))
        if index >= compared or not config.compare_enabled:
            continue

        # Board response and compare
        response = drive ^ flips.get((lane, index), 0)
        fail = (response ^ expect) & ~mask & WORD
        if not fail:
            continue
        records.append((index & STAMP_MASK, fail))
        for pin in range(PINS):
            if fail >> pin & 1:
                counters[pin] = min(COUNTER_MAX, counters[pin] + 1)

    return LaneResult(pins, records, counters, compared)


# ############################################################################
# Record FIFOs and fail-log merger
# ############################################################################

@dataclasses.dataclass
class MergeOutcome:
    log: list
    overflow: int
    drops: list
    logged: list


def pin_cycles(row_cycles):
    cycles = []
    for index in range(rows_at_pins(len(row_cycles))):
        arrival = row_cycles[index + PIPELINE_HOLD]
        cycles.append(max(arrival, cycles[-1] + 1) if cycles else arrival)
    return cycles


def merge(record_cycles, visible_latency, free_latency, first_lane, interval=1):
    queues = [[] for _ in range(LANES)]
    heads = [0] * LANES
    pops = [[] for _ in range(LANES)]
    freed = [0] * LANES
    accepted = [0] * LANES
    drops = [0] * LANES
    pending = [list(entries) for entries in record_cycles]
    next_write = [0] * LANES
    log = []
    overflow = 0
    pointer = first_lane
    last_take = None
    cycle = min((entries[0][0] for entries in pending if entries), default=0)

    while True:
        busy = False

        # Record writes
        for lane in range(LANES):
            while next_write[lane] < len(pending[lane]) and pending[lane][next_write[lane]][0] <= cycle:
                while freed[lane] < len(pops[lane]) and pops[lane][freed[lane]] <= cycle - free_latency:
                    freed[lane] += 1
                record = pending[lane][next_write[lane]][1]
                next_write[lane] += 1
                if accepted[lane] - freed[lane] >= RECORD_FIFO_ROWS:
                    drops[lane] = min(COUNTER_MAX, drops[lane] + 1)
                else:
                    accepted[lane] += 1
                    queues[lane].append((cycle, record))

        # Round-robin merge
        ready = last_take is None or cycle - last_take >= interval
        for step in range(LANES if ready else 0):
            lane = (pointer + step) % LANES
            queue = queues[lane]
            if heads[lane] < len(queue) and queue[heads[lane]][0] <= cycle - visible_latency:
                record = queue[heads[lane]][1]
                heads[lane] += 1
                pops[lane].append(cycle)
                last_take = cycle
                if len(log) < LOG_RECORDS:
                    log.append((lane,) + record)
                else:
                    overflow = min(COUNTER_MAX, overflow + 1)
                pointer = (lane + 1) % LANES
                break

        for lane in range(LANES):
            if heads[lane] < len(queues[lane]) or next_write[lane] < len(pending[lane]):
                busy = True
        if not busy:
            break

        # Skip idle cycles
        if all(heads[lane] == len(queues[lane]) for lane in range(LANES)):
            cycle = min(pending[lane][next_write[lane]][0] for lane in range(LANES)
                        if next_write[lane] < len(pending[lane]))
        else:
            cycle += 1

    logged = [sum(1 for entry in log if entry[0] == lane) for lane in range(LANES)]
    return MergeOutcome(log, overflow, drops, logged)


@dataclasses.dataclass
class LogPrediction:
    exact: bool
    log_count: tuple
    overflow: tuple
    drops: list
    logged: list
    classes: dict


LOG_NEVER  = 0
LOG_ALWAYS = 1
LOG_EITHER = 2


def predict_log(lanes, row_cycles, configs, depth=EXPECT_DEPTH):
    at_pins = pin_cycles(row_cycles)
    record_cycles = []
    for lane in range(LANES):
        delay = configs[lane].delay(depth)
        record_cycles.append([(at_pins[stamp] + delay, (stamp, mask)) for stamp, mask in lanes[lane].records])

    outcomes = []
    grid = itertools.product(VISIBLE_LATENCIES, FREE_LATENCIES, range(LANES), MERGE_INTERVALS)
    for visible, free, first, interval in grid:
        outcomes.append(merge(record_cycles, visible, free, first, interval))

    # Span over every latency and starting lane
    def span(values):
        return (min(values), max(values))

    counts = span([len(outcome.log) for outcome in outcomes])
    overflow = span([outcome.overflow for outcome in outcomes])
    drops = [span([outcome.drops[lane] for outcome in outcomes]) for lane in range(LANES)]
    logged = [span([outcome.logged[lane] for outcome in outcomes]) for lane in range(LANES)]
    seen = [set(outcome.log) for outcome in outcomes]
    classes = {}
    for lane in range(LANES):
        for stamp, mask in lanes[lane].records:
            key = (lane, stamp, mask)
            hits = sum(1 for entries in seen if key in entries)
            classes[key] = LOG_ALWAYS if hits == len(seen) else LOG_NEVER if hits == 0 else LOG_EITHER

    exact = (counts[0] == counts[1] and overflow[0] == overflow[1]
             and all(low == high for low, high in drops)
             and all(value != LOG_EITHER for value in classes.values()))
    return LogPrediction(exact, counts, overflow, drops, logged, classes)


# ############################################################################
# Throughput
# ############################################################################

def steady_rate(rows, beats):
    return (1000 * rows) // max(rows, beats)


def stream_bound(decoded):
    if not decoded.rows:
        return 0
    return steady_rate(len(decoded.rows), decoded.valid_beats)


# ############################################################################
# Whole case
# ############################################################################

@dataclasses.dataclass
class Result:
    decoded: Decoded
    lanes: list
    log: LogPrediction
    configs: list
    flips: dict

    @property
    def rows_emitted(self):
        return len(self.decoded.rows)

    @property
    def rows_at_pins(self):
        return rows_at_pins(self.rows_emitted)


def run(beats, configs, flips, depth=EXPECT_DEPTH):
    decoded = decode(beats)
    lanes = [run_lane(lane, decoded.rows, configs[lane], flips) for lane in range(LANES)]
    log = predict_log(lanes, decoded.row_cycles, configs, depth)
    return Result(decoded, lanes, log, list(configs), dict(flips))


# ############################################################################
# Case files
# ############################################################################

def read_hex(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def load_case(directory):
    directory = pathlib.Path(directory)
    beats = []
    for word in read_hex(directory / "stream.hex"):
        control = word >> 264
        if control & 0x80:
            break
        beats.append(Beat(tuser=(word >> 256) & 0xFF, tdata=word & ((1 << 256) - 1),
                          tlast=bool(control & 2), valid=bool(control & 1)))

    configs = []
    for word in read_hex(directory / "config.hex"):
        fields = [(word >> (32 * index)) & WORD for index in range(6)]
        configs.append(LaneConfig(*fields))

    flips = {}
    for word in read_hex(directory / "flips.hex"):
        lane = word >> 64
        if lane == 0xFF:
            break
        flips[(lane, (word >> 32) & WORD)] = word & WORD
    return beats, configs, flips


# ############################################################################
# Command line
# ############################################################################

def report(result, out):
    decoded = result.decoded
    log = result.log
    out.write(f"rows emitted       {result.rows_emitted}\n")
    out.write(f"rows at pins       {result.rows_at_pins}\n")
    out.write(f"valid beats        {decoded.valid_beats}\n")
    out.write(f"stream bound       {stream_bound(decoded)} rows per 1000 cycles\n")
    out.write(f"stream errors      {len(decoded.errors)}\n")
    for cycle, kind in decoded.errors:
        out.write(f"  line {cycle:6d}       {kind}\n")
    out.write(f"test done          {int(decoded.tlast_seen)}\n")
    out.write(f"log exact          {int(log.exact)}\n")
    out.write(f"log count          {log.log_count[0]}..{log.log_count[1]}\n")
    out.write(f"log overflow       {log.overflow[0]}..{log.overflow[1]}\n")
    out.write("lane  delay  compare  records  drops      logged     fails\n")
    for lane, lane_result in enumerate(result.lanes):
        config = result.configs[lane]
        drops = log.drops[lane]
        logged = log.logged[lane]
        out.write(f"{lane:4d}  {config.delay():5d}  {int(config.compare_enabled):7d}  "
                  f"{len(lane_result.records):7d}  {drops[0]:4d}..{drops[1]:<4d} "
                  f"{logged[0]:4d}..{logged[1]:<4d} {sum(lane_result.counters):6d}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run one case directory through the reference model.")
    parser.add_argument("case", help="directory holding stream.hex, config.hex and flips.hex")
    parser.add_argument("--depth", type=int, default=EXPECT_DEPTH, help="EXPECT_DEPTH of the lane")
    parser.add_argument("--records", action="store_true", help="list every fail record")
    args = parser.parse_args(argv)

    beats, configs, flips = load_case(args.case)
    result = run(beats, configs, flips, args.depth)
    report(result, sys.stdout)
    if args.records:
        for lane, lane_result in enumerate(result.lanes):
            for stamp, mask in lane_result.records:
                print(f"lane {lane} stamp {stamp:6d} mask {mask:08x} "
                      f"log {result.log.classes[(lane, stamp, mask)]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
