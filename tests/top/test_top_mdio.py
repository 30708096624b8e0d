# ----------------------------------------------------------------------------
# test_top_mdio.py  PHY management and link status at the top level
# ----------------------------------------------------------------------------
from dataclasses import dataclass, field

import pytest

import tb_harness
from tb_harness import Event, Script, check_script_finished, run_directory, simulate

SIMULATION_TIMEOUT = 1200

# ---------------------------------------------------------------- registers
ID              = 0x000
STATUS          = 0x003
ID_VALUE        = 0x42464331
STATUS_PLL_LOCK = 1 << 0
STATUS_LINKS    = 0x3 << 8


def port_register(port, offset):
    return 0x080 + 32 * port + offset


LINK_STATUS, MDIO_ADDRESS, MDIO_WRITE_DATA, MDIO_CONTROL, MDIO_READ_DATA = 0xD, 0xE, 0xF, 0x10, 0x11
START_READ, START_WRITE = 1, 2
CONTROL_BUSY, CONTROL_IGNORED = 1, 2

# ---------------------------------------------------------------- PHYs
# Strapped addresses and identifier of the testbench's PHY models
PHY_ADDRESSES = (1, 3)
PHY_ID = (0x0BFC, 0xC011)

BMCR, BMSR, PHYID1, PHYID2, ANAR, ANLPAR, ANER, GBCR, GBSR, ESR = 0, 1, 2, 3, 4, 5, 6, 9, 10, 15
SPEEDS = {0: 10, 1: 100, 2: 1000}

# Times in ps: power-on reset ends 21.9 us after power-on, an SPI write takes
# 2.32 us and a management frame 64 MDC periods of 400 ns
US = 1_000_000
FRAME_PS = 64 * 400_000
POLL_INTERVAL_PS = 1 * US
POLL_TIMEOUT_PS = 60 * US


@dataclass
class Link:
    up: bool
    speed: int = 2
    full_duplex: bool = True


@dataclass
class Phy:
    """Registers of a 10/100/1000BASE-T PHY after a hardware reset, as IEEE
    802.3 clauses 22, 28 and 40 define them. The PHY needs the whole
    preamble, so basic status bit 6 is clear."""
    address: int
    link: Link
    written: dict = field(default_factory=dict)
    link_latched: bool = False

    def reset(self):
        self.written = {}

    def read(self, register):
        link = self.link
        gigabit = link.up and link.speed == 2
        if register == BMSR:
            value = 0x7909 | (0x0020 if link.up else 0) | (0x0004 if self.link_latched else 0)
            self.link_latched = link.up
            return value
        if register in (PHYID1, PHYID2):
            return PHY_ID[register - PHYID1]
        if register == ANLPAR:
            if not link.up:
                return 0x0000
            if gigabit:
                return 0xC001
            return 0x4001 | ({(0, False): 0x0020, (0, True): 0x0040, (1, False): 0x0080,
                              (1, True): 0x0100}[(link.speed, link.full_duplex)])
        if register == ANER:
            return 0x0004 | int(link.up)
        if register == GBSR:
            return (0x3800 if link.full_duplex else 0x3400) if gigabit else 0x0000
        if register == ESR:
            return 0x3000
        if register in (8, 11, 12):
            return 0x0000
        defaults = {BMCR: 0x1140, ANAR: 0x01E1, 7: 0x2001, GBCR: 0x0300}
        return self.written.get(register, defaults.get(register, 0x0000))

    def write(self, register, value):
        if register in (BMSR, PHYID1, PHYID2, ANLPAR, ANER, 8, GBSR, 11, 12, ESR):
            return
        if register == BMCR and value & 0x8000:
            self.reset()
            self.link_latched = False
            return
        self.written[register] = value & (0x7DFF if register == BMCR else 0xFFFF)

    def drop_link(self):
        self.link_latched = False


