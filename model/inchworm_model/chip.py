from collections import deque

from .add_channel import AddPort
from .cells import IDLE_CELL, parse_header, parse_request, payload_of, reply_cell
from .connections import ConnectionTables
from .constants import (WEST, EAST, WE, EW, CHIP_ID, OUTSTANDING_LIMIT,
                        WRITE, READ, SWAP, VALIDATE, RESET, OK, BUSY, BAD_ADDRESS, BAD_OPCODE,
                        RESET_CORE, RESET_FABRIC, REQUEST_DISCARD, STREAM_LOST_W, STREAM_LOST_E,
                        TX_SLIP_W, TX_SLIP_E, saturate)
from .drop import DropAssembler
from .framing import AddFramer, RingDirection
from .ingress import IngressChecker
from .switch import COPY_CYCLES, SwitchController
from .tables import TimeslotTables

ID = 0x0000
STATUS = 0x0001
IRQ_STATUS = 0x0002
IRQ_MASK = 0x0003
REQUEST_DISCARDS = 0x0004
HEADER_ERRORS = 0x0005
UNKNOWN_CELLS = 0x0006
SHORT_CELLS = 0x0007

IRQ_BITS = 0x07FF


def is_table_address(address):
    return 0x0100 <= address <= 0x03FF or 0x1000 <= address <= 0x11FF


class Chip:
    """Transaction-level model of the core: tables, channels, requests and replies."""

    def __init__(self, copy_cycles=COPY_CYCLES):
        self.copy_cycles = copy_cycles
        self.reset_core()

    # RESETS
    def reset_core(self):
        self.irq_status = 0
        self.irq_mask = 0
        self.request_discards = 0
        self.maps = TimeslotTables()
        self.connections = ConnectionTables()
        self.switch = SwitchController(self.maps, self.connections, self.raise_irq, self.copy_cycles)
        self.drop = {port: DropAssembler(port, self.raise_irq) for port in (WEST, EAST)}
        self.add = {port: AddPort(port, self.raise_irq, lambda channel, port=port: self.maps.channel_used(port, channel))
                    for port in (WEST, EAST)}
        self.framers = {EAST: AddFramer(self.add[EAST]), WEST: AddFramer(self.add[WEST])}
        self.directions = {
            WE: RingDirection(WE, self.maps, self.switch, self.drop[WEST], self.framers[EAST]),
            EW: RingDirection(EW, self.maps, self.switch, self.drop[EAST], self.framers[WEST]),
        }
        self.ingress = IngressChecker(self.add_cell, self.request, self.raise_irq)
        self.replies = deque()
        self.last_drop_port = EAST
        self.fail_pins = (False, False)

    def reset_fabric(self):
        self.replies.clear()
        for port in (WEST, EAST):
            self.drop[port].reset_fabric()
        self.ingress.reset()

    # INTERRUPTS
    def raise_irq(self, bit):
        self.irq_status |= 1 << bit

    def stream_lost(self, port):
        """Call in every cycle in which the port's receive stream is lost."""
        self.raise_irq(STREAM_LOST_W if port == WEST else STREAM_LOST_E)

    def transmit_slip(self, port):
        self.raise_irq(TX_SLIP_W if port == WEST else TX_SLIP_E)

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_mask)

    # SIGNAL FAIL PINS AND TIME
    def set_signal_fail(self, west, east):
        west_edge = west and not self.fail_pins[WEST]
        east_edge = east and not self.fail_pins[EAST]
        self.fail_pins = (west, east)
        self.switch.cycle(west_edge=west_edge, east_edge=east_edge)

    def run(self, cycles):
        self.switch.run(cycles)

    # ADD STEERING
    def add_cell(self, cell):
        head = parse_header(cell)
        payload = payload_of(cell)
        outcomes = {}
        for port in (WEST, EAST):
            for channel in sorted(self.connections.destinations(port, head.byte1)):
                used = self.maps.channel_used(port, channel) or self.add[port].in_step(channel)
                outcomes[(port, channel)] = self.add[port].channels[channel].receive(
                    head.byte1, head.sequence, head.j1_offset, payload, used)
        return outcomes

    # REQUESTS AND REPLIES
    def outstanding(self):
        return len(self.replies)

    def request(self, cell):
        """Take one configuration request. Returns False if it was discarded."""
        if self.outstanding() >= OUTSTANDING_LIMIT:
            self.request_discards = saturate(self.request_discards)
            self.raise_irq(REQUEST_DISCARD)
            return False
        request = parse_request(cell)
        reply = self.execute(request)
        if reply is not None:
            status, data = reply
            self.replies.append(reply_cell(request.tag, request.opcode, request.address, data, status))
        return True

    def execute(self, request):
        if request.opcode == WRITE:
            return self.write_register(request.address, request.data), request.data
        if request.opcode == READ:
            value = self.read_register(request.address)
            if value is None:
                return BAD_ADDRESS, 0
            return OK, value
        if request.opcode == SWAP:
            return self.switch.cycle(swap_command=True)["swap"], request.data
        if request.opcode == VALIDATE:
            return self.switch.cycle(validate_command=True)["validate"], request.data
        if request.opcode == RESET:
            if request.data & RESET_CORE:
                self.reset_core()
                return None
            if request.data & RESET_FABRIC:
                self.reset_fabric()
                return None
            return OK, request.data
        return BAD_OPCODE, request.data

    # EGRESS
    def next_egress_cell(self):
        west = self.drop[WEST].has_cell()
        east = self.drop[EAST].has_cell()
        if west and east:
            port = WEST if self.last_drop_port == EAST else EAST
        elif west:
            port = WEST
        elif east:
            port = EAST
        else:
            port = None
        if port is not None:
            self.last_drop_port = port
            return self.drop[port].take_cell()
        if self.replies:
            return self.replies.popleft()
        return IDLE_CELL

    # REGISTERS
    def status_register(self):
        return (int(self.switch.standby_valid)
                | int(self.switch.armed) << 1
                | int(self.switch.busy) << 2
                | self.maps.select[WE] << 3
                | self.maps.select[EW] << 4)

    def read_register(self, address):
        own = {
            ID: CHIP_ID,
            STATUS: self.status_register(),
            IRQ_STATUS: self.irq_status,
            IRQ_MASK: self.irq_mask,
            REQUEST_DISCARDS: self.request_discards,
            HEADER_ERRORS: self.ingress.header_errors,
            UNKNOWN_CELLS: self.ingress.unknown_cells,
            SHORT_CELLS: self.ingress.short_cells,
        }
        if address in own:
            return own[address]
        for unit in self._register_units():
            value = unit.read(address)
            if value is not None:
                return value
        return None

    def write_register(self, address, data):
        if is_table_address(address) and self.switch.busy:
            return BUSY
        if address == IRQ_STATUS:
            self.irq_status &= ~data & IRQ_BITS
            return OK
        if address == IRQ_MASK:
            self.irq_mask = data & IRQ_BITS
            return OK
        for unit in self._register_units():
            if unit.write(address, data):
                return OK
        return BAD_ADDRESS

    def _register_units(self):
        return (self.maps, self.connections, self.drop[WEST], self.drop[EAST],
                self.add[WEST], self.add[EAST])

