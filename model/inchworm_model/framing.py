from .constants import (CHANNELS, TIMESLOTS, FIRST_SPE_COLUMN, POINTER_ROW, H3_COLUMN, C1_INDEX,
                        ROWS, ROW_BYTES, MODE_DROP, MODE_DROP_CONTINUE, SOURCE_PASS, SOURCE_ADD)

NEGATIVE = "negative"
POSITIVE = "positive"
HOLD_OFF_FRAMES = 3


def ais_byte(row, column):
    if column >= FIRST_SPE_COLUMN:
        return 0xFF, 1, 0
    if row == POINTER_ROW:
        return 0xFF, 0, 0
    return 0x00, 0, 0


class AddFramer:
    """Local framing of one transmit port's add timeslots, with the justification at H3."""

    def __init__(self, add_port):
        self.add_port = add_port
        self.frames_since = [HOLD_OFF_FRAMES] * TIMESLOTS
        self.decision = [None] * TIMESLOTS
        self.justifications = {NEGATIVE: [0] * TIMESLOTS, POSITIVE: [0] * TIMESLOTS}

    def _channel(self, channel_number):
        if channel_number < CHANNELS:
            return self.add_port.channels[channel_number]
        return None

    def _play(self, channel_number):
        if self._channel(channel_number) is None:
            return 0xFF, False
        return self.add_port.play(channel_number)

    def _count_frame(self, timeslot, decision):
        self.decision[timeslot] = decision
        if decision is None:
            self.frames_since[timeslot] = min(self.frames_since[timeslot] + 1, HOLD_OFF_FRAMES)
        else:
            self.frames_since[timeslot] = 0
            self.justifications[decision][timeslot] += 1

    def other_source(self, timeslot):
        """H3 of a timeslot that is not added in this frame."""
        self._count_frame(timeslot, None)

    def _decide(self, timeslot, channel):
        decision = None
        if channel is not None and self.frames_since[timeslot] >= HOLD_OFF_FRAMES:
            if channel.fill_high():
                decision = NEGATIVE
            elif channel.fill_low():
                decision = POSITIVE
        self._count_frame(timeslot, decision)

    def byte(self, timeslot, row, column, channel_number):
        channel = self._channel(channel_number)
        if column < FIRST_SPE_COLUMN:
            if row == POINTER_ROW and column == H3_COLUMN:
                self._decide(timeslot, channel)
                if self.decision[timeslot] == NEGATIVE:
                    data, j1 = self._play(channel_number)
                    return data, 1, int(j1)
            return 0x00, 0, 0
        if row == POINTER_ROW and column == FIRST_SPE_COLUMN and self.decision[timeslot] == POSITIVE:
            return 0x00, 0, 0
        data, j1 = self._play(channel_number)
        return data, 1, int(j1)


class RingDirection:
    """One direction's byte path: drop, the transmit source, squelch and the flip at C1."""

    def __init__(self, direction, maps, switch, drop, framer):
        self.direction = direction
        self.maps = maps
        self.switch = switch
        self.drop = drop
        self.framer = framer

    def byte(self, row, index, received=None, force_ais=False):
        """received is (data, spe, c1j1), or None while the stream is lost."""
        if row == 0 and index == C1_INDEX:
            self.switch.frame_start(self.direction)
        timeslot = index % TIMESLOTS
        column = index // TIMESLOTS
        pointer = row == POINTER_ROW and column == H3_COLUMN

        # DROP
        receive_entry = self.maps.receive_entry(self.direction, timeslot)
        mode = (receive_entry >> 3) & 3
        if received is not None and received[1] and mode in (MODE_DROP, MODE_DROP_CONTINUE):
            self.drop.push(receive_entry & 7, received[0], received[2])

        # TRANSMIT SOURCE
        transmit_entry = self.maps.transmit_entry(self.direction, timeslot)
        source = (transmit_entry >> 3) & 3
        if source == SOURCE_ADD:
            out = self.framer.byte(timeslot, row, column, transmit_entry & 7)
        else:
            if pointer:
                self.framer.other_source(timeslot)
            blocked = (force_ais or received is None or mode == MODE_DROP
                       or self.maps.squelched(self.direction, timeslot))
            if source == SOURCE_PASS and not blocked:
                data, spe, c1j1 = received
                out = (data, spe, c1j1 if spe else 0)
            else:
                out = ais_byte(row, column)

        if row == 0 and index == C1_INDEX:
            out = (out[0], 0, 1)
        return out

    def frame(self, received_frame=None, force_ais=False):
        """Run one frame from row 0, byte 0. The flip, if armed, happens at its C1 byte."""
        out = []
        position = 0
        for row in range(ROWS):
            for index in range(ROW_BYTES):
                received = received_frame[position] if received_frame is not None else None
                out.append(self.byte(row, index, received, force_ais))
                position += 1
        return out
