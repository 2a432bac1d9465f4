import unittest

from model.inchworm_model.add_channel import (AddChannel, AddPort, AddSettings, STORED, FILLED,
                                              RESTARTED, OVERFLOWED, IGNORED)
from model.inchworm_model.constants import UNDERRUN, OVERFLOW

from .support import payload

OWNER = 0x42


class Bench(unittest.TestCase):

    def setUp(self):
        self.settings = AddSettings()
        self.events = []
        self.channel = AddChannel(self.settings, self.events.append)
        self.channel.write_owner(0x8000 | OWNER)

    def send(self, sequence, j1_offset=0xFF, used=True, connection=OWNER):
        return self.channel.receive(connection, sequence & 0xFFFF, j1_offset, payload(sequence), used)

    def play(self, count):
        return [self.channel.play() for _ in range(count)]

    def play_bytes(self, count):
        return bytes(data for data, _ in self.play(count))


class SequenceTest(Bench):

    def test_other_connections_and_invalid_owner_are_ignored(self):
        self.assertEqual(self.send(0, connection=OWNER + 1), IGNORED)
        self.channel.write_owner(OWNER)
        self.assertEqual(self.send(0), IGNORED)
        self.assertEqual(self.channel.cells_held(), 0)

    def test_in_order_cells_are_stored(self):
        outcomes = [self.send(sequence) for sequence in (100, 101, 102)]
        self.assertEqual(outcomes, [STORED] * 3)
        self.assertEqual(self.channel.cells_held(), 3)

    def test_gap_is_filled_with_ones_without_j1(self):
        self.settings.prefill = 1
        self.send(10, j1_offset=5)
        self.assertEqual(self.send(13, j1_offset=0), FILLED)
        self.assertEqual(self.channel.cells_held(), 4)
        played = self.play(4 * 48)
        self.assertEqual(bytes(data for data, _ in played[:48]), payload(10))
        self.assertEqual(bytes(data for data, _ in played[48:144]), bytes([0xFF] * 96))
        self.assertEqual(bytes(data for data, _ in played[144:]), payload(13))
        marks = [index for index, (_, j1) in enumerate(played) if j1]
        self.assertEqual(marks, [5, 144])

    def test_gap_of_twelve_is_filled_and_thirteen_restarts(self):
        self.settings.prefill = 1
        self.send(0)
        self.play(48)
        self.assertEqual(self.send(13), FILLED)
        self.assertEqual(self.channel.cells_held(), 13)
        self.channel.write_owner(0x8000 | OWNER)
        self.send(0)
        self.play(48)
        self.assertEqual(self.send(14), RESTARTED)
        self.assertEqual(self.channel.cells_held(), 1)

    def test_behind_restarts_counting(self):
        self.send(50)
        self.assertEqual(self.send(49), RESTARTED)
        self.assertEqual(self.send(50), STORED)
        self.assertEqual(self.channel.cells_held(), 3)

    def test_ahead_limit_of_half_the_range(self):
        self.send(0)
        self.assertEqual(self.send(32768), RESTARTED)
        self.assertEqual(self.send(32769 + 32768), RESTARTED)
        self.assertEqual(self.channel.cells_held(), 3)

    def test_sequence_wraps(self):
        self.send(0xFFFF)
        self.assertEqual(self.send(0), STORED)


class OverflowTest(Bench):

    def test_fourteenth_cell_overflows_and_counting_goes_on(self):
        for sequence in range(13):
            self.assertEqual(self.send(sequence), STORED)
        self.assertEqual(self.send(13), OVERFLOWED)
        self.assertEqual(self.events, [OVERFLOW])
        self.assertEqual(self.channel.cells_held(), 13)
        self.assertTrue(self.channel.read_status() & 0x200)
        self.play(48)
        self.assertEqual(self.send(14), STORED)
        self.assertEqual(self.channel.cells_held(), 13)

    def test_cell_and_fill_that_do_not_fit_are_both_discarded(self):
        for sequence in range(10):
            self.send(sequence)
        self.assertEqual(self.send(13), OVERFLOWED)
        self.assertEqual(self.channel.cells_held(), 10)
        self.assertEqual(self.send(14), STORED)
        self.assertEqual(self.channel.cells_held(), 11)


