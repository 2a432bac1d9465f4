import unittest

from model.inchworm_model import Chip
from model.inchworm_model.cells import (IDLE_CELL, add_cell, parse_reply, request_cell,
                                        header)
from model.inchworm_model.constants import (WRITE, READ, SWAP, VALIDATE, RESET, OK, BUSY,
                                            REFUSED, BAD_ADDRESS, BAD_OPCODE)

from .support import crc8_by_division, load_case_file, payload

OPCODES = {"WRITE": WRITE, "READ": READ, "SWAP": SWAP, "VALIDATE": VALIDATE, "RESET": RESET}
STATUS = {"OK": OK, "BUSY": BUSY, "REFUSED": REFUSED, "BAD_ADDRESS": BAD_ADDRESS,
          "BAD_OPCODE": BAD_OPCODE}


def ask(chip, opcode, address=0, data=0, tag=0):
    accepted = chip.request(request_cell(tag, opcode, address, data))
    cell = chip.next_egress_cell()
    return accepted, cell


class RequestTableTest(unittest.TestCase):

    def test_requests_in_order(self):
        chip = Chip()
        rows = load_case_file("config_requests.json")["requests"]
        self.assertGreater(len(rows), 0)
        for tag, row in enumerate(rows):
            opcode_name, address, data, status, reply_data = row
            opcode = OPCODES.get(opcode_name)
            if opcode is None:
                opcode = int(opcode_name, 0)
            accepted, cell = ask(chip, opcode, int(address, 0), int(data, 0), tag & 0xFF)
            self.assertTrue(accepted, row)
            reply = parse_reply(cell)
            self.assertEqual(cell[0], 0x30, row)
            self.assertEqual((reply.tag, reply.opcode, reply.address),
                             (tag & 0xFF, opcode, int(address, 0)), row)
            self.assertEqual(reply.status, STATUS[status], row)
            self.assertEqual(reply.data, int(reply_data, 0), row)


class ReplyCellTest(unittest.TestCase):

    def test_reply_bytes(self):
        chip = Chip()
        _, cell = ask(chip, READ, 0x0000, 0x0000, tag=0xA5)
        expected_header = [0x30, 0xA5, 0, 0, 0, 0, 0]
        expected = expected_header + [crc8_by_division(expected_header)]
        expected += [0x02, 0x00, 0x00, 0x0A, 0xDA, 0x00] + [0] * 42
        self.assertEqual(list(cell), expected)

    def test_no_reply_means_idle(self):
        self.assertEqual(Chip().next_egress_cell(), bytes(56))


class OutstandingLimitTest(unittest.TestCase):

    def test_fifth_request_is_discarded(self):
        chip = Chip()
        for tag in range(4):
            self.assertTrue(chip.request(request_cell(tag, READ, 0x0000, 0)))
        self.assertFalse(chip.request(request_cell(4, READ, 0x0000, 0)))
        self.assertEqual(chip.read_register(0x0004), 1)
        self.assertEqual(chip.irq_status >> 10 & 1, 1)
        tags = [parse_reply(chip.next_egress_cell()).tag for _ in range(4)]
        self.assertEqual(tags, [0, 1, 2, 3])
        self.assertEqual(chip.next_egress_cell(), IDLE_CELL)

    def test_room_returns_when_a_reply_leaves(self):
        chip = Chip()
        for tag in range(4):
            chip.request(request_cell(tag, READ, 0x0000, 0))
        chip.next_egress_cell()
        self.assertTrue(chip.request(request_cell(9, READ, 0x0000, 0)))
        self.assertFalse(chip.request(request_cell(10, READ, 0x0000, 0)))

    def test_discard_counter_saturates(self):
        chip = Chip()
        for tag in range(4):
            chip.request(request_cell(tag, READ, 0x0000, 0))
        chip.request_discards = 0xFFFE
        chip.request(request_cell(5, READ, 0x0000, 0))
        chip.request(request_cell(6, READ, 0x0000, 0))
        self.assertEqual(chip.read_register(0x0004), 0xFFFF)

    def test_drop_cells_go_before_replies(self):
        chip = Chip()
        chip.write_register(0x2000, 0x8000)
        for value in range(48):
            chip.drop[0].push(0, value, False)
        chip.request(request_cell(1, READ, 0x0000, 0))
        self.assertEqual(chip.next_egress_cell()[0], 0x10)
        self.assertEqual(chip.next_egress_cell()[0], 0x30)
        self.assertEqual(chip.next_egress_cell(), IDLE_CELL)


