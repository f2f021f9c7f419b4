# A copy of a SPEF file with every capacitance scaled up, for showing that the timing and
# transition checks fail.
# Run as: python3 checks/bad_parasitics.py GOOD BAD [FACTOR]

import sys

good, bad = sys.argv[1:3]
factor = float(sys.argv[3]) if len(sys.argv) > 3 else 20.0
section = None
with open(good) as source, open(bad, "w") as target:
    for line in source:
        words = line.split()
        if words and words[0].startswith("*") and not words[0][1:].isdigit():
            section = words[0]
            if section == "*D_NET" and len(words) == 3:
                line = f"*D_NET {words[1]} {float(words[2]) * factor:g}\n"
        elif section == "*CAP" and len(words) in (3, 4):
            line = " ".join(words[:-1] + [f"{float(words[-1]) * factor:g}"]) + "\n"
        target.write(line)
print(f"{bad} written from {good} with capacitance times {factor:g}")
