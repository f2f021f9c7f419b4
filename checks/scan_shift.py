#!/usr/bin/env python3
"""Scan shift simulation of a gate netlist through every chain"""

import argparse
import os
import re
import shutil
import subprocess
import sys

import numpy

import gate_netlist as netlist

# At least this many cycles are compared for a chain, so a chance match is ruled out
COMPARED = 100


class Failure(Exception):
    pass


def run(command, log, cwd=None, timeout=3600):
    with open(log, "w") as file:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=file, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise Failure(f"{command[0]}: {error}")
    if result.returncode:
        raise Failure(f"{os.path.basename(command[0])} failed, see {log}")


def netlist_copy(source, out, name=None):
    """A database becomes a netlist through OpenROAD, a netlist is copied as it is."""
    if not os.path.isfile(source):
        raise Failure(f"{source} does not exist")
    name = name or os.path.basename(source)
    if source.endswith(".odb"):
        database = os.path.join(out, name)
        shutil.copyfile(source, database)
        verilog = os.path.join(out, name[:-4] + ".v")
        env = dict(os.environ, ODB=database, NETLIST=verilog)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sim_netlist.tcl")
        with open(os.path.join(out, name[:-4] + "_netlist.log"), "w") as log:
            result = subprocess.run(["openroad", "-no_init", "-exit", script], env=env,
                                    stdout=log, stderr=subprocess.STDOUT)
        if result.returncode or not os.path.isfile(verilog):
            raise Failure(f"OpenROAD could not write the netlist of {source}")
        return verilog
    verilog = os.path.join(out, name)
    if os.path.abspath(source) != os.path.abspath(verilog):
        shutil.copyfile(source, verilog)
    return verilog


def rename_instances(path, modules):
    """The flow's buffer trees give a buffer and its output net one name, which Verilog
    does not allow in one scope and Verilator rejects. Such instances get a suffix in the
    copy; the nets keep their names."""
    with open(path) as file:
        text = file.read()
    clashes = set()
    for module in modules.values():
        names = set(module.widths) | {bit for master, name, pins in module.instances
                                      for bits in pins.values() for bit in bits}
        clashes |= {name for master, name, pins in module.instances if name in names}
    if not clashes:
        return 0
    statement = re.compile(r"^(\s*\S+\s+)(\S+)(\s+\()", re.M)

    def rename(match):
        name = match.group(2)
        if name not in clashes:
            return match.group(0)
        return f"{match.group(1)}{name}_cell{match.group(3)}"

    with open(path, "w") as file:
        file.write(statement.sub(rename, text))
    return len(clashes)


