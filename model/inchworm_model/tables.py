from .constants import WEST, EAST, WE, EW, TIMESLOTS, CHANNELS, SOURCE_ADD

STANDBY_BASE = 0x0100
WEST_FAIL_BASE = 0x0200
EAST_FAIL_BASE = 0x0300
ACTIVE_BASE = 0x0400

# Field kinds and their widths
RECEIVE = "receive"
TRANSMIT = "transmit"
SQUELCH = "squelch"
ISOLATED = "isolated"

WIDTH_MASK = {RECEIVE: 0x1F, TRANSMIT: 0x1F, SQUELCH: 0xFF, ISOLATED: 0xFFFF}

# A direction group switches its receive map with the opposite port's transmit map and squelch.
GROUP = {
    (RECEIVE, WEST): WE,
    (TRANSMIT, EAST): WE,
    (SQUELCH, EAST): WE,
    (ISOLATED, EAST): WE,
    (RECEIVE, EAST): EW,
    (TRANSMIT, WEST): EW,
    (SQUELCH, WEST): EW,
    (ISOLATED, WEST): EW,
}


def decode_offset(offset):
    """Return (kind, port, index) for an offset inside one 0x100 block, or None."""
    block = offset & 0xF0
    index = offset & 0x0F
    if offset == 0x60:
        return ISOLATED, WEST, 0
    if offset == 0x61:
        return ISOLATED, EAST, 0
    if index >= TIMESLOTS:
        return None
    kinds = {
        0x00: (RECEIVE, WEST),
        0x10: (RECEIVE, EAST),
        0x20: (TRANSMIT, WEST),
        0x30: (TRANSMIT, EAST),
        0x40: (SQUELCH, WEST),
        0x50: (SQUELCH, EAST),
    }
    if block not in kinds:
        return None
    kind, port = kinds[block]
    return kind, port, index


class TableSet:
    def __init__(self):
        self.fields = {}
        for kind in (RECEIVE, TRANSMIT, SQUELCH):
            for port in (WEST, EAST):
                self.fields[(kind, port)] = [0] * TIMESLOTS
        for port in (WEST, EAST):
            self.fields[(ISOLATED, port)] = [0]

    def get(self, kind, port, index):
        return self.fields[(kind, port)][index]

    def set(self, kind, port, index, value):
        self.fields[(kind, port)][index] = value & WIDTH_MASK[kind]


class TimeslotTables:
    """Maps, squelch entries and isolated-node masks: two banks per direction group and two fail profiles."""

    def __init__(self):
        self.banks = [TableSet(), TableSet()]
        self.select = {WE: 0, EW: 0}
        self.west_fail = TableSet()
        self.east_fail = TableSet()

    # BANKS
    def active_bank(self, kind, port):
        return self.banks[self.select[GROUP[(kind, port)]]]

    def standby_bank(self, kind, port):
        return self.banks[1 - self.select[GROUP[(kind, port)]]]

    def flip(self, direction):
        self.select[direction] ^= 1

    def load_profile(self, profile):
        for (kind, port), values in profile.fields.items():
            standby = self.standby_bank(kind, port)
            for index, value in enumerate(values):
                standby.set(kind, port, index, value)

    def load_west_fail(self):
        self.load_profile(self.west_fail)

    def load_east_fail(self):
        self.load_profile(self.east_fail)

    # LOOK-UP
    def receive_entry(self, direction, timeslot):
        port = WEST if direction == WE else EAST
        return self.active_bank(RECEIVE, port).get(RECEIVE, port, timeslot)

    def transmit_entry(self, direction, timeslot):
        port = EAST if direction == WE else WEST
        return self.active_bank(TRANSMIT, port).get(TRANSMIT, port, timeslot)

    def squelched(self, direction, timeslot):
        port = EAST if direction == WE else WEST
        entry = self.active_bank(SQUELCH, port).get(SQUELCH, port, timeslot)
        mask = self.active_bank(ISOLATED, port).get(ISOLATED, port, 0)
        source = entry >> 4
        destination = entry & 0xF
        return bool((mask >> source) & 1 or (mask >> destination) & 1)

    def channel_used(self, port, channel):
        bank = self.active_bank(TRANSMIT, port)
        for timeslot in range(TIMESLOTS):
            entry = bank.get(TRANSMIT, port, timeslot)
            if (entry >> 3) & 3 == SOURCE_ADD and entry & 7 == channel:
                return True
        return False

    def channels_used(self, port):
        return [self.channel_used(port, channel) for channel in range(CHANNELS)]

    # REGISTERS
    def _locate(self, address):
        base = address & 0xFF00
        if base not in (STANDBY_BASE, WEST_FAIL_BASE, EAST_FAIL_BASE, ACTIVE_BASE):
            return None
        field = decode_offset(address & 0xFF)
        if field is None:
            return None
        kind, port, index = field
        if base == STANDBY_BASE:
            table = self.standby_bank(kind, port)
        elif base == WEST_FAIL_BASE:
            table = self.west_fail
        elif base == EAST_FAIL_BASE:
            table = self.east_fail
        else:
            table = self.active_bank(kind, port)
        return base, table, kind, port, index

    def read(self, address):
        located = self._locate(address)
        if located is None:
            return None
        _, table, kind, port, index = located
        return table.get(kind, port, index)

    def write(self, address, data):
        located = self._locate(address)
        if located is None or located[0] == ACTIVE_BASE:
            return False
        _, table, kind, port, index = located
        table.set(kind, port, index, data)
        return True