class PlayoutTest(Bench):

    def test_plays_ones_until_prefill_then_data(self):
        for sequence in range(3):
            self.send(sequence)
        self.assertEqual(self.play_bytes(10), bytes([0xFF] * 10))
        self.assertEqual(self.channel.read_status() & 0x40F, 3)
        self.send(3)
        self.assertEqual(self.play_bytes(48), payload(0))
        self.assertEqual(self.channel.read_status() & 0x40F, 0x400 | 3)

    def test_underrun_and_refill(self):
        self.settings.prefill = 2
        self.send(0)
        self.send(1)
        self.assertEqual(self.play_bytes(96), payload(0) + payload(1))
        self.assertEqual(self.events, [])
        self.assertEqual(self.play_bytes(1), b"\xff")
        self.assertEqual(self.events, [UNDERRUN])
        self.send(2)
        self.assertEqual(self.play_bytes(5), bytes([0xFF] * 5))
        self.send(3)
        self.assertEqual(self.play_bytes(48), payload(2))
        self.assertEqual(self.events, [UNDERRUN])

    def test_j1_mark_at_the_cell_offset(self):
        self.settings.prefill = 1
        self.send(0, j1_offset=17)
        self.send(1, j1_offset=0xFF)
        self.send(2, j1_offset=47)
        marks = [index for index, (_, j1) in enumerate(self.play(144)) if j1]
        self.assertEqual(marks, [17, 143])

    def test_fill_thresholds(self):
        for sequence in range(7):
            self.send(sequence)
        self.assertTrue(self.channel.fill_high())
        self.assertFalse(self.channel.fill_low())
        self.play(48 * 5)
        self.assertFalse(self.channel.fill_high())
        self.assertTrue(self.channel.fill_low())

    def test_part_played_head_cell_is_not_in_the_fill(self):
        for sequence in range(7):
            self.send(sequence)
        self.play(1)
        self.assertFalse(self.channel.fill_high())
        self.assertEqual(self.channel.read_status() & 0xF, 7)

        self.play(47 + 48 * 3)
        self.assertFalse(self.channel.fill_low())
        self.play(1)
        self.assertTrue(self.channel.fill_low())
        self.assertEqual(self.channel.read_status() & 0xF, 3)


class NotPlayedTest(Bench):

    def test_keeps_prefill_newest_and_never_overflows(self):
        for sequence in range(20):
            self.assertNotEqual(self.send(sequence, used=False), OVERFLOWED)
        self.assertEqual(self.channel.cells_held(), 4)
        self.assertFalse(self.channel.overflow_flag)
        self.assertEqual(self.play_bytes(48), payload(16))

    def test_gap_into_a_channel_not_played_is_trimmed(self):
        self.settings.prefill = 1
        self.send(0, used=False)
        self.settings.prefill = 4
        self.assertEqual(self.send(13, used=False), FILLED)
        self.assertEqual(self.channel.cells_held(), 4)
        self.assertFalse(self.channel.overflow_flag)
        self.assertEqual(self.play_bytes(4 * 48), bytes([0xFF] * 144) + payload(13))

    def test_trim_drops_a_partly_played_cell(self):
        self.settings.prefill = 2
        self.send(0)
        self.send(1)
        self.play(10)
        self.send(2, used=False)
        self.assertEqual(self.play_bytes(48), payload(1))


class RegisterTest(unittest.TestCase):

    def test_status_write_one_to_clear(self):
        port = AddPort(1)
        channel = port.channels[3]
        port.write(0x3103, 0x8005)
        channel.underrun_flag = True
        channel.overflow_flag = True
        self.assertEqual(port.read(0x3113), 0x300)
        port.write(0x3113, 0x100)
        self.assertEqual(port.read(0x3113), 0x200)
        port.write(0x3113, 0x200)
        self.assertEqual(port.read(0x3113), 0)

    def test_defaults_and_layout(self):
        port = AddPort(0)
        self.assertEqual([port.read(address) for address in (0x3008, 0x3009, 0x300A)], [4, 7, 2])
        self.assertIsNone(port.read(0x3006))
        self.assertIsNone(port.read(0x3016))
        self.assertIsNone(port.read(0x3108))
        self.assertFalse(port.write(0x300B, 1))
