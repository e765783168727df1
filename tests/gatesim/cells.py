# Cell models for the netlists' L and SL cells, made from the kit's R models
import glob
import os
import re

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
PHYSICAL = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
FLOP = re.compile(r"^(SDF|DFF)")
FLAVORS = ("L", "SL")

# Two-state models of the sequential cells, in place of the kit's tables,
# which Verilator does not read
SEQUENTIAL = [
    (r"^SDFH", "QN, D, SE, SI, CLK", ["output reg QN;", "input D, SE, SI, CLK;",
                                      "always @(posedge CLK) QN <= ~(SE ? SI : D);"]),
    (r"^SDFL", "QN, D, SE, SI, CLK", ["output reg QN;", "input D, SE, SI, CLK;",
                                      "always @(negedge CLK) QN <= ~(SE ? SI : D);"]),
    (r"^DFFHQN", "QN, D, CLK", ["output reg QN;", "input D, CLK;", "always @(posedge CLK) QN <= ~D;"]),
    (r"^DFFLQN", "QN, D, CLK", ["output reg QN;", "input D, CLK;", "always @(negedge CLK) QN <= ~D;"]),
    (r"^DFFHQx", "Q, D, CLK", ["output reg Q;", "input D, CLK;", "always @(posedge CLK) Q <= D;"]),
    (r"^DFFLQx", "Q, D, CLK", ["output reg Q;", "input D, CLK;", "always @(negedge CLK) Q <= D;"]),
    (r"^DHL", "Q, D, CLK", ["output reg Q;", "input D, CLK;", "always @* if (CLK) Q = D;"]),
    (r"^DLL", "Q, D, CLK", ["output reg Q;", "input D, CLK;", "always @* if (!CLK) Q = D;"]),
    (r"^ICG", "GCLK, ENA, SE, CLK", ["output GCLK;", "input ENA, SE, CLK;", "reg open;",
                                     "always @* if (!CLK) open = ENA | SE;",
                                     "assign GCLK = CLK & open;"]),
]


def model_files(flow_home):
    return sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v")))


def physical_file(flow_home):
    return os.path.join(flow_home, "platforms/asap7/verilog/stdcell/empty.v")


def cells_of(path):
    with open(path) as handle:
        text = handle.read()
    for cell, port_list, body in MODULE.findall(text):
        ports = [port.strip() for port in port_list.split(",")]
        direction = {}
        for kind, names in DECLARATION.findall(body):
            for name in names.split(","):
                direction[name.strip()] = kind
        yield cell, ports, direction


# Flop outputs get 20 ps so that data launched at an edge never races a
# clock that reaches its next flop a few zero-delay buffers later.
def wrapper(cell, flavor, ports, direction, delay):
    flop = delay and FLOP.match(cell)
    lines = [f"module {cell}_ASAP7_75t_{flavor} ({', '.join(ports)});"]
    for port in ports:
        lines.append(f"    {direction[port]} {port};")
    connections = []
    for port in ports:
        if flop and direction[port] == "output":
            lines.append(f"    wire {port}_model;")
            lines.append(f"    assign #0.02 {port} = {port}_model;")
            connections.append(f".{port}({port}_model)")
        else:
            connections.append(f".{port}({port})")
    lines.append(f"    {cell}_ASAP7_75t_R model ({', '.join(connections)});")
    lines += ["endmodule", ""]
    return lines


def physical(flow_home):
    lines = []
    path = physical_file(flow_home)
    if os.path.isfile(path):
        with open(path) as handle:
            for cell in PHYSICAL.findall(handle.read()):
                for flavor in FLAVORS:
                    lines += [f"module {cell}_ASAP7_75t_{flavor};", "endmodule", ""]
    return lines


def four_state(flow_home, files):
    """Wrappers of every kit model, for Icarus."""
    lines = ["`timescale 1ns/1ps", ""]
    for path in files:
        for cell, ports, direction in cells_of(path):
            for flavor in FLAVORS:
                lines += wrapper(cell, flavor, ports, direction, delay=True)
    return lines + physical(flow_home)


def two_state(flow_home, files):
    """Wrappers of the combinational kit models and own sequential models,
    for Verilator."""
    lines = ["`timescale 1ns/1ps", ""]
    for path in files:
        sequential = "_SEQ_" in path
        for cell, ports, direction in cells_of(path):
            if not sequential:
                for flavor in FLAVORS:
                    lines += wrapper(cell, flavor, ports, direction, delay=False)
                continue
            for pattern, header, statements in SEQUENTIAL:
                if re.match(pattern, cell):
                    for flavor in FLAVORS:
                        lines.append(f"module {cell}_ASAP7_75t_{flavor} ({header});")
                        lines += [f"    {statement}" for statement in statements]
                        lines += ["endmodule", ""]
                    break
    return lines + physical(flow_home)


# Guards of the kit's tables, defined so that Verilator skips them
def table_guards(files):
    guards = set()
    for path in files:
        with open(path) as handle:
            guards.update(re.findall(r"^`ifdef (_udp_def_\w+)", handle.read(), re.M))
    return sorted(guards)
