from .cells import parse_header
from .constants import CELL_BYTES, TYPE_IDLE, TYPE_ADD, TYPE_REQUEST, HEADER_ERROR, saturate


class IngressChecker:
    """Cell delineation on soc and the header checks of the ingress link."""

    def __init__(self, on_add, on_request, notify=None):
        self.on_add = on_add
        self.on_request = on_request
        self.notify = notify or (lambda bit: None)
        self.header_errors = 0
        self.unknown_cells = 0
        self.short_cells = 0
        self.reset()

    def reset(self):
        self.buffer = None

    def byte(self, data, soc):
        if soc:
            if self.buffer:
                self.short_cells = saturate(self.short_cells)
            self.buffer = [data]
        elif self.buffer is not None:
            self.buffer.append(data)
        else:
            return
        if len(self.buffer) == CELL_BYTES:
            cell = bytes(self.buffer)
            self.buffer = None
            self._check(cell)

    def cell(self, cell):
        for index, data in enumerate(cell):
            self.byte(data, index == 0)

    def _check(self, cell):
        head = parse_header(cell)
        if not head.hec_ok:
            self.header_errors = saturate(self.header_errors)
            self.notify(HEADER_ERROR)
        elif head.cell_type == TYPE_ADD:
            self.on_add(cell)
        elif head.cell_type == TYPE_REQUEST:
            self.on_request(cell)
        elif head.cell_type != TYPE_IDLE:
            self.unknown_cells = saturate(self.unknown_cells)
