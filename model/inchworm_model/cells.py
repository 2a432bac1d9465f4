from collections import namedtuple

from .constants import (CELL_BYTES, HEADER_BYTES, PAYLOAD_BYTES, TYPE_DROP, TYPE_ADD,
                        TYPE_REQUEST, TYPE_REPLY)
from .hec import crc8

Header = namedtuple("Header", "cell_type low_bits byte1 sequence j1_offset hec_ok")
Request = namedtuple("Request", "tag opcode address data")
Reply = namedtuple("Reply", "tag opcode address data status")

IDLE_CELL = bytes(CELL_BYTES)


def header(cell_type, low_bits, byte1, sequence=0, j1_offset=0):
    fields = [
        (cell_type << 4) | (low_bits & 0xF),
        byte1 & 0xFF,
        (sequence >> 8) & 0xFF,
        sequence & 0xFF,
        j1_offset & 0xFF,
        0,
        0,
    ]
    return bytes(fields + [crc8(fields)])


def parse_header(cell):
    return Header(
        cell_type=cell[0] >> 4,
        low_bits=cell[0] & 0xF,
        byte1=cell[1],
        sequence=(cell[2] << 8) | cell[3],
        j1_offset=cell[4],
        hec_ok=crc8(cell[:HEADER_BYTES - 1]) == cell[HEADER_BYTES - 1],
    )


def payload_of(cell):
    return bytes(cell[HEADER_BYTES:CELL_BYTES])


def _cell(head, payload):
    payload = bytes(payload)
    if len(payload) != PAYLOAD_BYTES:
        raise ValueError("a payload is %d bytes, not %d" % (PAYLOAD_BYTES, len(payload)))
    return head + payload


def drop_cell(port, channel, connection, sequence, j1_offset, payload):
    return _cell(header(TYPE_DROP, (port << 3) | channel, connection, sequence, j1_offset), payload)


def add_cell(connection, sequence, j1_offset, payload):
    return _cell(header(TYPE_ADD, 0, connection, sequence, j1_offset), payload)


def request_cell(tag, opcode, address, data):
    payload = [opcode, address >> 8, address & 0xFF, data >> 8, data & 0xFF]
    return _cell(header(TYPE_REQUEST, 0, tag), payload + [0] * (PAYLOAD_BYTES - len(payload)))


def reply_cell(tag, opcode, address, data, status):
    payload = [opcode, address >> 8, address & 0xFF, data >> 8, data & 0xFF, status]
    return _cell(header(TYPE_REPLY, 0, tag), payload + [0] * (PAYLOAD_BYTES - len(payload)))


def parse_request(cell):
    return Request(
        tag=cell[1],
        opcode=cell[HEADER_BYTES],
        address=(cell[HEADER_BYTES + 1] << 8) | cell[HEADER_BYTES + 2],
        data=(cell[HEADER_BYTES + 3] << 8) | cell[HEADER_BYTES + 4],
    )


def parse_reply(cell):
    return Reply(
        tag=cell[1],
        opcode=cell[HEADER_BYTES],
        address=(cell[HEADER_BYTES + 1] << 8) | cell[HEADER_BYTES + 2],
        data=(cell[HEADER_BYTES + 3] << 8) | cell[HEADER_BYTES + 4],
        status=cell[HEADER_BYTES + 5],
    )
