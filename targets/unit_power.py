#!/usr/bin/env python3
"""Cells, flops, area and power of the routed slice by unit."""

import argparse
import os
import re
import sys

UNITS = [
    "lane[0].u_ffe",
    "lane[1].u_ffe",
    "lane[0].u_rotator",
    "lane[1].u_rotator",
    "lane[0].u_decision",
    "lane[1].u_decision",
    "u_gradient",
    "u_accumulator",
    "u_taps",
]
UNIT_INSTANCES = {
    "walnut_slice_ffe": ["lane[0].u_ffe", "lane[1].u_ffe"],
    "walnut_slice_rotator": ["lane[0].u_rotator", "lane[1].u_rotator"],
    "walnut_slice_decision": ["lane[0].u_decision", "lane[1].u_decision"],
    "walnut_slice_gradient": ["u_gradient"],
    "walnut_slice_accumulator": ["u_accumulator"],
    "walnut_slice_taps": ["u_taps"],
}
BOUNDARY = "boundary and delays"
BOUNDARY_MODULE = "walnut_slice"
CLOCK_TREE = "clock tree"
PHYSICAL = "physical"
UNREACHED = "no load"
ORDER = UNITS + [BOUNDARY, CLOCK_TREE]
ROWS = ORDER + [PHYSICAL, UNREACHED]

PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "TIEHIGH", "TIELOW", "ENDCAP", "ANTENNACELL"}
SCAN_PINS = {"SI", "SE"}
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OWNERS_HEADER = ["instance", "source", "register"]

NAME = r"(?:\\\S+\s?|[A-Za-z_][A-Za-z0-9_$]*)"
NET = NAME + r"(?:\s*\[\d+\])?"
CONSTANT = r"\d*'[bBhHdD][0-9a-fA-FxXzZ]+"
RANGE = r"(?:\[(\d+):(\d+)\]\s*)?"
MODULE_RE = re.compile(r"module\s+(" + NAME + r")\s*\((.*)\)", re.S)
PORT_RE = re.compile(r"(input|output|inout)\s+" + RANGE + r"(" + NAME + r")")
WIRE_RE = re.compile(r"wire\s+" + RANGE + r"(" + NAME + r")")
ASSIGN_RE = re.compile(r"assign\s+(" + NET + r")\s*=\s*(" + NET + "|" + CONSTANT + r")")
INSTANCE_RE = re.compile(r"(" + NAME + r")\s+(" + NAME + r")\s*\((.*)\)", re.S)
PIN_RE = re.compile(r"\s*\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(" + NET + "|" + CONSTANT + r")?\s*\)\s*(,|$)")


class Failure(Exception):
    pass


def plain(name):
    """Netlist name without escapes and spaces, as the power table writes it."""
    return re.sub(r"\s+", "", name).replace("\\", "")


# Kit views

