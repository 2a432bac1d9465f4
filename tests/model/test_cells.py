import unittest

from model.inchworm_model import cells
from model.inchworm_model.constants import WEST, EAST, NO_J1
from model.inchworm_model.hec import crc8

from .support import crc8_by_division, payload


class HecTest(unittest.TestCase):

    def test_standard_check_value(self):
        # CRC-8 with polynomial 0x07 and initial value 0 gives 0xF4 over "123456789".
        self.assertEqual(crc8(b"123456789"), 0xF4)

    def test_matches_polynomial_division(self):
        for header in ([0x10, 0x35, 0x12, 0x34, 0x07, 0, 0], [0x2F, 0xFF, 0, 1, 0xFF, 0, 0], [1]):
            self.assertEqual(crc8(header), crc8_by_division(header))

    def test_idle_cell_is_all_zero(self):
        self.assertEqual(cells.IDLE_CELL, bytes(56))
        self.assertEqual(crc8(bytes(7)), 0)


class CellLayoutTest(unittest.TestCase):

    def test_drop_cell_header(self):
        cell = cells.drop_cell(EAST, 5, 0x35, 0x1234, 17, payload(1))
        self.assertEqual(len(cell), 56)
        self.assertEqual(list(cell[:7]), [0x1D, 0x35, 0x12, 0x34, 17, 0, 0])
        self.assertEqual(cell[7], crc8_by_division(cell[:7]))
        self.assertEqual(cell[8:], payload(1))

    def test_west_drop_cell_has_port_bit_clear(self):
        cell = cells.drop_cell(WEST, 2, 0, 0, NO_J1, payload(2))
        self.assertEqual(cell[0], 0x12)
        self.assertEqual(cell[4], 0xFF)

    def test_reply_cell(self):
        cell = cells.reply_cell(0x5A, 0x02, 0x0000, 0x0ADA, 0)
        expected_header = [0x30, 0x5A, 0, 0, 0, 0, 0]
        self.assertEqual(list(cell[:7]), expected_header)
        self.assertEqual(cell[7], crc8_by_division(expected_header))
        self.assertEqual(list(cell[8:14]), [0x02, 0x00, 0x00, 0x0A, 0xDA, 0x00])
        self.assertEqual(cell[14:], bytes(42))

    def test_request_round_trip(self):
        cell = cells.request_cell(0x81, 0x01, 0x3109, 0x0006)
        self.assertEqual(cell[0], 0x20)
        self.assertEqual(cells.parse_request(cell), cells.Request(0x81, 0x01, 0x3109, 0x0006))
        self.assertTrue(cells.parse_header(cell).hec_ok)

    def test_wrong_payload_length_is_rejected(self):
        with self.assertRaises(ValueError):
            cells.add_cell(1, 0, 0, bytes(47))
