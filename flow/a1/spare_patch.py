#!/usr/bin/env python3
"""Maps a functional change onto the spare cells of a routed block: rewiring only, no cell added or moved."""
import argparse
import gzip
import hashlib
import itertools
import random
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--database", required=True, help="dump of the routed block")
parser.add_argument("--netlist", required=True, help="synthesized netlist of the new rtl")
parser.add_argument("--registers", required=True, help="register record of the new synthesis")
parser.add_argument("--held", nargs="*", default=[], help="inputs held at 0 in the functional mode")
parser.add_argument("--dropped", nargs="*", default=[], help="outputs that are not compared")
parser.add_argument("--spare-prefix", default="spare_")
parser.add_argument("--families", nargs="+", required=True, help="spare cell families that may be taken")
parser.add_argument("--max-divisors", type=int, default=4)
parser.add_argument("--max-gates", type=int, default=3)
parser.add_argument("--exclude-cluster", nargs="*", default=[], help="spare clusters not to take")
parser.add_argument("--patch", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# cell functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            cell = None
            pin = None
            depth = 0
            for line in source:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match and depth == 1:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "functions": {}, "sequential": False})
                    cell_depth = depth
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match and cell is not None:
                    pin = match.group(1)
                    pin_depth = depth
                if cell is not None and (re.match(r"(ff|latch|statetable)\s*\(", stripped)
                                         or stripped.startswith("clock_gating_integrated_cell")):
                    cell["sequential"] = True
                if pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        cell["pins"][pin] = match.group(1).upper()
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        cell["functions"][pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^'&|]|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "(":
            value = expression()
            take()
        elif token == "!":
            inner = primary()
            value = lambda inputs, inner=inner: ~inner(inputs)
        elif token in ("0", "1"):
            constant = 0 if token == "0" else -1
            value = lambda inputs, constant=constant: constant
        else:
            value = lambda inputs, token=token: inputs[token]
        while peek() == "'":
            take()
            inner = value
            value = lambda inputs, inner=inner: ~inner(inputs)
        return value

    def term():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            right = primary()
            left = value
            value = lambda inputs, left=left, right=right: left(inputs) & right(inputs)
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            right = term()
            left = value
            value = lambda inputs, left=left, right=right: left(inputs) ^ right(inputs)
        return value

    def expression():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            right = xor_term()
            left = value
            value = lambda inputs, left=left, right=right: left(inputs) | right(inputs)
        return value

    return expression()


def canonical(name):
    return name.replace("\\", "")


# netlists
class Netlist:
    def __init__(self):
        self.insts = {}
        self.places = {}
        self.untouchable = set()
        self.ports = {}
        self.fixed_nets = set()
        self.units = 1000
        self.raw = {}
        self.kinds = {}

    def finish(self, library, terms):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                direction = terms.get(master, {}).get(pin) or library.get(master, {}).get("pins", {}).get(pin)
                if direction is None:
                    sys.exit(f"no direction for {master}/{pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("", name)
            else:
                self.loads[net].append(("", name))


def read_dump(path):
    netlist = Netlist()
    terms = defaultdict(dict)
    current = None
    with open(path) as source:
        for line in source:
            fields = line.split()
            tag = fields[0]
            if tag == "C":
                current[1][fields[1]] = fields[2]
            elif tag == "I":
                raw, master, x, y, status, untouchable = fields[1:7]
                name = canonical(raw)
                netlist.raw[name] = raw
                current = (master, {})
                netlist.insts[name] = current
                netlist.places[name] = (int(x), int(y))
                if untouchable == "1":
                    netlist.untouchable.add(name)
            elif tag == "B":
                netlist.ports[fields[1]] = (fields[2], fields[3])
            elif tag == "T":
                terms[fields[1]][fields[2]] = fields[3]
            elif tag == "M":
                netlist.kinds[fields[1]] = fields[2]
            elif tag == "D":
                netlist.fixed_nets.add(fields[1])
            elif tag == "U":
                netlist.units = int(fields[1])
    return netlist, terms


def read_verilog(path):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    identifier = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("module") or statement.startswith("endmodule"):
            continue
        match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(" + identifier + ")", statement)
        if match:
            direction = match.group(1).upper()
            name = canonical(match.group(5).strip())
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.ports[f"{name}[{bit}]"] = (direction, f"{name}[{bit}]")
            else:
                netlist.ports[name] = (direction, name)
            continue
        if statement.startswith("wire") or statement.startswith("reg"):
            continue
        if statement.startswith("assign"):
            sys.exit(f"assign statements are not read: {statement[:80]}")
        match = re.match(r"(" + identifier + r")\s*(" + identifier + r")\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"unread statement: {statement[:80]}")
        master = match.group(1).strip()
        name = canonical(match.group(2).strip())
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^)]*?)\s*\)", match.group(3), re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [canonical(bit.strip()) for bit in value[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = canonical(value)
        netlist.insts[name] = (master, pins)
    for name, (master, pins) in netlist.insts.items():
        for pin, net in pins.items():
            if re.match(r"\d+'b[01]$", net):
                sys.exit(f"constant on {name}/{pin} is not read")
    return netlist