def read_lef(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"LEF {path} is missing")
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": set(), "size": None, "pins": {}}
                    cells[words[1]] = macro
                    name = words[1]
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = {"direction": None, "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in macro["pins"]:
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    if macro["size"] is None:
                        raise Failure(f"{path}: cell {name} has no SIZE")
                    macro = None
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is None and words[0] == "CLASS" and not macro["class"]:
                    macro["class"] = set(words[1:-1])
                elif pin is None and words[0] == "SIZE":
                    macro["size"] = float(words[1]) * float(words[3])
    if not cells:
        raise Failure("no cell in the LEF files")
    for cell in cells.values():
        cell["signal_pins"] = {name: pin for name, pin in cell["pins"].items()
                               if pin["use"] not in ("POWER", "GROUND")}
        cell["physical"] = bool(cell["class"] & PHYSICAL_CLASSES)
        cell["clocked"] = any(pin["use"] == "CLOCK" for pin in cell["signal_pins"].values())
        cell["clock_gate"] = cell["clocked"] and "GCLK" in cell["signal_pins"]
        inputs = [p for p in cell["signal_pins"].values() if p["direction"] == "INPUT"]
        outputs = [p for p in cell["signal_pins"].values() if p["direction"] == "OUTPUT"]
        cell["repeater"] = not cell["clocked"] and len(inputs) == 1 and len(outputs) == 1
    return cells


# Routed netlist

def expand(name, high, low):
    if high is None:
        return [plain(name)]
    high, low = int(high), int(low)
    step = 1 if high >= low else -1
    return [f"{plain(name)}[{bit}]" for bit in range(low, high + step, step)]


def read_netlist(path, cells):
    if not os.path.isfile(path):
        raise Failure(f"netlist {path} is missing")
    with open(path) as netlist:
        text = netlist.read()

    modules = 0
    ports = {}
    instances = {}
    aliases = []
    line = 1
    pieces = text.split(";")
    for number, piece in enumerate(pieces):
        statement = piece.strip()
        at = line + piece[:len(piece) - len(piece.lstrip())].count("\n")
        line += piece.count("\n")
        if not statement:
            continue
        if number == len(pieces) - 1:
            if statement != "endmodule":
                raise Failure(f"{path}:{at}: cannot parse '{statement[:80]}'")
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        match = MODULE_RE.fullmatch(statement)
        if match:
            modules += 1
            if modules > 1:
                raise Failure(f"{path}:{at}: a second module, the netlist must be flat")
            continue
        match = PORT_RE.fullmatch(statement)
        if match:
            direction, high, low, name = match.groups()
            for bit in expand(name, high, low):
                ports[bit] = direction
            continue
        if WIRE_RE.fullmatch(statement):
            continue
        match = ASSIGN_RE.fullmatch(statement)
        if match:
            target, source = match.groups()
            if not re.fullmatch(CONSTANT, source):
                aliases.append((plain(target), plain(source)))
            continue
        match = INSTANCE_RE.fullmatch(statement)
        if not match:
            raise Failure(f"{path}:{at}: cannot parse '{statement[:80]}'")
        cell_name, instance, connections = match.groups()
        cell = cells.get(cell_name)
        if cell is None:
            raise Failure(f"{path}:{at}: cell {cell_name} is in no LEF file")
        pins = {}
        position = 0
        while position < len(connections):
            pin_match = PIN_RE.match(connections, position)
            if not pin_match:
                raise Failure(f"{path}:{at}: cannot parse the connections of {instance.strip()}")
            pin, net, _ = pin_match.groups()
            if pin not in cell["signal_pins"]:
                raise Failure(f"{path}:{at}: {cell_name} has no pin {pin}")
            if net is not None and not re.fullmatch(CONSTANT, net):
                pins[pin] = plain(net)
            position = pin_match.end()
        name = plain(instance)
        if name in instances:
            raise Failure(f"{path}:{at}: instance {name} appears twice")
        instances[name] = (cell_name, pins)
    if modules != 1:
        raise Failure(f"{path}: no module")
    return ports, instances, aliases


# Power table

def read_power(path):
    if not os.path.isfile(path):
        raise Failure(f"power table {path} is missing")
    rows = {}
    with open(path) as table:
        lines = table.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != POWER_HEADER:
        raise Failure(f"{path}:1: header is not {' '.join(POWER_HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path}:{number}: {len(fields)} fields instead of 6")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: a power field is not a number") from None
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise Failure(f"{path}:{number}: total is not the sum of its parts")
        if fields[0] in rows:
            raise Failure(f"{path}:{number}: instance {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    return rows


# Flop owners of synthesis

def source_module(source):
    """Module of one src entry, read from its file name (file:line.column)."""
    path = source.rsplit(":", 1)[0]
    name = os.path.basename(path)
    if not name.endswith(".v") or ":" not in source:
        raise Failure(f"source {source} names no Verilog file")
    return name[:-2]


def owner_unit(source, register):
    """Unit of a register: the module of its source, and of the two lanes the
    one whose instance its hierarchical name starts with."""
    found = set()
    for entry in source.split("|"):
        module = source_module(entry)
        if module == BOUNDARY_MODULE:
            instances = [BOUNDARY]
        elif module in UNIT_INSTANCES:
            instances = [unit for unit in UNIT_INSTANCES[module] if register.startswith(unit + ".")]
        else:
            raise Failure(f"register {register} is in module {module}, which is no unit of the slice")
        if len(instances) != 1:
            raise Failure(f"register {register} is in no instance of {module}")
        found.add(instances[0])
    if len(found) != 1:
        raise Failure(f"register {register} has sources in {', '.join(sorted(found))}")
    unit = found.pop()
    if unit == BOUNDARY and any(register.startswith(other + ".") for other in UNITS):
        raise Failure(f"register {register} is inside a unit, but its source is {source}")
    return unit


def read_owners(path):
    if not os.path.isfile(path):
        raise Failure(f"owners file {path} is missing")
    owners = {}
    with open(path) as table:
        lines = table.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != OWNERS_HEADER:
        raise Failure(f"{path}:1: header is not {' '.join(OWNERS_HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or not all(fields):
            raise Failure(f"{path}:{number}: cannot parse '{line[:80]}'")
        name, source, register = fields
        if name in owners:
            raise Failure(f"{path}:{number}: flop {name} appears twice")
        try:
            owners[name] = owner_unit(source, register)
        except Failure as failure:
            raise Failure(f"{path}:{number}: {failure}") from None
    return owners


# Layout

def read_components(path):
    if not os.path.isfile(path):
        raise Failure(f"layout {path} is missing")
    components = {}
    expected = None
    with open(path) as layout:
        for number, line in enumerate(layout, start=1):
            words = line.split()
            if expected is None:
                if words[:1] == ["COMPONENTS"]:
                    expected = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[:1] == ["-"]:
                components[words[1].replace("\\", "")] = words[2]
            elif words[:1] != ["+"]:
                raise Failure(f"{path}:{number}: cannot parse '{line.strip()[:80]}'")
        else:
            raise Failure(f"{path}: no complete COMPONENTS section")
    if len(components) != expected:
        raise Failure(f"{path}: {len(components)} components instead of {expected}")
    return components


# Attribution

def attribute(ports, instances, aliases, cells, owners):
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for target, source in aliases:
        parent[root(target)] = root(source)

    drivers = {}
    loads = {}
    for name, (cell_name, pins) in instances.items():
        cell = cells[cell_name]
        for pin, net in pins.items():
            net = root(net)
            if cell["signal_pins"][pin]["direction"] == "OUTPUT":
                if net in drivers:
                    raise Failure(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for port, direction in ports.items():
        net = root(port)
        if direction == "input":
            if net in drivers:
                raise Failure(f"input port {port} is also driven by {drivers[net][0]}")
            drivers[net] = (None, port)
        else:
            loads.setdefault(net, []).append((None, port))

    units = {}
    missing = []
    for name, (cell_name, _) in instances.items():
        cell = cells[cell_name]
        if cell["physical"]:
            units[name] = PHYSICAL
        elif cell["clock_gate"]:
            units[name] = CLOCK_TREE
        elif cell["clocked"]:
            if name not in owners:
                missing.append(name)
                continue
            units[name] = owners[name]
    if missing:
        more = f" and {len(missing) - 10} more" if len(missing) > 10 else ""
        raise Failure(f"flops missing from the owners file ({len(missing)}): {', '.join(missing[:10])}{more}")
    extra = sorted(owners.keys() - units.keys())
    if extra:
        more = f" and {len(extra) - 10} more" if len(extra) > 10 else ""
        raise Failure(f"flops of the owners file missing from the netlist ({len(extra)}): {', '.join(extra[:10])}{more}")

    # A unit without flops has most likely been renamed in the RTL
    empty = [unit for unit in UNITS if unit not in set(units.values())]
    if empty:
        raise Failure(f"no flop belongs to {', '.join(empty)}")

    def clock_source(name, key, value):
        cell_name, pins = instances[name]
        for pin, net in pins.items():
            if cells[cell_name]["signal_pins"][pin][key] == value:
                return root(net)
        raise Failure(f"{name} on the clock tree has no clock input connected")

    # Clock tree, back from every clock pin through repeaters and gates
    clock_nets = set()
    for name, (cell_name, pins) in instances.items():
        cell = cells[cell_name]
        if not cell["clocked"]:
            continue
        for pin, net in pins.items():
            if cell["signal_pins"][pin]["use"] != "CLOCK":
                continue
            net = root(net)
            while net not in clock_nets:
                clock_nets.add(net)
                driver, _ = drivers.get(net, (None, None))
                if driver is None:
                    break
                driver_cell = cells[instances[driver][0]]
                if driver_cell["repeater"]:
                    units[driver] = CLOCK_TREE
                    net = clock_source(driver, "direction", "INPUT")
                elif driver_cell["clock_gate"]:
                    net = clock_source(driver, "use", "CLOCK")
                else:
                    break

    # Dummy loads that balance the tree drive nothing
    for name, (cell_name, pins) in instances.items():
        if name in units or not cells[cell_name]["repeater"]:
            continue
        nets = {cells[cell_name]["signal_pins"][p]["direction"]: root(n) for p, n in pins.items()}
        if nets.get("INPUT") in clock_nets and not loads.get(nets.get("OUTPUT")):
            units[name] = CLOCK_TREE

    # Endpoints: every flop and clock gate, and every output port
    flop_bit = {}
    port_bit = {}
    masks = dict.fromkeys(ORDER, 0)
    for name, unit in units.items():
        if unit != PHYSICAL and cells[instances[name][0]]["clocked"]:
            flop_bit[name] = len(flop_bit)
            masks[unit] |= 1 << flop_bit[name]
    for port, direction in ports.items():
        if direction != "input":
            port_bit[port] = len(flop_bit) + len(port_bit)
            masks[BOUNDARY] |= 1 << port_bit[port]

    # Fanout of every other cell to the first flops and ports
    outputs = {}
    for name, (cell_name, pins) in instances.items():
        cell = cells[cell_name]
        outputs[name] = [root(n) for p, n in pins.items() if cell["signal_pins"][p]["direction"] == "OUTPUT"]
    reach = {}
    pending = set()
    for start in instances:
        if start in units:
            continue
        stack = [start]
        while stack:
            name = stack[-1]
            if name in reach:
                stack.pop()
                continue
            waiting = []
            data = scan = 0
            for net in outputs[name]:
                for load, pin in loads.get(net, []):
                    if load is None:
                        data |= 1 << port_bit[pin]
                    elif load in flop_bit:
                        if pin in SCAN_PINS:
                            scan |= 1 << flop_bit[load]
                        else:
                            data |= 1 << flop_bit[load]
                    elif load in units:
                        continue
                    elif load in reach:
                        data |= reach[load][0]
                        scan |= reach[load][1]
                    else:
                        waiting.append(load)
            if waiting:
                if name in pending:
                    raise Failure(f"combinational loop through {name}")
                pending.add(name)
                stack.extend(waiting)
                continue
            pending.discard(name)
            reach[name] = (data, scan)
            stack.pop()

    shared = set()
    scan_only = set()
    for name, (data, scan) in reach.items():
        if not data:
            data = scan
            if scan:
                scan_only.add(name)
        if not data:
            units[name] = UNREACHED
            continue
        counts = [(data & masks[unit]).bit_count() for unit in ORDER]
        best = max(counts)
        units[name] = ORDER[counts.index(best)]
        if sum(1 for count in counts if count) > 1:
            shared.add(name)
    return units, shared, scan_only


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist of the slice")
    parser.add_argument("power", help="per-instance power table of the sign-off")
    parser.add_argument("owners", help="flop owners written by the slice's synthesis (flop_owners.txt)")
    parser.add_argument("--def", dest="layout", help="final DEF of the slice, to check fill and tap cells")
    parser.add_argument("--lef", nargs="+", help="cell LEF files, the kit's three Vt flavours by default")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        if "FLOW_HOME" not in os.environ:
            raise Failure("FLOW_HOME is not set and no --lef is given")
        kit_lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
        lefs = [os.path.join(kit_lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    cells = read_lef(lefs)
    ports, instances, aliases = read_netlist(args.netlist, cells)
    power = read_power(args.power)
    owners = read_owners(args.owners)

    # Both files must hold the same instances
    problems = []
    for name, (cell_name, _) in instances.items():
        if name not in power:
            problems.append(f"{name} ({cell_name}) is in the netlist and not in the power table")
        elif power[name][0] != cell_name:
            problems.append(f"{name} is a {cell_name} in the netlist and a {power[name][0]} in the power table")
    for name, (cell_name, *_) in power.items():
        if name in instances:
            continue
        cell = cells.get(cell_name)
        if cell is None:
            problems.append(f"{name} is a {cell_name}, which is in no LEF file")
        elif not (cell["physical"] and not cell["signal_pins"]):
            problems.append(f"{name} ({cell_name}) is in the power table and not in the netlist")

    # The netlist leaves out cells without signal pins, so those are checked against the layout
    if args.layout:
        components = read_components(args.layout)
        for name, (cell_name, *_) in power.items():
            if components.get(name, cell_name) != cell_name:
                problems.append(f"{name} is a {cell_name} in the power table and a {components[name]} in the layout")
        for name in sorted(components.keys() - power.keys()):
            problems.append(f"{name} ({components[name]}) is in the layout and not in the power table")
        for name in sorted(power.keys() - components.keys()):
            problems.append(f"{name} ({power[name][0]}) is in the power table and not in the layout")
    if problems:
        more = f" and {len(problems) - 10} more" if len(problems) > 10 else ""
        raise Failure("instances differ:\n  " + "\n  ".join(problems[:10]) + more)

    units, shared, scan_only = attribute(ports, instances, aliases, cells, owners)

    # Fill and tap cells are written to the power table alone
    for name, (cell_name, *_) in power.items():
        if name not in units:
            units[name] = PHYSICAL

    figures = {row: [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0] for row in ROWS}
    for name, (cell_name, internal, switching, leakage, total) in power.items():
        row = figures[units[name]]
        cell = cells[cell_name]
        row[0] += 1
        row[1] += cell["clocked"] and not cell["clock_gate"]
        row[2] += cell["size"]
        row[3] += internal * 1e3
        row[4] += switching * 1e3
        row[5] += leakage * 1e3
        row[6] += total * 1e3
    table_total = sum(entry[4] for entry in power.values()) * 1e3
    shared_power = sum(power[name][4] for name in shared) * 1e3
    scan_power = sum(power[name][4] for name in scan_only) * 1e3

    print(f"# Slice power by unit, from {args.power}")
    print(f"# and {args.netlist}" + (f" ({args.layout})" if args.layout else ""))
    print(f"# with the flop owners of {args.owners}")
    print("# A flop belongs to the unit whose RTL file holds its register, by the")
    print("# source line in the owners file, and a register of walnut_slice.v to")
    print("# boundary and delays. The two lanes share their source lines, so a")
    print("# lane's flops are told apart by the register's hierarchical name.")
    print("# Any other cell belongs to the units of the flop D pins and output ports")
    print("# that its output reaches first through combinational logic, output ports")
    print("# counting for boundary and delays. Where it reaches several units it goes")
    print("# to the one with most of the reached flops, and a tie goes to the first")
    print("# in the order of this table. A cell that reaches only scan pins (SI, SE)")
    print("# is placed by those instead.")
    print("# Clock buffers, dummy loads and clock gates are the clock tree, and fill,")
    print("# decap, tap and tie cells are physical. Area is the LEF size.")
    if not args.layout:
        print("# Fill and tap cells were not checked, as no layout was given.")
    print()
    print(f"{'unit':<20} {'cells':>7} {'flops':>6} {'area_um2':>9} {'internal_mw':>11} {'switching_mw':>12}"
          f" {'leakage_mw':>10} {'total_mw':>9} {'share':>6}")
    sums = [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for unit in ROWS:
        row = figures[unit]
        if unit == UNREACHED and not row[0]:
            continue
        sums = [a + b for a, b in zip(sums, row)]
        share = 100.0 * row[6] / table_total if table_total else 0.0
        print(f"{unit:<20} {row[0]:>7d} {row[1]:>6d} {row[2]:>9.1f} {row[3]:>11.4f} {row[4]:>12.4f}"
              f" {row[5]:>10.4f} {row[6]:>9.4f} {share:>5.1f}%")
    print(f"{'total':<20} {sums[0]:>7d} {sums[1]:>6d} {sums[2]:>9.1f} {sums[3]:>11.4f} {sums[4]:>12.4f}"
          f" {sums[5]:>10.4f} {sums[6]:>9.4f}")
    print()
    print(f"{len(shared)} cells reach flops of more than one unit ({shared_power:.4f} mW),"
          f" {len(scan_only)} reach scan pins only ({scan_power:.4f} mW)")

    difference = abs(sums[6] - table_total)
    verdict = "PASS" if difference <= 1e-3 * abs(table_total) else "FAIL"
    print(f"{verdict} units add up to {sums[6]:.4f} mW against the table's {table_total:.4f} mW"
          f" (limit 0.1%)")
    if figures[UNREACHED][0]:
        print(f"# {figures[UNREACHED][0]} cells reach no flop or output port")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"unit_power: {failure}", file=sys.stderr)
        sys.exit(1)
