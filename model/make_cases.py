#!/usr/bin/env python3
# ############################################################################
# make_cases.py    Stimulus and expected results for the testbench
# ############################################################################

# ############################################################################
# File formats
# ############################################################################
#
# Every case is a directory under tests/cases/ with the files below. Each file
# holds fixed-width hexadecimal words, one a line, that $readmemh can read.
# The first line is a comment naming this generator, and summary.hex carries
# a trailing comment on each line.
#
#   file          bits  line layout, MSB first
#   stream.hex    272   {control[7:0], tuser[7:0], tdata[255:0]}
#   config.hex    224   {board_delay, COMPARE_CTRL, EXPECT_DELAY, DEN_OVR_VAL,
#                        DEN_OVR_EN, FORMAT1, FORMAT0}, 32 bits each, line = lane
#   flips.hex     72    {lane[7:0], row[31:0], pin_mask[31:0]}
#   pins.hex      512   {pin_drive_en[255:0], pin_drive[255:0]}, line = row index
#   records.hex   96    {log_class[7:0], lane[7:0], stamp[47:0], fail_mask[31:0]}
#   counts.hex    512   {FAIL_COUNT31, ..., FAIL_COUNT0}, 16 bits each, line = lane
#   summary.hex   32    one figure a line, at the index given in SUMMARY
#
# stream.hex control bits: 0 tvalid, 1 tlast, 7 end of stream. A line with
# tvalid set is held until it is accepted, and a line with tvalid clear holds
# tvalid low for one core_clk cycle. The end-of-stream line is the last.
#
# flips.hex and records.hex end with a line whose top byte is FF. Flips are
# sorted by row, then lane. Records are sorted by lane, then stamp.
#
# records.hex log_class: 0 the record never reaches the fail log, 1 it is
# always there, 2 timing decides (record FIFO drops or the 256th place).

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import dvse_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
WORD = model.WORD

SUMMARY = {
    "rows_emitted":        0,
    "rows_at_pins":        1,
    "stream_lines":        2,
    "valid_beats":         3,
    "stream_errors":       4,
    "test_done":           5,
    "flips":               6,
    "records":             7,
    "log_count_min":       8,
    "log_count_max":       9,
    "log_overflow_min":    10,
    "log_overflow_max":    11,
    "log_exact":           12,
    "figure_min":          13,
    "figure_max":          14,
    "figure_measured":     15,
    "config_is_reset":     16,
    "longest_delay":       17,
    "figure_start_row":    18,
    "figure_window":       19,
    "lane_records":        32,
    "lane_drops_min":      40,
    "lane_drops_max":      48,
    "lane_record_offset":  56,
    "lane_logged_min":     64,
    "lane_logged_max":     72,
}
SUMMARY_WORDS = 80
UNMASKED = [0] * model.LANES


# ############################################################################
# Case builder
# ############################################################################

class Case:
    def __init__(self, name, seed, configs=None):
        self.name = name
        self.random = random.Random(seed)
        self.configs = list(configs or [model.LaneConfig()] * model.LANES)
        self.beats = []
        self.flips = {}
        self.figure = None
        self.figure_start_row = 0
        self.figure_window = 0
        self.rows = 0

    def row(self, errors=None, masks=None):
        slices = []
        for lane in range(model.LANES):
            drive = self.random.getrandbits(32)
            drive_en = self.random.getrandbits(32)
            mask = self.random.getrandbits(32) & self.random.getrandbits(32) & self.random.getrandbits(32)
            if masks is not None:
                mask = masks[lane]
            expect = model.formatted_drive(self.configs[lane], drive)
            if errors is not None:
                expect ^= errors[lane]
            slices.append(model.make_slice(drive, drive_en, expect, mask))
        return tuple(slices)

    def literal(self, rows, tuser=1, data_tuser=0, reserved=0):
        self.beats.append(model.header_beat(model.OP_LITERAL, len(rows), tuser=tuser, reserved=reserved))
        for row in rows:
            self.beats.extend(model.data_beats(row, tuser=data_tuser))
        self.rows += len(rows)

    def command(self, opcode, count, tlast=False, tuser=1, reserved=0):
        self.beats.append(model.header_beat(opcode, count, tlast, tuser, reserved))
        if opcode in (model.OP_REPEAT, model.OP_ALTERNATE, model.OP_FLUSH):
            self.rows += count

    def flush(self):
        longest = max(config.delay() for config in self.configs)
        self.command(model.OP_FLUSH, longest + model.DRIVE_LATENCY + 1, tlast=True)

    def idle(self, cycles):
        self.beats.extend(model.idle_beat() for _ in range(cycles))

    def flip(self, lane, row, pins):
        self.flips[(lane, row)] = self.flips.get((lane, row), 0) ^ pins
        if not self.flips[(lane, row)]:
            del self.flips[(lane, row)]

    def random_flips(self, count, first, last):
        for _ in range(count):
            self.flip(self.random.randrange(model.LANES), self.random.randrange(first, last),
                      1 << self.random.randrange(model.PINS))


