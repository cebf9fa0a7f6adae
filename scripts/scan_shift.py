#!/usr/bin/env python3
# scan shift simulation of a stitched database in Icarus
# usage: scripts/scan_shift.py ODB CHAIN_REPORT WORKDIR [--testbench FILE] [--case SED_SCRIPT] [--stub MODULE]

import argparse
import os
import re
import subprocess
import sys
import time

CELLS = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MEMORY_MODELS = ["models/fakeregfile_64x64.sv", "models/fakeregfile_128x64.sv"]
SCAN_CELL = re.compile(r"^SDF[HL]x\d_ASAP7_75t_R$")
BUFFER_CELL = re.compile(r"^(BUF|HB\dx)\w*_ASAP7_75t_R$")
INVERTER_CELL = re.compile(r"^INVx\w*_ASAP7_75t_R$")
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) +\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^ assign (.+?) = (.+?);$", re.M)


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def run(command, log, seconds=1800):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {seconds} s, see {log}")
    if result.returncode != 0:
        with open(log) as text:
            tail = text.readlines()[-20:]
        print("".join(tail), end="")
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^module (\w+) ", text, re.M)
    if header is None:
        fail(f"no module in {path}")
    instances = {}
    for cell, name, pins in INSTANCE.findall(text):
        if cell in ("input", "output", "wire", "inout", "module"):
            continue
        instances[name.strip().lstrip("\\")] = (cell, {pin: net.strip() for pin, net in PIN.findall(pins)})

    # an assign joins two nets like a buffer
    for target, source in ASSIGN.findall(text):
        instances[f"assign {target.strip()}"] = ("assign", {"A": source.strip(), "Y": target.strip()})
    return header.group(1), instances


def trace_chains(instances, chains):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("SI", "A"):
                loads.setdefault(net, []).append((name, pin))
    scan_cells = {name for name, (cell, _) in instances.items() if SCAN_CELL.match(cell)}

    # next stage of a chain: through buffers and inverters to one SI or scan_out
    def follow(net, port):
        path = [(net, 0)]
        found = []
        while path:
            net, parity = path.pop()
            if net == port:
                found.append(("port", parity))
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if pin == "SI" and name in scan_cells:
                    found.append((name, parity))
                elif pin == "A" and (cell == "assign" or BUFFER_CELL.match(cell)):
                    path.append((pins.get("Y"), parity))
                elif pin == "A" and INVERTER_CELL.match(cell):
                    path.append((pins.get("Y"), parity ^ 1))
        return found

    traced = {}
    visited = set()
    for chain in chains:
        port_in = f"scan_in[{chain}]"
        port_out = f"scan_out[{chain}]"
        members = []
        inverted = 0
        net = port_in
        while True:
            found = follow(net, port_out)
            if len(found) != 1:
                names = ", ".join(name for name, _ in found) or "nothing"
                fail(f"chain {chain} after {len(members)} flops: {net} reaches {names}")
            name, parity = found[0]
            inverted ^= parity
            if name == "port":
                break
            if name in visited:
                fail(f"chain {chain}: {name} is on a chain twice")
            visited.add(name)
            members.append(name)
            inverted ^= 1
            net = instances[name][1].get("QN")
            if not net:
                fail(f"chain {chain}: {name} has no QN net")
        traced[chain] = (members, inverted)
    return traced, scan_cells - visited


# clock port of a flop, back through buffers, inverters and clock gates
def clock_root(instances, drivers, flop):
    net = instances[flop][1].get("CLK")
    for depth in range(64):
        if net not in drivers:
            return net
        cell, pins = instances[drivers[net]]
        net = pins.get("CLK", pins.get("A"))
    return f"a clock net deeper than 64 cells at {flop}"


def read_report(path):
    report = {}
    with open(path) as handle:
        for line in handle:
            table = re.match(r"^(\d+) (\w+) (\d+) (\S+) (\S+)$", line.strip())
            log = re.match(r"^chain (\d+) \((\w+)\): (\d+) flops$", line.strip())
            if table:
                chain, clock, count, first, last = table.groups()
                report[int(chain)] = (clock, int(count), first.replace("\\", ""), last.replace("\\", ""))
            elif log:
                chain, clock, count = log.groups()
                report[int(chain)] = (clock, int(count), None, None)
    if not report:
        fail(f"no chains in {path}")
    return report


