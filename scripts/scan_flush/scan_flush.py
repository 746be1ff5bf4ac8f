#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT = ROOT / "build/kit/ihp-sg13g2"
LIBERTY = KIT / "lib/sg13g2_stdcell_typ_1p20V_25C.lib"
HALF_PERIOD_NS = 20
SCAN_CELL = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\w+)\s*\(", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\{[^}]*\}|[^)]*)\)")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
DIODE = re.compile(r"sg13g2_antenna\w+$")

# Shift values of the scan controls, as the constraints set them by case
# analysis in the shift mode.
SHIFT_CONTROLS = {"scan_en": 1, "test_mode": 1}


def fail(message):
    print(f"SCAN FLUSH FAIL {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            chains.append({"number": int(fields[1]), "input": fields[2], "output": fields[3],
                           "length": int(fields[5]), "invert": 0, "flops": []})
        else:
            chains[-1]["flops"].append(fields[0])
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['number']} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    return chains


def verilog_name(name):
    # The database escapes brackets; the netlist writes the name escaped as a whole.
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_]\w*", plain) else "\\" + plain


def net_name(text):
    return text.strip().lstrip("\\").strip()


def module_of(netlist):
    found = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", netlist, re.S | re.M)
    if not found:
        fail("no module in the netlist")
    return found.group(1), found.group(3)


def ports(body):
    found = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            found[name.strip()] = (direction, width or "")
    return found


def port_bits(port_list, name):
    direction, width = port_list.get(name, ("", ""))
    if not width:
        return []
    high, low = (int(value) for value in width.strip("[]").split(":"))
    return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def cut_link(netlist, chains, case):
    # A case names a chain and a flop by its place in the chain; that flop's
    # scan input is tied low, so the chain is broken ahead of it.
    fields = dict(re.findall(r"^(\w+)\s+(\S+)", Path(case).read_text(), re.M))
    number = int(fields["chain"])
    listed = [chain for chain in chains if chain["number"] == number and chain["flops"]]
    if not listed:
        fail(f"case {case}: chain {number} is not among the netlist's own chains")
    flop = listed[0]["flops"][int(fields["link"])]
    name = re.escape(verilog_name(flop))
    pattern = re.compile(r"(\s" + name + r"\s*\((?:[^;])*?\.SCD\()([^)]*)(\))", re.S)
    patched, count = pattern.subn(r"\g<1>1'b0\g<3>", netlist, count=1)
    if count != 1:
        fail(f"case {case}: flop {flop} not found in the netlist")
    print(f"scan_flush: cut the link into {flop}")
    return patched, number


# PARTITION CHAINS
# Each partition chain starts and ends at top-level scan ports. The links
# are followed through buffers and inverters, whose count gives the polarity.
def connections(body):
    cells = {}
    loads = {}
    for master, name, pin_text in INSTANCE.findall(body):
        if master == "module":
            continue
        pins = {}
        for pin, net in PIN.findall(pin_text):
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net.strip():
                pins[pin] = net_name(net)
        cells[net_name(name)] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((net_name(name), pin))
    return cells, loads


def follow(net, cells, loads, outputs, invert=0, depth=0, source=None):
    if depth > 100:
        fail(f"the link through {net} does not end")
    ends = [("port", net, invert)] if net in outputs else []
    for inst, pin in loads.get(net, []):
        if (inst, pin) == source:
            continue
        master, pins = cells[inst]
        if BUFFER.match(master) and pin == "A":
            ends += follow(pins.get("X", ""), cells, loads, outputs, invert, depth + 1)
        elif INVERTER.match(master) and pin == "A":
            ends += follow(pins.get("Y", ""), cells, loads, outputs, invert ^ 1, depth + 1)
        elif not (BUFFER.match(master) or INVERTER.match(master) or DIODE.match(master)):
            ends.append((inst, pin, invert))
    return ends


