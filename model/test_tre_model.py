#!/usr/bin/env python3
"""Unit checks of the reference model against the interface specification."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tre_model as model  # noqa: E402


def parse(beats, port=0):
    parser = model.Parser(port)
    records = []
    for beat in beats:
        records += parser.feed(beat)
    return records, parser


def capture_of(records, port=0):
    capture = model.Capture(port)
    for record in records:
        capture.add(record)
    capture.pad_to_block()
    return capture


class TimeBase(unittest.TestCase):

    def test_first_cycles(self):
        self.assertEqual([model.time_base(k) for k in range(8)], [0, 0, 1, 2, 3, 4, 5, 5])

    def test_rate(self):
        self.assertEqual(model.time_base(1_171_875), 1_000_000)

    def test_reached_modulo(self):
        self.assertTrue(model.reached(10, (1 << 48) - 5))
        self.assertFalse(model.reached((1 << 48) - 5, 10))
        self.assertTrue(model.earlier((1 << 48) - 5, 10))
        self.assertFalse(model.earlier(7, 7))

    def test_first_cycle_reaching(self):
        for release in (1, 5, 6, 100, 12345):
            cycle = model.first_cycle_reaching(release)
            self.assertGreaterEqual(model.time_base(cycle), release)
            self.assertLess(model.time_base(cycle - 1), release)


class Rescaling(unittest.TestCase):

    def test_interface_example(self):
        port = model.Slice()
        port.enable(0x018000)
        start = 1_000_000
        releases = [model.release_time(start, port.rescale(0, t)) for t in (5000, 5100, 5100)]
        self.assertEqual(releases, [1_000_000, 1_000_150, 1_000_150])
        self.assertEqual(model.release_time(start, port.rescale(1, 4900)), 1_000_000)

    def test_backward_step_uses_largest(self):
        port = model.Slice()
        port.enable(model.SPEED_ONE)
        offsets = [port.rescale(0, t) for t in (0, 1000, 990, 1010)]
        self.assertEqual(offsets, [0, 1000, 1000, 1010])

    def test_saturation(self):
        port = model.Slice()
        port.enable(0x020000)
        port.rescale(0, 0)
        self.assertEqual(port.rescale(1, (1 << 46) + 5), (1 << 47) - 1)

    def test_gap_limit(self):
        port = model.Slice()
        port.enable(0x000001)
        port.rescale(0, 0)
        self.assertEqual(port.rescale(1, 1 << 50), (1 << 32) - 1)

    def test_fraction_is_kept(self):
        port = model.Slice()
        port.enable(0x008000)
        offsets = [port.rescale(0, t) for t in range(0, 6)]
        self.assertEqual(offsets, [0, 0, 1, 1, 2, 2])

    def test_start_near_wrap(self):
        start = (1 << 48) - 10
        self.assertEqual(model.release_time(start, 25), 15)

    def test_enable_forgets_streams(self):
        port = model.Slice()
        port.enable(model.SPEED_ONE)
        port.rescale(0, 100)
        port.rescale(0, 200)
        port.enable(model.SPEED_ONE)
        self.assertEqual(port.rescale(0, 5000), 0)


class Blocks(unittest.TestCase):

    def test_records_round_trip_across_blocks(self):
        records = [model.Record(0, i % model.STREAMS, 1518, 10 * i, tag=i + 1) for i in range(6)]
        capture = capture_of(records)
        beats = capture.take()
        self.assertEqual(len(beats) % model.BLOCK_BEATS, 0)
        self.assertEqual(beats[64].chunks[0], model.block_header(1 + 96 * 3 - 255))
        parsed, parser = parse(beats)
        self.assertEqual([r.tag for r in parsed], [1, 2, 3, 4, 5, 6])
        self.assertEqual((parser.dropped, parser.framing), (0, 0))

    def test_drops(self):
        records = [model.Record(0, 0, 100, 0, tag=1, header_port=1),
                   model.Record(0, 8, 100, 0, tag=2),
                   model.Record(0, 0, 1537, 0, tag=3),
                   model.Record(0, 1, 1536, 0, tag=4)]
        parsed, parser = parse(capture_of(records).take())
        self.assertEqual([r.tag for r in parsed], [4])
        self.assertEqual((parser.dropped, parser.framing), (3, 0))

    def test_early_tlast_cancels_record(self):
        capture = model.Capture(0)
        capture.add(model.Record(0, 0, 64, 0, tag=1))
        capture.add(model.Record(0, 1, 1518, 0, tag=2))
        capture.truncate(10)
        capture.add(model.Record(0, 2, 64, 0, tag=3))
        capture.pad_to_block()
        parsed, parser = parse(capture.take())
        self.assertEqual([r.tag for r in parsed], [1, 3])
        self.assertEqual(parser.framing, 1)

    def test_record_ending_in_early_tlast_beat(self):
        capture = model.Capture(0)
        capture.pad(3)
        capture.add(model.Record(0, 0, 100, 0, tag=1))
        capture.truncate(2)
        capture.add(model.Record(0, 1, 64, 0, tag=2))
        capture.pad_to_block()
        parsed, parser = parse(capture.take())
        self.assertEqual([r.tag for r in parsed], [2])
        self.assertEqual(parser.framing, 1)

    def test_missing_tlast(self):
        capture = model.Capture(0)
        capture.pad(200)
        capture.omit_tlast = True
        capture.add(model.Record(0, 1, 1518, 0, tag=1))
        capture.add(model.Record(0, 2, 64, 0, tag=2))
        capture.pad_to_block()
        parsed, parser = parse(capture.take())
        self.assertEqual([r.tag for r in parsed], [2])
        self.assertEqual(parser.framing, 1)

    def test_corrupt_length_realigns_at_next_block(self):
        records = [model.Record(0, 0, 100, 0, tag=1, header_length=60000),
                   model.Record(0, 1, 64, 0, tag=2)]
        capture = capture_of(records)
        capture.add(model.Record(0, 2, 64, 0, tag=3))
        capture.pad_to_block()
        parsed, parser = parse(capture.take())
        self.assertEqual([r.tag for r in parsed], [3])
        self.assertEqual((parser.dropped, parser.framing), (1, 1))

    def test_block_header_faults(self):
        for header in (model.block_header(0), model.block_header(1, reserved=1)):
            capture = model.Capture(0)
            capture.header_override = header
            capture.add(model.Record(0, 0, 64, 0, tag=1))
            capture.pad_to_block()
            capture.add(model.Record(0, 1, 64, 0, tag=2))
            capture.pad_to_block()
            parsed, parser = parse(capture.take())
            self.assertEqual([r.tag for r in parsed], [2])
            self.assertEqual(parser.framing, 1)

    def test_record_header_reserved(self):
        records = [model.Record(0, 0, 64, 0, tag=1, header_reserved=4), model.Record(0, 1, 64, 0, tag=2)]
        capture = capture_of(records)
        capture.add(model.Record(0, 2, 64, 0, tag=3))
        capture.pad_to_block()
        parsed, parser = parse(capture.take())
        self.assertEqual([r.tag for r in parsed], [3])
        self.assertEqual(parser.framing, 1)


class Launch(unittest.TestCase):

    def test_order(self):
        frames = [(3, 100, "a"), (1, 100, "b"), (1, 90, "c"), (0, (1 << 48) - 5, "d")]
        self.assertEqual([f[2] for f in model.launch_order(frames)], ["d", "b", "c", "a"])

    def test_backlog_schedule(self):
        cycles = model.backlog_schedule([1518] * 8, 100)
        bits = 8 * 1518 * 8
        self.assertEqual(cycles[-1] + 95 - cycles[0], 760)
        self.assertGreater(bits / 760, 127)


if __name__ == "__main__":
    unittest.main()
