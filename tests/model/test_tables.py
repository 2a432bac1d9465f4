import unittest

from model.inchworm_model import Chip
from model.inchworm_model.constants import WEST, EAST, WE, EW, OK, BAD_ADDRESS

# Standby register of each field, its active copy is 0x0300 higher.
WE_GROUP = {"west receive": 0x0103, "east transmit": 0x0133, "east squelch": 0x0153,
            "east mask": 0x0161}
EW_GROUP = {"east receive": 0x0113, "west transmit": 0x0123, "west squelch": 0x0143,
            "west mask": 0x0160}


def fresh_chip():
    chip = Chip(copy_cycles=4)
    for number, address in enumerate(sorted(list(WE_GROUP.values()) + list(EW_GROUP.values()))):
        assert chip.write_register(address, 0x10 + number) == OK
    return chip


class BankTest(unittest.TestCase):

    def test_reset_leaves_every_entry_zero(self):
        chip = Chip()
        for address in list(range(0x0400, 0x043C)) + list(range(0x0440, 0x045C)) + [0x0460, 0x0461]:
            value = chip.read_register(address)
            if value is not None:
                self.assertEqual(value, 0, hex(address))

    def test_write_goes_to_standby_only(self):
        chip = fresh_chip()
        for address in list(WE_GROUP.values()) + list(EW_GROUP.values()):
            self.assertEqual(chip.read_register(address + 0x0300), 0)
            self.assertNotEqual(chip.read_register(address), 0)

    def test_west_to_east_flip_switches_its_group_only(self):
        chip = fresh_chip()
        expected = {address: chip.read_register(address) for address in WE_GROUP.values()}
        chip.maps.flip(WE)
        for name, address in WE_GROUP.items():
            self.assertEqual(chip.read_register(address + 0x0300), expected[address], name)
            self.assertEqual(chip.read_register(address), 0, name)
        for name, address in EW_GROUP.items():
            self.assertEqual(chip.read_register(address + 0x0300), 0, name)
        self.assertEqual(chip.read_register(0x0001) >> 3 & 3, 1)

    def test_east_to_west_flip_switches_its_group_only(self):
        chip = fresh_chip()
        chip.maps.flip(EW)
        for name, address in EW_GROUP.items():
            self.assertNotEqual(chip.read_register(address + 0x0300), 0, name)
        for name, address in WE_GROUP.items():
            self.assertEqual(chip.read_register(address + 0x0300), 0, name)
        self.assertEqual(chip.read_register(0x0001) >> 3 & 3, 2)

    def test_unused_bits_read_zero(self):
        chip = Chip()
        chip.write_register(0x0100, 0xFFFF)
        chip.write_register(0x0140, 0xFFFF)
        chip.write_register(0x0160, 0xFFFF)
        self.assertEqual(chip.read_register(0x0100), 0x1F)
        self.assertEqual(chip.read_register(0x0140), 0xFF)
        self.assertEqual(chip.read_register(0x0160), 0xFFFF)

    def test_holes_in_the_layout(self):
        chip = Chip()
        for address in (0x010C, 0x011F, 0x0162, 0x0170, 0x020C, 0x036F):
            self.assertEqual(chip.write_register(address, 1), BAD_ADDRESS, hex(address))
            self.assertIsNone(chip.read_register(address), hex(address))
        self.assertEqual(chip.write_register(0x0400, 1), BAD_ADDRESS)


class ProfileTest(unittest.TestCase):

    def test_pin_loads_its_profile_into_both_standby_groups(self):
        chip = Chip(copy_cycles=4)
        for address in list(WE_GROUP.values()) + list(EW_GROUP.values()):
            chip.write_register(address + 0x0100, 0x05)
            chip.write_register(address + 0x0200, 0x06)
        chip.set_signal_fail(True, False)
        for address in list(WE_GROUP.values()) + list(EW_GROUP.values()):
            self.assertEqual(chip.read_register(address), 0x05, hex(address))
        chip.run(4)
        chip.switch.frame_start(WE)
        chip.switch.frame_start(EW)
        chip.set_signal_fail(True, True)
        for address in list(WE_GROUP.values()) + list(EW_GROUP.values()):
            self.assertEqual(chip.read_register(address + 0x0300), 0x05, hex(address))
            self.assertEqual(chip.read_register(address), 0x06, hex(address))


class LookupTest(unittest.TestCase):

    def squelch(self, entry, mask):
        chip = Chip()
        chip.write_register(0x0157, entry)
        chip.write_register(0x0161, mask)
        chip.maps.flip(WE)
        return chip

    def test_squelch_on_source_or_destination(self):
        self.assertTrue(self.squelch(0x29, 1 << 9).maps.squelched(WE, 7))
        self.assertTrue(self.squelch(0x29, 1 << 2).maps.squelched(WE, 7))
        self.assertFalse(self.squelch(0x29, 1 << 4).maps.squelched(WE, 7))
        chip = self.squelch(0x29, 1 << 9)
        self.assertFalse(chip.maps.squelched(WE, 6))
        self.assertFalse(chip.maps.squelched(EW, 7))

    def test_channel_used_follows_the_active_transmit_map(self):
        chip = Chip()
        chip.write_register(0x0125, 0x0C)
        chip.write_register(0x0126, 0x13)
        self.assertEqual(chip.maps.channels_used(WEST), [False] * 6)
        chip.maps.flip(EW)
        self.assertEqual(chip.maps.channels_used(WEST), [False, False, False, False, True, False])
        self.assertEqual(chip.maps.channels_used(EAST), [False] * 6)
