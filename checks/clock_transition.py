# Clock-net transition at one corner: every pin on a clock net at most CLOCK_TRANSITION_PS,
# with extracted parasitics.
# Run as: python3 checks/clock_transition.py DATABASE SPEF --role slow|fast [--sdc FILE]
#   [--liberty FILE ...] [--log FILE]

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import targets  # noqa: E402


def finish(ok, figure, details):
    print(f"CHECK clock_transition PASS {figure}" if ok else f"CHECK clock_transition FAIL {figure}")
    for line in details:
        print(f"  {line}")
    sys.exit(0 if ok else 1)


parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("spef")
parser.add_argument("--role", required=True, choices=["slow", "fast"])
parser.add_argument("--sdc", help="default: constraints/LEVEL_func.sdc")
parser.add_argument("--level", choices=["bhs_dec", "bhs_top"], default="bhs_dec")
parser.add_argument("--liberty", nargs="*", default=[])
parser.add_argument("--log")
args = parser.parse_args()

missing = [path for path in [args.database, args.spef] + args.liberty if not os.path.isfile(path)]
sdc = args.sdc or f"constraints/{args.level}_func.sdc"
if not os.path.isfile(sdc):
    missing.append(sdc)
if missing:
    finish(False, f"missing {' '.join(missing)}", [])

environment = dict(os.environ, DATABASE=args.database, DESIGN=args.level, SPEF=args.spef, ROLE=args.role, SDC=sdc,
                   LIBERTY=" ".join(args.liberty))
if args.liberty:
    environment["VIEWS"] = os.path.dirname(args.liberty[0])
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_transition.tcl")
try:
    run = subprocess.run(["openroad", "-no_init", "-exit", script], env=environment,
                         capture_output=True, text=True, timeout=3600)
except (OSError, subprocess.TimeoutExpired) as error:
    finish(False, f"openroad did not run: {error}", [])
output = run.stdout + run.stderr
if args.log:
    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    with open(args.log, "w") as log:
        log.write(output)

slews = {}
unannotated = []
count = None
for line in output.splitlines():
    words = line.split()
    if len(words) == 3 and words[0] == "SLEW":
        slews[words[1]] = float(words[2])
    elif len(words) == 2 and words[0] == "UNANNOTATED":
        unannotated.append(words[1])
    elif len(words) == 2 and words[0] == "CLOCK_PINS":
        count = int(words[1])
errors = [line for line in output.splitlines() if line.startswith("Error") or "[ERROR" in line]
if run.returncode or errors or count is None:
    finish(False, f"openroad failed (exit {run.returncode})", (errors or output.splitlines()[-5:])[:5])
if not slews or count != len(slews):
    finish(False, f"{count} clock pins reported, {len(slews)} read", [])

limit = targets.CLOCK_TRANSITION_PS
over = sorted(((slew, pin) for pin, slew in slews.items() if slew > limit), reverse=True)
worst = max(slews.values())
details = [f"{args.role} corner, {len(slews)} clock pins, SPEF {args.spef}"]
details += [f"{pin} {slew:.1f} ps" for slew, pin in over[:10]]
if len(over) > 10:
    details.append(f"and {len(over) - 10} more pins over {limit} ps")
if unannotated:
    details.append(f"{len(unannotated)} clock drivers without parasitics {unannotated[:5]}")
details.append(f"target at most {limit} ps on every clock pin")
finish(not over and not unannotated, f"{args.level} worst {worst:.1f} ps at {args.role}, {len(over)} pins over {limit} ps", details)