def resolve(bmsr, anar, anlpar, gbcr, gbsr):
    """Link, speed and duplex as a host resolves them from the standard
    registers: the highest mode that both ends advertise."""
    if not bmsr & 0x0004:
        return (False, None, None)
    if gbcr & 0x0200 and gbsr & 0x0800:
        return (True, 1000, True)
    if gbcr & 0x0100 and gbsr & 0x0400:
        return (True, 1000, False)
    common = anar & anlpar
    for bit, mode in ((0x0100, (100, True)), (0x0080, (100, False)),
                      (0x0040, (10, True)), (0x0020, (10, False))):
        if common & bit:
            return (True,) + mode
    return (True, None, None)


def link_status(link):
    """LINK_STATUS[p] from the in-band status: link, speed and duplex."""
    return int(link.up) | link.speed << 1 | int(link.full_duplex) << 3


def status_links(links):
    """STATUS.link_a and link_b: link up at 1,000 Mb/s full duplex with the
    receive clock running (interface document, field details)."""
    return sum(1 << (8 + port) for port, link in enumerate(links)
               if link_status(link) == 0xD)


# ---------------------------------------------------------------- plan
@dataclass
class Plan:
    script: Script
    reads: list                 # (address, expected value, mask, what)
    frames: list                # per port: (operation, PHY address, register, data)
    resolved: list              # (port, register values for resolve, link)
    stop_ns: int


class Planner:
    def __init__(self, links):
        self.script = Script()
        self.reads = []
        self.frames = [[], []]
        self.links = links
        self.phys = [Phy(address, link) for address, link in zip(PHY_ADDRESSES, links)]
        self.addresses = [None, None]
        self.values = [{}, {}]

    def read(self, address, value, mask=0xFFFFFFFF, what=""):
        self.script.read(address)
        self.reads.append((address, value, mask, what))

    def link(self, port, link):
        self.links[port] = link
        self.phys[port].link = link
        if not link.up:
            self.phys[port].drop_link()
        self.script.link(port, link.up, link.speed, int(link.full_duplex))

    def registers(self, what):
        self.read(STATUS, STATUS_PLL_LOCK | status_links(self.links), STATUS_PLL_LOCK | STATUS_LINKS,
                  f"STATUS {what}")
        for port, link in enumerate(self.links):
            # a link that is down may carry any speed and duplex
            mask = 0xF if link.up else 0x1
            self.read(port_register(port, LINK_STATUS), link_status(link), mask,
                      f"LINK_STATUS[{port}] {what}")

    def step(self, accesses, extra=None):
        """One management frame on each port named in accesses, as
        {port: (operation, PHY address, register, data)}. Both frames run
        at the same time. The next addresses may be written while busy."""
        for port, (operation, phy_address, register, data) in accesses.items():
            field_value = phy_address | register << 8
            if self.addresses[port] != field_value:
                self.script.write(port_register(port, MDIO_ADDRESS), field_value)
                self.addresses[port] = field_value
            if operation == "write":
                self.script.write(port_register(port, MDIO_WRITE_DATA), data)
        for port, (operation, _, _, _) in accesses.items():
            self.script.write(port_register(port, MDIO_CONTROL),
                              START_READ if operation == "read" else START_WRITE)
        if extra:
            extra()
        for port, (operation, phy_address, register, data) in accesses.items():
            self.script.poll(port_register(port, MDIO_CONTROL), CONTROL_BUSY, 0,
                             POLL_INTERVAL_PS, POLL_TIMEOUT_PS)
            phy = self.phys[port]
            if operation == "read":
                value = phy.read(register) if phy_address == phy.address else 0xFFFF
                self.read(port_register(port, MDIO_READ_DATA), value,
                          what=f"port {port} PHY {phy_address} register {register}")
                self.values[port][register] = value
            else:
                if phy_address == phy.address:
                    phy.write(register, data)
                value = data
            self.frames[port].append((operation, phy_address, register, value))


