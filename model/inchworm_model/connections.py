from .constants import WEST, EAST, CHANNELS, IN_USE_NONE

ENTRIES = 256
ENTRY_MASK = 0xCFFF
STANDBY_BASE = 0x1000
ACTIVE_BASE = 0x1200

# Destination fields by in-use code: working, West-fail, East-fail
FIELD_SHIFT = (8, 4, 0)


def field_channel(entry, code):
    field = (entry >> FIELD_SHIFT[code]) & 0xF
    if field & 0x8 and (field & 0x7) < CHANNELS:
        return field & 0x7
    return None


def make_entry(in_use=0, working=None, west_fail=None, east_fail=None):
    entry = (in_use & 3) << 14
    for code, channel in enumerate((working, west_fail, east_fail)):
        if channel is not None:
            entry |= (0x8 | channel) << FIELD_SHIFT[code]
    return entry


class ConnectionTables:
    """Both ports' connection tables; the two ports' bank selects always move together."""

    def __init__(self):
        self.banks = {port: [[0] * ENTRIES, [0] * ENTRIES] for port in (WEST, EAST)}
        self.select = 0

    def active(self, port, connection):
        return self.banks[port][self.select][connection]

    def standby(self, port, connection):
        return self.banks[port][1 - self.select][connection]

    def flip(self):
        self.select ^= 1

    def destinations(self, port, connection):
        channels = set()
        entry = self.active(port, connection)
        for code in range(3):
            channel = field_channel(entry, code)
            if channel is not None:
                channels.add(channel)
        standby = self.standby(port, connection)
        in_use = standby >> 14
        if in_use != IN_USE_NONE:
            channel = field_channel(standby, in_use)
            if channel is not None:
                channels.add(channel)
        return channels

    def fail_copy(self, in_use):
        for port in (WEST, EAST):
            active = self.banks[port][self.select]
            standby = self.banks[port][1 - self.select]
            for connection in range(ENTRIES):
                standby[connection] = (active[connection] & 0x0FFF) | (in_use << 14)

    # REGISTERS
    def _locate(self, address):
        if not STANDBY_BASE <= address < STANDBY_BASE + 0x400:
            return None
        block = (address - STANDBY_BASE) >> 8
        port = block & 1
        standby = block < 2
        return port, standby, address & 0xFF

    def read(self, address):
        located = self._locate(address)
        if located is None:
            return None
        port, standby, connection = located
        return self.standby(port, connection) if standby else self.active(port, connection)

    def write(self, address, data):
        located = self._locate(address)
        if located is None or not located[1]:
            return False
        port, _, connection = located
        self.banks[port][1 - self.select][connection] = data & ENTRY_MASK
        return True
