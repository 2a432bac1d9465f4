from .constants import (ROWS, ROW_BYTES, TIMESLOTS, FIRST_SPE_COLUMN, POINTER_ROW, H3_COLUMN,
                        C1_INDEX)
from .framing import NEGATIVE, POSITIVE


def position(row, index):
    return row * ROW_BYTES + index


def overhead_byte(row, index):
    return (0x40 + 3 * row + index) & 0xFF


def received_frame(sources, j1=None, justification=None):
    """Build one received STS-12 frame as a list of (data, spe, c1j1), from row 0, byte 0.

    sources maps a timeslot to an iterator of SPE bytes, which takes 782, 783 or 784 bytes.
    j1 maps a timeslot to the index, within this frame's SPE bytes, of the byte marked J1.
    justification maps a timeslot to NEGATIVE or POSITIVE.
    """
    j1 = j1 or {}
    justification = justification or {}
    spe_count = [0] * TIMESLOTS
    frame = []
    for row in range(ROWS):
        for index in range(ROW_BYTES):
            timeslot = index % TIMESLOTS
            column = index // TIMESLOTS
            action = justification.get(timeslot)
            source = sources.get(timeslot)
            carries_spe = column >= FIRST_SPE_COLUMN
            if row == POINTER_ROW and column == H3_COLUMN and action == NEGATIVE:
                carries_spe = True
            if row == POINTER_ROW and column == FIRST_SPE_COLUMN and action == POSITIVE:
                carries_spe = False
            if carries_spe and source is not None:
                marked = j1.get(timeslot) == spe_count[timeslot]
                frame.append((next(source), 1, int(marked)))
                spe_count[timeslot] += 1
            elif carries_spe:
                frame.append((0x00, 1, 0))
            elif row == 0 and index == C1_INDEX:
                frame.append((overhead_byte(row, index), 0, 1))
            else:
                frame.append((overhead_byte(row, index), 0, 0))
    return frame


def counting_source(start=0):
    value = start
    while True:
        yield value & 0xFF
        value += 1
