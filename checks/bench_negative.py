#!/usr/bin/env python3
"""Bench runs on broken copies of the RTL, each of which must fail"""

import argparse
import json
import os
import re
import subprocess
import sys

# Each break edits one line of one RTL file and names the bench run and the
# failure that must show
BREAKS = {
    "wrap_bubble": {
        "design": "designs/bhs_dec.json",
        "file": "rtl/dec/bhs_dec_seq.sv",
        "old": "length_now - length_next + 6'd1",
        "new": "length_now - length_next",
        "run": ["+test=bubble"],
        "expect": r"Assertion failed in \S*stop_before_next_iteration",
        "what": "the bubble at the iteration end without the cycle for the stop decision",
    },
    "layer_bubble": {
        "design": "designs/bhs_dec.json",
        "file": "rtl/dec/bhs_dec_seq.sv",
        "old": "bubble_after = (length_now > length_next) ? length_now - length_next : 6'd0;",
        "new": "bubble_after = 6'd0;",
        "run": ["+test=bubble"],
        "expect": r"Assertion failed in \S*one_layer_on_fifo",
        "what": "no bubble after a layer longer than the next",
    },
    "control_release": {
        "design": "design.json",
        "file": "rtl/top/bhs_clk.sv",
        "old": "ctl_release_n <= ctl_pin_rst_n & (divider_started == 3'd7);",
        "new": "ctl_release_n <= ctl_pin_rst_n;",
        "run": ["+test=powerup", "+verilator+rand+reset+1"],
        "expect": r"BENCH FAIL",
        "what": "the control reset released as soon as its pin, before the divider runs",
    },
    "divider_stopped": {
        "design": "design.json",
        "file": "rtl/top/bhs_clk.sv",
        "old": "if (divider_hold & (core_rst_n | ctl_pin_rst_n)) begin",
        "new": "if (divider_hold) begin",
        "run": ["+test=powerup", "+verilator+rand+reset+1"],
        "expect": r"while both resets are asserted",
        "what": "the divider stopped for the whole joint reset",
    },
    "divider_free": {
        "design": "design.json",
        "file": "rtl/top/bhs_clk.sv",
        "old": "if (divider_hold & (core_rst_n | ctl_pin_rst_n)) begin",
        "new": "if (1'b0) begin",
        "run": ["+test=powerup", "+verilator+rand+reset+1"],
        "expect": r"s_axil_aclk rose",
        "what": "the divider never restarted at a joint release",
    },
    "fit_wordline": {
        "design": "design.json",
        "file": "rtl/top/bhs_fit.sv",
        "old": "if (in_valid && fit_step == FIT_IDLE) begin",
        "new": "if (in_valid || fit_step == FIT_IDLE) begin",
        "run": ["+test=rankhold"],
        "expect": r"block report 2 names worst wordline 43, expected 42",
        "what": "the wordline of a fit result that waits for the ranker taken from the next wordline offered",
    },
}

# Kit cells that the RTL instantiates
CELLS = """module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic state;
  always_latch if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;
endmodule
module BUFx4_ASAP7_75t_R(input wire A, output wire Y);
  assign Y = A;
endmodule
module INVxp67_ASAP7_75t_R(input wire A, output wire Y);
  assign Y = ~A;
endmodule
module AO22x2_ASAP7_75t_R(input wire A1, input wire A2, input wire B1, input wire B2, output wire Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
"""


class Failure(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as file:
        try:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
        except OSError as error:
            raise Failure(f"{command[0]}: {error}")
    return result.returncode


def broken_copy(name, out):
    rule = BREAKS[name]
    with open(rule["design"]) as file:
        design = json.load(file)
    with open(rule["file"]) as file:
        text = file.read()
    count = text.count(rule["old"])
    if count != 1:
        raise Failure(f"'{rule['old']}' found {count} times in {rule['file']}")
    copy = os.path.join(out, os.path.basename(rule["file"]))
    with open(copy, "w") as file:
        file.write(text.replace(rule["old"], rule["new"]))
    files = [copy if path == rule["file"] else path for path in design["files"]]
    if copy not in files:
        raise Failure(f"{rule['file']} is not in {rule['design']}")
    return design, files


def build(design, files, out, jobs):
    cells = os.path.join(out, "cells.sv")
    with open(cells, "w") as file:
        file.write(CELLS)
    objects = os.path.join(out, "obj")
    folders = sorted({os.path.dirname(path) for path in design["files"] + design["bench"]["files"]})
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--Mdir", objects,
               "--binary", "--top-module", design["bench"]["top"], "-o", "bench",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs)]
    command += [f"-I{folder}" for folder in folders] + [cells] + files + design["bench"]["files"]
    log = os.path.join(out, "build.log")
    if run(command, log, 3600) != 0:
        raise Failure(f"the bench did not build, see {log}")
    return os.path.join(objects, "bench")


def negative(name, out, seconds, jobs):
    rule = BREAKS[name]
    os.makedirs(out, exist_ok=True)
    design, files = broken_copy(name, out)
    bench = build(design, files, out, jobs)
    period = design["clocks"][0]["period_ns"]
    log = os.path.join(out, "run.log")
    code = run([bench, "+verilator+seed+1"] + rule["run"] + [f"+period_ns={period}"], log, seconds)
    with open(log, errors="replace") as file:
        text = file.read()
    if code is None:
        return False, f"{' '.join(rule['run'])} ran past {seconds} s without failing, see {log}"
    found = re.search(rule["expect"], text)
    if "BENCH PASS" in text.splitlines()[-5:] and not found:
        return False, f"{' '.join(rule['run'])} passed with {rule['what']}"
    if not found:
        return False, f"{' '.join(rule['run'])} did not show '{rule['expect']}', see {log}"
    line = next(line for line in text.splitlines() if re.search(rule["expect"], line))
    return True, f"{rule['what']}: {' '.join(rule['run'])} fails with '{line.strip()}'"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", default=sorted(BREAKS), help="breaks to run, all by default")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seconds", type=int, default=120, help="time limit of a bench run")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs")
    args = parser.parse_args()
    status = 0
    for name in args.names:
        check = f"bench_negative_{name}"
        try:
            caught, figure = negative(name, os.path.join(args.out, name), args.seconds, args.jobs)
        except (Failure, OSError, KeyError) as error:
            caught, figure = False, str(error)
        print(f"CHECK {check} {'PASS' if caught else 'FAIL'} {figure}")
        status |= not caught
    return status


if __name__ == "__main__":
    sys.exit(main())
