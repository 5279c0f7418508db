#!/usr/bin/env python3
# Expected scan chains of a final netlist, and the check of a shift record against them

import argparse
import json
import os
import re
import sys

import liberty
import netlist

MODE_PORTS = {"test_mode": 1, "scan_en": 1}
SLICE_MODULE = "walnut_slice"
# Macros simulated with the project's own model, never on a scan path
MODELLED_MACROS = {"fakeram_256x64"}
# A chain's seen length must hold over at least this many cycles.
MINIMUM_OVERLAP = 100


def read_record(path):
    # The stitch record: a line "chain INDEX SCAN_IN SCAN_OUT FLOPS INVERTING"
    # per chain, followed by its flops one a line, indented. INVERTING (0 or
    # 1) is the chain's polarity as the stitch stage connected it.
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            if text.startswith("  ") and chains:
                chains[-1]["listed"] += 1
                continue
            match = re.fullmatch(r"chain (\d+) (\S+) (\S+) (\d+)(?: (\S+))?", text.strip())
            if not match:
                raise ValueError(f"{path}: unreadable line {number}: {text}")
            if match.group(5) is None:
                raise ValueError(f"{path}: chain {match.group(1)} has no polarity field "
                                 f"(a record written before the stitch stage recorded it)")
            if match.group(5) not in ("0", "1"):
                raise ValueError(f"{path}: chain {match.group(1)} has polarity '{match.group(5)}', not 0 or 1")
            chains.append({"index": int(match.group(1)), "scan_in": match.group(2),
                           "scan_out": match.group(3), "length": int(match.group(4)),
                           "inverting": int(match.group(5)), "listed": 0})
    if not chains:
        raise ValueError(f"{path} lists no chain")
    for position, chain in enumerate(chains):
        if chain["index"] != position:
            raise ValueError(f"{path}: chain {chain['index']} stands at position {position}")
        listed = chain.pop("listed")
        if listed != chain["length"]:
            raise ValueError(f"{path}: chain {chain['index']} gives {chain['length']} flops but lists {listed}")
    return chains


def expected_chains(args, design, top):
    # Chains of the level's own flops first, then the slices' chains in the
    # order of their scan_in bits at the top (four per slice, slice 0 first).
    # Length and polarity come from the stitch records alone; the trace of the
    # netlist is only compared with them.
    chains = [dict(chain, source=f"record chain {chain['index']}") for chain in read_record(args.chains)]
    width = len(design.modules[top].bits("scan_out"))
    if args.level == "top":
        slice_chains = read_record(args.slice_chains)
        slices = sum(1 for instance in design.modules[top].instances if instance.cell == SLICE_MODULE)
        first = len(chains)
        for slice_index in range(slices):
            for chain in slice_chains:
                index = first + slice_index * len(slice_chains) + chain["index"]
                chains.append({"index": index, "scan_in": f"scan_in[{index}]",
                               "scan_out": f"scan_out[{index}]", "length": chain["length"],
                               "inverting": chain["inverting"],
                               "source": f"slice record chain {chain['index']}"})
    if len(chains) != width:
        raise ValueError(f"the records give {len(chains)} chains for {width} scan_out bits")

    for chain in chains:
        try:
            path = design.trace(top, chain["scan_out"])
            chain["traced_flops"] = path["flops"]
            chain["traced_inverting"] = path["inversions"] % 2
            if path["source"] != chain["scan_in"]:
                raise netlist.TraceError(f"{chain['scan_out']} leads back to {path['source']}")
        except netlist.TraceError as error:
            chain["error"] = str(error)
    return chains


def prepare(args):
    cells = liberty.read_cells(liberty.kit_libraries(args.kit))
    paths = [args.netlist] + ([args.slice_netlist] if args.level == "top" else [])
    modules = netlist.read_modules(paths)
    top = "walnut_rx" if args.level == "top" else SLICE_MODULE
    if top not in modules:
        sys.exit(f"chains: module {top} not found in {args.netlist}")
    unknown = sorted({instance.cell for module in modules.values() for instance in module.instances}
                     - set(cells) - set(modules) - MODELLED_MACROS)
    if unknown:
        sys.exit(f"chains: no model for {', '.join(unknown)}")
    design = netlist.Design(modules, cells, MODE_PORTS, "scan_out")
    try:
        chains = expected_chains(args, design, top)
    except ValueError as error:
        sys.exit(f"chains: {error}")

    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 2 * MINIMUM_OVERLAP
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"level": args.level, "cycles": cycles, "chains": chains}, handle, indent=1)

    if args.reduced:
        with open(args.reduced, "w") as handle:
            handle.write("// Scan logic of the final netlist, reduced by tests/scan/chains.py; do not edit.\n")
            for name in ([SLICE_MODULE, top] if args.level == "top" else [top]):
                design.write_reduced(name, handle)
                reduced = design.reduce(name)
                print(f"chains: {name} reduced to {len(reduced['kept'])} of {reduced['total']} instances, "
                      f"{len(reduced['floating'])} floating nets in its scan cones")
                for net in reduced["floating"][:10]:
                    print(f"chains:   floating {net}")
    for chain in chains:
        if chain.get("error"):
            print(f"chains: chain {chain['index']}: {chain['error']}")
    print(f"chains: {len(chains)} chains, longest {longest} flops, {cycles} shift cycles")