def testbench(top, chains, cycles):
    connections = []
    for port in top.order:
        direction, msb, lsb = top.ports[port]
        if port in ("scan_en", "scan_mode"):
            value = "1'b1"
        elif port in ("clk", "scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    return f"""module shift_tb (
  input logic clk
);

  logic [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] pattern [{cycles}];
  int file;
  int cycle = 0;

  {top.name} dut (
{(','+chr(10)).join(connections)}
  );

  initial begin
    $readmemh("pattern.hex", pattern);
    file = $fopen("scan_out.hex", "w");
  end

  // scan_out is sampled before each new scan_in, so a chain of n flops returns bit t at
  // sample t + n
  always @(negedge clk) begin
    $fwrite(file, "%h\\n", scan_out);
    scan_in <= pattern[cycle];
    cycle <= cycle + 1;
    if (cycle == {cycles - 1}) begin
      $fclose(file);
      $finish;
    end
  end

endmodule
"""


# The clock comes from C++, so Verilator needs no timing support, which its hierarchical
# blocks do not build with
MAIN = """#include "Vshift_tb.h"
#include "verilated.h"

int main(int argc, char** argv) {
  VerilatedContext context;
  context.commandArgs(argc, argv);
  Vshift_tb bench{&context};
  bench.clk = 0;
  while (!context.gotFinish()) {
    bench.eval();
    context.timeInc(5);
    bench.clk = !bench.clk;
  }
  bench.final();
  return 0;
}
"""


def stubs(modules, library):
    """Empty modules for physical cells (tap cells, fillers), which have no function and
    no connection. A cell with connections and no model stops the check."""
    text = []
    for module in modules.values():
        for master, name, pins in module.instances:
            if master in library or master in text:
                continue
            if any(pins.values()):
                raise Failure(f"no model for {master} ({netlist.unescape(name)})")
            text.append(master)
    return "".join(f"module {master};\nendmodule\n" for master in sorted(set(text))), len(set(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="name on the CHECK line")
    parser.add_argument("--top", required=True, help="module with the chain ports")
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate netlist (.v) or OpenROAD database (.odb), one a level")
    parser.add_argument("--models", action="append", required=True, help="cell and macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    check = f"scan_shift_{args.name}"
    try:
        passed, figure = shift(args)
    except (Failure, netlist.ParseError, OSError) as error:
        print(f"CHECK {check} FAIL {error}")
        return 1
    print(f"CHECK {check} {'PASS' if passed else 'FAIL'} {figure}")
    return 0 if passed else 1


def shift(args):
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for path in args.models:
        if not os.path.isfile(path):
            raise Failure(f"{path} does not exist")

    # Netlists, models and the chains as the netlist wires them
    verilogs = []
    for index, source in enumerate(args.netlist):
        name = os.path.basename(source)
        stem = os.path.splitext(name)[0]
        if any(os.path.splitext(os.path.basename(other))[0] == stem for other in args.netlist[:index]):
            name = f"{index}_{name}"
        verilogs.append(netlist_copy(source, out, name))
    modules = netlist.read_netlists(verilogs)
    renamed = sum(rename_instances(path, modules) for path in verilogs)
    if renamed:
        modules = netlist.read_netlists(verilogs)
    library = netlist.read_models(args.models)
    for name in modules:
        if name in library:
            raise Failure(f"module {name} is both a netlist and a model")
    if args.top not in modules:
        raise Failure(f"no module {args.top} in {', '.join(verilogs)}")
    library.update(modules)
    top = modules[args.top]
    for port in ("clk", "scan_en", "scan_mode", "scan_in", "scan_out"):
        if port not in top.ports:
            raise Failure(f"{args.top} has no port {port}")
    chains = len(top.port_bits("scan_in"))
    if len(top.port_bits("scan_out")) != chains:
        raise Failure("scan_in and scan_out differ in width")

    walk = netlist.tracer(library)
    traced = [walk(args.top, f"scan_in[{index}]") for index in range(chains)]
    longest = max([chain.flops for chain in traced] + [300])
    cycles = longest + 2 * COMPARED

    # Testbench, pattern and simulation
    stub_text, stub_count = stubs(modules, library)
    with open(os.path.join(out, "stubs.v"), "w") as file:
        file.write(stub_text)
    with open(os.path.join(out, "shift_tb.sv"), "w") as file:
        file.write(testbench(top, chains, cycles))
    with open(os.path.join(out, "shift_main.cpp"), "w") as file:
        file.write(MAIN)
    generator = numpy.random.default_rng(args.seed)
    pattern = generator.integers(0, 2, size=(cycles, chains), dtype=numpy.uint8)
    with open(os.path.join(out, "pattern.hex"), "w") as file:
        for row in pattern:
            file.write(format(int("".join(map(str, row[::-1])), 2), "x") + "\n")

    # Two states and no delays are enough here: the flops start from any value and only
    # the shifted pattern is compared
    build = os.path.join(out, "obj")
    shutil.rmtree(build, ignore_errors=True)
    sources = args.models + verilogs + [os.path.join(out, "stubs.v"), os.path.join(out, "shift_tb.sv")]

    # A block placed several times is verilated once, as a hierarchical block. Flattened,
    # the top's four partitions had Verilator still converting after 12 minutes.
    blocks = {master for module in modules.values() for master, name, pins in module.instances
              if master in modules}
    hierarchy = []
    if blocks:
        config = os.path.join(out, "blocks.vlt")
        with open(config, "w") as file:
            file.write("`verilator_config\n")
            for block in sorted(blocks):
                file.write(f'hier_block -module "{block}"\n')
        sources.append(config)
        hierarchy = ["--hierarchical"]
    run(["verilator", "--cc", "--exe", "--build", "--no-timing", "-j", str(args.jobs),
         "--top-module", "shift_tb", "--Mdir", build, os.path.join(out, "shift_main.cpp"),
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
         "-Wno-COMBDLY", "-Wno-LATCH", "-Wno-NOLATCH", "-Wno-TIMESCALEMOD",
         "-CFLAGS", "-O1"] + hierarchy + [os.path.abspath(path) for path in sources],
        os.path.join(out, "verilator.log"), cwd=out)
    run([os.path.join(build, "Vshift_tb")], os.path.join(out, "simulation.log"), cwd=out)

    samples = []
    with open(os.path.join(out, "scan_out.hex")) as file:
        for line in file:
            line = line.strip()
            if any(c in "xXzZ" for c in line):
                raise Failure(f"unknown value in scan_out.hex: {line}")
            value = int(line, 16)
            samples.append([(value >> index) & 1 for index in range(chains)])
    if len(samples) != cycles:
        raise Failure(f"{len(samples)} samples of scan_out, {cycles} expected")
    response = numpy.array(samples, dtype=numpy.uint8)

    # The shortest delay at which each scan_out repeats its scan_in, plain or inverted
    delay = [None] * chains
    inverted = [None] * chains
    for shift in range(0, cycles - COMPARED + 1):
        same = response[shift:] == pattern[:cycles - shift]
        for index in range(chains):
            if delay[index] is None:
                if same[:, index].all():
                    delay[index], inverted[index] = shift, 0
                elif not same[:, index].any():
                    delay[index], inverted[index] = shift, 1

    rows = []
    failed = []
    for index, chain in enumerate(traced):
        length = delay[index]
        faults = []
        if length is None:
            faults.append("scan_out never repeats scan_in")
        elif length == 0:
            faults.append("no flops between scan_in and scan_out")
        if chain.error:
            faults.append(f"netlist chain {chain.error}")
        elif chain.end != f"scan_out[{index}]":
            faults.append(f"netlist chain ends on {chain.end}")
        elif length:
            if length != chain.flops:
                faults.append(f"{length} cycles for {chain.flops} flops")
            # SDFH has only QN, so every flop inverts as well as any inverter on the way
            elif inverted[index] != (chain.flops + chain.inverters) % 2:
                faults.append("output polarity differs from the netlist's")
        verdict = "FAIL " + "; ".join(faults) if faults else "PASS"
        if verdict != "PASS":
            failed.append(index)
        rows.append((index, "-" if length is None else length,
                     "-" if chain.error else chain.flops,
                     "-" if inverted[index] is None else ("inverted" if inverted[index] else "plain"),
                     verdict))

    report = os.path.join(out, "chains.txt")
    with open(report, "w") as file:
        file.write(f"{args.top}: {chains} chains, {cycles} shift cycles, seed {args.seed}, "
                   f"{stub_count} physical cells without function\n")
        file.write("chain  simulated  netlist  output    result\n")
        for row in rows:
            file.write("{:5}  {:>9}  {:>7}  {:8}  {}\n".format(*row))
    with open(report) as file:
        sys.stdout.write(file.read())

    lengths = [delay[index] for index in range(chains) if index not in failed]
    if failed:
        figure = (f"{chains - len(failed)} of {chains} chains shift; failed: "
                  + ", ".join(str(index) for index in failed))
    else:
        figure = (f"{chains} of {chains} chains shift, {min(lengths)} to {max(lengths)} cycles, "
                  f"each equal to its flop count ({sum(lengths)} flops)")
    return not failed, figure


if __name__ == "__main__":
    sys.exit(main())
