#!/usr/bin/env python3
"""Broken inputs for the negative runs of the simulation checks"""

import argparse
import json
import os
import re
import sys

import gate_netlist as netlist
import scan_shift


def broken_chain(args):
    os.makedirs(args.out, exist_ok=True)
    verilog = scan_shift.netlist_copy(args.netlist, args.out)
    modules = netlist.read_netlists([verilog])
    library = netlist.read_models(args.models)
    library.update(modules)
    walk = netlist.tracer(library)

    # The middle flop of the chain, found by walking the chain again to it
    chain = walk(args.top, f"scan_in[{args.chain}]")
    if chain.error or chain.flops < 3:
        sys.exit(f"chain {args.chain} cannot be broken: {chain.error or f'{chain.flops} flops'}")
    connectivity = netlist.Connectivity(modules[args.top], library)
    net = f"scan_in[{args.chain}]"
    for position in range(chain.flops // 2 + 1):
        flops = [what for kind, what, parity in connectivity.reach(net) if kind == "flop"]
        flop = flops[0]
        net = connectivity.pins[(flop, "QN")]

    with open(verilog) as file:
        text = file.read()
    name = re.escape(flop) + (r"\s+" if flop.startswith("\\") else r"\s*")
    statement = re.compile(r"(\n\s*SDF\w+\s+" + name + r"\((?:[^;])*?\.SI\()([^)]*)(\))", re.S)
    text, count = statement.subn(r"\g<1>1'b0\g<3>", text)
    if count != 1:
        sys.exit(f"SI of {flop} found {count} times in {verilog}")
    with open(verilog, "w") as file:
        file.write(text)
    print(f"{verilog}: SI of {netlist.unescape(flop)} tied low, flop {position + 1} of "
          f"{chain.flops} in chain {args.chain}")


def missing_reset(args):
    os.makedirs(args.out, exist_ok=True)
    with open(args.files) as file:
        files = [line.strip() for line in file if line.strip()]
    target = [path for path in files if os.path.basename(path) == "bhs_dec_ctrl.sv"]
    if len(target) != 1:
        sys.exit(f"bhs_dec_ctrl.sv is listed {len(target)} times in {args.files}")
    with open(target[0]) as file:
        text = file.read()
    text, count = re.subn(r"(if \(reset\) begin\n)\s*state <= IDLE;\n", r"\1", text)
    if count != 1:
        sys.exit(f"the reset of the state register found {count} times in {target[0]}")
    copy = os.path.join(args.out, "bhs_dec_ctrl.sv")
    with open(copy, "w") as file:
        file.write(text)
    with open(os.path.join(args.out, "files.txt"), "w") as file:
        for path in files:
            file.write((copy if path == target[0] else path) + "\n")
    print(f"{copy}: state register of bhs_dec_ctrl without its reset")


def early_release(args):
    os.makedirs(args.out, exist_ok=True)
    with open(args.files) as file:
        files = json.load(file)["files"]
    target = [path for path in files if os.path.basename(path) == "bhs_clk.sv"]
    if len(target) != 1:
        sys.exit(f"bhs_clk.sv is listed {len(target)} times in {args.files}")
    with open(target[0]) as file:
        text = file.read()
    old = "ctl_release_n <= ctl_pin_rst_n & (divider_started == 3'd7);"
    if text.count(old) != 1:
        sys.exit(f"the control reset release found {text.count(old)} times in {target[0]}")
    copy = os.path.join(args.out, "bhs_clk.sv")
    with open(copy, "w") as file:
        file.write(text.replace(old, "ctl_release_n <= ctl_pin_rst_n;"))
    with open(os.path.join(args.out, "files.txt"), "w") as file:
        for path in files:
            file.write((copy if path == target[0] else path) + "\n")
    print(f"{copy}: control reset released with its pin, before the divider runs")


def reset_done_stuck(args):
    os.makedirs(args.out, exist_ok=True)
    with open(args.files) as file:
        files = json.load(file)["files"]
    target = [path for path in files if os.path.basename(path) == "bhs_clk.sv"]
    if len(target) != 1:
        sys.exit(f"bhs_clk.sv is listed {len(target)} times in {args.files}")
    with open(target[0]) as file:
        text = file.read()
    old = "ctl_reset_done <= divider_started == 3'd7;"
    if text.count(old) != 1:
        sys.exit(f"the control reset's done flag found {text.count(old)} times in {target[0]}")
    copy = os.path.join(args.out, "bhs_clk.sv")
    with open(copy, "w") as file:
        file.write(text.replace(old, "ctl_reset_done <= 1'b1;"))
    with open(os.path.join(args.out, "files.txt"), "w") as file:
        for path in files:
            file.write((copy if path == target[0] else path) + "\n")
    print(f"{copy}: core reset released without waiting for the control domain's reset")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    chain = commands.add_parser("chain", help="tie one SI low in a copy of a netlist")
    chain.add_argument("netlist", help="gate netlist (.v) or OpenROAD database (.odb)")
    chain.add_argument("out")
    chain.add_argument("--top", default="bhs_dec")
    chain.add_argument("--chain", type=int, default=7)
    chain.add_argument("--models", action="append", required=True)
    reset = commands.add_parser("reset", help="drop a register's reset in a copy of the RTL")
    reset.add_argument("files", help="RTL file list of bhs_dec")
    reset.add_argument("out")
    release = commands.add_parser("release", help="release the control reset before the divider runs")
    release.add_argument("files", help="design description (design.json) of bhs_top")
    release.add_argument("out")
    done = commands.add_parser("done", help="release the core reset without waiting for the control domain")
    done.add_argument("files", help="design description (design.json) of bhs_top")
    done.add_argument("out")
    args = parser.parse_args()
    breaks = {"chain": broken_chain, "reset": missing_reset, "release": early_release, "done": reset_done_stuck}
    try:
        breaks[args.command](args)
    except (scan_shift.Failure, netlist.ParseError, OSError) as error:
        sys.exit(str(error))


if __name__ == "__main__":
    main()