def partition_chains(body, port_list, module, part_chains, top_chains):
    cells, loads = connections(body)
    instances = sorted(name for name, (master, pins) in cells.items() if master == module)
    if not instances:
        fail(f"no instance of {module} in the top netlist")
    outputs = set(port_bits(port_list, "scan_out"))
    own = {chain["input"] for chain in top_chains}
    reached = {}
    chains = []
    for port in port_bits(port_list, "scan_in"):
        if port in own:
            continue
        ends = follow(port, cells, loads, outputs)
        if len(ends) != 1 or ends[0][0] not in instances or not ends[0][1].startswith("scan_in["):
            fail(f"{port} reaches {[end[:2] for end in ends]}, not one partition scan input")
        inst, pin, invert = ends[0]
        part = next((chain for chain in part_chains if chain["input"] == pin), None)
        if part is None:
            fail(f"{port} reaches {inst} {pin}, which starts no chain of {module}")
        ends = follow(cells[inst][1].get(part["output"], ""), cells, loads, outputs, invert,
                      source=(inst, part["output"]))
        if len(ends) != 1 or ends[0][0] != "port":
            fail(f"{inst} {part['output']} reaches {[end[:2] for end in ends]}, not one scan output port")
        if (inst, pin) in reached:
            fail(f"{port} and {reached[(inst, pin)]} both reach {inst} {pin}")
        reached[(inst, pin)] = port
        number = int(re.search(r"\[(\d+)\]", port).group(1))
        chains.append({"number": number, "input": port, "output": ends[0][1], "length": part["length"],
                       "invert": ends[0][2], "flops": [], "label": f" ({inst} chain {part['number']})"})
    missed = [f"{inst} {chain['input']}" for inst in instances for chain in part_chains
              if (inst, chain["input"]) not in reached]
    if missed:
        fail(f"{len(missed)} partition chains reached from no scan port, first {missed[0]}")
    return chains, len(instances)