def random_config(rng, delay, compare=1):
    return model.LaneConfig(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32),
                            rng.getrandbits(32), delay, compare)


def fail_masks(rng):
    return [rng.getrandbits(32) | 1 for _ in range(model.LANES)]


# ############################################################################
# Cases
# ############################################################################

def case_workload():
    case = Case("workload", 1)
    case.figure = (model.steady_rate(6, 6), model.steady_rate(6, 6))
    case.figure_start_row = 32
    case.figure_window = 2000
    for group in range(400):
        case.literal([case.row()])
        opcode = model.OP_REPEAT if group % 2 == 0 else model.OP_ALTERNATE
        case.command(opcode, 5)
    case.random_flips(16, 0, case.rows - 1)
    case.flush()
    return case


def case_literal_only():
    configs = [model.LaneConfig(expect_delay=8 - lane) for lane in range(model.LANES)]
    case = Case("literal_only", 2, configs)
    # One row in four cycles, less one row for where the window starts
    case.figure = (model.steady_rate(1, 4) - 1, model.steady_rate(1, 4))
    case.figure_start_row = 32
    case.figure_window = 2000
    case.literal([case.row() for _ in range(600)])
    case.random_flips(24, 0, case.rows - 1)
    case.flush()
    return case


def case_formats():
    rng = random.Random(3)
    every_format = sum(code << (2 * pin) for pin, code in enumerate([0, 1, 2, 3] * 4))
    configs = [
        model.LaneConfig(expect_delay=2),
        model.LaneConfig(0x55555555, 0x55555555, expect_delay=3),
        model.LaneConfig(every_format, every_format, expect_delay=5),
        model.LaneConfig(0xAAAAAAAA, 0xAAAAAAAA, WORD, 0x0000FFFF, 8),
        model.LaneConfig(0xFFFF0000, 0x0000FFFF, 0xF0F0F0F0, 0xAAAAAAAA, 0),
        random_config(rng, 4, compare=0),
        random_config(rng, 7),
        random_config(rng, 6),
    ]
    case = Case("formats", 3, configs)

    # Mismatches on masked and unmasked pins
    literal_rows = []
    for index in range(12):
        errors = fail_masks(case.random) if index % 3 == 1 else None
        literal_rows.append(case.row(errors))
    case.literal(literal_rows)
    case.command(model.OP_REPEAT, 3)
    case.command(model.OP_ALTERNATE, 4)
    case.literal([case.row(), case.row([1 << lane for lane in range(model.LANES)], masks=UNMASKED)])
    case.command(model.OP_REPEAT, 2)
    case.random_flips(10, 0, 12)
    case.flush()
    return case


def case_flush_end():
    configs = [model.LaneConfig(expect_delay=lane + 1) for lane in range(model.LANES)]
    case = Case("flush_end", 4, configs)
    case.literal([case.row() for _ in range(4)])
    case.command(model.OP_REPEAT, 3)
    case.literal([case.row(), case.row()])
    case.command(model.OP_ALTERNATE, 3)
    case.literal([case.row(masks=UNMASKED)])
    last_real = case.rows - 1
    for lane in range(model.LANES):
        case.flip(lane, last_real, 0x80000001 >> lane)
    case.flip(2, 5, 0x00010000)
    case.flush()
    return case


