#!/usr/bin/env python3
# Gate-level scan shift and reset simulations of one level
import argparse
import os
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True

import breaks
import cells
import chains
import netlist

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
LEVELS = ("cbd_counter", "cbd_rank", "cbd_top")
MACROS = {"cbd_counter": ["fakeregfile_128x64"], "cbd_rank": ["fakeram7_256x32"]}
MACROS["cbd_top"] = MACROS["cbd_counter"] + MACROS["cbd_rank"]
CHAINS = {"cbd_counter": 4, "cbd_rank": 4, "cbd_top": 23}
PATTERN_MARGIN = 64


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def netlist_paths(level, netlist_dir):
    levels = list(LEVELS) if level == "cbd_top" else [level]
    paths = {}
    for name in levels:
        if netlist_dir:
            paths[name] = os.path.join(netlist_dir, f"{name}.v")
        else:
            paths[name] = os.path.join(ROOT, "build", name, "final.v")
    return paths


def need_tools(check, simulator):
    tools = ["iverilog", "vvp"] if check == "xprop" or simulator == "icarus" else ["verilator"]
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set")


def need_files(paths):
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing file {path}")


# Partitions first, so that the top's instance pins get their widths
def read_netlists(paths):
    modules = {}
    for name in LEVELS:
        if name in paths:
            try:
                netlist.read(paths[name], modules)
            except (ValueError, IndexError) as error:
                fail(f"{paths[name]} could not be read: {error}")
            if name not in modules:
                fail(f"{paths[name]} has no module {name}")
    return modules


def trace_level(level, modules):
    traced = {}
    for name in LEVELS:
        if name not in modules:
            continue
        try:
            traced[name], loose = chains.trace(modules[name], traced)
        except chains.TraceError as error:
            fail(f"{name}: {error}")
        if loose:
            fail(f"{name}: {len(loose)} scan flops on no chain, such as {loose[0]}")
        if len(traced[name]) != CHAINS[name]:
            fail(f"{name}: {len(traced[name])} chains, where {CHAINS[name]} are expected")
    return traced[level]


