#!/usr/bin/env python3
# ############################################################################
# test_model.py    Checks of the reference model and its cases
# ############################################################################

import contextlib
import io
import pathlib
import random
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import dvse_model as model
import make_cases

WORD = model.WORD


def plain_row(seed):
    rng = random.Random(seed)
    return tuple(model.make_slice(rng.getrandbits(32), rng.getrandbits(32), 0, 0) for _ in range(model.LANES))


def literal(*rows):
    beats = [model.header_beat(model.OP_LITERAL, len(rows))]
    for row in rows:
        beats.extend(model.data_beats(row))
    return beats


# ############################################################################
# Decoder
# ############################################################################

class DecoderTest(unittest.TestCase):
    def test_alternate_starts_with_second_last(self):
        first, second = plain_row(1), plain_row(2)
        beats = literal(first, second) + [model.header_beat(model.OP_ALTERNATE, 3)]
        self.assertEqual(model.decode(beats).rows, [first, second, first, second, first])

    def test_history_ignores_repeat_and_flush(self):
        row = plain_row(3)
        beats = literal(row) + [model.header_beat(model.OP_FLUSH, 1), model.header_beat(model.OP_REPEAT, 2)]
        rows = model.decode(beats).rows
        self.assertEqual(rows[2:], [row, row])
        for value, flushed in zip(row, rows[1]):
            drive, drive_en, _, mask = model.slice_fields(flushed)
            self.assertEqual((drive, drive_en, mask), model.slice_fields(value)[:2] + (WORD,))

    def test_flush_then_repeat_keeps_mask(self):
        first, second = plain_row(8), plain_row(9)
        commands = [(model.OP_REPEAT, 1), (model.OP_ALTERNATE, 2), (model.OP_FLUSH, 8), (model.OP_REPEAT, 5)]
        beats = literal(first, second) + [model.header_beat(opcode, count) for opcode, count in commands]
        rows = model.decode(beats).rows
        self.assertEqual(rows[:5], [first, second, second, first, second])
        self.assertEqual(rows[13:], [second] * 5)

    def test_history_is_zero_after_reset(self):
        beats = [model.header_beat(model.OP_ALTERNATE, 2), model.header_beat(model.OP_REPEAT, 1)]
        self.assertEqual(model.decode(beats).rows, [model.ZERO_ROW] * 3)

    def test_stream_errors(self):
        first, second, third = plain_row(4), plain_row(5), plain_row(6)
        beats = literal(first)
        beats.append(model.header_beat(0x09, 4))
        beats.append(model.Beat(tuser=0, tdata=123))
        beats.append(model.header_beat(model.OP_LITERAL, 2))
        beats.extend(model.data_beats(second))
        beats.extend(model.data_beats(third)[:3])
        beats.append(model.header_beat(model.OP_REPEAT, 1, tlast=True))
        decoded = model.decode(beats)
        kinds = [kind for _, kind in decoded.errors]
        self.assertEqual(kinds, [model.ERROR_UNKNOWN_OPCODE, model.ERROR_DATA_BEAT, model.ERROR_HEADER_IN_DATA])
        self.assertEqual(decoded.rows, [first, second, second])
        self.assertTrue(decoded.tlast_seen)

    def test_reserved_bits_are_ignored(self):
        row = plain_row(7)
        beats = [model.header_beat(model.OP_LITERAL, 1, tuser=0xFF, reserved=(1 << 256) - 1)]
        beats.extend(model.data_beats(row, tuser=0xFE))
        decoded = model.decode(beats)
        self.assertEqual((decoded.rows, decoded.errors), ([row], []))


# ############################################################################
# Decoder timing
# ############################################################################

def group_stream(commands, groups, seed=10):
    beats = []
    for index in range(groups):
        for opcode, count in commands:
            if opcode == model.OP_LITERAL:
                beats.extend(literal(*(plain_row(seed + 100 * index + k) for k in range(count))))
            else:
                beats.append(model.header_beat(opcode, count))
    return beats


def steady_cycles(commands, groups=6):
    cycles = model.decode(group_stream(commands, groups)).row_cycles
    rows = len(cycles) // groups
    start = cycles[2 * rows]
    return [cycle - start for cycle in cycles[2 * rows:3 * rows + 1]]