def stub_module(module, instances):
    for cell, pins in instances.values():
        if cell == module:
            break
    else:
        fail(f"no instance of {module} to take its ports from")

    # Every port is an input, so the stub drives nothing and its outputs float.
    declarations = []
    for pin, net in pins.items():
        width = 1
        if net.startswith("{"):
            width = 0
            for part in net.strip("{}").split(","):
                constant = re.match(r"^\s*(\d+)'", part)
                width += int(constant.group(1)) if constant else 1
        declarations.append(f"  input [{width - 1}:0] {pin};" if width > 1 else f"  input {pin};")
    return f"module {module} ({', '.join(pins)});\n" + "\n".join(declarations) + "\nendmodule\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("report")
    parser.add_argument("work")
    parser.add_argument("--testbench", default="tb/rcm_port_scan_tb.v")
    parser.add_argument("--case", help="sed script applied to the netlist copy")
    parser.add_argument("--stub", help="module left empty, such as a partition seen from the top")
    parser.add_argument("--threads", default="2")
    args = parser.parse_args()
    started = time.time()

    for path in [args.odb, args.report, args.testbench, "tb/scan_shift_check.v"] + MEMORY_MODELS + [os.path.join(CELLS, name) for name in CELL_MODELS]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(args.work, exist_ok=True)

    # netlist from the stitched database
    written = os.path.join(args.work, "written.v")
    script = os.path.join(args.work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(args.odb)}\nwrite_verilog {os.path.abspath(written)}\n")
    if os.path.exists(written):
        os.remove(written)
    run(["openroad", "-exit", "-no_init", "-threads", args.threads, script], os.path.join(args.work, "write_netlist.log"))
    if not os.path.isfile(written):
        fail(f"openroad wrote no {written}")

    # The kit has behavioural models of the R flavour only, which L and SL share.
    with open(written) as handle:
        text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", handle.read())
    netlist = os.path.join(args.work, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write(text)
    if args.case:
        edited = subprocess.run(["sed", "-E", "-f", args.case, netlist], capture_output=True, text=True)
        if edited.returncode != 0:
            fail(f"sed -f {args.case}: {edited.stderr.strip()}")
        if edited.stdout == text:
            fail(f"{args.case} changed nothing in the netlist")
        with open(netlist, "w") as handle:
            handle.write(edited.stdout)
        print(f"case {args.case} applied to the netlist copy")

    # chains traced in the netlist against the stitch report
    report = read_report(args.report)
    module, instances = read_netlist(netlist)
    chains = sorted(report)
    traced, left = trace_chains(instances, chains)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    if left:
        fail(f"{len(left)} scan flops on no chain, for example {sorted(left)[0]}")
    errors = 0
    for chain in chains:
        clock, count, first, last = report[chain]
        members, inverted = traced[chain]
        roots = {clock_root(instances, drivers, member) for member in members}
        if roots != {clock}:
            print(f"SCAN FAIL chain {chain}: clocked from {', '.join(sorted(roots))}, the stitch report says {clock}")
            errors += 1
        if "sync_stage1" in members[-1]:
            print(f"SCAN FAIL chain {chain}: ends on the synchronizer stage {members[-1]}")
            errors += 1
        if len(members) != count:
            print(f"SCAN FAIL chain {chain}: {len(members)} flops in the netlist, {count} in the stitch report")
            errors += 1
        elif first and (members[0] != first or members[-1] != last):
            print(f"SCAN FAIL chain {chain}: runs from {members[0]} to {members[-1]}, the stitch report from {first} to {last}")
            errors += 1
    if errors:
        fail(f"{errors} chains differ from the stitch report")

    expect = os.path.join(args.work, "chains.hex")
    with open(expect, "w") as handle:
        for chain in chains:
            members, inverted = traced[chain]
            handle.write(f"{chain:x} {inverted:x} {len(members):x}\n")
    longest = max(len(traced[chain][0]) for chain in chains)

    # Every scan flop drives its QN 20 ps after the clock. With zero-delay
    # models a flop on the ungated clock would otherwise change the SI of a
    # flop behind a clock gate before that flop samples it.
    masters = sorted({cell for cell, _ in instances.values() if SCAN_CELL.match(cell)})
    wrappers = ["`timescale 1ns/1ps\n"]
    for master in masters:
        wrappers.append(
            f"module {master}_delayed (output QN, input D, input SE, input SI, input CLK);\n"
            f"  wire q;\n"
            f"  {master} flop (.QN(q), .D(D), .SE(SE), .SI(SI), .CLK(CLK));\n"
            f"  assign #0.02 QN = q;\n"
            f"endmodule\n")
    if args.stub:
        wrappers.append(stub_module(args.stub, instances))
    cells = os.path.join(args.work, "scan_cells.v")
    with open(cells, "w") as handle:
        handle.write("\n".join(wrappers))
    with open(netlist) as handle:
        text = handle.read()
    text = re.sub(r"^ (SDF[HL]x\d_ASAP7_75t_R) ", r" \1_delayed ", text, flags=re.M)
    with open(netlist, "w") as handle:
        handle.write(text)

    # simulation
    top = os.path.splitext(os.path.basename(args.testbench))[0]
    binary = os.path.join(args.work, "scan.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", top, args.testbench, "tb/scan_shift_check.v", cells, netlist]
        + [os.path.join(CELLS, name) for name in CELL_MODELS] + MEMORY_MODELS,
        os.path.join(args.work, "compile.log"))
    compiled = time.time()
    cycles = longest + 256
    log = os.path.join(args.work, "run.log")
    run(["vvp", "-n", binary, f"+expect={expect}", f"+chains={len(chains)}", f"+cycles={cycles}"], log)
    finished = time.time()
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        print(line)
    print(f"{module}: {len(chains)} chains, {sum(len(traced[c][0]) for c in chains)} flops, "
          f"{cycles} shift cycles, netlist and compile {compiled - started:.0f} s, "
          f"simulation {finished - compiled:.0f} s")
    if "SCAN PASS" not in lines:
        sys.exit(1)


if __name__ == "__main__":
    main()