def case_log_overflow():
    configs = [model.LaneConfig(expect_delay=3)] * model.LANES
    case = Case("log_overflow", 5, configs)

    # Rows are spaced 24 cycles apart, so even a merger at half rate clears
    # one row's eight records before the next row fails. The kept set is then
    # exactly the first 32 rows of every lane.
    for _ in range(40):
        case.literal([case.row(fail_masks(case.random), masks=UNMASKED)])
        case.idle(19)
    case.flush()
    return case


def case_fail_burst():
    configs = [model.LaneConfig(expect_delay=2)] * model.LANES
    case = Case("fail_burst", 6, configs)
    for _ in range(80):
        case.literal([case.row(fail_masks(case.random), masks=UNMASKED)])
        case.command(model.OP_REPEAT, 5)
    case.flush()
    return case


def case_stream_errors():
    case = Case("stream_errors", 7, [model.LaneConfig(expect_delay=2)] * model.LANES)
    reserved = case.random.getrandbits(256)
    case.literal([case.row(masks=UNMASKED), case.row(masks=UNMASKED)], tuser=0xFF, reserved=reserved)
    case.command(0x05, 3)
    case.command(0x00, 1)
    case.beats.append(model.Beat(tuser=0xFE, tdata=case.random.getrandbits(256)))
    case.command(model.OP_REPEAT, 2)

    # Header while the second literal row is half assembled
    partial = [case.row(masks=UNMASKED), case.row(masks=UNMASKED)]
    case.beats.append(model.header_beat(model.OP_LITERAL, 2))
    case.beats.extend(model.data_beats(partial[0]))
    case.beats.extend(model.data_beats(partial[1])[:2])
    case.rows += 1
    case.command(model.OP_ALTERNATE, 3)

    case.command(model.OP_LITERAL, 0)
    case.command(model.OP_REPEAT, 0)
    case.literal([case.row(masks=UNMASKED)], data_tuser=0x02)
    case.command(model.OP_ALTERNATE, 2)
    case.flip(4, 3, 0x00000100)
    case.flip(6, 8, 0x40000000)
    case.flush()
    return case


def case_history_reset():
    case = Case("history_reset", 8)
    case.command(model.OP_REPEAT, 3)
    case.command(model.OP_ALTERNATE, 2)
    case.command(model.OP_FLUSH, 2)
    case.literal([case.row(masks=UNMASKED)])
    case.command(model.OP_ALTERNATE, 3)
    case.literal([case.row(masks=UNMASKED)])
    case.command(model.OP_REPEAT, 1)
    case.command(model.OP_ALTERNATE, 2)
    case.command(model.OP_FLUSH, 8)
    case.command(model.OP_REPEAT, 5)

    # Zero row, masked FLUSH rows, literal A and REPEAT after FLUSH
    case.flip(3, 1, 0x00000004)
    case.flip(0, 6, 0x00000001)
    case.flip(5, 7, 0x00010000)
    case.flip(1, 18, 0x00000080)
    case.flip(2, 25, 0x20000000)
    case.flush()
    return case


def case_pin_counts():
    case = Case("pin_counts", 9)

    # Pin p of lane L fails ((p + 5L) mod 32) + 1 times, so every counter
    # ends at its own value and no two pins of a lane read alike. Rows are
    # spaced as in log_overflow, which keeps the log exact.
    counts = [[(pin + 5 * lane) % model.PINS + 1 for pin in range(model.PINS)] for lane in range(model.LANES)]
    for index in range(model.PINS):
        errors = [sum(1 << pin for pin in range(model.PINS) if counts[lane][pin] > index)
                  for lane in range(model.LANES)]
        case.literal([case.row(errors, masks=UNMASKED)])
        case.idle(19)
    case.flush()
    return case


# ############################################################################
# Stream shapes
# ############################################################################

SHAPE_START_ROW = 100
SHAPE_WINDOW    = 1000
SHAPE_MARGIN    = 64

