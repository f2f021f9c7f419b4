# Flat timing of the whole hierarchy: setup at the slow corner and hold at the fast corner,
# each in its own OpenSTA session, on both levels' final netlists and extracted parasitics.
# Run as: python3 checks/flat_timing.py --top-netlist V --partition-netlist V
#   --top-spef slow=FILE fast=FILE --partition-spef slow=FILE fast=FILE [--sdc FILE] [--log-dir DIR]

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import targets  # noqa: E402

SIDES = {"slow": "setup", "fast": "hold"}


def finish(ok, figure, details):
    print(f"CHECK flat_timing {'PASS' if ok else 'FAIL'} {figure}")
    for line in details:
        print(f"  {line}")
    sys.exit(0 if ok else 1)


def by_role(values):
    found = dict(value.split("=", 1) for value in values if "=" in value)
    return found if set(found) == set(SIDES) else None


parser = argparse.ArgumentParser()
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--partition-netlist", required=True)
parser.add_argument("--top-spef", nargs=2, required=True, metavar="ROLE=FILE")
parser.add_argument("--partition-spef", nargs=2, required=True, metavar="ROLE=FILE")
parser.add_argument("--sdc", default="constraints/bhs_top_func.sdc")
parser.add_argument("--liberty", nargs="*", default=[])
parser.add_argument("--log-dir")
args = parser.parse_args()

top_spef, partition_spef = by_role(args.top_spef), by_role(args.partition_spef)
if top_spef is None or partition_spef is None:
    finish(False, "SPEF not given as slow=FILE fast=FILE", [])
inputs = [args.top_netlist, args.partition_netlist, args.sdc, *top_spef.values(), *partition_spef.values(), *args.liberty]
missing = [path for path in inputs if not os.path.isfile(path)]
if missing:
    finish(False, f"missing {' '.join(missing)}", [])

script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")


def session(role):
    environment = dict(os.environ, ROLE=role, TOP_NETLIST=args.top_netlist, PARTITION_NETLIST=args.partition_netlist,
                       TOP_SPEF=top_spef[role], PARTITION_SPEF=partition_spef[role], SDC=args.sdc,
                       LIBERTY=" ".join(args.liberty))
    try:
        run = subprocess.run(["sta", "-no_init", "-exit", script], env=environment,
                             capture_output=True, text=True, timeout=7200)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    output = run.stdout + run.stderr
    if args.log_dir:
        os.makedirs(args.log_dir, exist_ok=True)
        with open(os.path.join(args.log_dir, f"flat_timing_{role}.log"), "w") as log:
            log.write(output)
    return run.returncode, output


def parse(role, returncode, output):
    """Figures of one session, or the reason it cannot be judged."""
    if returncode is None:
        return None, f"sta did not run: {output}"
    figures = {"paths": [], "unannotated": []}
    inside = False
    for line in output.splitlines():
        words = line.split()
        if line == "BEGIN_PATHS":
            inside = True
        elif line == "END_PATHS":
            inside = False
        elif inside:
            if line.strip():
                figures["paths"].append(line.rstrip())
        elif len(words) == 2 and words[0] in ("WNS", "TNS", "PARTITIONS", "PARTIAL"):
            try:
                figures[words[0]] = float(words[1])
            except ValueError:
                return None, f"unparsed line: {line}"
        elif len(words) == 2 and words[0] == "UNANNOTATED":
            figures["unannotated"].append(words[1])
    errors = [line for line in output.splitlines() if line.startswith("Error") or "[ERROR" in line]
    if returncode or errors:
        return None, f"sta failed at {role} (exit {returncode}): {(errors or output.splitlines()[-3:])[:3]}"
    if not {"WNS", "TNS", "PARTITIONS"} <= set(figures):
        return None, f"no slack figures from the {role} session"
    if figures["PARTITIONS"] != targets.PARTITIONS:
        return None, f"{figures['PARTITIONS']:.0f} partition copies linked at {role}, expected {targets.PARTITIONS}"
    if figures["unannotated"]:
        return None, f"{len(figures['unannotated'])} loaded drivers without parasitics at {role} {figures['unannotated'][:3]}"
    return figures, None


# One session after the other, each on four threads
runs = {role: session(role) for role in SIDES}

details = []
ok = True
summary = []
for role, side in SIDES.items():
    figures, problem = parse(role, *runs[role])
    if problem:
        finish(False, problem, details)
    wns, tns = figures["WNS"], figures["TNS"]
    # An empty timing graph reports an infinite slack
    if abs(wns) > 1e9:
        finish(False, f"no {side} paths timed at {role}", details)
    ok = ok and wns >= 0
    summary.append(f"{side} WNS {wns:.1f} ps TNS {tns:.1f} ps at {role}")
    details.append(f"{side} at {role}: {figures['PARTIAL']:.0f} partly annotated drivers; worst endpoints:")
    details += [f"  {line}" for line in figures["paths"][:14]]
details.append("target no negative slack")
finish(ok, ", ".join(summary), details)