def plan_scenario():
    links = [Link(True, 2, True), Link(True, 1, True)]
    planner = Planner(links)
    script = planner.script
    script.link(0, True, 2, 1)
    script.link(1, True, 1, 1)
    script.at(3 * US)
    script.poll(STATUS, STATUS_PLL_LOCK, STATUS_PLL_LOCK, 2 * US, 40 * US)
    script.wait(5 * US)
    planner.read(ID, ID_VALUE, what="ID")
    planner.registers("at 1,000 and 100 Mb/s")

    def both(register):
        return {port: ("read", PHY_ADDRESSES[port], register, 0) for port in range(2)}

    # Status twice, since link status latches low from the PHY reset
    planner.step(both(BMSR))
    planner.step(both(BMSR))
    resolved = []
    for register in (ANAR, ANLPAR, GBCR, GBSR):
        planner.step(both(register))
    for port in range(2):
        values = planner.values[port]
        resolved.append((port, [values[r] for r in (BMSR, ANAR, ANLPAR, GBCR, GBSR)],
                         planner.links[port]))
    planner.step({0: ("read", 1, PHYID1, 0), 1: ("read", 3, PHYID2, 0)})
    planner.step({0: ("read", 1, PHYID2, 0), 1: ("read", 3, PHYID1, 0)})
    planner.step({0: ("read", 1, BMCR, 0), 1: ("read", 3, ESR, 0)})

    # A write and its read-back, a write to a read-only register, and a
    # start while busy, which is ignored and flagged until the next start
    def second_start():
        script.write(port_register(0, MDIO_CONTROL), START_READ)
        planner.read(port_register(0, MDIO_CONTROL), CONTROL_BUSY | CONTROL_IGNORED,
                     what="MDIO_CONTROL[0] after a start while busy")

    planner.step({0: ("write", 1, ANAR, 0x0DE1), 1: ("write", 3, BMSR, 0x0000)}, second_start)
    planner.read(port_register(0, MDIO_CONTROL), CONTROL_IGNORED,
                 what="MDIO_CONTROL[0] after the frame")
    planner.read(port_register(0, MDIO_READ_DATA), 0x1140, what="MDIO_READ_DATA[0] after a write")

    # The address of the next frame is written while busy, and a write of
    # 3 starts nothing
    def next_address():
        script.write(port_register(0, MDIO_ADDRESS), 3 | PHYID1 << 8)
        planner.addresses[0] = 3 | PHYID1 << 8

    planner.step({0: ("read", 1, ANAR, 0), 1: ("read", 3, BMSR, 0)}, next_address)
    planner.read(port_register(0, MDIO_CONTROL), 0, what="MDIO_CONTROL[0] after a taken start")
    script.write(port_register(1, MDIO_CONTROL), START_READ | START_WRITE)
    planner.read(port_register(1, MDIO_CONTROL), 0, what="MDIO_CONTROL[1] after a write of 3")

    # Each PHY answers at its own address only
    planner.step({0: ("read", 3, PHYID1, 0), 1: ("read", 1, PHYID1, 0)})

    # Soft reset on port A, link changes on port B
    planner.step({0: ("write", 1, BMCR, 0x9140), 1: ("write", 3, 0x10, 0xA55A)})
    planner.link(1, Link(False, 1, True))
    script.wait(5 * US)
    planner.registers("with port B down")
    planner.link(1, Link(True, 2, True))
    script.wait(5 * US)
    planner.registers("at 1,000 Mb/s on both")
    planner.step({0: ("read", 1, ANAR, 0), 1: ("read", 3, BMSR, 0)})
    planner.step({0: ("read", 1, BMCR, 0), 1: ("read", 3, BMSR, 0)})
    planner.step({0: ("read", 1, GBSR, 0), 1: ("read", 3, GBSR, 0)})
    planner.step({0: ("read", 1, 0x10, 0), 1: ("read", 3, 0x10, 0)})
    script.finish()
    return Plan(script, planner.reads, planner.frames, resolved, 1_000_000)


