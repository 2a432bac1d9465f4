import unittest

from model.inchworm_model import Chip
from model.inchworm_model.cells import add_cell, payload_of
from model.inchworm_model.connections import make_entry
from model.inchworm_model.constants import WEST, EAST, WE, EW
from model.inchworm_model.frames import counting_source, position, received_frame
from model.inchworm_model.framing import NEGATIVE, POSITIVE

from .support import payload

ALL = range(12)


def activate(chip):
    chip.switch.cycle(validate_command=True)
    chip.switch.cycle(swap_command=True)
    chip.switch.frame_start(WE)
    chip.switch.frame_start(EW)


def frame_with(seed=0, j1=None, justification=None):
    sources = {timeslot: counting_source(seed + 40 * timeslot) for timeslot in ALL}
    return received_frame(sources, j1, justification)


def timeslot_positions(timeslot):
    for row in range(9):
        for column in range(90):
            yield row, column, position(row, column * 12 + timeslot)


def run_draining(chip, direction, received):
    """Run one frame and take drop cells from the port's buffer as they complete."""
    drop = chip.drop[WEST if direction == WE else EAST]
    cells = []
    for row in range(9):
        for index in range(1080):
            chip.directions[direction].byte(row, index, received[position(row, index)])
            while drop.has_cell():
                cells.append(drop.take_cell())
    return cells


def expected_ais(row, column):
    if column >= 3:
        return 0xFF, 1, 0
    if row == 3:
        return 0xFF, 0, 0
    return 0x00, 0, 0


class PassThroughTest(unittest.TestCase):

    def test_every_byte_passes_with_its_marks(self):
        chip = Chip()
        received = frame_with(j1={2: 100, 9: 0}, justification={4: NEGATIVE, 7: POSITIVE})
        out = chip.directions[WE].frame(received)
        self.assertEqual(len(out), 9720)
        for index, (sent, got) in enumerate(zip(received, out)):
            self.assertEqual(sent, got, index)
        self.assertEqual(out[24], (received[24][0], 0, 1))
        self.assertEqual(sum(1 for _, spe, c1j1 in out if spe and c1j1), 2)

    def test_stream_lost_sends_ais_and_zero_overhead(self):
        chip = Chip()
        out = chip.directions[EW].frame(None)
        for timeslot in ALL:
            for row, column, where in timeslot_positions(timeslot):
                expected = expected_ais(row, column)
                if where == 24:
                    expected = (0x00, 0, 1)
                self.assertEqual(out[where], expected, (timeslot, row, column))

    def test_forced_ais_for_a_slip(self):
        chip = Chip()
        out = chip.directions[WE].frame(frame_with(), force_ais=True)
        self.assertEqual(out[position(5, 7 * 12 + 3)], (0xFF, 1, 0))
        self.assertEqual(out[position(3, 12 + 3)], (0xFF, 0, 0))


