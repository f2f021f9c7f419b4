# Scan chains traced in the database from scan_in[i] to scan_out[i]: at most LONGEST_CHAIN flops,
# one clock domain a chain and every flop on a chain. At the top, the chains below the top's
# own pass through the partitions and must enter and leave the right partition pins.
# Run as: openroad -python -exit checks/scan_chains.py -- DATABASE [--chains N] [--partition-chains N]

import argparse
import re
from collections import Counter

import odb

import physical
import targets

PORT = re.compile(r"(scan_in|scan_out)\[(\d+)\]")


def check_chains(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--chains", type=int, help="chain ports of the level")
    parser.add_argument("--partition-chains", type=int, default=targets.PARTITION_CHAINS)
    parser.add_argument("--partition", default="bhs_dec")
    args = parser.parse_args(physical.arguments())

    block = physical.open_block(check, args.database)
    level = block.getName()
    at_top = level != args.partition
    per_partition = args.partition_chains
    through = targets.PARTITIONS * per_partition if at_top else 0
    chains = args.chains or (through + targets.TOP_OWN_CHAINS if at_top else targets.PARTITION_CHAINS)

    ports = {"scan_in": {}, "scan_out": {}}
    for term in block.getBTerms():
        found = PORT.fullmatch(term.getName())
        if found:
            ports[found.group(1)][int(found.group(2))] = term
    for kind, terms in ports.items():
        if sorted(terms) != list(range(chains)):
            check.fail(f"{level} has {len(terms)} {kind} ports, expected {chains}")

    flops = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and physical.FLOP.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not physical.SCAN_FLOP.match(inst.getMaster().getName())]
    partitions = {}
    if at_top:
        for index in range(targets.PARTITIONS):
            inst = block.findInst(f"u_dec{index}")
            if inst is None or inst.getMaster().getName() != args.partition:
                check.fail(f"no partition u_dec{index} of {args.partition}")
            partitions[index] = inst

    def ends(net):
        """Scan inputs, chain outputs and partition chain pins that a net reaches."""
        found = []
        for term in physical.through_repeaters(net):
            if isinstance(term, odb.dbBTerm):
                port = PORT.fullmatch(term.getName())
                if port and port.group(1) == "scan_out":
                    found.append(("port", int(port.group(2))))
                continue
            inst = term.getInst()
            pin = term.getMTerm().getName()
            if inst.getMaster().isBlock():
                port = PORT.fullmatch(pin)
                if port and port.group(1) == "scan_in":
                    found.append(("partition", f"{inst.getName()}/{pin}"))
            elif pin == "SI" and physical.SCAN_FLOP.match(inst.getMaster().getName()):
                found.append(("flop", inst))
        return found

    def label(end):
        return end[1].getName() if end[0] == "flop" else f"scan_out[{end[1]}]" if end[0] == "port" else end[1]

    faults = []
    lengths = {}
    domains = Counter()
    chained = Counter()
    for index in range(chains):
        start = ports["scan_in"][index].getNet()
        reached = ends(start) if start else []

        # A chain through a partition: top port, partition pin, partition pin, top port
        if index < through:
            partition, pin = divmod(index, per_partition)
            inst = partitions[partition]
            expected = f"{inst.getName()}/scan_in[{pin}]"
            if [label(end) for end in reached] != [expected]:
                faults.append(f"scan_in[{index}] reaches {[label(end) for end in reached]}, not {expected}")
            out = inst.findITerm(f"scan_out[{pin}]")
            leaving = ends(out.getNet()) if out and out.getNet() else []
            if [label(end) for end in leaving] != [f"scan_out[{index}]"]:
                faults.append(f"{inst.getName()}/scan_out[{pin}] reaches {[label(end) for end in leaving]}, not scan_out[{index}]")
            continue

        chain = []
        seen = set()
        while True:
            if len(reached) != 1:
                where = chain[-1].getName() if chain else f"scan_in[{index}]"
                faults.append(f"chain {index} {'stops' if not reached else 'branches'} after {where}: {[label(end) for end in reached]}")
                break
            kind, item = reached[0]
            if kind == "port":
                if item != index:
                    faults.append(f"chain {index} ends at scan_out[{item}]")
                break
            if kind == "partition":
                faults.append(f"chain {index} enters {item}")
                break
            if item.getName() in seen:
                faults.append(f"chain {index} loops at {item.getName()}")
                break
            seen.add(item.getName())
            chain.append(item)
            out = item.findITerm("QN") or item.findITerm("Q")
            reached = ends(out.getNet()) if out and out.getNet() else []
        lengths[index] = len(chain)
        roots = {physical.clock_root(flop) for flop in chain}
        for flop in chain:
            chained[flop.getName()] += 1
        if len(chain) > targets.LONGEST_CHAIN:
            faults.append(f"chain {index} holds {len(chain)} flops")
        if len(roots) > 1:
            faults.append(f"chain {index} mixes clock domains {sorted(map(str, roots))}")
        for root in roots:
            domains[str(root)] += 1

    scan_flops = [inst.getName() for inst in flops if physical.SCAN_FLOP.match(inst.getMaster().getName())]
    unchained = [name for name in scan_flops if name not in chained]
    repeated = [name for name, count in chained.items() if count > 1]
    if plain:
        faults.append(f"{len(plain)} flops without scan {plain[:3]}")
    if unchained:
        faults.append(f"{len(unchained)} scan flops on no chain {unchained[:3]}")
    if repeated:
        faults.append(f"{len(repeated)} scan flops on two chains {repeated[:3]}")

    longest = max(lengths.values(), default=0)
    own = f"chains {through}..{chains - 1}" if at_top else f"chains 0..{chains - 1}"
    check.detail(f"{level}: {own} hold {sum(lengths.values())} of {len(scan_flops)} scan flops, "
                 f"{min(lengths.values(), default=0)} to {longest} a chain")
    if at_top:
        check.detail(f"chains 0..{through - 1} pass through {len(partitions)} partitions, {per_partition} each")
    for root, count in sorted(domains.items()):
        check.detail(f"clock root {root}: {count} chains")
    for fault in faults[:20]:
        check.detail(fault)
    if len(faults) > 20:
        check.detail(f"and {len(faults) - 20} more faults")
    check.detail(f"target at most {targets.LONGEST_CHAIN} flops a chain, one clock domain")
    check.finish(not faults, f"{level}: {chains} chains, longest {longest} flops, {len(faults)} faults")


physical.run("scan_chains", check_chains)