# ---------------------------------------------------------------- comparison
def mdio_faults(plan, events):
    faults = check_script_finished(events)
    read_events = [event for event in events if event.kind == "read"]
    if len(read_events) != len(plan.reads):
        faults.append(f"{len(read_events)} reads logged, {len(plan.reads)} planned")
    for event, (address, value, mask, what) in zip(read_events, plan.reads):
        logged_address, logged_value = int(event.fields[0], 16), int(event.fields[1], 16)
        if logged_address != address:
            faults.append(f"{event.time_ps} ps: read of {logged_address:#05x}, planned {address:#05x}")
        elif logged_value & mask != value & mask:
            faults.append(f"{event.time_ps} ps: {what} read {logged_value:#010x}, expected "
                          f"{value:#010x} under mask {mask:#x}")
    for port, letter in enumerate("ab"):
        seen = [(event.fields[1], int(event.fields[2], 16), int(event.fields[3], 16),
                 int(event.fields[4], 16))
                for event in events if event.kind == "mdio" and event.fields[0] == letter]
        if seen != plan.frames[port]:
            faults.append(f"PHY {letter} saw frames {seen}, expected {plan.frames[port]}")
    return faults


def resolved_faults(plan):
    faults = []
    for port, values, link in plan.resolved:
        found = resolve(*values)
        wanted = (link.up, SPEEDS[link.speed], link.full_duplex) if link.up else (False, None, None)
        if found != wanted:
            faults.append(f"port {port}: registers resolve to {found}, link is {wanted}")
    return faults


def perfect_events(plan):
    """The log of a design and PHYs that do exactly what the plan says."""
    events = [Event(1000 * n, "read", [f"{address:04x}", f"{value & 0xFFFFFFFF:08x}"])
              for n, (address, value, _, _) in enumerate(plan.reads)]
    for port, letter in enumerate("ab"):
        events += [Event(0, "mdio", [letter, operation, f"{phy:02x}", f"{register:02x}",
                                     f"{data:04x}"])
                   for operation, phy, register, data in plan.frames[port]]
    return events + [Event(10**9, "finish", [])]


def run_mdio(name, plusargs=None):
    plan = plan_scenario()
    directory = run_directory(name)
    plan.script.save(directory / "script.txt")
    binary = tb_harness.build("top")
    arguments = {"script": "script.txt", "log": "events.txt", "stop_ns": plan.stop_ns}
    arguments.update(plusargs or {})
    run = simulate(binary, directory, arguments, timeout=SIMULATION_TIMEOUT)
    return plan, run.log()


# ---------------------------------------------------------------- tests
def test_mdio_expectation_resolves_the_link_state():
    """Without the design: the planned register values resolve to the link
    state of each port, and the comparison reports a wrong data bit, a
    frame the PHY did not see and a model error."""
    plan = plan_scenario()
    assert resolved_faults(plan) == []
    events = perfect_events(plan)
    assert mdio_faults(plan, events) == []

    wrong_bit = list(events)
    index = next(n for n, (_, _, _, what) in enumerate(plan.reads) if "register 1" in what)
    fields = wrong_bit[index].fields
    wrong_bit[index] = Event(wrong_bit[index].time_ps, "read",
                             [fields[0], f"{int(fields[1], 16) ^ 0x0004:08x}"])
    assert any("register 1 read" in fault for fault in mdio_faults(plan, wrong_bit))

    missing = [event for event in events if not (event.kind == "mdio" and event.fields[0] == "b")]
    assert any("PHY b saw frames" in fault for fault in mdio_faults(plan, missing))

    flagged = events[:-1] + [Event(5, "error", ["mdio", "a:", "bad", "turnaround"]), events[-1]]
    assert any("error mdio" in fault for fault in mdio_faults(plan, flagged))


def test_phy_management_and_link_status():
    """Link, speed and duplex of both PHYs over SPI and MDIO, a write read
    back, a read-only register, an absent PHY, an ignored start and the
    STATUS link bits through link changes, with the PHY models checking
    every frame on the pins."""
    plan, events = run_mdio("mdio")
    assert mdio_faults(plan, events) == []
