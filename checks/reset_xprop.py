#!/usr/bin/env python3
"""Control outputs known after reset, in a four-state simulation of the RTL"""

import argparse
import json
import os
import re
import subprocess
import sys

# Control outputs by level, and the data outputs that this check leaves alone. Every
# output must be in one list or the other.
CONTROLS = {
    "bhs_dec": ["llr_credit", "cfg_ready", "rpt_valid", "rpt_last"],
    "bhs_top": ["s_axis_soft_tready", "m_axis_rpt_tvalid", "m_axis_rpt_tlast", "s_axil_aclk",
                "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
                "s_axil_arready", "s_axil_rvalid", "s_axil_rdata", "s_axil_rresp"],
}
DATA = {
    "bhs_dec": ["rpt_data", "scan_out"],
    "bhs_top": ["m_axis_rpt_tdata", "scan_out"],
}
RESETS = ["rst_n", "ctl_rst_n"]

# Both resets are asserted together at power-up for 20 clk cycles (at least 16) and
# released together or in either order, 16 cycles apart. The ports resume within 10 clk
# cycles of the later release, and from then on they are checked.
RESET_CYCLES = 20
SETTLE_CYCLES = 10
SEQUENCES = {
    "bhs_dec": [("rst_n released", {"rst_n": 0})],
    "bhs_top": [("released together", {"rst_n": 0, "ctl_rst_n": 0}),
                ("rst_n released first", {"rst_n": 0, "ctl_rst_n": 16}),
                ("ctl_rst_n released first", {"rst_n": 16, "ctl_rst_n": 0})],
}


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


def file_list(path):
    if path.endswith(".json"):
        with open(path) as file:
            return json.load(file)["files"]
    with open(path) as file:
        return [line.strip() for line in file if line.strip() and not line.startswith("#")]


# Icarus cannot parse all of the RTL's SystemVerilog, so it simulates the RTL as Yosys
# writes it after read_slang and proc. Conditions become ?: multiplexers there, so an
# unknown select stays unknown instead of taking the else branch.
def convert(level, files, out):
    verilog = os.path.join(out, f"{level}_rtl.v")
    script = os.path.join(out, "convert.tcl")
    with open(script, "w") as file:
        file.write(f"""yosys -import
source build/grade/grade.tcl
foreach flavour $grade(flavours) {{
  foreach lib $grade(libs,typical,$flavour) {{ read_liberty -lib -ignore_miss_func $lib }}
}}
read_slang --top {level} --compat=vcs --ignore-assertions -D SYNTHESIS {' '.join(files)}
hierarchy -check -top {level}
yosys proc
opt_clean
write_verilog -noattr {verilog}
""")
    run(["yosys", "-c", script], os.path.join(out, "convert.log"))

    # X must reach the outputs, so no register may start from a value. opt_clean above
    # removes registers that nothing reads, such as the partition's flag that holds its
    # assertions off until the first reset (the assertions are ignored here), whose
    # initial value cannot reach an output.
    with open(verilog) as file:
        text = file.read()
    initialized = re.findall(r"^\s*(?:initial\b|reg\b[^;]*=)", text, re.M)
    if initialized:
        raise Failure(f"the converted RTL gives {len(initialized)} registers an initial value")
    return verilog, text


def ports(text, level):
    match = re.search(rf"^module {level}\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise Failure(f"no module {level} in the converted RTL")
    names = [name.strip() for name in match.group(1).split(",")]
    declared = {}
    for direction, msb, name in re.findall(r"^  (input|output)\s+(?:\[(\d+):0\]\s+)?(\S+);",
                                           match.group(2), re.M):
        declared.setdefault(name, (direction, int(msb) + 1 if msb else 1))
    if any(name not in declared for name in names):
        raise Failure(f"unparsed port declarations of {level} in the converted RTL")
    return {name: declared[name] for name in names}


def testbench(level, found, cycles):
    controls = CONTROLS[level]
    resets = [name for name in RESETS if name in found]
    lines = ["`timescale 1ns / 1ps", "module xprop_tb;", "  reg clk = 1'b0;"]
    for name in resets:
        lines.append(f"  reg {name} = 1'b0;")
        lines.append(f"  integer {name}_release;")
    for name, (direction, width) in found.items():
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] {name};")
    lines += ["  integer cycle;", "  integer last;", "", f"  {level} dut ("]
    connections = []
    for name, (direction, width) in found.items():
        value = name if direction == "output" or name == "clk" or name in resets else f"{width}'d0"
        connections.append(f"    .{name}({value})")
    lines += [",\n".join(connections), "  );", "", "  always #0.5 clk = ~clk;", ""]
    lines.append("  // Cycles count from the later release")
    lines.append("  initial begin")
    lines.append("    last = 0;")
    for name in resets:
        lines.append(f'    if (!$value$plusargs("{name}_release=%d", {name}_release)) {name}_release = 0;')
        lines.append(f"    if ({name}_release > last) last = {name}_release;")
    lines.append(f"    for (cycle = -{RESET_CYCLES}; cycle < last + {cycles}; cycle = cycle + 1) begin")
    lines.append("      @(negedge clk);")
    for name in resets:
        lines.append(f"      if (cycle == {name}_release) {name} = 1'b1;")
    lines.append('      $display("SAMPLE %0d ' + " ".join("%b" for _ in controls) + '", cycle - last, '
                 + ", ".join(controls) + ");")
    lines += ["    end", "    $finish;", "  end", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(CONTROLS))
    parser.add_argument("--files", required=True, help="RTL file list, or design.json")
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", help="name on the CHECK line, the level's by default")
    parser.add_argument("--cycles", type=int, default=256, help="cycles checked after the release")
    args = parser.parse_args()

    check = f"reset_xprop_{args.name or args.level}"
    try:
        passed, figure = xprop(args)
    except (Failure, OSError) as error:
        print(f"CHECK {check} FAIL {error}")
        return 1
    print(f"CHECK {check} {'PASS' if passed else 'FAIL'} {figure}")
    return 0 if passed else 1