def scan_bench(level, module, traced, four_state):
    count = len(traced)
    lengths = [traced[index].flops for index in range(count)]
    patterns = [length + PATTERN_MARGIN for length in lengths]
    cycles = max(length + pattern for length, pattern in zip(lengths, patterns))
    widest = max(patterns)
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_bench;",
        "",
        "    reg clock;",
        f"    reg [{count - 1}:0] scan_in;",
        f"    wire [{count - 1}:0] scan_out;",
        f"    reg [{widest - 1}:0] pattern [0:{count - 1}];",
        f"    integer length [0:{count - 1}];",
        f"    integer bits [0:{count - 1}];",
        f"    reg inverting [0:{count - 1}];",
        f"    integer checked [0:{count - 1}];",
        f"    integer wrong [0:{count - 1}];",
        f"    integer unknown [0:{count - 1}];",
        "    integer chain;",
        "    integer cycle;",
        "    integer index;",
        "    integer position;",
        "    integer failures;",
        "    reg [31:0] state;",
        "    reg expected;",
        "",
        f"    {level} dut (",
    ]
    connections = []
    for port in module.ports:
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif module.direction[port] == "output":
            value = ""
        elif port in ("core_clk", "ring_clk"):
            value = "clock"
        elif port in ("rst_n", "ring_rst_n", "scan_en", "test_mode"):
            value = "1'b1"
        else:
            value = "{%d{1'b0}}" % width_of(module, port)
        connections.append(f"        .{port}({value})")
    lines.append(",\n".join(connections))
    lines += [
        "    );",
        "",
        "    initial begin",
        "        clock = 1'b0;",
        "        forever #5 clock = ~clock;",
        "    end",
        "",
        "    // Chains as traced",
        "    initial begin",
    ]
    for index in range(count):
        lines.append(f"        length[{index}] = {lengths[index]};")
        lines.append(f"        bits[{index}] = {patterns[index]};")
        lines.append(f"        inverting[{index}] = 1'b{int(traced[index].inverting)};")
    lines += [
        "",
        "        // Patterns from a xorshift generator",
        "        state = 32'h2545f491;",
        f"        for (chain = 0; chain < {count}; chain = chain + 1) begin",
        "            checked[chain] = 0;",
        "            wrong[chain] = 0;",
        "            unknown[chain] = 0;",
        f"            for (index = 0; index < {widest}; index = index + 1) begin",
        "                state = state ^ (state << 13);",
        "                state = state ^ (state >> 17);",
        "                state = state ^ (state << 5);",
        "                pattern[chain][index] = state[0];",
        "            end",
        "        end",
        "",
        "        scan_in = 0;",
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "            @(negedge clock);",
        f"            for (chain = 0; chain < {count}; chain = chain + 1) begin",
        "                scan_in[chain] = cycle < bits[chain] ? pattern[chain][cycle] : 1'b0;",
        "            end",
        "",
        "            @(posedge clock);",
        "            #1;",
        f"            for (chain = 0; chain < {count}; chain = chain + 1) begin",
        "                position = cycle - length[chain] + 1;",
        "                if (position >= 0 && position < bits[chain]) begin",
        "                    expected = pattern[chain][position] ^ inverting[chain];",
        "                    checked[chain] = checked[chain] + 1;",
        "                    if (%s) begin" % ("scan_out[chain] === 1'bx || scan_out[chain] === 1'bz" if four_state else "1'b0"),
        "                        unknown[chain] = unknown[chain] + 1;",
        "                    end else if (scan_out[chain] !== expected) begin",
        "                        wrong[chain] = wrong[chain] + 1;",
        "                    end",
        "                end",
        "            end",
        "        end",
        "",
        "        failures = 0;",
        f"        for (chain = 0; chain < {count}; chain = chain + 1) begin",
        "            if (wrong[chain] == 0 && unknown[chain] == 0 && checked[chain] == bits[chain]) begin",
        "                $display(\"chain %0d: %0d flops, inverting %0d, %0d bits checked: PASS\",",
        "                         chain, length[chain], inverting[chain], checked[chain]);",
        "            end else begin",
        "                failures = failures + 1;",
        "                $display(\"chain %0d: %0d flops, inverting %0d, %0d bits checked, %0d wrong, %0d unknown: FAIL\",",
        "                         chain, length[chain], inverting[chain], checked[chain], wrong[chain], unknown[chain]);",
        "            end",
        "        end",
        "        if (failures == 0) begin",
        "            $display(\"SCAN PASS\");",
        "        end else begin",
        "            $display(\"SCAN FAIL\");",
        "        end",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n", cycles


def width_of(module, port):
    width = module.width.get(port)
    return 1 if width is None else abs(width[0] - width[1]) + 1


def kit_models():
    flow_home = os.environ["FLOW_HOME"]
    files = cells.model_files(flow_home)
    if len(files) != 5:
        fail(f"the ASAP7 Verilog models were not found under {flow_home}")
    return flow_home, files


def build(work, command):
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(work, "build.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        fail(f"{command[0]} could not build the bench")
    return time.time() - start


def run(work, command, verdict, build_seconds):
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    seconds = time.time() - start
    with open(os.path.join(work, "run.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if "$finish" not in line and not line.startswith("- ")]
    print("\n".join(lines))
    print(f"build {build_seconds:.0f} s, simulation {seconds:.0f} s")
    if result.returncode != 0 or f"{verdict} PASS" not in lines:
        fail(f"{verdict.lower()} simulation did not pass")


# Four-state, from an unknown power-up state
def icarus(work, top, sources, verdict):
    flow_home, files = kit_models()
    models = os.path.join(work, "cells_four_state.v")
    with open(models, "w") as handle:
        handle.write("\n".join(cells.four_state(flow_home, files)))
    binary = os.path.join(work, f"{top}.vvp")
    command = ["iverilog", "-g2005", "-o", binary, "-s", top] + sources + [models] + files
    seconds = build(work, command)
    run(work, ["vvp", "-n", binary], verdict, seconds)


# Two-state, from a random power-up state
def verilator(work, top, sources, verdict):
    flow_home, files = kit_models()
    models = os.path.join(work, "cells_two_state.v")
    with open(models, "w") as handle:
        handle.write("\n".join(cells.two_state(flow_home, files)))
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", "2", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", top, "-Mdir", objects, "-o", top]
    command += [f"-D{guard}" for guard in cells.table_guards(files)]
    command += sources + [models] + [path for path in files if "_SEQ_" not in path]
    seconds = build(work, command)
    run(work, [os.path.join(objects, top), "+verilator+rand+reset+2", "+verilator+seed+7"], verdict, seconds)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("scan", "xprop"))
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--netlist-dir", default=os.environ.get("NETLIST_DIR"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "gatesim"))
    parser.add_argument("--break", dest="damage", choices=breaks.KINDS)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator",
                        help="for the scan check; the reset check always runs in Icarus")
    options = parser.parse_args()

    need_tools(options.check, options.simulator)
    paths = netlist_paths(options.level, options.netlist_dir)
    macros = [os.path.join(ROOT, "tb", "models", f"{name}.v") for name in MACROS[options.level]]
    need_files(list(paths.values()) + macros)

    name = f"{options.check}_{options.level}"
    if options.check == "scan" and options.simulator == "icarus":
        name += "_icarus"
    if options.damage:
        name += f"_{options.damage}"
    work = os.path.join(options.work, name)
    os.makedirs(work, exist_ok=True)

    if options.damage:
        paths = breaks.apply(options.damage, options.level, paths, work)

    for level, path in paths.items():
        print(f"{level}: {path}")
    modules = read_netlists(paths)
    if options.check == "scan":
        traced = trace_level(options.level, modules)
        four_state = options.simulator == "icarus"
        bench, cycles = scan_bench(options.level, modules[options.level], traced, four_state)
        bench_file = os.path.join(work, "scan_bench.v")
        with open(bench_file, "w") as handle:
            handle.write(bench)
        print(f"{options.level}: {len(traced)} chains traced, {cycles} shift cycles")
        simulate = icarus if four_state else verilator
        simulate(work, "scan_bench", [bench_file] + list(paths.values()) + macros, "SCAN")
    else:
        bench_file = os.path.join(HERE, f"xprop_{options.level}.v")
        need_files([bench_file])
        icarus(work, f"xprop_{options.level}", [bench_file] + list(paths.values()) + macros, "XPROP")


if __name__ == "__main__":
    main()
