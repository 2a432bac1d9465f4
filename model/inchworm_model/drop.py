from collections import deque

from .cells import drop_cell
from .constants import CHANNELS, DROP_SLOTS, PAYLOAD_BYTES, NO_J1, DROP_OVERFLOW, saturate

CHANNEL_BASE = 0x2000
OVERFLOW_COUNT = 0x2008


class DropChannel:
    def __init__(self):
        self.enabled = False
        self.connection = 0
        self.sequence = 0
        self.payload = []
        self.j1_offset = NO_J1
        self.discarding = False
        self.slots_busy = 0


class DropAssembler:
    """One port's drop channels and the cells that wait in its drop buffer."""

    def __init__(self, port, notify=None):
        self.port = port
        self.notify = notify or (lambda bit: None)
        self.channels = [DropChannel() for _ in range(CHANNELS)]
        self.waiting = deque()
        self.overflow_count = 0

    # REGISTERS
    def read(self, address):
        offset = address - (CHANNEL_BASE + 0x100 * self.port)
        if 0 <= offset < CHANNELS:
            channel = self.channels[offset]
            return (channel.enabled << 15) | channel.connection
        if offset == OVERFLOW_COUNT - CHANNEL_BASE:
            return self.overflow_count
        return None

    def write(self, address, data):
        offset = address - (CHANNEL_BASE + 0x100 * self.port)
        if not 0 <= offset < CHANNELS:
            return False
        channel = self.channels[offset]
        enable = bool(data & 0x8000)
        if enable and not channel.enabled:
            channel.sequence = 0
        if not enable:
            self._abandon(channel)
        channel.enabled = enable
        channel.connection = data & 0xFF
        return True

    def _abandon(self, channel):
        if channel.payload and not channel.discarding:
            channel.slots_busy -= 1
        channel.payload = []
        channel.discarding = False

    # PACKING
    def push(self, channel_number, data, j1):
        if channel_number >= CHANNELS:
            return
        channel = self.channels[channel_number]
        if not channel.enabled:
            return
        if not channel.payload:
            channel.j1_offset = NO_J1
            if channel.slots_busy >= DROP_SLOTS:
                channel.discarding = True
                self.overflow_count = saturate(self.overflow_count)
                self.notify(DROP_OVERFLOW)
            else:
                channel.discarding = False
                channel.slots_busy += 1
        if j1 and channel.j1_offset == NO_J1:
            channel.j1_offset = len(channel.payload)
        channel.payload.append(data)
        if len(channel.payload) < PAYLOAD_BYTES:
            return
        if not channel.discarding:
            cell = drop_cell(self.port, channel_number, channel.connection, channel.sequence,
                             channel.j1_offset, channel.payload)
            self.waiting.append((channel_number, cell))
        channel.sequence = (channel.sequence + 1) & 0xFFFF
        channel.payload = []
        channel.discarding = False

    # EGRESS SIDE
    def has_cell(self):
        return bool(self.waiting)

    def take_cell(self):
        channel_number, cell = self.waiting.popleft()
        self.channels[channel_number].slots_busy -= 1
        return cell

    def reset_fabric(self):
        for channel_number, _ in self.waiting:
            self.channels[channel_number].slots_busy -= 1
        self.waiting.clear()