def testbench(module, chains, port_list):
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 16
    clocks = [name for name, (direction, width) in port_list.items()
              if direction == "input" and re.fullmatch(r"clk_\w+", name)]
    resets = [name for name, (direction, width) in port_list.items()
              if direction == "input" and re.fullmatch(r"rst_\w+_n", name)]
    if not clocks:
        fail(f"{module} has no clock port")
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;"]
    connections = []
    for name, (direction, width) in port_list.items():
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
        connections.append(f".{name}({name})")
    lines += [
        f"  {module} dut (" + ", ".join(connections) + ");",
        f"  logic pattern [{len(chains)}][{cycles}];",
        f"  int errors [{len(chains)}];",
        "  int total = 0;",
        "  logic [31:0] lfsr = 32'hace1_2c45;",
    ]
    for clock in clocks:
        lines.append(f"  always #{HALF_PERIOD_NS} {clock} = ~{clock};")
    lines.append("  initial begin")
    for name, (direction, width) in port_list.items():
        if direction == "input":
            lines.append(f"    {name} = '0;")
    lines += [f"    {name} = 1'b1;" for name in resets]
    lines += [f"    {name} = 1'b{value};" for name, value in SHIFT_CONTROLS.items()]
    lines += [
        f"    for (int c = 0; c < {len(chains)}; c++) errors[c] = 0;",
        f"    for (int n = 0; n < {cycles}; n++) begin",
        f"      for (int c = 0; c < {len(chains)}; c++) begin",
        "        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};",
        "        pattern[c][n] = lfsr[0];",
        "      end",
        "    end",
    ]
    for index, chain in enumerate(chains):
        lines.append(f"    {chain['input']} = pattern[{index}][0];")
    lines += [
        f"    for (int n = 1; n < {cycles}; n++) begin",
        f"      @(posedge {clocks[0]});",
        f"      @(negedge {clocks[0]});",
    ]
    for index, chain in enumerate(chains):
        length = chain["length"]
        lines += [
            f"      if (n >= {length} && {chain['output']} !== (pattern[{index}][n - {length}] ^ 1'b{chain['invert']})) begin",
            f"        if (errors[{index}] < 3) $display(\"SCAN FLUSH FAIL chain {chain['number']} cycle %0d\", n);",
            f"        errors[{index}]++;",
            "      end",
            f"      {chain['input']} = pattern[{index}][n];",
        ]
    lines += ["    end"]
    for index, chain in enumerate(chains):
        lines += [
            f"    $display(\"chain {chain['number']}{chain.get('label', '')}: {chain['length']} flops, %0d mismatches\", errors[{index}]);",
            f"    total += errors[{index}];",
        ]
    lines += [
        "    if (total == 0) $display(\"SCAN FLUSH PASS\");",
        "    else $display(\"SCAN FLUSH FAIL %0d mismatches\", total);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition", nargs=2, metavar=("NETLIST", "CHAINS"),
                        help="the partition's netlist and chains, for a top netlist that instantiates it")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cut", help="a case file that names a chain link to cut")
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    inputs = [args.netlist, args.chains, LIBERTY] + (args.partition or [])
    for path in inputs:
        if not Path(path).is_file():
            fail(f"missing {path}")

    # CHAINS
    chains = read_chains(args.chains)
    netlist = Path(args.netlist).read_text()
    module, body = module_of(netlist)
    port_list = ports(body)
    scan_cells = len(SCAN_CELL.findall(body))
    listed = sum(chain["length"] for chain in chains)
    if scan_cells != listed:
        fail(f"{module} has {scan_cells} scan flops, its chains {listed}")
    sources = []
    if args.partition:
        part_netlist, part_chain_file = args.partition
        part_module, part_body = module_of(Path(part_netlist).read_text())
        part_chains = read_chains(part_chain_file)
        part_cells = len(SCAN_CELL.findall(part_body))
        if part_cells != sum(chain["length"] for chain in part_chains):
            fail(f"{part_module} has {part_cells} scan flops, its chains {sum(c['length'] for c in part_chains)}")
        reached, instances = partition_chains(body, port_list, part_module, part_chains, chains)
        print(f"scan_flush: {len(reached)} chains through {instances} instances of {part_module}")
        chains = sorted(chains + reached, key=lambda chain: chain["number"])
        sources.append(part_netlist)
    starts = {chain["input"] for chain in chains}
    unused = [port for port in port_bits(port_list, "scan_in") if port not in starts]
    if unused:
        fail(f"{len(unused)} scan inputs start no chain, first {unused[0]}")

    cut = None
    if args.cut:
        netlist, cut = cut_link(netlist, chains, args.cut)
    (work / "netlist.v").write_text(netlist)
    (work / "scan_flush_tb.sv").write_text(testbench(module, chains, port_list))

    # CELL MODELS
    # Yosys builds the cells from their Liberty functions. It leaves out the
    # clock gate, whose model is written here.
    env = dict(os.environ, TMPDIR="/tmp")
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {work}/cells.v"],
                   check=True, env=env)

    # SIMULATION
    subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
                    "--top-module", "scan_flush_tb", "-Mdir", str(work / "obj"), "-j", "8", "-CFLAGS", "-O0",
                    str(work / "cells.v"), str(Path(__file__).parent / "clock_gate.v"),
                    str(Path(__file__).parent / "sram_stub.v"), *sources,
                    str(work / "netlist.v"), str(work / "scan_flush_tb.sv")],
                   check=True, env=env, stdout=subprocess.DEVNULL)
    run = subprocess.run([str(work / "obj/Vscan_flush_tb")], capture_output=True, text=True)
    print(run.stdout, end="")
    passed = run.returncode == 0 and "SCAN FLUSH PASS" in run.stdout
    failed = {int(number) for number in re.findall(r"^chain (\d+)\b.*, [1-9]\d* mismatches$", run.stdout, re.M)}
    if args.expect_fail:
        if passed or failed != {cut}:
            fail(f"the cut chain {cut} should fail alone, the failing chains are {sorted(failed)}")
        print(f"scan_flush: chain {cut} failed alone, as it must")
        return
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