def read_registers(path):
    registers = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            source_name, fate, instance, pin, polarity = fields[:5]
            if fate != "kept":
                continue
            registers[canonical(instance)] = (source_name, pin, polarity == "inverted")
    return registers


library = read_liberty(arguments.liberty)
functions = {}
for cell_name, cell in library.items():
    if cell["sequential"]:
        continue
    compiled = {}
    for pin, text in cell["functions"].items():
        if cell["pins"].get(pin) == "OUTPUT":
            compiled[pin] = compile_function(text)
    if compiled:
        functions[cell_name] = compiled

database, terms = read_dump(arguments.database)
new = read_verilog(arguments.netlist)
database.finish(library, terms)
new.finish(library, terms)
registers = read_registers(arguments.registers)


def is_flop(master):
    return master.startswith("DFF") or master.startswith("SDF")


def is_gate(master):
    return master.startswith("ICG")


def is_block(master):
    return database.kinds.get(master) == "block"


def is_spare(name):
    return name.startswith(arguments.spare_prefix)


# the database's registers carry the instance names of synthesis, so both netlists share one record
unknown = [name for name, (master, _) in database.insts.items()
           if is_flop(master) and name not in registers and not is_spare(name)]
if unknown:
    sys.exit(f"registers of the database that the new synthesis lacks: {unknown[:10]}")
added = [name for name, (master, _) in new.insts.items() if is_flop(master) and name not in database.insts]
if added:
    sys.exit(f"the new netlist has registers that the database lacks, which spares would have to hold: {added[:10]}")


