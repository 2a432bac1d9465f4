import unittest

from model.inchworm_model import Chip
from model.inchworm_model.add_channel import IGNORED, STORED
from model.inchworm_model.cells import add_cell
from model.inchworm_model.connections import ConnectionTables, make_entry
from model.inchworm_model.constants import WEST, EAST, WE, EW, OK, BAD_ADDRESS

from .support import payload


def activate(chip):
    chip.switch.cycle(validate_command=True)
    chip.switch.cycle(swap_command=True)
    chip.switch.frame_start(WE)
    chip.switch.frame_start(EW)


class DestinationTest(unittest.TestCase):

    def test_active_fields_and_standby_in_use(self):
        tables = ConnectionTables()
        tables.banks[WEST][0][7] = make_entry(0, working=1, west_fail=2, east_fail=3)
        tables.banks[WEST][1][7] = make_entry(2, working=4, west_fail=5, east_fail=0)
        self.assertEqual(tables.destinations(WEST, 7), {0, 1, 2, 3})
        self.assertEqual(tables.destinations(EAST, 7), set())

    def test_invalid_fields_channels_above_five_and_none(self):
        tables = ConnectionTables()
        tables.banks[EAST][0][1] = 0x0000 | 0x0E00 | 0x0070 | 0x0009
        tables.banks[EAST][1][1] = (3 << 14) | 0x0C00
        self.assertEqual(tables.destinations(EAST, 1), {1})
        tables.banks[EAST][1][1] = (0 << 14) | 0x0C00
        self.assertEqual(tables.destinations(EAST, 1), {1, 4})

    def test_fail_copy_sets_in_use_and_keeps_fields(self):
        tables = ConnectionTables()
        tables.banks[WEST][0][3] = 0x0ABC
        tables.banks[EAST][0][3] = (3 << 14) | 0x0123
        tables.banks[WEST][1][3] = 0x0FFF
        tables.fail_copy(2)
        self.assertEqual(tables.standby(WEST, 3), 0x8ABC)
        self.assertEqual(tables.standby(EAST, 3), 0x8123)
        self.assertEqual(tables.active(WEST, 3), 0x0ABC)


class RegisterTest(unittest.TestCase):

    def test_standby_and_active_addresses(self):
        chip = Chip()
        self.assertEqual(chip.write_register(0x1105, 0xFFFF), OK)
        self.assertEqual(chip.read_register(0x1105), 0xCFFF)
        self.assertEqual(chip.read_register(0x1305), 0)
        self.assertEqual(chip.read_register(0x1005), 0)
        self.assertEqual(chip.write_register(0x1305, 1), BAD_ADDRESS)
        activate(chip)
        self.assertEqual(chip.read_register(0x1305), 0xCFFF)
        self.assertEqual(chip.read_register(0x1105), 0)


class OwnershipTest(unittest.TestCase):
    """A channel only takes cells of the connection that owns it."""

    def test_bridge_into_a_busy_channel_is_refused(self):
        chip = Chip()
        chip.write_register(0x1000 + 0xA, make_entry(0, working=0))
        chip.write_register(0x1100 + 0xD, make_entry(0, working=0))
        chip.write_register(0x3000, 0x800A)
        chip.write_register(0x3100, 0x800D)
        activate(chip)
        chip.write_register(0x1100 + 0xA, make_entry(0, working=0))
        outcomes = chip.add_cell(add_cell(0xA, 0, 0xFF, payload(1)))
        self.assertEqual(outcomes, {(WEST, 0): STORED, (EAST, 0): IGNORED})
        outcomes = chip.add_cell(add_cell(0xD, 0, 0xFF, payload(2)))
        self.assertEqual(outcomes, {(EAST, 0): STORED})
        self.assertEqual(chip.read_register(0x3110) & 0xF, 1)

    def test_new_owner_starts_empty(self):
        chip = Chip()
        chip.write_register(0x1100 + 0xD, make_entry(0, working=2))
        chip.write_register(0x3102, 0x800D)
        activate(chip)
        for sequence in range(3):
            chip.add_cell(add_cell(0xD, sequence, 0xFF, payload(sequence)))
        self.assertEqual(chip.read_register(0x3112) & 0xF, 3)
        chip.write_register(0x3102, 0x800D)
        self.assertEqual(chip.read_register(0x3112) & 0xF, 0)


class ProtectionTest(unittest.TestCase):

    def setUp(self):
        # A works on West 0 and moves to East 0 when West fails.
        # B works on East 1 and moves to West 1 when East fails.
        self.chip = Chip(copy_cycles=4)
        chip = self.chip
        chip.write_register(0x1000 + 0xA, make_entry(0, working=0))
        chip.write_register(0x1100 + 0xA, make_entry(0, west_fail=0))
        chip.write_register(0x1100 + 0xB, make_entry(0, working=1, west_fail=1))
        chip.write_register(0x1000 + 0xB, make_entry(0, east_fail=1))
        chip.write_register(0x3000, 0x800A)
        chip.write_register(0x3100, 0x800A)
        chip.write_register(0x3101, 0x800B)
        chip.write_register(0x3001, 0x800B)
        activate(chip)

    def test_protection_channels_fill_from_the_start(self):
        outcomes = self.chip.add_cell(add_cell(0xA, 0, 0xFF, payload(0)))
        self.assertEqual(outcomes, {(WEST, 0): STORED, (EAST, 0): STORED})
        outcomes = self.chip.add_cell(add_cell(0xB, 0, 0xFF, payload(0)))
        self.assertEqual(outcomes, {(EAST, 1): STORED, (WEST, 1): STORED})

    def test_west_fail_keeps_b_on_east(self):
        self.chip.set_signal_fail(True, False)
        self.assertEqual(self.chip.read_register(0x1100 + 0xB) >> 14, 1)
        self.assertEqual(self.chip.read_register(0x1100 + 0xB) & 0x0FFF, 0x0990)
        self.chip.run(4)
        self.chip.switch.frame_start(WE)
        entry = self.chip.read_register(0x1300 + 0xB)
        self.assertEqual((entry >> 14, entry >> 4 & 0xF), (1, 0x9))
        entry = self.chip.read_register(0x1300 + 0xA)
        self.assertEqual((entry >> 14, entry >> 4 & 0xF), (1, 0x8))

    def test_east_fail_after_west_fail(self):
        self.chip.set_signal_fail(True, False)
        self.chip.run(4)
        self.chip.switch.frame_start(WE)
        self.chip.switch.frame_start(EW)
        self.chip.set_signal_fail(True, True)
        self.chip.run(4)
        self.chip.switch.frame_start(WE)
        entry = self.chip.read_register(0x1200 + 0xB)
        self.assertEqual((entry >> 14, entry & 0xF), (2, 0x9))
        self.assertEqual(self.chip.read_register(0x1300 + 0xA) & 0x0FFF, 0x0080)
