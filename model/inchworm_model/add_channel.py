from collections import deque

from .constants import (CHANNELS, CHANNEL_CELLS, MAX_FILL_CELLS, PAYLOAD_BYTES, NO_J1,
                        UNDERRUN, OVERFLOW)

OWNER_BASE = 0x3000
PREFILL = 0x3008
FILL_HIGH = 0x3009
FILL_LOW = 0x300A
STATUS_BASE = 0x3010

STORED = "stored"
FILLED = "filled"
RESTARTED = "restarted"
OVERFLOWED = "overflowed"
IGNORED = "ignored"

FILL_PAYLOAD = bytes([0xFF] * PAYLOAD_BYTES)


class AddSettings:
    def __init__(self):
        self.prefill = 4
        self.fill_high = 7
        self.fill_low = 2


class StoredCell:
    def __init__(self, sequence, j1_offset, payload, fill=False):
        self.sequence = sequence
        self.j1_offset = j1_offset
        self.payload = payload
        self.fill = fill


class AddChannel:
    """One add channel: ownership, the sequence check, pre-fill, playout and trimming."""

    def __init__(self, settings, notify=None):
        self.settings = settings
        self.notify = notify or (lambda bit: None)
        self.owner_valid = False
        self.owner = 0
        self.underrun_flag = False
        self.overflow_flag = False
        self.from_cell = False
        self.empty()

    def empty(self):
        self.cells = deque()
        self.offset = 0
        self.expected = None
        self.playing = False

    # OWNER AND STATUS
    def write_owner(self, data):
        self.owner_valid = bool(data & 0x8000)
        self.owner = data & 0xFF
        self.empty()

    def read_owner(self):
        return (self.owner_valid << 15) | self.owner

    def read_status(self):
        return (self.cells_held() & 0xF) | (self.underrun_flag << 8) | (self.overflow_flag << 9) \
            | (self.playing << 10)

    def clear_status(self, data):
        if data & 0x100:
            self.underrun_flag = False
        if data & 0x200:
            self.overflow_flag = False

    def cells_held(self):
        return len(self.cells)

    # JUSTIFICATION FILL
    def whole_cells(self):
        return len(self.cells) - (1 if self.offset else 0)

    def fill_high(self):
        return self.whole_cells() >= self.settings.fill_high

    def fill_low(self):
        return self.whole_cells() <= self.settings.fill_low

    # RECEIVE
    def receive(self, connection, sequence, j1_offset, payload, used=True):
        if not self.owner_valid or connection != self.owner:
            return IGNORED
        outcome = STORED
        fill = 0
        if self.expected is not None:
            ahead = (sequence - self.expected) & 0xFFFF
            if 1 <= ahead <= MAX_FILL_CELLS:
                fill = ahead
                outcome = FILLED
            elif ahead != 0:
                outcome = RESTARTED
        self.expected = (sequence + 1) & 0xFFFF
        if used and len(self.cells) + fill + 1 > CHANNEL_CELLS:
            self.overflow_flag = True
            self.notify(OVERFLOW)
            return OVERFLOWED
        for _ in range(fill):
            self.cells.append(StoredCell(None, NO_J1, FILL_PAYLOAD, fill=True))
        self.cells.append(StoredCell(sequence, j1_offset, bytes(payload)))
        if not used:
            self._trim()
        return outcome

    def _trim(self):
        while len(self.cells) > self.settings.prefill:
            self.cells.popleft()
            self.offset = 0

    # PLAYOUT
    def play(self):
        """Return the next byte and its J1 mark, as one pop of the transmit side."""
        self.from_cell = False
        if not self.playing:
            if len(self.cells) < self.settings.prefill:
                return 0xFF, False
            self.playing = True
        if not self.cells:
            self.playing = False
            self.underrun_flag = True
            self.notify(UNDERRUN)
            return 0xFF, False
        self.from_cell = True
        cell = self.cells[0]
        index = self.offset
        data = cell.payload[index]
        j1 = not cell.fill and cell.j1_offset == index
        self.offset += 1
        if self.offset == PAYLOAD_BYTES:
            self.cells.popleft()
            self.offset = 0
        return data, j1

    def follow(self, playing, skip):
        """Keep the read position of the played channel this one is in step with."""
        self.playing = playing
        if skip and self.cells:
            self.offset += 1
            if self.offset == PAYLOAD_BYTES:
                self.cells.popleft()
                self.offset = 0


class AddPort:
    """One port's six add channels and their shared registers."""

    def __init__(self, port, notify=None, played=None):
        self.port = port
        self.settings = AddSettings()
        self.channels = [AddChannel(self.settings, notify) for _ in range(CHANNELS)]
        self.played = played or (lambda channel: False)

    # CHANNELS IN STEP
    def leader(self, number, played=None):
        """The lowest-numbered played channel with the same valid owner, for an unplayed channel."""
        if played is None:
            played = [self.played(channel) for channel in range(CHANNELS)]
        channel = self.channels[number]
        if not channel.owner_valid or played[number]:
            return None
        for other in range(CHANNELS):
            peer = self.channels[other]
            if other != number and played[other] and peer.owner_valid and peer.owner == channel.owner:
                return other
        return None

    def in_step(self, number):
        return self.leader(number) is not None

    def play(self, number):
        channel = self.channels[number]
        data, j1 = channel.play()
        played = [self.played(other) for other in range(CHANNELS)]
        for other in range(CHANNELS):
            if self.leader(other, played) == number:
                self.channels[other].follow(channel.playing, channel.from_cell)
        return data, j1

    def read(self, address):
        offset = address - (OWNER_BASE + 0x100 * self.port)
        if 0 <= offset < CHANNELS:
            return self.channels[offset].read_owner()
        if offset == PREFILL - OWNER_BASE:
            return self.settings.prefill
        if offset == FILL_HIGH - OWNER_BASE:
            return self.settings.fill_high
        if offset == FILL_LOW - OWNER_BASE:
            return self.settings.fill_low
        if 0 <= offset - (STATUS_BASE - OWNER_BASE) < CHANNELS:
            return self.channels[offset - (STATUS_BASE - OWNER_BASE)].read_status()
        return None

    def write(self, address, data):
        offset = address - (OWNER_BASE + 0x100 * self.port)
        if 0 <= offset < CHANNELS:
            self.channels[offset].write_owner(data)
        elif offset == PREFILL - OWNER_BASE:
            self.settings.prefill = data & 0xF
        elif offset == FILL_HIGH - OWNER_BASE:
            self.settings.fill_high = data & 0xF
        elif offset == FILL_LOW - OWNER_BASE:
            self.settings.fill_low = data & 0xF
        elif 0 <= offset - (STATUS_BASE - OWNER_BASE) < CHANNELS:
            self.channels[offset - (STATUS_BASE - OWNER_BASE)].clear_status(data)
        else:
            return False
        return True
