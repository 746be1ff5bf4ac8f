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
            chains.append({"input": fields[2], "output": fields[3], "length": int(fields[5]), "flops": []})
        else:
            chains[-1]["flops"].append(fields[0])
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {index} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    return chains


def verilog_name(name):
    # The database escapes brackets; the netlist writes the name escaped as a whole.
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_]\w*", plain) else "\\" + plain


def cut_link(netlist, chains, case):
    # A case names a chain and a flop by its place in the chain; that flop's
    # scan input is tied low, so the chain is broken ahead of it.
    fields = dict(re.findall(r"^(\w+)\s+(\S+)", Path(case).read_text(), re.M))
    flop = chains[int(fields["chain"])]["flops"][int(fields["link"])]
    name = re.escape(verilog_name(flop))
    pattern = re.compile(r"(\s" + name + r"\s*\((?:[^;])*?\.SCD\()([^)]*)(\))", re.S)
    patched, count = pattern.subn(r"\g<1>1'b0\g<3>", netlist, count=1)
    if count != 1:
        fail(f"case {case}: flop {flop} not found in the netlist")
    print(f"scan_flush: cut the link into {flop}")
    return patched


def ports(netlist):
    module = re.search(r"^module\s+cx_pair\s*\(.*?\);(.*?)^endmodule", netlist, re.S | re.M)
    if not module:
        fail("no module cx_pair in the netlist")
    found = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*([^;]+);", module.group(1), re.M):
        for name in names.split(","):
            found[name.strip()] = (direction, width or "")
    return found


def testbench(chains, port_list):
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 16
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;"]
    connections = []
    for name, (direction, width) in port_list.items():
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
        connections.append(f".{name}({name})")
    lines += [
        "  cx_pair dut (" + ", ".join(connections) + ");",
        f"  logic pattern [{len(chains)}][{cycles}];",
        "  int errors = 0;",
        "  logic [31:0] lfsr = 32'hace1_2c45;",
        f"  always #{HALF_PERIOD_NS} clk_eng = ~clk_eng;",
        "  initial begin",
    ]
    for name, (direction, width) in port_list.items():
        if direction == "input":
            lines.append(f"    {name} = '0;")
    lines += ["    rst_eng_n = 1'b1;", "    scan_en = 1'b1;", "    test_mode = 1'b1;"]
    lines += [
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
        "      @(posedge clk_eng);",
        "      @(negedge clk_eng);",
    ]
    for index, chain in enumerate(chains):
        length = chain["length"]
        lines += [
            f"      if (n >= {length} && {chain['output']} !== pattern[{index}][n - {length}]) begin",
            f"        if (errors < 10) $display(\"SCAN FLUSH FAIL chain {index} cycle %0d\", n);",
            "        errors++;",
            "      end",
            f"      {chain['input']} = pattern[{index}][n];",
        ]
    lines += ["    end"]
    for index, chain in enumerate(chains):
        lines.append(f"    $display(\"chain {index}: {chain['length']} flops\");")
    lines += [
        "    if (errors == 0) $display(\"SCAN FLUSH PASS\");",
        "    else $display(\"SCAN FLUSH FAIL %0d mismatches\", errors);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cut", help="a case file that names a chain link to cut")
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in (args.netlist, args.chains, LIBERTY):
        if not Path(path).is_file():
            fail(f"missing {path}")

    chains = read_chains(args.chains)
    netlist = Path(args.netlist).read_text()
    scan_cells = len(SCAN_CELL.findall(netlist))
    listed = sum(chain["length"] for chain in chains)
    if scan_cells != listed:
        fail(f"the netlist has {scan_cells} scan flops, the chains {listed}")
    if args.cut:
        netlist = cut_link(netlist, chains, args.cut)
    (work / "netlist.v").write_text(netlist)
    (work / "scan_flush_tb.sv").write_text(testbench(chains, ports(netlist)))

    # CELL MODELS
    # Yosys builds the cells from their Liberty functions. It leaves out the
    # clock gate, whose model is written here.
    env = dict(os.environ, TMPDIR="/tmp")
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {work}/cells.v"],
                   check=True, env=env)
    subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "--top-module", "scan_flush_tb", "-Mdir", str(work / "obj"), "-j", "8", "-CFLAGS", "-O0",
                    str(work / "cells.v"), str(Path(__file__).parent / "clock_gate.v"),
                    str(Path(__file__).parent / "sram_stub.v"),
                    str(work / "netlist.v"), str(work / "scan_flush_tb.sv")],
                   check=True, env=env, stdout=subprocess.DEVNULL)
    run = subprocess.run([str(work / "obj/Vscan_flush_tb")], capture_output=True, text=True)
    print(run.stdout, end="")
    passed = run.returncode == 0 and "SCAN FLUSH PASS" in run.stdout
    if args.expect_fail:
        if passed:
            fail("the cut chain passed")
        print("scan_flush: the cut chain failed, as it must")
        return
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