class MapTest(unittest.TestCase):

    def setUp(self):
        self.chip = Chip()

    def test_drop_sends_ais_and_overflows_without_egress(self):
        chip = self.chip
        chip.write_register(0x0104, (1 << 3) | 1)
        chip.write_register(0x2001, 0x8033)
        activate(chip)
        received = frame_with(seed=5, j1={4: 60})
        out = chip.directions[WE].frame(received)
        for row, column, where in timeslot_positions(4):
            self.assertEqual(out[where], expected_ais(row, column), (row, column))
        for row, column, where in timeslot_positions(5):
            self.assertEqual(out[where], received[where])
        # Six cells wait, and each of the eleven cells started after them is discarded.
        self.assertEqual(chip.drop[WEST].overflow_count, 11)

    def test_drop_packs_the_spe_in_order(self):
        chip = self.chip
        chip.write_register(0x0104, (1 << 3) | 1)
        chip.write_register(0x2001, 0x8033)
        activate(chip)
        received = frame_with(seed=5, j1={4: 60})
        cells = run_draining(chip, WE, received)
        spe = [received[where][0] for row, column, where in timeslot_positions(4) if column >= 3]
        self.assertEqual(len(cells), 16)
        self.assertEqual(b"".join(payload_of(cell) for cell in cells), bytes(spe[:16 * 48]))
        self.assertEqual([cell[4] for cell in cells[:3]], [0xFF, 12, 0xFF])
        self.assertEqual(cells[0][0], 0x11)

    def test_drop_and_continue_passes(self):
        chip = self.chip
        chip.write_register(0x0104, (2 << 3) | 1)
        chip.write_register(0x2001, 0x8033)
        activate(chip)
        received = frame_with()
        out = chip.directions[WE].frame(received)
        for row, column, where in timeslot_positions(4):
            self.assertEqual(out[where], received[where])
        self.assertTrue(chip.drop[WEST].has_cell())

    def test_drop_follows_received_justification(self):
        chip = self.chip
        chip.write_register(0x0104, (1 << 3) | 1)
        chip.write_register(0x0105, (1 << 3) | 2)
        chip.write_register(0x2001, 0x8000)
        chip.write_register(0x2002, 0x8000)
        activate(chip)
        chip.directions[WE].frame(frame_with(justification={4: NEGATIVE, 5: POSITIVE}))
        drop = chip.drop[WEST]
        self.assertEqual([len(drop.channels[channel].payload) for channel in (1, 2)],
                         [784 - 16 * 48, 782 - 16 * 48])

    def test_transmit_ais_sources(self):
        chip = self.chip
        chip.write_register(0x0136, 2 << 3)
        chip.write_register(0x0137, 3 << 3)
        chip.write_register(0x0130, 2 << 3)
        activate(chip)
        received = frame_with()
        out = chip.directions[WE].frame(received)
        for timeslot in (0, 6, 7):
            for row, column, where in timeslot_positions(timeslot):
                expected = expected_ais(row, column)
                if where == 24:
                    expected = (0x00, 0, 1)
                self.assertEqual(out[where], expected, (timeslot, row, column))
        self.assertEqual(out[position(0, 12 * 5 + 8)], received[position(0, 12 * 5 + 8)])

    def test_squelch_forces_ais_on_pass_only(self):
        chip = self.chip
        chip.write_register(0x0157, 0x3A)
        chip.write_register(0x0158, 0x3A)
        chip.write_register(0x0138, (1 << 3) | 0)
        chip.write_register(0x0161, 1 << 0xA)
        activate(chip)
        received = frame_with()
        out = chip.directions[WE].frame(received)
        for row, column, where in timeslot_positions(7):
            self.assertEqual(out[where], expected_ais(row, column))
        self.assertEqual(out[position(3, 8)], (0x00, 0, 0))
        self.assertEqual(out[position(3, 7)], (0xFF, 0, 0))
        out = chip.directions[EW].frame(received)
        self.assertEqual(out[position(4, 12 * 7 + 7)], received[position(4, 12 * 7 + 7)])


class AddTest(unittest.TestCase):

    def test_added_timeslot_plays_the_channel_with_its_j1(self):
        chip = Chip()
        chip.write_register(0x0133, (1 << 3) | 2)
        chip.write_register(0x1100 + 9, make_entry(0, working=2))
        chip.write_register(0x3102, 0x8009)
        chip.write_register(0x3108, 2)
        chip.write_register(0x3109, 13)
        activate(chip)
        chip.add_cell(add_cell(9, 0, 10, payload(0)))
        chip.add_cell(add_cell(9, 1, 0xFF, payload(1)))
        for sequence in range(2, 12):
            chip.add_cell(add_cell(9, sequence, 0xFF, payload(sequence)))
        out = chip.directions[WE].frame(frame_with())
        spe = [out[where] for row, column, where in timeslot_positions(3) if out[where][1]]
        self.assertEqual(len(spe), 783)
        data = bytes(entry[0] for entry in spe)
        self.assertEqual(data[:12 * 48], b"".join(payload(sequence) for sequence in range(12)))
        self.assertEqual(data[12 * 48:], bytes([0xFF] * (783 - 12 * 48)))
        self.assertEqual([index for index, entry in enumerate(spe) if entry[2]], [10])
        self.assertTrue(chip.read_register(0x3112) & 0x100)

    def test_add_timeslots_keep_playing_while_the_stream_is_lost(self):
        chip = Chip()
        chip.write_register(0x0120, (1 << 3) | 0)
        chip.write_register(0x1000 + 4, make_entry(0, working=0))
        chip.write_register(0x3000, 0x8004)
        activate(chip)
        for sequence in range(4):
            chip.add_cell(add_cell(4, sequence, 0xFF, payload(sequence)))
        out = chip.directions[EW].frame(None)
        self.assertEqual(out[position(0, 36)], (payload(0)[0], 1, 0))
        self.assertEqual(out[position(0, 37)], (0xFF, 1, 0))


