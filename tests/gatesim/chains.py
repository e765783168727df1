# Scan chain tracing from scan_in to scan_out through SI and QN
import re

PARTITIONS = ("cbd_counter", "cbd_rank")
SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")


class TraceError(Exception):
    pass


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = 0
        self.inverting = False
        self.path = []


class Connectivity:
    def __init__(self, module):
        self.module = module
        self.parent = {}
        for target, source in module.aliases.items():
            self.join(target, source)
        self.loads = {}
        for instance in module.instances:
            for pin, net in instance.pins.items():
                self.loads.setdefault(self.find(net), []).append((instance, pin))
        self.ports = {}
        for port in module.ports:
            if module.direction[port] == "output":
                for bit in bit_names(module, port):
                    self.ports.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def bit_names(module, port):
    width = module.width.get(port)
    if width is None:
        return [port]
    msb, lsb = width
    return [f"{port}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]


def next_stops(connectivity, net, inverted, seen):
    """Chain stops reached from a net through buffers and inverters, with the
    parity of the inverters passed on the way."""
    net = connectivity.find(net)
    if net in seen:
        raise TraceError(f"net {net} is reached twice")
    seen.add(net)
    stops = []
    for port in connectivity.ports.get(net, []):
        if port.startswith("scan_out["):
            stops.append(("port", port, inverted))
    for instance, pin in connectivity.loads.get(net, []):
        if SCAN_FLOP.match(instance.cell) and pin == "SI":
            stops.append(("flop", instance, inverted))
        elif instance.cell in PARTITIONS and pin.startswith("scan_in["):
            stops.append(("partition", (instance, pin), inverted))
        elif PASS_CELL.match(instance.cell) and pin == "A" and "Y" in instance.pins:
            stops += next_stops(connectivity, instance.pins["Y"], inverted ^ ("INV" in instance.cell), seen)
    return stops


def trace(module, partitions=None):
    """Traces every chain of a module. partitions maps a partition's module
    name to its own traced chains, by index."""
    connectivity = Connectivity(module)
    partitions = partitions or {}
    chains = {}
    chained = set()
    for bit in bit_names(module, "scan_in"):
        index = int(bit[len("scan_in["):-1])
        chain = Chain(index)
        net = bit
        inverted = False
        while True:
            stops = next_stops(connectivity, net, inverted, set())
            if len(stops) != 1:
                names = ", ".join(describe(stop) for stop in stops) or "nothing"
                raise TraceError(f"chain {index}: after {chain.flops} flops the net {net} reaches {names}")
            kind, stop, inverted = stops[0]
            if kind == "port":
                if stop != f"scan_out[{index}]":
                    raise TraceError(f"chain {index} ends on {stop}")
                break
            if kind == "flop":
                if stop.name in chained:
                    raise TraceError(f"chain {index}: flop {stop.name} is on a chain already")
                chained.add(stop.name)
                chain.flops += 1
                inverted = not inverted
                chain.path.append(stop.name)
                if "QN" not in stop.pins:
                    raise TraceError(f"chain {index}: flop {stop.name} has no QN net")
                net = stop.pins["QN"]
            else:
                instance, pin = stop
                inner = partitions[instance.cell][int(pin[len("scan_in["):-1])]
                chain.flops += inner.flops
                inverted ^= inner.inverting
                chain.path.append(f"{instance.name}/{pin}")
                net = instance.pins[pin.replace("scan_in", "scan_out")]
        chain.inverting = inverted
        chains[index] = chain
    loose = [instance.name for instance in module.instances
             if SCAN_FLOP.match(instance.cell) and instance.name not in chained]
    return chains, loose


def describe(stop):
    kind, item, inverted = stop
    if kind == "flop":
        return f"flop {item.name}"
    if kind == "partition":
        return f"{item[0].name}/{item[1]}"
    return f"port {item}"