class DecoderTimingTest(unittest.TestCase):
    def test_literal2_repeat8_cycle_by_cycle(self):
        # Row A waits behind REPEAT 8, the first beat of row B waits for A,
        # and REPEAT 8 is taken in the cycle that emits B
        cycles = steady_cycles([(model.OP_LITERAL, 2), (model.OP_REPEAT, 8)])
        self.assertEqual(cycles, [0, 4] + list(range(5, 13)) + [13])

    def test_literal1_repeat5_plays_a_row_each_cycle(self):
        cycles = steady_cycles([(model.OP_LITERAL, 1), (model.OP_REPEAT, 5)])
        self.assertEqual(cycles, list(range(7)))

    def test_command_header_taken_with_last_row(self):
        beats = literal(plain_row(1)) + [model.header_beat(model.OP_REPEAT, 3), model.header_beat(model.OP_REPEAT, 2),
                                         model.header_beat(model.OP_ALTERNATE, 1)]
        cycles = model.decode(beats).row_cycles
        self.assertEqual([cycle - cycles[0] for cycle in cycles], list(range(7)))

    def test_short_command_before_literal_costs_cycles(self):
        cycles = steady_cycles([(model.OP_LITERAL, 1), (model.OP_REPEAT, 4), (model.OP_ALTERNATE, 2)])
        self.assertEqual(cycles, [0, 1, 2, 3, 4, 5, 6, 10])
        cycles = steady_cycles([(model.OP_LITERAL, 1), (model.OP_REPEAT, 2), (model.OP_ALTERNATE, 4)])
        self.assertEqual(cycles, [0, 1, 2, 3, 4, 5, 6, 8])

    def test_literal_alone_takes_every_beat(self):
        cycles = steady_cycles([(model.OP_LITERAL, 3)])
        self.assertEqual(cycles, [0, 4, 8, 13])

    def test_zero_count_header_taken_at_once(self):
        commands = [(model.OP_LITERAL, 1), (model.OP_REPEAT, 5), (model.OP_ALTERNATE, 0), (model.OP_LITERAL, 0)]
        cycles = steady_cycles(commands)
        self.assertEqual(cycles[-1], 8)

    def test_idle_line_delays_the_next_beat(self):
        plain = model.decode(literal(plain_row(1))).row_cycles
        idled = model.decode([model.idle_beat()] * 3 + literal(plain_row(1))).row_cycles
        self.assertEqual(idled[0] - plain[0], 3)

    def test_window_rows(self):
        self.assertEqual(model.window_rows(list(range(0, 60, 2)), 2, 30, 10), (5, 5))
        self.assertEqual(model.window_rows([0, 1, 2, 6, 7, 8, 12, 13, 14], 1, 9, 4), (1, 3))
        with self.assertRaises(ValueError):
            model.window_rows(list(range(20)), 5, 20, 16)

    def test_window_of_literal1_repeat3_alternate3(self):
        beats = group_stream([(model.OP_LITERAL, 1), (model.OP_REPEAT, 3), (model.OP_ALTERNATE, 3)], 200)
        cycles = model.decode(beats).row_cycles
        self.assertEqual(model.window_rows(cycles, 100, len(cycles), 1000), (777, 778))


# ############################################################################
# Lane
# ############################################################################

class LaneTest(unittest.TestCase):
    def test_formats_and_override(self):
        config = model.LaneConfig(format0=0b11100100, den_ovr_en=0b0110, den_ovr_val=0b0100)
        drive, drive_en = config.format(model.make_slice(0b0101, 0b1001, 0, 0))
        self.assertEqual(drive & 0xF, 0b1011)
        self.assertEqual(drive_en & 0xF, 0b1101)

    def test_expect_delay_clamps(self):
        self.assertEqual(model.LaneConfig(expect_delay=0).delay(), 1)
        self.assertEqual(model.LaneConfig(expect_delay=31).delay(24), 24)

    def test_stamp_mask_and_compare_enable(self):
        rows = [tuple(model.make_slice(0, 0, 0, 0x0000000F) for _ in range(model.LANES))] * 6
        flips = {(2, 3): 0x000000FF}
        lane = model.run_lane(2, rows, model.LaneConfig(), flips)
        self.assertEqual(lane.records, [(3, 0x000000F0)])
        self.assertEqual(lane.rows_compared, 4)
        disabled = model.run_lane(2, rows, model.LaneConfig(compare_ctrl=0), flips)
        self.assertEqual(disabled.records, [])

    def test_counters_saturate(self):
        rows = [tuple(model.make_slice(0, 0, 1, 0) for _ in range(model.LANES))] * (model.COUNTER_MAX + 10)
        lane = model.run_lane(0, rows, model.LaneConfig(), {})
        self.assertEqual(lane.counters[:2], [model.COUNTER_MAX, 0])


# ############################################################################
# Merger
# ############################################################################

class MergerTest(unittest.TestCase):
    def test_first_eight_records_kept(self):
        records = [[(cycle, (cycle, 1)) for cycle in range(40)] for _ in range(model.LANES)]
        outcome = model.merge(records, 2, 2, 0)
        for lane in range(model.LANES):
            stamps = [entry[1] for entry in outcome.log if entry[0] == lane]
            self.assertEqual(stamps[:8], list(range(8)))
            self.assertEqual(stamps, sorted(stamps))
        accepted = sum(40 - drops for drops in outcome.drops)
        self.assertEqual(accepted, len(outcome.log) + outcome.overflow)


# ############################################################################
# Committed cases
# ############################################################################

class CaseFilesTest(unittest.TestCase):
    def test_cases_match_generator(self):
        status = make_cases.main(["--check"])
        self.assertEqual(status, 0, "tests/cases differs from model/make_cases.py")

    def test_model_reads_its_cases(self):
        directory = make_cases.CASES / "flush_end"
        beats, configs, flips = model.load_case(directory)
        result = model.run(beats, configs, flips)
        summary = model.read_hex(directory / "summary.hex")
        self.assertEqual(result.rows_emitted, summary[make_cases.SUMMARY["rows_emitted"]])
        out = io.StringIO()
        model.report(result, out)
        self.assertIn("log exact          1", out.getvalue())

    def test_shape_cases_carry_the_model_window(self):
        for group in make_cases.SHAPE_GROUPS:
            summary = model.read_hex(make_cases.CASES / f"shape_{group}" / "summary.hex")
            index = make_cases.SUMMARY
            self.assertEqual(summary[index["figure_start_row"]], make_cases.SHAPE_START_ROW, group)
            self.assertEqual(summary[index["figure_window"]], make_cases.SHAPE_WINDOW, group)
            self.assertLessEqual(summary[index["figure_min"]], summary[index["figure_max"]], group)
            self.assertLessEqual(summary[index["figure_max"]], make_cases.SHAPE_WINDOW, group)

    def test_generator_writes_into_empty_directory(self):
        with tempfile.TemporaryDirectory() as directory, contextlib.redirect_stdout(io.StringIO()):
            self.assertEqual(make_cases.main(["--out", directory, "history_reset"]), 0)
            self.assertEqual(make_cases.main(["--out", directory, "--check", "history_reset"]), 0)


if __name__ == "__main__":
    unittest.main()
