from .constants import (WE, EW, OK, BUSY, REFUSED, SWAP_DONE, SWAP_CANCELLED,
                        IN_USE_WEST_FAIL, IN_USE_EAST_FAIL)

# 256 entries copied in about 2.2 us of 8.51 ns core cycles
COPY_CYCLES = 259

WEST_PIN = "west"
EAST_PIN = "east"


class SwitchController:
    """Swap triggers, their priorities and the flip of each direction, one call per core cycle."""

    def __init__(self, maps, connections, notify=None, copy_cycles=COPY_CYCLES):
        self.maps = maps
        self.connections = connections
        self.notify = notify or (lambda bit: None)
        self.copy_cycles = copy_cycles
        self.reset()

    def reset(self):
        self.standby_valid = False
        self.armed = False
        self.flipped = {WE: False, EW: False}
        self.copy_pin = None
        self.copy_remaining = 0
        self.command_queued = False
        self.pending_pins = []

    @property
    def busy(self):
        return self.copy_pin is not None or self.armed

    # TRIGGERS
    def cycle(self, west_edge=False, east_edge=False, swap_command=False, validate_command=False):
        """Advance one core cycle. Returns the answers to a command given in this cycle."""
        answers = {}
        pin_edge = west_edge or east_edge
        if west_edge:
            self._pin(WEST_PIN)
        if east_edge:
            self._pin(EAST_PIN)
        if swap_command:
            answers["swap"] = self._swap_command(pin_edge)
        if validate_command:
            answers["validate"] = self._validate_command()
        self._advance_copy()
        return answers

    def run(self, cycles):
        for _ in range(cycles):
            self.cycle()

    def _pin(self, pin):
        if self.busy:
            if pin not in self.pending_pins:
                self.pending_pins.append(pin)
        else:
            self._start_pin_swap(pin)

    def _swap_command(self, pin_edge):
        if pin_edge or not self.standby_valid:
            return REFUSED
        if self.busy:
            if self.command_queued:
                return REFUSED
            self.command_queued = True
            return OK
        self._arm()
        return OK

    def _validate_command(self):
        if self.busy:
            return BUSY
        self.standby_valid = True
        return OK

    # PIN SWAP
    def _start_pin_swap(self, pin):
        if pin == WEST_PIN:
            self.maps.load_west_fail()
            self.connections.fail_copy(IN_USE_WEST_FAIL)
        else:
            self.maps.load_east_fail()
            self.connections.fail_copy(IN_USE_EAST_FAIL)
        self.copy_pin = pin
        self.copy_remaining = self.copy_cycles

    def _advance_copy(self):
        if self.copy_pin is None:
            return
        self.copy_remaining -= 1
        if self.copy_remaining > 0:
            return
        self.copy_pin = None
        self.standby_valid = False
        if self.command_queued:
            self.command_queued = False
            self.notify(SWAP_CANCELLED)
        self._arm()

    # FLIP
    def _arm(self):
        self.armed = True
        self.flipped = {WE: False, EW: False}

    def frame_start(self, direction):
        """The C1 byte of a new frame reaches the look-up of this direction. Returns True if it flipped."""
        if not self.armed or self.flipped[direction]:
            return False
        self.maps.flip(direction)
        if not self.flipped[WE] and not self.flipped[EW]:
            self.connections.flip()
        self.flipped[direction] = True
        if self.flipped[WE] and self.flipped[EW]:
            self.armed = False
            self.notify(SWAP_DONE)
            self._start_next()
        return True

    def _start_next(self):
        if self.pending_pins:
            self._start_pin_swap(self.pending_pins.pop(0))
        elif self.command_queued:
            self.command_queued = False
            self._arm()
