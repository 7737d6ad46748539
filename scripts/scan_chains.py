# Scan chains traced through the netlist of a DEF, from scan_in[i] to a scan output port

import re
from dataclasses import dataclass, field

from check_support import ReadError, unescape

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")


@dataclass
class Chain:
    index: int
    elements: list = field(default_factory=list)
    end: str = ""
    inverting: bool = False
    fault: str = ""

    @property
    def flops(self):
        return [element for element in self.elements if element["kind"] == "flop"]


class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.loads = {}
        self.drivers = {}
        self.pin_nets = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    port = self.port(pin)
                    if port.direction == "INPUT":
                        self.drivers[net] = ("PIN", unescape(pin))
                    else:
                        self.loads.setdefault(net, []).append(("PIN", unescape(pin)))
                    continue
                master = library.masters[design.components[instance].master]
                if pin not in master.pins:
                    raise ReadError(f"{instance} has no pin {pin} in {master.name}")
                self.pin_nets[(instance, pin)] = net
                if master.pins[pin]["direction"] == "OUTPUT":
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def port(self, name):
        port = self.design.ports.get(name) or self.design.ports.get(unescape(name))
        if port is None:
            raise ReadError(f"no port {name}")
        return port

    def master(self, instance):
        return self.design.components[instance].master

    def is_scan_flop(self, instance):
        pins = self.library.masters[self.master(instance)].pins
        return "SI" in pins and "SE" in pins

    def domain(self, instance):
        """The clock port that reaches an instance's CLK pin through buffers, inverters and gates."""
        net = self.pin_nets.get((instance, "CLK"))
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = self.master(driver[0])
            if CLOCK_GATE.match(master):
                net = self.pin_nets.get((driver[0], "CLK"))
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_nets.get((driver[0], "A"))
            else:
                return None
        return None

    def successors(self, net, inverting, outputs):
        """Chain elements that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, inverting)]
        seen = set()
        while pending:
            net, inverting = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance == "PIN":
                    if pin in outputs:
                        found.append(("port", pin, inverting))
                    continue
                master = self.master(instance)
                if pin == "SI" and self.is_scan_flop(instance):
                    found.append(("flop", instance, inverting))
                elif pin == "D" and LATCH.match(master):
                    found.append(("latch", instance, inverting))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.pin_nets.get((instance, "Y"))
                    if output:
                        pending.append((output, inverting ^ bool(INVERTER.match(master))))
        return found


def trace(design, library, count):
    netlist = Netlist(design, library)
    outputs = {f"scan_out[{index}]" for index in range(count)}
    chains = []
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        net = netlist.port(f"scan_in[{index}]").net
        inverting = False
        visited = set()
        while True:
            found = netlist.successors(net, inverting, outputs)
            if len(found) != 1:
                last = chain.elements[-1]["name"] if chain.elements else f"scan_in[{index}]"
                names = ", ".join(unescape(item[1]) for item in found[:3])
                chain.fault = f"{len(found)} successors after {last}" + (f" ({names})" if names else "")
                break
            kind, name, inverting = found[0]
            if kind == "port":
                chain.end = name
                chain.inverting = inverting
                break
            if name in visited:
                chain.fault = f"loop at {unescape(name)}"
                break
            visited.add(name)
            chain.elements.append({"name": unescape(name), "instance": name, "kind": kind,
                                   "domain": netlist.domain(name)})
            output = "QN" if (name, "QN") in netlist.pin_nets else "Q"
            net = netlist.pin_nets.get((name, output))
            inverting ^= output == "QN"
    scan_flops = {name for name in design.components if netlist.is_scan_flop(name)}
    return chains, scan_flops, netlist