def xprop(args):
    level = args.level
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    files = file_list(args.files)
    for path in files + [args.cells]:
        if not os.path.isfile(path):
            raise Failure(f"{path} does not exist")

    verilog, text = convert(level, [os.path.abspath(path) for path in files], out)
    found = ports(text, level)
    outputs = [name for name, (direction, width) in found.items() if direction == "output"]
    unlisted = [name for name in outputs if name not in CONTROLS[level] + DATA[level]]
    missing = [name for name in CONTROLS[level] if name not in outputs]
    if unlisted or missing:
        raise Failure("ports differ from the check's lists: "
                      + ", ".join([f"{name} not listed" for name in unlisted]
                                  + [f"{name} missing" for name in missing]))

    # One compile, one run for each reset sequence
    cycles = SETTLE_CYCLES + args.cycles
    bench = os.path.join(out, "xprop_tb.v")
    with open(bench, "w") as file:
        file.write(testbench(level, found, cycles))
    simulation = os.path.join(out, "xprop.vvp")
    run(["iverilog", "-g2012", "-s", "xprop_tb", "-o", simulation, bench, verilog,
         os.path.abspath(args.cells)], os.path.join(out, "iverilog.log"))
    results = []
    for number, (sequence, releases) in enumerate(SEQUENCES[level]):
        log = os.path.join(out, f"simulation_{number}.log")
        run(["vvp", "-n", simulation] + [f"+{name}_release={cycle}" for name, cycle in releases.items()],
            log, cwd=out)
        results.append((sequence, releases, judge(level, log, cycles)))

    report = os.path.join(out, "ports.txt")
    with open(report, "w") as file:
        for sequence, releases, (unknown, known_from) in results:
            held = ", ".join(f"{name} {RESET_CYCLES + cycle}" for name, cycle in releases.items())
            file.write(f"{level}, {sequence}: clk cycles in reset {held}, checked at cycles "
                       f"{SETTLE_CYCLES} to {cycles - 1} after the later release\n")
            file.write("port                  known from  unknown in the window\n")
            for name in CONTROLS[level]:
                cycles_unknown = unknown.get(name, [])
                span = f"{len(cycles_unknown)} cycles from {cycles_unknown[0]}" if cycles_unknown else "none"
                known = "never" if known_from[name] >= cycles else known_from[name]
                file.write(f"{name:20}  {known:>10}  {span}\n")
            file.write("\n")
    with open(report) as file:
        sys.stdout.write(file.read())

    faults = []
    for sequence, releases, (unknown, known_from) in results:
        faults += [f"{name} at cycle {cycles_unknown[0]} ({sequence})"
                   for name, cycles_unknown in unknown.items()]
    if faults:
        return False, f"{len(faults)} control outputs unknown after a release: " + ", ".join(faults)
    latest = max(max(known_from.values()) for sequence, releases, (unknown, known_from) in results)
    return True, (f"{len(CONTROLS[level])} control outputs known at every clk cycle from "
                  f"{SETTLE_CYCLES} to {cycles - 1} after the release in {len(results)} reset "
                  f"{'sequence' if len(results) == 1 else 'sequences'}, all known from cycle {latest}")


def judge(level, log, cycles):
    """Unknown cycles in the window by port, and the cycle after each port's last unknown
    sample, counted from the later release."""
    controls = CONTROLS[level]
    samples = {}
    with open(log) as file:
        for line in file:
            if line.startswith("SAMPLE "):
                fields = line.split()
                if len(fields) != 2 + len(controls):
                    raise Failure(f"unparsed line in {log}: {line.strip()}")
                samples[int(fields[1])] = fields[2:]
    if not samples or max(samples) != cycles - 1 or min(samples) > -RESET_CYCLES:
        raise Failure(f"samples in {log} do not cover the reset and the window")
    unknown = {}
    known_from = {}
    for index, name in enumerate(controls):
        for cycle in sorted(samples):
            if re.search("[xXzZ]", samples[cycle][index]):
                known_from[name] = cycle + 1
                if cycle >= SETTLE_CYCLES:
                    unknown.setdefault(name, []).append(cycle)
        known_from.setdefault(name, min(samples))
    return unknown, known_from


if __name__ == "__main__":
    sys.exit(main())