# random values at the cut points, the same for the same name in both netlists
def pattern(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    quarter = WIDTH // 4
    plain = generator.getrandbits(2 * quarter)
    high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    return plain | (high << (2 * quarter)) | (low << (3 * quarter))


def trusted(value):
    ones = bin(value).count("1")
    return 16 <= ones <= WIDTH - 16


def direction_of(master, pin):
    return terms.get(master, {}).get(pin) or library.get(master, {}).get("pins", {}).get(pin)


def simulate(netlist):
    values = {}
    for name, (direction, net) in netlist.ports.items():
        if direction == "INPUT":
            values[net] = 0 if name in arguments.held else pattern("port " + name)
    for net in netlist.loads:
        if net not in netlist.driver:
            values[net] = 0
    order = []
    waiting = {}
    for name, (master, pins) in netlist.insts.items():
        if is_flop(master) or is_gate(master) or master not in functions:
            for pin, net in pins.items():
                if direction_of(master, pin) != "OUTPUT":
                    continue
                if is_flop(master):
                    source_name, _, inverted = registers.get(name, (name, pin, pin == "QN"))
                    value = pattern("register " + source_name)
                    values[net] = (MASK ^ value) if inverted else value
                else:
                    values[net] = pattern(f"block {name} {pin}")
            continue
        inputs = [net for pin, net in pins.items() if pin not in functions[master]]
        waiting[name] = len(inputs)
        order.append(name)
    readers = defaultdict(list)
    for name in order:
        master, pins = netlist.insts[name]
        for pin, net in pins.items():
            if pin not in functions[master]:
                readers[net].append(name)
    ready = [name for name in order if waiting[name] == 0]
    for net in list(values):
        for reader in readers.get(net, []):
            waiting[reader] -= 1
            if waiting[reader] == 0:
                ready.append(reader)
    while ready:
        name = ready.pop()
        master, pins = netlist.insts[name]
        inputs = defaultdict(int, {pin: values.get(net, 0) for pin, net in pins.items() if pin not in functions[master]})
        for pin, function in functions[master].items():
            if pin in pins:
                net = pins[pin]
                values[net] = function(inputs) & MASK
                for reader in readers.get(net, []):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
    for name in order:
        if waiting[name] > 0:
            master, pins = netlist.insts[name]
            undriven = [net for pin, net in pins.items() if pin not in functions[master] and net not in netlist.driver]
            if not undriven:
                sys.exit(f"combinational loop through {name}")
    return values


database_values = simulate(database)
new_values = simulate(new)


# compared points
def endpoints(netlist):
    points = {}
    for name, (master, pins) in netlist.insts.items():
        if is_flop(master):
            if is_spare(name):
                continue
            source_name = registers.get(name, (name,))[0]
            if "D" in pins:
                points[("register", source_name)] = (name, "D")
        elif is_gate(master):
            for pin in ("ENA", "SE"):
                if pin in pins:
                    points[("gate", name, pin)] = (name, pin)
        elif is_block(master):
            for pin, net in pins.items():
                if terms.get(master, {}).get(pin) == "INPUT":
                    points[("block", name, pin)] = (name, pin)
    for name, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT" and not any(name == port or name.startswith(port + "[") for port in arguments.dropped):
            points[("port", name)] = ("", name)
    return points


def net_at(netlist, point):
    inst, pin = point
    return netlist.ports[pin][1] if inst == "" else netlist.insts[inst][1].get(pin)


database_points = endpoints(database)
new_points = endpoints(new)
missing = [key for key in new_points if key not in database_points]
if missing:
    sys.exit(f"points of the new netlist that the database lacks: {missing[:10]}")
changed = []
unsure = 0
for key, point in new_points.items():
    before = database_values.get(net_at(database, database_points[key]), 0)
    after = new_values.get(net_at(new, point), 0)
    if before != after:
        changed.append(key)
    elif not trusted(after):
        unsure += 1
if not changed:
    sys.exit("no point differs between the database and the new netlist")
for key in changed:
    if key[0] != "register":
        sys.exit(f"changed point {key} is not a register input, which this script does not edit")


def location(inst):
    return database.places[inst]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def microns(value):
    return value / database.units


def clock_net(netlist, net):
    return any(pin in ("CLK", "clk", "GCLK") for _, pin in netlist.loads.get(net, []))


# database nets that may feed the spares: trusted values, not clocks, not tie nets, not driven by spares
by_value = defaultdict(list)
for net, value in database_values.items():
    if not trusted(value) or net in database.fixed_nets or clock_net(database, net):
        continue
    driver = database.driver.get(net)
    if driver is None or (driver[0] and (driver[0] in database.untouchable or is_spare(driver[0]))):
        continue
    by_value[value].append(net)


def driver_place(net, fallback):
    inst, _ = database.driver[net]
    return location(inst) if inst else fallback


def new_cone(net, limit=400):
    seen = []
    stack = [net]
    visited = set()
    while stack and len(seen) < limit:
        current = stack.pop()
        if current in visited:
            continue
        visited.add(current)
        seen.append(current)
        driver = new.driver.get(current)
        if driver is None or driver[0] == "":
            continue
        master, pins = new.insts[driver[0]]
        if is_flop(master) or is_gate(master) or master not in functions:
            continue
        stack.extend(input_net for pin, input_net in pins.items() if pin not in functions[master])
    return seen


def old_cone(net, depth):
    seen = [net]
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            driver = database.driver.get(current)
            if driver is None or driver[0] == "":
                continue
            master, pins = database.insts[driver[0]]
            if is_flop(master) or is_gate(master) or master not in functions:
                continue
            following.extend(input_net for pin, input_net in pins.items() if pin not in functions[master])
        seen.extend(following)
        frontier = following
    return seen


def function_of(target, nets):
    """The observed truth table of target over the nets, or None where target is not a function of them."""
    values = [database_values[net] for net in nets]
    table = {}
    for minterm in range(1 << len(nets)):
        mask = MASK
        for index, value in enumerate(values):
            mask &= value if (minterm >> index) & 1 else MASK ^ value
            if not mask:
                break
        if not mask:
            continue
        hit = target & mask
        if hit == mask:
            table[minterm] = 1
        elif hit == 0:
            table[minterm] = 0
        else:
            return None
    return table


# spare clusters with the cells still free: inputs on the cluster's tie net and no output connected
family_of = {}
for name, (master, pins) in database.insts.items():
    match = re.match(r"(.+?)x(p?\d+(?:p\d+)?)(?:f|DC)?_ASAP7_75t_(R|L|SL)$", master)
    family_of[master] = match.group(1) if match else master
clusters = defaultdict(dict)
for name, (master, pins) in database.insts.items():
    if not is_spare(name) or family_of[master] not in arguments.families:
        continue
    cluster = name.rsplit("_", 1)[0]
    if cluster in arguments.exclude_cluster:
        continue
    outputs = [pin for pin in pins if direction_of(master, pin) == "OUTPUT"]
    inputs = [net for pin, net in pins.items() if direction_of(master, pin) == "INPUT"]
    if outputs or any(net != f"{cluster}_low" for net in inputs):
        continue
    if master not in functions or len(functions[master]) != 1:
        continue
    clusters[cluster][family_of[master]] = name
if not clusters:
    sys.exit("no free spare cell of the listed families")


# trees of spare cells over the divisors, fewest cells first; a cluster holds one cell of each family
def input_pins(master):
    return sorted(pin for pin, direction in library[master]["pins"].items()
                  if direction == "INPUT" and pin not in functions[master])


def synthesize(table, size, available):
    """Trees of spare cells realizing table over size inputs and the tie net, fewest cells first."""
    full = (1 << (1 << size)) - 1
    care = 0
    want = 0
    for minterm, value in table.items():
        care |= 1 << minterm
        if value:
            want |= 1 << minterm
    literals = [(0, ("tie",))]
    for index in range(size):
        truth = 0
        for minterm in range(1 << size):
            if (minterm >> index) & 1:
                truth |= 1 << minterm
        literals.append((truth, ("input", index)))
    masters = {family: master for family, master in available.items()}
    levels = [literals]
    solutions = []
    for gates in range(1, arguments.max_gates + 1):
        level = {}
        for family, master in masters.items():
            pins = input_pins(master)
            function = next(iter(functions[master].values()))
            for split in itertools.product(range(gates), repeat=len(pins)):
                if sum(split) != gates - 1:
                    continue
                choices = [levels[part] for part in split]
                for combination in itertools.product(*choices):
                    used = [family]
                    for _, tree in combination:
                        used += tree_families(tree)
                    if len(used) != len(set(used)):
                        continue
                    inputs = defaultdict(int, {pin: truth for pin, (truth, _) in zip(pins, combination)})
                    truth = function(inputs) & full
                    key = (truth, tuple(sorted(used)))
                    if key in level:
                        continue
                    tree = ("cell", family, tuple(zip(pins, (subtree for _, subtree in combination))))
                    level[key] = (truth, tree)
                    if truth & care == want:
                        solutions.append(tree)
        levels.append(list(level.values()))
        if solutions:
            return solutions
    return solutions


def tree_families(tree):
    if tree[0] != "cell":
        return []
    found = [tree[1]]
    for _, subtree in tree[2]:
        found += tree_families(subtree)
    return found


def awkward(tree):
    """Tied and repeated inputs, which a tree of the same size may do without."""
    if tree[0] != "cell":
        return 0
    leaves = [subtree for _, subtree in tree[2] if subtree[0] != "cell"]
    count = sum(1 for leaf in leaves if leaf[0] == "tie") + len(leaves) - len(set(leaves))
    return count + sum(awkward(subtree) for _, subtree in tree[2])


def tree_text(tree, names):
    if tree[0] == "tie":
        return "0"
    if tree[0] == "input":
        return names[tree[1]]
    return f"{tree[1]}(" + ", ".join(f"{pin}={tree_text(subtree, names)}" for pin, subtree in tree[2]) + ")"


# one patch for each group of changed registers that share the old data net and the new function
groups = defaultdict(list)
for key in changed:
    inst, pin = database_points[key]
    old_net = database.insts[inst][1][pin]
    target = new_values[net_at(new, new_points[key])]
    groups[(old_net, target)].append((key, inst, pin))

report = []
commands = []
taken = set()
net_count = [0]
for (old_net, target), members in groups.items():
    loads = [location(inst) for _, inst, _ in members]
    centre = (sum(x for x, _ in loads) // len(loads), sum(y for _, y in loads) // len(loads))
    report.append(f"group of {len(members)} registers on {old_net}: " + " ".join(key[1] for key, _, _ in members))
    for _, inst, _ in members:
        report.append(f"  load {inst} at {microns(location(inst)[0]):.2f} {microns(location(inst)[1]):.2f} um")

    # divisors: the old data net, what the new cone computes, and the old cone near the data net
    pool = []
    for net in [old_net] + old_cone(old_net, 4):
        if net in database_values and database_values[net] in by_value and net not in pool:
            pool.append(net)
    first = next(iter(members))
    for net in new_cone(net_at(new, new_points[first[0]])):
        value = new_values.get(net)
        if value is None:
            continue
        for candidate in (value, MASK ^ value):
            nets = by_value.get(candidate, [])
            if nets:
                nearest = min(nets, key=lambda other: distance(driver_place(other, centre), centre))
                if nearest not in pool:
                    pool.append(nearest)
    seen_values = set()
    unique = []
    for net in pool:
        if database_values[net] not in seen_values:
            seen_values.add(database_values[net])
            unique.append(net)
    pool = unique
    report.append(f"  divisor pool {len(pool)} nets")

    best = None
    for size in range(1, arguments.max_divisors + 1):
        feasible = []
        for nets in itertools.combinations(pool, size):
            table = function_of(target, nets)
            if table is not None:
                feasible.append((nets, table))
        if not feasible:
            continue
        report.append(f"  {len(feasible)} sets of {size} divisors carry the new function")
        for nets, table in feasible:
            for cluster, available in sorted(clusters.items()):
                free = {family: database.insts[name][0] for family, name in available.items() if name not in taken}
                place = location(next(iter(available.values())))
                reach = sum(distance(driver_place(net, place), place) for net in nets) + \
                    sum(distance(load, place) for load in loads)
                for tree in synthesize(table, size, free):
                    cost = (len(tree_families(tree)), 0 if old_net in nets else 1, reach, awkward(tree))
                    if best is None or cost < best[0]:
                        best = (cost, nets, table, cluster, tree)
        if best is not None:
            break
    if best is None:
        sys.exit(f"no tree of at most {arguments.max_gates} free spare cells over at most "
                 f"{arguments.max_divisors} divisors carries the new function of {old_net}")
    cost, nets, table, cluster, tree = best
    names = list(nets)
    report.append(f"  divisors " + " ".join(names))
    for net in names:
        inst, pin = database.driver[net]
        where = location(inst) if inst else None
        report.append(f"    {net} from {inst or 'port'}/{pin}" +
                      (f" at {microns(where[0]):.2f} {microns(where[1]):.2f} um" if where else ""))
    report.append("  table " + " ".join(f"{minterm:0{len(names)}b}:{value}" for minterm, value in sorted(table.items())))
    place = location(next(iter(clusters[cluster].values())))
    report.append(f"  cluster {cluster} at {microns(place[0]):.2f} {microns(place[1]):.2f} um, "
                  f"{len(tree_families(tree))} cells, wire to reach {microns(cost[2]):.1f} um")
    report.append(f"  tree {tree_text(tree, names)}")

    # patch commands
    def emit(subtree):
        if subtree[0] == "tie":
            return f"{cluster}_low"
        if subtree[0] == "input":
            return names[subtree[1]]
        family = subtree[1]
        spare = clusters[cluster][family]
        taken.add(spare)
        inputs = [(pin, emit(child)) for pin, child in subtree[2]]
        net_count[0] += 1
        output = f"a1_net_{net_count[0]}"
        commands.append(f"eco_take_spare {{{database.raw[spare]}}}")
        commands.append(f"eco_add_net {{{output}}}")
        output_pin = next(iter(functions[database.insts[spare][0]]))
        commands.append(f"eco_connect {{{database.raw[spare]}}} {output_pin} {{{output}}}")
        for pin, net in inputs:
            commands.append(f"eco_connect {{{database.raw[spare]}}} {pin} {{{net}}}")
        report.append(f"  spare {spare} {database.insts[spare][0]} drives {output}")
        return output
    result = emit(tree)
    for _, inst, pin in members:
        commands.append(f"eco_connect {{{database.raw[inst]}}} {pin} {{{result}}}")

with open(arguments.patch, "w") as target_file:
    target_file.write("\n".join(commands) + "\n")
with open(arguments.report, "w") as report_file:
    report_file.write(f"compared points {len(new_points)}, changed {len(changed)}, "
                      f"alike but seldom toggled {unsure} (left to the equivalence check)\n")
    for key in changed:
        report_file.write("changed " + " ".join(key) + "\n")
    report_file.write("\n".join(report) + "\n")
    report_file.write(f"spares taken {len(taken)}, cells added 0, cells removed 0\n")
print(open(arguments.report).read())