class FlipTest(unittest.TestCase):

    def test_each_frame_uses_one_bank(self):
        chip = Chip()
        chip.write_register(0x0130, 2 << 3)
        chip.switch.cycle(validate_command=True)
        first = chip.directions[WE].frame(frame_with(seed=1))
        chip.switch.cycle(swap_command=True)
        received = frame_with(seed=2)
        second = chip.directions[WE].frame(received)
        self.assertEqual(first[position(2, 36)][0], frame_with(seed=1)[position(2, 36)][0])
        for row, column, where in timeslot_positions(0):
            if where < 24:
                self.assertEqual(second[where], received[where], where)
            else:
                expected = (0x00, 0, 1) if where == 24 else expected_ais(row, column)
                self.assertEqual(second[where], expected, where)
        self.assertTrue(chip.switch.armed)
        chip.directions[EW].frame(received)
        self.assertFalse(chip.switch.armed)


class SharedDropChannelTest(unittest.TestCase):

    def test_two_timeslots_interleave_in_arrival_order(self):
        chip = Chip()
        chip.write_register(0x0104, (1 << 3) | 1)
        chip.write_register(0x0105, (1 << 3) | 1)
        chip.write_register(0x2001, 0x8000)
        activate(chip)
        received = frame_with(seed=9)
        cells = run_draining(chip, WE, received)
        order = [received[where][0] for where in range(9720)
                 if where % 1080 % 12 in (4, 5) and received[where][1]]
        self.assertEqual(b"".join(payload_of(cell) for cell in cells), bytes(order[:len(cells) * 48]))
        self.assertEqual(len(cells), 32)


class BridgedSwapTest(unittest.TestCase):
    """A connection moves from West channel 0 to West channel 2 by a command swap."""

    def bridge(self, old_played):
        chip = Chip()
        chip.write_register(0x0120, ((1 << 3) | 0) if old_played else 0)
        chip.write_register(0x1000 + 6, make_entry(0, working=0))
        chip.write_register(0x3000, 0x8006)
        chip.write_register(0x3002, 0x8006)
        activate(chip)
        chip.write_register(0x0120, (1 << 3) | 2)
        chip.write_register(0x1000 + 6, make_entry(0, working=2))
        chip.switch.cycle(validate_command=True)
        for sequence in range(10):
            chip.add_cell(add_cell(6, sequence, 0xFF, payload(sequence)))
        return chip

    def swap_and_play(self, chip):
        chip.switch.cycle(swap_command=True)
        out = chip.directions[EW].frame(None)
        self.assertTrue(chip.maps.channel_used(WEST, 2))
        return bytes(out[position(row, column * 12)][0] for row in range(9) for column in range(3, 90))

    def test_new_channel_continues_where_the_old_one_stopped(self):
        chip = self.bridge(old_played=True)
        old = chip.add[WEST].channels[0]
        new = chip.add[WEST].channels[2]
        self.assertEqual((old.cells_held(), new.cells_held()), (10, 10))
        first = bytes(chip.add[WEST].play(0)[0] for _ in range(58))
        self.assertEqual(first, payload(0) + payload(1)[:10])
        self.assertEqual(new.cells_held(), 9)
        played = self.swap_and_play(chip)
        self.assertEqual(played[:38 + 48], payload(1)[10:] + payload(2))
        self.assertEqual(new.cells_held(), 0)

    def test_new_channel_without_a_played_peer_starts_at_its_newest_cells(self):
        chip = self.bridge(old_played=False)
        self.assertEqual(chip.add[WEST].channels[2].cells_held(), 4)
        played = self.swap_and_play(chip)
        self.assertEqual(played[:48], payload(6))


class HoldOffTest(unittest.TestCase):

    def spe_count(self, out, timeslot):
        return sum(out[where][1] for _, _, where in timeslot_positions(timeslot))

    def test_frames_not_added_count_toward_the_hold_off(self):
        chip = Chip()
        chip.write_register(0x0133, (1 << 3) | 2)
        chip.write_register(0x1100 + 9, make_entry(0, working=2))
        chip.write_register(0x3102, 0x8009)
        chip.write_register(0x3108, 1)
        chip.write_register(0x3109, 1)
        activate(chip)
        for sequence in range(13):
            chip.add_cell(add_cell(9, sequence, 0xFF, payload(sequence)))
        received = frame_with()
        self.assertEqual(self.spe_count(chip.directions[WE].frame(received), 3), 784)
        chip.switch.cycle(swap_command=True)
        for _ in range(3):
            out = chip.directions[WE].frame(received)
            chip.switch.frame_start(EW)
            self.assertEqual(out[position(3, 3 * 12 + 3)], received[position(3, 3 * 12 + 3)])
        chip.switch.cycle(swap_command=True)
        chip.add_cell(add_cell(9, 13, 0xFF, payload(13)))
        self.assertEqual(self.spe_count(chip.directions[WE].frame(received), 3), 782)
