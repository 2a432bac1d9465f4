import json
import os

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "cases")


def load_case_file(name):
    with open(os.path.join(CASES, name)) as handle:
        return json.load(handle)


def crc8_by_division(data):
    """CRC-8 as the remainder of message * x^8 divided by x^8 + x^2 + x + 1."""
    polynomial = 0x107
    remainder = int.from_bytes(bytes(data), "big") << 8
    width = remainder.bit_length()
    for bit in range(width - 1, 7, -1):
        if remainder >> bit & 1:
            remainder ^= polynomial << (bit - 8)
    return remainder


def payload(tag):
    return bytes((tag * 7 + index) & 0xFF for index in range(48))