class ResetRequestTest(unittest.TestCase):

    def test_line_reset_gets_a_reply(self):
        chip = Chip()
        _, cell = ask(chip, RESET, 0, 0x0002)
        self.assertEqual(cell[0], 0x30)
        self.assertEqual((parse_reply(cell).status, parse_reply(cell).data), (OK, 0x0002))

    def test_core_reset_has_no_reply_and_clears_registers(self):
        chip = Chip()
        chip.write_register(0x0003, 0x0010)
        chip.write_register(0x3008, 9)
        chip.request(request_cell(1, READ, 0, 0))
        accepted, cell = ask(chip, RESET, 0, 0x0001)
        self.assertTrue(accepted)
        self.assertEqual(cell, IDLE_CELL)
        self.assertEqual(chip.read_register(0x0003), 0)
        self.assertEqual(chip.read_register(0x3008), 4)

    def test_fabric_reset_loses_replies_and_keeps_drop_sequence(self):
        chip = Chip()
        chip.write_register(0x2000, 0x8000)
        for value in range(96):
            chip.drop[0].push(0, value, False)
        chip.request(request_cell(1, READ, 0, 0))
        accepted, cell = ask(chip, RESET, 0, 0x0008)
        self.assertTrue(accepted)
        self.assertEqual(cell, IDLE_CELL)
        for value in range(48):
            chip.drop[0].push(0, value, False)
        cell = chip.next_egress_cell()
        self.assertEqual((cell[2] << 8) | cell[3], 2)


class InterruptTest(unittest.TestCase):

    def test_mask_and_write_one_to_clear(self):
        chip = Chip()
        chip.raise_irq(4)
        chip.raise_irq(9)
        self.assertFalse(chip.irq)
        chip.write_register(0x0003, 1 << 9)
        self.assertTrue(chip.irq)
        chip.write_register(0x0002, 1 << 4)
        self.assertEqual(chip.read_register(0x0002), 1 << 9)
        chip.write_register(0x0002, 1 << 9)
        self.assertFalse(chip.irq)


    def test_line_event_bits(self):
        chip = Chip()
        chip.transmit_slip(1)
        chip.stream_lost(0)
        self.assertEqual(chip.read_register(0x0002), (1 << 2) | (1 << 0))
        chip.transmit_slip(0)
        chip.stream_lost(1)
        self.assertEqual(chip.read_register(0x0002), 0xF)


class IngressTest(unittest.TestCase):

    def test_checks_and_counters(self):
        chip = Chip()
        good = request_cell(3, READ, 0x0000, 0)
        bad = bytearray(good)
        bad[7] ^= 0x01
        chip.ingress.cell(bad)
        self.assertEqual(chip.read_register(0x0005), 1)
        self.assertEqual(chip.irq_status >> 9 & 1, 1)
        chip.ingress.cell(header(0x7, 0, 0) + bytes(48))
        self.assertEqual(chip.read_register(0x0006), 1)
        chip.ingress.cell(IDLE_CELL)
        self.assertEqual(chip.read_register(0x0006), 1)
        chip.ingress.cell(good[:30])
        chip.ingress.cell(good)
        self.assertEqual(chip.read_register(0x0007), 1)
        self.assertEqual(parse_reply(chip.next_egress_cell()).tag, 3)

    def test_bytes_without_soc_are_ignored(self):
        chip = Chip()
        for value in request_cell(1, READ, 0, 0):
            chip.ingress.byte(value, False)
        self.assertEqual(chip.next_egress_cell(), bytes(56))
        self.assertEqual(chip.read_register(0x0007), 0)

    def test_add_cell_reaches_its_channel(self):
        chip = Chip()
        chip.write_register(0x1105, 0x0800 | 0x0300)
        chip.connections.flip()
        chip.write_register(0x3103, 0x8005)
        chip.ingress.cell(add_cell(5, 0, 0xFF, payload(5)))
        self.assertEqual(chip.read_register(0x3113) & 0xF, 1)
