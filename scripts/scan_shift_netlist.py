# Flat gate netlist reader

import re
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def net_name(text):
    return text.strip().lstrip("\\").strip()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.outputs = set()
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.aliases = defaultdict(list)

    def connect(self, instance, master, pin, net, blocks):
        self.instances.setdefault(instance, (master, {}))[1][pin] = net
        if pin.split("[")[0] in OUTPUT_PINS or (master in blocks and pin in blocks[master].outputs):
            self.drivers[net] = (instance, pin)
        else:
            self.loads[net].append((instance, master, pin))


def read_netlists(paths):
    """Modules of flat netlists, the top first, each with its instances, loads, drivers and assigns."""
    # Read blocks ahead of the modules that instantiate them, so that their outputs are known as drivers.
    modules = {}
    for text in reversed([Path(path).read_text() for path in paths]):
        for name, body in re.findall(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
            module = Module(name)
            for statement in body.split(";"):
                statement = statement.strip()
                words = statement.split(None, 1)
                if not words:
                    continue
                if words[0] in ("input", "output", "inout"):
                    match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement)
                    direction, _, high, low, names = match.groups()
                    for port in names.split(","):
                        port = net_name(port)
                        bits = [port] if high is None else [f"{port}[{bit}]" for bit in range(int(low), int(high) + 1)]
                        for bit in bits:
                            module.ports[bit] = direction
                            if direction == "output":
                                module.outputs.add(bit)
                    if direction == "output":
                        module.outputs.add(port.split("[")[0])
                elif words[0] == "wire":
                    continue
                elif words[0] == "assign":
                    target, source = (net_name(side) for side in words[1].split("=", 1))
                    module.aliases[source].append(target)
                else:
                    match = INSTANCE.match(statement)
                    if not match:
                        raise ValueError(f"{name}: unread statement {statement[:80]!r}")
                    master, instance, pins = match.groups()
                    for pin, net in PIN.findall(pins):
                        if net.startswith("{"):
                            nets = [net_name(part) for part in net.strip("{}").split(",")]
                            for bit, part in enumerate(reversed(nets)):
                                module.connect(net_name(instance), master, f"{pin}[{bit}]", part, modules)
                        elif net:
                            module.connect(net_name(instance), master, pin, net_name(net), modules)
            modules[name] = module
    return modules
