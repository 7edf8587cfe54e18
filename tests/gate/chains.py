"""Scan chains traced through a structural netlist"""

import re

from netlist import NetlistError

PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


class Chain:
    def __init__(self, index):
        self.index = index
        self.members = []  # scan flops in shift order, or (instance, chain) for a partition
        self.length = 0
        self.inverted = False
        self.end = None  # index of the scan_out bit it reaches
        self.fault = None

    def describe(self):
        if self.fault:
            return f"chain {self.index}: {self.fault} after {self.length} flops"
        return f"chain {self.index}: {self.length} flops, scan_in[{self.index}] to scan_out[{self.end}]"


class Design:
    """One module with the directions of its cells' pins"""

    def __init__(self, module, directions, segments=None):
        self.module = module
        self.directions = directions
        self.segments = segments or {}  # master -> {chain: Chain} of a traced lower level
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(target, source)
        self.loads = {}
        self.drivers = {}
        for inst in module.instances:
            pins = directions.get(inst.master)
            if pins is None:
                raise NetlistError(f"{module.name}: no model of {inst.master} ({inst.name})")
            for pin, nets in inst.pins.items():
                kind = pins.get(pin)
                if kind is None:
                    raise NetlistError(f"{module.name}: {inst.master} has no pin {pin} ({inst.name})")
                bits = len(nets)
                for position, net in enumerate(nets):
                    entry = (inst, pin, bits - 1 - position)
                    if kind == "input":
                        self.loads.setdefault(self.find(net), []).append(entry)
                    else:
                        self.drivers.setdefault(self.find(net), []).append(entry)
        self.output_bits = {}
        for port, kind in module.directions.items():
            if kind == "output":
                for net in module.bits(port):
                    self.output_bits.setdefault(self.find(net), []).append(net)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def is_scan_flop(self, inst):
        pins = self.directions.get(inst.master, {})
        return "SCD" in pins and "SCE" in pins and "CLK" in pins

    def scan_flops(self):
        return [inst for inst in self.module.instances if self.is_scan_flop(inst)]

    def single(self, inst, pin):
        nets = inst.pins.get(pin, [])
        if len(nets) != 1:
            return None
        return self.find(nets[0])

    def bit_net(self, inst, pin, bit):
        nets = inst.pins.get(pin, [])
        if bit >= len(nets):
            return None
        return self.find(nets[len(nets) - 1 - bit])

    def reach(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters"""
        found = []
        seen = set()
        work = [(net, False)]
        while work:
            net, inverted = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for name in self.output_bits.get(net, []):
                match = re.fullmatch(r"scan_out\[(\d+)\]", name)
                if match:
                    found.append(("port", int(match.group(1)), inverted))
            for inst, pin, bit in self.loads.get(net, []):
                if pin == "SCD" and self.is_scan_flop(inst):
                    found.append(("flop", inst, inverted))
                elif inst.master in self.segments and pin == "scan_in":
                    found.append(("segment", (inst, bit), inverted))
                elif PASS_THROUGH.match(inst.master) or INVERTER.match(inst.master):
                    output = "Y" if INVERTER.match(inst.master) else "X"
                    following = self.single(inst, output)
                    if following is not None:
                        work.append((following, inverted ^ bool(INVERTER.match(inst.master))))
        return found

    def trace(self, index, limit=100000):
        chain = Chain(index)
        port = f"scan_in[{index}]"
        if self.module.directions.get("scan_in") != "input" or port not in self.module.bits("scan_in"):
            chain.fault = f"no port {port}"
            return chain
        net = self.find(port)
        visited = set()
        while len(chain.members) < limit:
            found = self.reach(net)
            if not found:
                chain.fault = "broken, the chain reaches no scan input or scan_out"
                return chain
            if len(found) > 1:
                names = ", ".join(describe(entry) for entry in found[:4])
                chain.fault = f"forks to {names}"
                return chain
            kind, target, inverted = found[0]
            chain.inverted ^= inverted
            if kind == "port":
                chain.end = target
                return chain
            if kind == "flop":
                if target.name in visited:
                    chain.fault = f"loops at {target.name}"
                    return chain
                visited.add(target.name)
                chain.members.append(target)
                chain.length += 1
                net = self.single(target, "Q")
                if net is None:
                    chain.fault = f"{target.name} has no Q"
                    return chain
                continue
            inst, bit = target
            lower = self.segments[inst.master].get(bit)
            if lower is None or lower.fault:
                chain.fault = f"partition chain {bit} through {inst.name} is not whole"
                return chain
            chain.members.append((inst, bit))
            chain.length += lower.length
            chain.inverted ^= lower.inverted
            net = self.bit_net(inst, "scan_out", lower.end)
            if net is None:
                chain.fault = f"{inst.name} has no scan_out[{lower.end}]"
                return chain
        chain.fault = f"longer than {limit}"
        return chain


def describe(entry):
    kind, target, _ = entry
    if kind == "port":
        return f"scan_out[{target}]"
    if kind == "flop":
        return target.name
    return f"{target[0].name}.scan_in[{target[1]}]"


def trace_all(design, count):
    chains = {index: design.trace(index) for index in range(count)}
    on_chain = set()
    for chain in chains.values():
        for member in chain.members:
            if not isinstance(member, tuple):
                on_chain.add(member.name)
    off_chain = [inst.name for inst in design.scan_flops() if inst.name not in on_chain]
    return chains, off_chain
