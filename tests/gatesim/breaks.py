# Damaged copies of a level's netlist, on which the checks must fail
import os
import re

import chains
import netlist

KINDS = ("scan-in", "scan-enable", "reset")

# A clock gate whose registers reach a control output, for each level that has
# one, and else the control output whose register loses its reset
RESET_GATE = {"cbd_rank": "u_list.slot[0].u_entry_gate.u_icg", "cbd_top": "u_match.entry_gen[0].u_gate.u_icg"}
CONTROL = {"cbd_counter": "status_busy", "cbd_rank": "cmd_valid", "cbd_top": "desc_out_hit"}

# A chain of the level's own flops for each level
OWN_CHAIN = {"cbd_counter": 0, "cbd_rank": 0, "cbd_top": 20}


def instance_span(text, name):
    match = re.search(r"\s\\?" + re.escape(name) + r"\s*\(", text)
    if match is None:
        raise ValueError(f"instance {name} not found")
    return match.start(), text.index(";", match.end())


def rewire(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise ValueError(f"pin {pin} of {name} not found")
    return text[:start] + block + text[end:]


def middle_flop(level, modules):
    traced = {}
    for name in ("cbd_counter", "cbd_rank", "cbd_top"):
        if name in modules:
            traced[name], loose = chains.trace(modules[name], traced)
    path = [step for step in traced[level][OWN_CHAIN[level]].path if "/" not in step]
    return path[len(path) // 2]


# The register behind an output port, through buffers and inverters
def output_register(module, port):
    drivers = {}
    for instance in module.instances:
        for pin in ("Y", "QN", "GCLK"):
            if pin in instance.pins:
                drivers[instance.pins[pin]] = instance
    net = module.aliases.get(port, port)
    while True:
        instance = drivers.get(net)
        if instance is None:
            raise ValueError(f"no cell drives {net}")
        if chains.SCAN_FLOP.match(instance.cell):
            return instance
        if not chains.PASS_CELL.match(instance.cell):
            raise ValueError(f"{port} is driven by {instance.cell} {instance.name}, not by a register")
        net = instance.pins["A"]


def apply(kind, level, paths, work):
    """Writes the damaged copy of the level's netlist into work and returns
    the netlist paths with it in place of the original."""
    modules = {}
    for name in ("cbd_counter", "cbd_rank", "cbd_top"):
        if name in paths:
            netlist.read(paths[name], modules)
    module = modules[level]
    with open(paths[level]) as handle:
        text = handle.read()

    if kind in ("scan-in", "scan-enable"):
        flop = middle_flop(level, modules)
        pin = "SI" if kind == "scan-in" else "SE"
        text = rewire(text, flop, pin, "1'b0")
        print(f"damage: {pin} of {flop} tied to 0")
    elif RESET_GATE.get(level) in {instance.name for instance in module.instances}:
        # The gate stays shut during reset, as cbd_clock_gate would without
        # its reset input
        text = rewire(text, RESET_GATE[level], "ENA", "1'b0")
        print(f"damage: ENA of clock gate {RESET_GATE[level]} tied to 0")
    else:
        register = output_register(module, CONTROL[level])
        text = rewire(text, register.name, "D", "1'bx")
        print(f"damage: D of {register.name}, which drives {CONTROL[level]}, tied to x")

    damaged = dict(paths)
    damaged[level] = os.path.join(work, f"{level}.v")
    with open(damaged[level], "w") as handle:
        handle.write(text)
    return damaged
