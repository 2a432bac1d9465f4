import unittest

from model.inchworm_model.add_channel import AddPort
from model.inchworm_model.framing import AddFramer, NEGATIVE, POSITIVE

from .support import payload

TIMESLOT = 5
CHANNEL = 2
OWNER = 0x21


class Bench(unittest.TestCase):

    def setUp(self):
        self.port = AddPort(1)
        self.channel = self.port.channels[CHANNEL]
        self.channel.write_owner(0x8000 | OWNER)
        self.framer = AddFramer(self.port)
        self.sequence = 0

    def supply(self, cells):
        for _ in range(cells):
            self.channel.receive(OWNER, self.sequence & 0xFFFF, 0xFF, payload(self.sequence))
            self.sequence += 1

    def frame(self, keep):
        """One frame of the add timeslot, as (row, column, data, spe, c1j1), topping the channel up to keep cells."""
        out = []
        for row in range(9):
            for column in range(90):
                while self.channel.cells_held() < keep:
                    self.supply(1)
                out.append((row, column) + self.framer.byte(TIMESLOT, row, column, CHANNEL))
        return out


class JustificationTest(Bench):

    def spe_data(self, out):
        return bytes(data for _, _, data, spe, _ in out if spe)

    def stream(self, cells):
        return b"".join(payload(sequence) for sequence in range(cells))

    def test_no_justification_between_thresholds(self):
        out = self.frame(keep=4)
        self.assertEqual(len(self.spe_data(out)), 783)
        self.assertEqual(out[3 * 90 + 2][2:4], (0x00, 0))
        self.assertEqual(out[3 * 90 + 3][3], 1)
        self.assertEqual(self.spe_data(out), self.stream(17)[:783])

    def test_negative_at_or_above_fill_high(self):
        self.port.settings.fill_high = 3
        out = self.frame(keep=4)
        self.assertEqual(len(self.spe_data(out)), 784)
        self.assertEqual(out[3 * 90 + 2][3], 1)
        self.assertEqual(self.spe_data(out), self.stream(17)[:784])
        self.assertEqual(self.framer.justifications[NEGATIVE][TIMESLOT], 1)

    def test_positive_at_or_below_fill_low(self):
        self.port.settings.prefill = 1
        out = self.frame(keep=2)
        self.assertEqual(len(self.spe_data(out)), 782)
        self.assertEqual(out[3 * 90 + 3][2:4], (0x00, 0))
        self.assertEqual(out[3 * 90 + 2][2:4], (0x00, 0))
        self.assertEqual(self.spe_data(out), self.stream(17)[:782])
        self.assertEqual(self.framer.justifications[POSITIVE][TIMESLOT], 1)

    def test_cell_in_play_is_left_out_at_h3(self):
        # Four cells are held at H3 but the head one is part played, so three count.
        self.port.settings.fill_high, self.port.settings.fill_low = 4, 3
        out = self.frame(keep=4)
        self.assertEqual(len(self.spe_data(out)), 782)
        self.assertEqual(out[3 * 90 + 3][2:4], (0x00, 0))
        self.assertEqual(self.framer.justifications[POSITIVE][TIMESLOT], 1)
        self.assertEqual(self.framer.justifications[NEGATIVE][TIMESLOT], 0)

    def test_overhead_of_an_add_timeslot(self):
        out = self.frame(keep=4)
        for row, column, data, spe, c1j1 in out:
            if column < 3:
                self.assertEqual((data, spe, c1j1), (0, 0, 0), (row, column))
            else:
                self.assertEqual(spe, 1, (row, column))

    def test_three_frames_between_justifications(self):
        self.port.settings.fill_high = 1
        counts = [len(self.spe_data(self.frame(keep=4))) for _ in range(9)]
        self.assertEqual(counts, [784, 783, 783, 783, 784, 783, 783, 783, 784])

    def test_j1_follows_the_cell_offset(self):
        self.channel.receive(OWNER, 0, 12, payload(0))
        self.sequence = 1
        out = self.frame(keep=4)
        spe_bytes = [entry for entry in out if entry[3]]
        marks = [index for index, entry in enumerate(spe_bytes) if entry[4]]
        self.assertEqual(marks, [12])


class RateAdaptationTest(Bench):
    """The add channel is supplied slightly off the nominal 783 bytes a frame."""

    def run_offset(self, ppm, frames):
        settings = self.port.settings
        settings.prefill, settings.fill_high, settings.fill_low = 4, 6, 2
        rate = 783 * (1 + ppm * 1e-6)
        self.supply(4)
        delivered_bytes = 4 * 48
        held = []
        supplied = 4 * 48.0
        for _ in range(frames):
            for row in range(9):
                for column in range(90):
                    supplied += rate / 810
                    while delivered_bytes + 48 <= supplied:
                        self.supply(1)
                        delivered_bytes += 48
                    self.framer.byte(TIMESLOT, row, column, CHANNEL)
            held.append(self.channel.cells_held())
        return held

    def test_fast_source_is_absorbed_by_negative_justification(self):
        held = self.run_offset(+310, 800)
        self.assertFalse(self.channel.overflow_flag)
        self.assertFalse(self.channel.underrun_flag)
        self.assertGreater(self.framer.justifications[NEGATIVE][TIMESLOT], 0)
        self.assertLessEqual(max(held[100:]), 7)

    def test_slow_source_is_absorbed_by_positive_justification(self):
        held = self.run_offset(-310, 800)
        self.assertFalse(self.channel.overflow_flag)
        self.assertFalse(self.channel.underrun_flag)
        self.assertGreater(self.framer.justifications[POSITIVE][TIMESLOT], 0)
        self.assertGreaterEqual(min(held[100:]), 1)
