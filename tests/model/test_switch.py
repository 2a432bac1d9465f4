import unittest

from model.inchworm_model.connections import ConnectionTables, make_entry
from model.inchworm_model.constants import (WEST, WE, EW, OK, BUSY, REFUSED, SWAP_DONE,
                                            SWAP_CANCELLED)
from model.inchworm_model.switch import SwitchController
from model.inchworm_model.tables import TimeslotTables, RECEIVE

from .support import load_case_file

STATUS = {"OK": OK, "BUSY": BUSY, "REFUSED": REFUSED}
EVENTS = {SWAP_DONE: "SWAP_DONE", SWAP_CANCELLED: "SWAP_CANCELLED"}
DIRECTIONS = {"WE": WE, "EW": EW}


class Bench:
    """Switch controller with marked profiles and one connection entry to follow."""

    def __init__(self, copy_cycles, markers):
        self.maps = TimeslotTables()
        self.connections = ConnectionTables()
        self.events = []
        self.switch = SwitchController(self.maps, self.connections, self.events.append, copy_cycles)
        self.maps.west_fail.set(RECEIVE, WEST, 0, markers["west_fail"])
        self.maps.east_fail.set(RECEIVE, WEST, 0, markers["east_fail"])
        self.maps.write(0x0100, markers["host"])
        self.connections.banks[WEST][0][0] = make_entry(0, working=0, west_fail=1, east_fail=2)
        self.pins = [False, False]

    def observe(self, name):
        if name == "active":
            return self.maps.read(0x0400)
        if name == "standby":
            return self.maps.read(0x0100)
        if name == "active_in_use":
            return self.connections.active(WEST, 0) >> 14
        if name == "standby_in_use":
            return self.connections.standby(WEST, 0) >> 14
        if name == "bank_we":
            return self.maps.select[WE]
        if name == "bank_ew":
            return self.maps.select[EW]
        if name == "connection_bank":
            return self.connections.select
        if name == "events":
            return [EVENTS[bit] for bit in self.events]
        return getattr(self.switch, name)


class SwapTriggerTest(unittest.TestCase):

    def test_cases(self):
        table = load_case_file("swap_triggers.json")
        self.assertGreater(len(table["cases"]), 0)
        for case in table["cases"]:
            with self.subTest(case=case["name"]):
                self.run_case(Bench(table["copy_cycles"], table["markers"]), case["steps"])

    def run_case(self, bench, steps):
        for number, step in enumerate(steps):
            kind = step[0]
            where = "step %d %s" % (number, step)
            if kind == "cycle":
                inputs, expected = step[1], step[2]
                answers = bench.switch.cycle(
                    west_edge=inputs.get("west", False),
                    east_edge=inputs.get("east", False),
                    swap_command=inputs.get("swap", False),
                    validate_command=inputs.get("validate", False))
                self.assertEqual(answers, {key: STATUS[value] for key, value in expected.items()}, where)
            elif kind == "run":
                bench.switch.run(step[1])
            elif kind == "frame":
                flipped = bench.switch.frame_start(DIRECTIONS[step[1]])
                self.assertEqual(flipped, step[2], where)
            elif kind == "pins":
                west, east = step[1], step[2]
                bench.switch.cycle(west_edge=west and not bench.pins[0],
                                   east_edge=east and not bench.pins[1])
                bench.pins = [west, east]
            elif kind == "check":
                for name, value in step[1].items():
                    self.assertEqual(bench.observe(name), value, "%s: %s" % (where, name))
                del bench.events[:]
            else:
                self.fail("unknown step %r" % kind)
