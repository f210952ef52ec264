#!/usr/bin/env python3
"""Writes the edits that bring a routed database to a new netlist, by register and port names."""
import argparse
import gzip
import hashlib
import random
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--database", required=True, help="dump of the routed block")
parser.add_argument("--netlist", required=True, help="synthesized netlist of the new rtl")
parser.add_argument("--old-netlist", required=True, help="synthesized netlist of the frozen rtl")
parser.add_argument("--old-registers", required=True, help="register record of the frozen synthesis")
parser.add_argument("--new-registers", required=True, help="register record of the new synthesis")
parser.add_argument("--held", nargs="*", default=[], help="inputs held at 0 in the functional mode")
parser.add_argument("--dropped", nargs="*", default=[], help="outputs that are not compared")
parser.add_argument("--twins", nargs="*", default=[], help="pairs of flop and scan twin names")
parser.add_argument("--spare-prefix", default="spare_")
parser.add_argument("--spare-reach", type=float, default=20.0, help="um")
parser.add_argument("--solver", default="z3", help="SMT solver for the points that random values do not tell apart")
parser.add_argument("--solver-seconds", type=int, default=120)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--work", required=True, help="folder for the solver's files")
parser.add_argument("--patch", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

WIDTH = 2048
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
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = expression()
            take()
            term = inner
        elif token == "0":
            term = "0"
        elif token == "1":
            term = "MASK"
        else:
            term = f"v[{token!r}]"
        while peek() == "'":
            take()
            term = f"(MASK ^ {term})"
        return term

    def product():
        term = primary()
        while peek() == "*" or (peek() not in (None, ")", "+", "^")):
            if peek() == "*":
                take()
            term = f"({term} & {primary()})"
        return term

    def exclusive():
        term = product()
        while peek() == "^":
            take()
            term = f"({term} ^ {product()})"
        return term

    def expression():
        term = exclusive()
        while peek() == "+":
            take()
            term = f"({term} | {exclusive()})"
        return term

    return eval(f"lambda v: {expression()}", {"MASK": MASK})


def smt_function(text, operand):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = expression()
            take()
        elif token == "0":
            term = "false"
        elif token == "1":
            term = "true"
        else:
            term = operand(token)
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    def product():
        term = primary()
        while peek() == "*" or (peek() not in (None, ")", "+", "^")):
            if peek() == "*":
                take()
            term = f"(and {term} {primary()})"
        return term

    def exclusive():
        term = product()
        while peek() == "^":
            take()
            term = f"(xor {term} {product()})"
        return term

    def expression():
        term = exclusive()
        while peek() == "+":
            take()
            term = f"(or {term} {exclusive()})"
        return term

    return expression()


def canonical(name):
    return name.replace("\\", "")


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# netlists
class Netlist:
    def __init__(self):
        self.masters = {}
        self.insts = {}
        self.places = {}
        self.status = {}
        self.untouchable = set()
        self.ports = {}
        self.fixed_nets = set()
        self.units = 1000
        self.raw = {}
        self.kinds = {}

    def finish(self, library, terms):
        self.directions = {}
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
    kinds = {}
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
                netlist.status[name] = status
                if untouchable == "1":
                    netlist.untouchable.add(name)
            elif tag == "B":
                netlist.ports[fields[1]] = (fields[2], fields[3])
            elif tag == "T":
                terms[fields[1]][fields[2]] = fields[3]
            elif tag == "M":
                kinds[fields[1]] = fields[2]
            elif tag == "D":
                netlist.fixed_nets.add(fields[1])
            elif tag == "U":
                netlist.units = int(fields[1])
    netlist.kinds = kinds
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
old_registers = read_registers(arguments.old_registers)

new_registers = read_registers(arguments.new_registers)
twins = dict(zip(arguments.twins[::2], arguments.twins[1::2]))


def is_flop(master):
    return master.startswith("DFF") or master.startswith("SDF")


def is_gate(master):
    return master.startswith("ICG")


def is_block(master):
    return database.kinds.get(master) == "block"


# random values at the cut points, the same for the same name in both netlists
def pattern(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    plain = generator.getrandbits(1024)
    high = generator.getrandbits(512) | generator.getrandbits(512) | generator.getrandbits(512)
    low = generator.getrandbits(512) & generator.getrandbits(512) & generator.getrandbits(512)
    return plain | (high << 1024) | (low << 1536)


def trusted(value):
    ones = bin(value).count("1")
    return 8 <= ones <= WIDTH - 8


def simulate(netlist, registers):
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
                direction = terms.get(master, {}).get(pin) or library.get(master, {}).get("pins", {}).get(pin)
                if direction != "OUTPUT":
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
    # comb cells in topological order
    readers = defaultdict(list)
    for name in order:
        master, pins = netlist.insts[name]
        for pin, net in pins.items():
            if pin not in functions[master]:
                readers[net].append(name)
    ready = [name for name in order if waiting[name] == 0]
    done = set(values)
    for net in list(done):
        for reader in readers.get(net, []):
            waiting[reader] -= 1
            if waiting[reader] == 0:
                ready.append(reader)
    while ready:
        name = ready.pop()
        master, pins = netlist.insts[name]
        inputs = {pin: values.get(net, 0) for pin, net in pins.items() if pin not in functions[master]}
        for pin, function in functions[master].items():
            if pin in pins:
                net = pins[pin]
                values[net] = function(defaultdict(int, inputs)) & MASK
                for reader in readers.get(net, []):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
    # undriven inputs read 0, and a cell left waiting sits on a loop or an undriven net
    for name in order:
        if waiting[name] > 0:
            master, pins = netlist.insts[name]
            undriven = [net for pin, net in pins.items() if pin not in functions[master] and net not in values and net not in netlist.driver]
            if not undriven:
                sys.exit(f"combinational loop through {name}")
    return values


# cone shapes by cell function, blind to size and threshold, for points that random values seldom tell apart
def shapes(netlist, registers):
    memo_shapes = {}

    def shape(net):
        if net in memo_shapes:
            return memo_shapes[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo_shapes:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                memo_shapes[current] = "undriven"
                stack.pop()
                continue
            inst, pin = driver
            if inst == "":
                memo_shapes[current] = "port " + pin
                stack.pop()
                continue
            master, pins = netlist.insts[inst]
            if is_flop(master):
                source_name, _, inverted = registers.get(inst, (inst, pin, pin == "QN"))
                memo_shapes[current] = f"register {source_name} {inverted}"
                stack.pop()
                continue
            if master not in functions:
                memo_shapes[current] = f"block {inst} {pin}"
                stack.pop()
                continue
            inputs = sorted((input_pin, input_net) for input_pin, input_net in pins.items() if input_pin not in functions[master])
            pending = [input_net for _, input_net in inputs if input_net not in memo_shapes]
            if pending:
                stack.extend(pending)
                continue
            text = library[master]["functions"][pin]
            if re.fullmatch(r"\s*\(?\s*[A-Z]\w*\s*\)?\s*", text):
                memo_shapes[current] = memo_shapes[inputs[0][1]]
            else:
                parts = [text] + [f"{input_pin}={memo_shapes[input_net]}" for input_pin, input_net in inputs]
                memo_shapes[current] = hashlib.sha256("|".join(parts).encode()).hexdigest()
            stack.pop()
        return memo_shapes[net]
    return shape


old = read_verilog(arguments.old_netlist)
old.finish(library, terms)
old_shape = shapes(old, old_registers)
new_shape = shapes(new, new_registers)
database_shape = shapes(database, old_registers)
database_values = simulate(database, old_registers)
new_values = simulate(new, new_registers)


# compared points
def endpoints(netlist, registers):
    points = {}
    for name, (master, pins) in netlist.insts.items():
        if is_flop(master):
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


database_points = endpoints(database, old_registers)
new_points = endpoints(new, new_registers)
old_points = endpoints(old, old_registers)


def shape_at(netlist, shape, point):
    inst, pin = point
    net = netlist.ports[pin][1] if inst == "" else netlist.insts[inst][1].get(pin)
    return shape(net) if net is not None else "open"


def value_at(netlist, values, point):
    inst, pin = point
    if inst == "":
        net = netlist.ports[pin][1]
    else:
        net = netlist.insts[inst][1].get(pin)
    return values.get(net, 0) if net is not None else 0


# the points that random values do not tell apart are proved with the solver, cone against cone
def cone_terms(netlist, registers, shape, net, lines, declared, names):
    # a net goes by its cone's shape, so that cones alike in both netlists share one symbol
    stack = [net]
    while stack:
        current = stack.pop()
        key = shape(current)
        if key in declared:
            continue
        symbol = f"|{key}|"
        driver = netlist.driver.get(current)
        if driver is None:
            declared[key] = "false"
            continue
        inst, pin = driver
        if inst == "":
            if pin in arguments.held:
                declared[key] = "false"
            else:
                names.add(symbol)
                declared[key] = symbol
            continue
        master, pins = netlist.insts[inst]
        if is_flop(master):
            source_name, _, inverted = registers.get(inst, (inst, pin, pin == "QN"))
            state = f"|register {source_name}|"
            names.add(state)
            declared[key] = f"(not {state})" if inverted else state
            continue
        if master not in functions:
            names.add(symbol)
            declared[key] = symbol
            continue
        inputs = {input_pin: input_net for input_pin, input_net in pins.items() if input_pin not in functions[master]}
        missing = [input_net for input_net in inputs.values() if shape(input_net) not in declared]
        if missing:
            stack.append(current)
            stack.extend(missing)
            continue

        def operand(token):
            if token not in inputs:
                return "false"
            return declared[shape(inputs[token])]
        declared[key] = symbol
        lines.append(f"(declare-const {symbol} Bool)")
        lines.append(f"(assert (= {symbol} {smt_function(library[master]['functions'][pin], operand)}))")
    return declared[shape(net)]


def net_at(netlist, point):
    inst, pin = point
    return netlist.ports[pin][1] if inst == "" else netlist.insts[inst][1].get(pin)


def prove(keys):
    paths = []
    for index, key in enumerate(keys):
        lines = []
        declared = {}
        names = set()
        before = cone_terms(database, old_registers, database_shape, net_at(database, database_points[key]), lines, declared, names)
        after = cone_terms(new, new_registers, new_shape, net_at(new, new_points[key]), lines, declared, names)
        text = [f"(declare-const {name} Bool)" for name in sorted(names)] + lines
        text += [f"(assert (not (= {before} {after})))", "(check-sat)"]
        path = f"{arguments.work}/point_{index}.smt2"
        with open(path, "w") as target:
            target.write("\n".join(text) + "\n")
        paths.append(path)

    def solve(path):
        try:
            result = subprocess.run([arguments.solver, "-smt2", f"-T:{arguments.solver_seconds}", path],
                                    capture_output=True, text=True)
            return result.stdout.strip()
        except OSError:
            return "missing"
    with ThreadPoolExecutor(arguments.threads) as pool:
        answers = list(pool.map(solve, paths))
    # an answer other than unsat counts as a change, which copies the cone and stays correct
    return [answer != "unsat" for answer in answers]


changed = []
unsure = []
for key, point in new_points.items():
    if key not in database_points:
        if key[0] != "register":
            sys.exit(f"the new netlist has {key}, which the database lacks")
        changed.append(key)
        continue
    before = value_at(database, database_values, database_points[key])
    after = value_at(new, new_values, point)
    same_shape = key in old_points and shape_at(old, old_shape, old_points[key]) == shape_at(new, new_shape, point)
    if before != after:
        changed.append(key)
    elif not same_shape and not trusted(after):
        unsure.append(key)
differs = prove(unsure)
proved = [key for key, different in zip(unsure, differs) if not different]
changed += [key for key, different in zip(unsure, differs) if different]
gone = [key for key in database_points if key not in new_points and key[0] == "register"
        and not key[1].startswith(arguments.spare_prefix)]
if gone:
    sys.exit(f"registers of the database that the new netlist lacks: {gone[:10]}")


# existing nets by value, for reuse inside the new cones
def clock_net(netlist, net):
    return any(pin in ("CLK", "clk", "GCLK") for _, pin in netlist.loads.get(net, []))


by_value = defaultdict(list)
for net, value in database_values.items():
    if not trusted(value) or net in database.fixed_nets or clock_net(database, net):
        continue
    driver = database.driver.get(net)
    if driver is None or driver[0] in database.untouchable:
        continue
    by_value[value].append(net)


def location(inst):
    return database.places[inst]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def nearest_net(nets, target):
    def cost(net):
        inst, pin = database.driver[net]
        place = location(inst) if inst else (10 ** 9, 10 ** 9)
        return distance(place, target)
    return min(nets, key=cost)


def family(master):
    match = re.match(r"(.+?)x(p?\d+(?:p\d+)?)(?:f|DC)?_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else master


spares = {}
for name, (master, pins) in database.insts.items():
    if name.startswith(arguments.spare_prefix) and family(master) not in ("TIELO", "TIEHI"):
        spares[name] = master

commands = []
added = []
used_spares = []
touched = set()
counter = [0]
memo = {}
database_register = {source_name: name for name, (source_name, _, _) in old_registers.items() if name in database.insts}


def new_name(kind):
    counter[0] += 1
    return f"eco_{kind}_{counter[0]}"


def take_spare(master, target):
    reach = arguments.spare_reach * database.units
    choices = [name for name, spare_master in spares.items()
               if family(spare_master) == family(master) and distance(location(name), target) <= reach]
    if not choices:
        return None
    choice = min(choices, key=lambda name: distance(location(name), target))
    del spares[choice]
    return choice


def place_cell(master, target):
    spare = take_spare(master, target)
    if spare is not None:
        commands.append(f"eco_take_spare {{{database.raw[spare]}}}")
        used_spares.append((spare, database.insts[spare][0], master))
        return database.raw[spare]
    name = new_name("cell")
    commands.append(f"eco_add_cell {{{name}}} {master} {target[0]} {target[1]}")
    added.append((name, master))
    return name


def realize(net, target):
    """The database net that carries the new netlist's net, made where none does."""
    if net in memo:
        return memo[net]
    value = new_values.get(net)
    if value is not None and trusted(value) and by_value.get(value):
        result = nearest_net(by_value[value], target)
        memo[net] = result
        return result
    driver = new.driver.get(net)
    if driver is None:
        sys.exit(f"undriven net {net} in the new netlist")
    inst, pin = driver
    if inst == "":
        result = database.ports[pin][1]
        memo[net] = result
        return result
    master, pins = new.insts[inst]
    if is_flop(master):
        source_name = new_registers.get(inst, (inst,))[0]
        if source_name in database_register:
            result = database.insts[database_register[source_name]][1].get(pin)
            if result is None:
                result = new_name("net")
                commands.append(f"eco_add_net {{{result}}}")
                commands.append(f"eco_connect {{{database.raw[database_register[source_name]]}}} {pin} {{{result}}}")
        else:
            result = add_register(inst)
        memo[net] = result
        return result
    if is_gate(master) or master not in functions:
        if inst not in database.insts:
            sys.exit(f"{inst} of the new netlist is not in the database")
        result = database.insts[inst][1][pin]
        memo[net] = result
        return result
    cell = place_cell(master, target)
    result = new_name("net")
    memo[net] = result
    commands.append(f"eco_add_net {{{result}}}")
    commands.append(f"eco_connect {{{cell}}} {pin} {{{result}}}")
    for input_pin, input_net in pins.items():
        if input_pin in functions[master]:
            continue
        commands.append(f"eco_connect {{{cell}}} {input_pin} {{{realize(input_net, target)}}}")
    return result


def add_register(inst):
    master, pins = new.insts[inst]
    # near the registers of its own module
    source_name = new_registers.get(inst, (inst,))[0]
    module = source_name.rsplit(".", 1)[0] + "."
    kin = [location(name) for other, name in database_register.items() if other.startswith(module)]
    if not kin:
        kin = [location(name) for name in database_register.values()]
    target = (sum(x for x, _ in kin) // len(kin), sum(y for _, y in kin) // len(kin))
    twin = master
    for flop, scan in twins.items():
        twin = twin.replace(flop, scan)
    # a clock like that of the nearest register on the same clock in the new netlist
    clock = pins["CLK"]
    neighbours = [other for other, (other_master, other_pins) in new.insts.items()
                  if is_flop(other_master) and other_pins.get("CLK") == clock and other != inst
                  and new_registers.get(other, (other,))[0] in database_register]
    if not neighbours:
        sys.exit(f"no register shares the clock of {inst}")
    placed = [database_register[new_registers.get(other, (other,))[0]] for other in neighbours]
    neighbour = min(placed, key=lambda name: distance(location(name), target))
    neighbour_pins = database.insts[neighbour][1]
    spare = take_spare(twin, target)
    name = database_name(inst)
    if spare is not None:
        # the spare flop takes the register's name, so that equivalence pairs it by name
        commands.append(f"eco_take_spare {{{database.raw[spare]}}}")
        commands.append(f"eco_rename_cell {{{database.raw[spare]}}} {{{name}}}")
        used_spares.append((spare, database.insts[spare][0], twin))
    else:
        commands.append(f"eco_add_cell {{{name}}} {twin} {target[0]} {target[1]}")
        added.append((name, twin))
        commands.append(f"eco_connect {{{name}}} CLK {{{neighbour_pins['CLK']}}}")
    commands.append(f"eco_connect {{{name}}} SE {{{neighbour_pins['SE']}}}")
    output = new_name("net")
    commands.append(f"eco_add_net {{{output}}}")
    commands.append(f"eco_connect {{{name}}} QN {{{output}}}")
    memo[pins["QN"]] = output
    # the scan input reads the data, so that the flop holds no chain of its own and adds no loop
    data = realize(pins["D"], target)
    commands.append(f"eco_connect {{{name}}} D {{{data}}}")
    commands.append(f"eco_connect {{{name}}} SI {{{data}}}")
    new_added_registers.append((inst, name))
    return output


new_added_registers = []
freed = []
for key in changed:
    if key in database_points:
        inst, pin = database_points[key]
        if inst == "":
            sys.exit(f"output port {pin} changes, which this script does not edit")
        target = location(inst)
        new_inst, new_pin = new_points[key]
        net = realize(new.insts[new_inst][1][new_pin], target)
        old_net = database.insts[inst][1].get(pin)
        if net == old_net:
            continue
        commands.append(f"eco_connect {{{database.raw[inst]}}} {pin} {{{net}}}")
        freed.append(old_net)
    else:
        new_inst = new_points[key][0]
        realize(new.insts[new_inst][1]["QN"], (0, 0))


# dead cells behind the freed nets
loads = {net: set(pins) for net, pins in database.loads.items()}
for key in changed:
    if key in database_points:
        inst, pin = database_points[key]
        old_net = database.insts[inst][1].get(pin)
        loads.get(old_net, set()).discard((inst, pin))
reused = set()
for command in commands:
    if command.startswith("eco_connect"):
        reused.add(command.rsplit("{", 1)[1].rstrip("}"))
removed = []
dead = set()
queue = list(freed)
while queue:
    net = queue.pop()
    if loads.get(net) or net in reused or net not in database.driver:
        continue
    inst, pin = database.driver[net]
    if inst == "" or inst in database.untouchable or inst in dead:
        continue
    master, pins = database.insts[inst]
    if master not in functions or is_flop(master) or is_gate(master):
        continue
    outputs = [other for other_pin, other in pins.items() if other_pin in functions[master]]
    if any(loads.get(other) or other in reused for other in outputs):
        continue
    removed.append((inst, master))
    dead.add(inst)
    for input_pin, input_net in pins.items():
        if input_pin in functions[master]:
            continue
        loads.get(input_net, set()).discard((inst, input_pin))
        queue.append(input_net)
for inst, master in removed:
    commands.append(f"eco_remove_cell {{{database.raw[inst]}}}")

with open(arguments.patch, "w") as target:
    target.write("\n".join(commands) + "\n")

with open(arguments.report, "w") as report:
    report.write(f"compared points {len(new_points)}, changed {len(changed)}, "
                 f"alike only by the solver {len(proved)} of {len(unsure)}\n")
    for key in changed:
        report.write("changed " + " ".join(key) + "\n")
    for key in unsure:
        report.write(("proved " if key in proved else "unproved ") + " ".join(key) + "\n")
    for inst, name in new_added_registers:
        report.write(f"new register {inst} as {name}\n")
    for name, master in added:
        report.write(f"added {name} {master}\n")
    for spare, master, wanted in used_spares:
        report.write(f"spare {spare} {master} for {wanted}\n")
    for inst, master in removed:
        report.write(f"removed {inst} {master}\n")
    report.write(f"cells added {len(added)}, spares taken {len(used_spares)}, cells removed {len(removed)}\n")
print(open(arguments.report).read().splitlines()[-1])