SHAPE_GROUPS = {
    "literal1_repeat5":                       ((model.OP_LITERAL, 1), (model.OP_REPEAT, 5)),
    "literal1_repeat2_alternate5":            ((model.OP_LITERAL, 1), (model.OP_REPEAT, 2), (model.OP_ALTERNATE, 5)),
    "repeat1_chain":                          ((model.OP_REPEAT, 1),),
    "repeat5_chain":                          ((model.OP_REPEAT, 5),),
    "alternate1_chain":                       ((model.OP_ALTERNATE, 1),),
    "literal2_repeat8":                       ((model.OP_LITERAL, 2), (model.OP_REPEAT, 8)),
    "literal1_repeat2_alternate4":            ((model.OP_LITERAL, 1), (model.OP_REPEAT, 2), (model.OP_ALTERNATE, 4)),
    "literal1_repeat3_alternate3":            ((model.OP_LITERAL, 1), (model.OP_REPEAT, 3), (model.OP_ALTERNATE, 3)),
    "literal1_repeat4_alternate2":            ((model.OP_LITERAL, 1), (model.OP_REPEAT, 4), (model.OP_ALTERNATE, 2)),
    "literal1_alternate1_literal1_alternate9": ((model.OP_LITERAL, 1), (model.OP_ALTERNATE, 1), (model.OP_LITERAL, 1),
                                                (model.OP_ALTERNATE, 9)),
    "literal2_repeat12":                      ((model.OP_LITERAL, 2), (model.OP_REPEAT, 12)),
    "literal2_repeat40":                      ((model.OP_LITERAL, 2), (model.OP_REPEAT, 40)),
    "literal3_repeat40":                      ((model.OP_LITERAL, 3), (model.OP_REPEAT, 40)),
}


# One group repeated with tvalid held high and closed by FLUSH 2. The figure's
# range spans every window start after SHAPE_START_ROW rows, because the
# pipeline latency decides where in a group the bench's window begins. The
# decoder emits at most one row a cycle, so the margin keeps any such window
# ahead of the FLUSH.
def case_shape(group, seed):
    commands = SHAPE_GROUPS[group]
    case = Case(f"shape_{group}", seed)
    case.figure_start_row = SHAPE_START_ROW
    case.figure_window = SHAPE_WINDOW

    # Chains without literals repeat random rows, not the zero history
    if all(opcode != model.OP_LITERAL for opcode, _ in commands):
        case.literal([case.row(), case.row()])

    while case.rows < SHAPE_START_ROW + SHAPE_WINDOW + SHAPE_MARGIN:
        for opcode, count in commands:
            if opcode == model.OP_LITERAL:
                case.literal([case.row() for _ in range(count)])
            else:
                case.command(opcode, count)

    decoded = model.decode(case.beats)
    case.figure = model.window_rows(decoded.row_cycles, SHAPE_START_ROW, case.rows, SHAPE_WINDOW)
    case.command(model.OP_FLUSH, 2, tlast=True)
    return case


def shape_builder(group, seed):
    return lambda: case_shape(group, seed)


CASE_BUILDERS = [
    case_workload,
    case_literal_only,
    case_formats,
    case_flush_end,
    case_log_overflow,
    case_fail_burst,
    case_stream_errors,
    case_history_reset,
    case_pin_counts,
] + [shape_builder(group, 20 + index) for index, group in enumerate(SHAPE_GROUPS)]


# ############################################################################
# Writers
# ############################################################################

def banner(name):
    return f"// generated by model/make_cases.py, case {name}; edit the generator, not this file\n"


def hex_lines(words, digits):
    return "".join(f"{word:0{digits}x}\n" for word in words)


def stream_words(beats):
    words = []
    for beat in beats:
        control = (1 if beat.valid else 0) | (2 if beat.tlast else 0)
        words.append((control << 264) | ((beat.tuser & 0xFF) << 256) | beat.tdata)
    words.append(0x80 << 264)
    return words


def config_words(configs):
    words = []
    for config in configs:
        fields = [config.format0, config.format1, config.den_ovr_en, config.den_ovr_val,
                  config.expect_delay, config.compare_ctrl, config.delay()]
        words.append(sum((value & WORD) << (32 * index) for index, value in enumerate(fields)))
    return words


def flip_words(flips):
    words = []
    for (lane, row), pins in sorted(flips.items(), key=lambda item: (item[0][1], item[0][0])):
        words.append((lane << 64) | (row << 32) | pins)
    words.append(0xFF << 64)
    return words