def seen_delay(inputs, outputs, inverted):
    stream = inputs.translate(str.maketrans("01", "10")) if inverted else inputs
    cycles = len(outputs)
    for delay in range(0, cycles - MINIMUM_OVERLAP + 1):
        if outputs[delay:] == stream[:cycles - delay]:
            return delay
    return None


def check(args):
    with open(args.expected) as handle:
        expected = json.load(handle)
    chains = expected["chains"]
    width = len(chains)

    lines = []
    with open(args.record) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != width or len(fields[1]) != width \
                    or set(fields[0]) - set("01") or set(fields[1]) - set("01xz"):
                print(f"chains: unreadable line {number} in {args.record}: {line.rstrip()}")
                return False
            lines.append(fields)
    if len(lines) != expected["cycles"]:
        print(f"chains: {args.record} holds {len(lines)} cycles, {expected['cycles']} expected")
        return False

    print(f"{'chain':>5}  {'scan_in':<12} {'length':>6} {'traced':>6} {'seen':>6}  {'polarity':<13} "
          f"{'traced':<13} {'seen':<13} {'X':>5}  result")
    names = {0: "non-inverting", 1: "inverting", None: "unknown"}
    passed = True
    problems = []
    for position, chain in enumerate(chains):
        bit = width - 1 - position
        inputs = "".join(line[0][bit] for line in lines)
        outputs = "".join(line[1][bit] for line in lines)
        # Expected length and polarity, both from the stitch record
        length = chain["length"]
        polarity = chain.get("inverting")
        if polarity not in (0, 1):
            polarity = None
        traced_flops = chain.get("traced_flops")
        traced_polarity = chain.get("traced_inverting")
        delay, seen_polarity = None, None
        for inverted in ([polarity, 1 - polarity] if polarity is not None else [0, 1]):
            delay = seen_delay(inputs, outputs, inverted)
            if delay is not None:
                seen_polarity = inverted
                break
        unknown = sum(1 for value in outputs[length:] if value not in "01")

        where = f"chain {chain['index']} ({chain['scan_in']}, {chain.get('source', 'record')})"
        found = []
        if polarity is None:
            found.append("the record gives no polarity")
        if delay is None:
            found.append("no shifted data seen at scan_out")
        else:
            if delay != length:
                found.append(f"shifted data seen after {delay} cycles, the record gives {length} flops")
            if polarity is not None and seen_polarity != polarity:
                found.append(f"shifted data seen {names[seen_polarity]}, the record gives {names[polarity]}")
        if unknown:
            found.append(f"{unknown} unknown values at scan_out after {length} cycles")
        if chain.get("error"):
            found.append(f"trace: {chain['error']}")
        else:
            if traced_flops != length:
                found.append(f"the netlist traces {traced_flops} flops, the record gives {length}")
            if polarity is not None and traced_polarity != polarity:
                found.append(f"the netlist traces {names[traced_polarity]}, the record gives {names[polarity]}")
        ok = not found
        passed &= ok
        problems.extend(f"chains: {where}: {text}" for text in found)
        print(f"{chain['index']:>5}  {chain['scan_in']:<12} {length:>6} "
              f"{'-' if traced_flops is None else traced_flops:>6} {'-' if delay is None else delay:>6}  "
              f"{names[polarity]:<13} {'-' if traced_polarity is None else names[traced_polarity]:<13} "
              f"{'-' if seen_polarity is None else names[seen_polarity]:<13} {unknown:>5}  "
              f"{'PASS' if ok else 'FAIL'}")
    for line in problems:
        print(line)
    return passed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", choices=("slice", "top"), required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--slice-netlist")
    setup.add_argument("--slice-chains")
    setup.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    setup.add_argument("--reduced")
    setup.add_argument("--out", required=True)
    verdict = commands.add_parser("check")
    verdict.add_argument("--expected", required=True)
    verdict.add_argument("--record", required=True)
    args = parser.parse_args()

    if args.command == "prepare":
        if args.level == "top" and not (args.slice_netlist and args.slice_chains):
            parser.error("the top needs --slice-netlist and --slice-chains")
        prepare(args)
    else:
        passed = check(args)
        print("SCAN PASS" if passed else "SCAN FAIL")
        sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
