import unittest

from model.inchworm_model import Chip
from model.inchworm_model.cells import parse_header
from model.inchworm_model.constants import WEST, EAST, DROP_OVERFLOW
from model.inchworm_model.drop import DropAssembler

from .support import crc8_by_division


def sequence_of(cell):
    return (cell[2] << 8) | cell[3]


class PackingTest(unittest.TestCase):

    def setUp(self):
        self.events = []
        self.assembler = DropAssembler(EAST, self.events.append)
        self.assembler.write(0x2104, 0x8000 | 0x77)

    def push(self, count, start=0, j1_at=None):
        for index in range(count):
            self.assembler.push(4, (start + index) & 0xFF, index == j1_at)

    def test_cell_layout(self):
        self.push(48, start=10, j1_at=30)
        cell = self.assembler.take_cell()
        self.assertEqual(list(cell[:7]), [0x1C, 0x77, 0, 0, 30, 0, 0])
        self.assertEqual(cell[7], crc8_by_division(cell[:7]))
        self.assertEqual(list(cell[8:]), [(10 + index) & 0xFF for index in range(48)])

    def test_no_cell_before_the_48th_byte(self):
        self.push(47)
        self.assertFalse(self.assembler.has_cell())
        self.push(1)
        self.assertTrue(self.assembler.has_cell())

    def test_no_j1_gives_0xff(self):
        self.push(48)
        self.assertEqual(self.assembler.take_cell()[4], 0xFF)

    def test_first_of_two_j1_bytes_is_given(self):
        for index in range(48):
            self.assembler.push(4, index, index in (9, 33))
        self.assertEqual(self.assembler.take_cell()[4], 9)

    def test_sequence_counts_and_wraps(self):
        self.push(96)
        self.assertEqual([sequence_of(self.assembler.take_cell()) for _ in range(2)], [0, 1])
        self.assembler.channels[4].sequence = 0xFFFF
        self.push(96)
        self.assertEqual([sequence_of(self.assembler.take_cell()) for _ in range(2)], [0xFFFF, 0])

    def test_disabled_and_unknown_channels_are_ignored(self):
        for channel in (0, 6, 7):
            for value in range(48):
                self.assembler.push(channel, value, False)
        self.assertFalse(self.assembler.has_cell())

    def test_seventh_cell_is_discarded_with_its_sequence(self):
        self.push(48 * 7)
        self.assertEqual(self.assembler.overflow_count, 1)
        self.assertEqual(self.events, [DROP_OVERFLOW])
        sequences = [sequence_of(self.assembler.take_cell()) for _ in range(6)]
        self.assertEqual(sequences, [0, 1, 2, 3, 4, 5])
        self.push(48)
        self.assertEqual(sequence_of(self.assembler.take_cell()), 7)
        self.assertEqual(self.assembler.read(0x2108), 1)

    def test_a_cell_that_starts_with_a_free_slot_is_kept(self):
        self.push(48 * 6 + 10)
        self.assembler.take_cell()
        self.push(38)
        self.assertEqual(self.assembler.overflow_count, 1)
        self.assembler.take_cell()
        self.push(48)
        self.assertEqual(self.assembler.overflow_count, 1)

    def test_disable_loses_the_partial_cell_and_enable_restarts_sequence(self):
        self.push(96 + 20)
        self.assembler.write(0x2104, 0x0077)
        self.push(48)
        self.assembler.write(0x2104, 0x8077)
        self.push(48, start=100)
        cells = [self.assembler.take_cell() for _ in range(3)]
        self.assertEqual([sequence_of(cell) for cell in cells], [0, 1, 0])
        self.assertEqual(cells[2][8], 100)
        self.assertFalse(self.assembler.has_cell())


class EgressOrderTest(unittest.TestCase):

    def test_ports_alternate_then_replies_then_idle(self):
        chip = Chip()
        chip.write_register(0x2000, 0x8001)
        chip.write_register(0x2100, 0x8002)
        for value in range(48 * 2):
            chip.drop[WEST].push(0, value & 0xFF, False)
        for value in range(48 * 3):
            chip.drop[EAST].push(0, value & 0xFF, False)
        chip.request(bytes([0x20, 9, 0, 0, 0, 0, 0, crc8_by_division([0x20, 9, 0, 0, 0, 0, 0])])
                     + bytes([0x02]) + bytes(47))
        order = []
        for _ in range(7):
            cell = chip.next_egress_cell()
            head = parse_header(cell)
            order.append((head.cell_type, head.low_bits >> 3 if head.cell_type == 1 else None))
        self.assertEqual(order, [(1, 0), (1, 1), (1, 0), (1, 1), (1, 1), (3, None), (0, None)])