def pin_words(result):
    words = []
    for index in range(result.rows_emitted):
        drive = 0
        drive_en = 0
        for lane in range(model.LANES):
            lane_drive, lane_drive_en = result.lanes[lane].pins[index]
            drive |= lane_drive << (32 * lane)
            drive_en |= lane_drive_en << (32 * lane)
        words.append((drive_en << 256) | drive)
    return words


def record_words(result):
    words = []
    for lane, lane_result in enumerate(result.lanes):
        for stamp, mask in lane_result.records:
            log_class = result.log.classes[(lane, stamp, mask)]
            words.append((log_class << 88) | (lane << 80) | (stamp << 32) | mask)
    words.append(0xFF << 88)
    return words


def count_words(result):
    return [sum(count << (16 * pin) for pin, count in enumerate(lane.counters)) for lane in result.lanes]


def summary_words(case, result):
    names = {}
    values = [0] * SUMMARY_WORDS

    def put(name, value, lane=None):
        index = SUMMARY[name] + (lane or 0)
        values[index] = value & WORD
        names[index] = name if lane is None else f"{name}[{lane}]"

    log = result.log
    bound = model.stream_bound(result.decoded)
    figure = case.figure or (0, bound)
    put("rows_emitted", result.rows_emitted)
    put("rows_at_pins", result.rows_at_pins)
    put("stream_lines", len(case.beats))
    put("valid_beats", result.decoded.valid_beats)
    put("stream_errors", len(result.decoded.errors))
    put("test_done", int(result.decoded.tlast_seen))
    put("flips", len(case.flips))
    put("records", sum(len(lane.records) for lane in result.lanes))
    put("log_count_min", log.log_count[0])
    put("log_count_max", log.log_count[1])
    put("log_overflow_min", log.overflow[0])
    put("log_overflow_max", log.overflow[1])
    put("log_exact", int(log.exact))
    put("figure_min", figure[0])
    put("figure_max", figure[1])
    put("figure_measured", int(case.figure is not None))
    put("config_is_reset", int(all(config.is_reset_value for config in case.configs)))
    put("longest_delay", max(config.delay() for config in case.configs))
    put("figure_start_row", case.figure_start_row)
    put("figure_window", case.figure_window)
    offset = 0
    for lane in range(model.LANES):
        put("lane_records", len(result.lanes[lane].records), lane)
        put("lane_drops_min", log.drops[lane][0], lane)
        put("lane_drops_max", log.drops[lane][1], lane)
        put("lane_record_offset", offset, lane)
        put("lane_logged_min", log.logged[lane][0], lane)
        put("lane_logged_max", log.logged[lane][1], lane)
        offset += len(result.lanes[lane].records)

    lines = []
    for index, value in enumerate(values):
        label = names.get(index, "unused")
        lines.append(f"{value:08x}  // {index:2d} {label}\n")
    return "".join(lines)


def case_files(case):
    result = model.run(case.beats, case.configs, case.flips)
    if result.rows_emitted != case.rows:
        raise ValueError(f"{case.name}: builder counted {case.rows} rows, model decoded {result.rows_emitted}")
    files = {
        "stream.hex":  hex_lines(stream_words(case.beats), 68),
        "config.hex":  hex_lines(config_words(case.configs), 56),
        "flips.hex":   hex_lines(flip_words(case.flips), 18),
        "pins.hex":    hex_lines(pin_words(result), 128),
        "records.hex": hex_lines(record_words(result), 24),
        "counts.hex":  hex_lines(count_words(result), 128),
        "summary.hex": summary_words(case, result),
    }
    return {name: banner(case.name) + text for name, text in files.items()}


# ############################################################################
# Command line
# ############################################################################

def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases under tests/cases.")
    parser.add_argument("--out", type=pathlib.Path, default=CASES, help="directory to write the cases into")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk, write nothing")
    parser.add_argument("names", nargs="*", help="cases to build (default: all)")
    args = parser.parse_args(argv)

    stale = []
    for builder in CASE_BUILDERS:
        case = builder()
        if args.names and case.name not in args.names:
            continue
        directory = args.out / case.name
        for name, text in case_files(case).items():
            path = directory / name
            if args.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(str(path))
                continue
            directory.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
        if not args.check:
            print(f"{case.name:46s} {case.rows:5d} rows  {len(case.beats):5d} lines")

    for path in stale:
        print(f"stale: {path}")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
