import argparse
import fnmatch
import gzip
import itertools
import os
import random
import re
import subprocess
import sys

import odb

# arguments, or the flow's variables when the flow runs the script
parser = argparse.ArgumentParser()
environment = os.environ
parser.add_argument("--db", default=environment.get("ECO_SOURCE", "") + "/6_final.odb")
parser.add_argument("--netlist", default=environment.get("RESULTS_DIR", "") + "/1_2_yosys.v")
parser.add_argument("--liberty", nargs="+", default=environment.get("TYPICAL_LIB_FILES", "").split())
parser.add_argument("--hold", nargs="*", default=environment.get("ECO_HOLD", "").split())
parser.add_argument("--skip-outputs", nargs="*", default=environment.get("ECO_SKIP_OUTPUTS", "").split())
parser.add_argument("--remove", nargs="*", default=environment.get("ECO_REMOVE", "").split())
parser.add_argument("--plan", default=environment.get("ECO_PLAN"))
parser.add_argument("--named", default=environment.get("RESULTS_DIR", "") + "/1_2_yosys_named.v")
parser.add_argument("--work", default=environment.get("RESULTS_DIR", "."))
parser.add_argument("--check", action="store_true", default=environment.get("ECO_CHECK") == "1")
parser.add_argument("--prefix", default=environment.get("ECO_PREFIX", "b0"))
parser.add_argument("--dont-use", nargs="*", default=environment.get("DONT_USE_CELLS", "").split())
arguments = parser.parse_args()

CHUNKS = 16
CHUNK_BITS = 512
HALF = CHUNKS * CHUNK_BITS
WIDTH = 2 * HALF
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"eco_cones: {message}")
    sys.exit(1)


# cell functions from Liberty
def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    return len(text)


def to_python(expression):
    expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "-1", expression)
    return expression


cells = {}
for path in arguments.liberty:
    text = read_liberty(path)
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name in cells:
            continue
        body = text[match.end() - 1:block_end(text, match.end() - 1)]
        area = re.search(r"\barea\s*:\s*([0-9.]+)", body)
        cell = {"functions": {}, "state": None, "gate": "clock_gating_integrated_cell" in body,
                "area": float(area.group(1)) if area else None}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end() - 1:block_end(body, pin.end() - 1)]
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
            if direction and direction.group(1) == "output" and function:
                cell["functions"][pin.group(1)] = function.group(1)
        for group in re.finditer(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body):
            group_body = body[group.end() - 1:block_end(body, group.end() - 1)]
            if group.group(1) == "latch":
                cell["state"] = ("latch", group.group(2), group.group(3), None)
                continue
            next_state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", group_body).group(1)
            cell["state"] = ("ff", group.group(2), group.group(3), next_state)
        if name.startswith("TIEHI"):
            cell["functions"] = {"H": "1"}
        elif name.startswith("TIELO"):
            cell["functions"] = {"L": "0"}
        cells[name] = cell

compiled = {}


def evaluate(expression, values):
    if expression not in compiled:
        compiled[expression] = eval("lambda v: " + to_python(expression))
    return compiled[expression](values) & MASK


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.replace("\\[", "[").replace("\\]", "]"))


def gate_key(name, gates):
    base = re.sub(r"_[0-9]+$", "", name)
    return base if base != name and base in gates else name


# the routed database (A)
db = odb.dbDatabase.create()
odb.read_db(db, arguments.db)
block = db.getChip().getBlock()
masters = {}
for library in db.getLibs():
    for master in library.getMasters():
        masters[master.getName()] = master


def direction(master_name, pin):
    master = masters[master_name]
    term = master.findMTerm(pin)
    if term is None:
        fail(f"{master_name} has no pin {pin}")
    return term.getIoType()


class Netlist:
    def __init__(self):
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = []
        self.outputs = []
        self.aliases = {}

    def add(self, name, master, pins):
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            if net is None:
                continue
            if direction(master, pin) == "OUTPUT":
                if net in self.drivers:
                    fail(f"net {net} has several drivers")
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))


def read_database():
    netlist = Netlist()
    for term in block.getBTerms():
        net = term.getNet()
        if net is None or term.getSigType() in ("POWER", "GROUND"):
            continue
        if term.getIoType() == "INPUT":
            netlist.inputs.append((term.getName(), net.getName()))
            netlist.drivers[net.getName()] = ("port", term.getName())
        else:
            netlist.outputs.append((term.getName(), net.getName()))
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        pins = {}
        for term in inst.getITerms():
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            net = term.getNet()
            pins[term.getMTerm().getName()] = net.getName() if net else None
        netlist.add(inst.getName(), master.getName(), pins)
    return netlist


# the resynthesized netlist (B), as Yosys writes it: no assigns, buses only on ports and macro pins
def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]", text)
    position = 0
    widths = {}
    netlist = Netlist()

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def escape(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def reference():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(reference())
                separator = take()
                if separator == "}":
                    return bits
        if "'" in token:
            base = token.split("'")[1][0]
            digits = token.split("'")[1][1:].replace("_", "")
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            size = int(token.split("'")[0])
            return [f"const:{(value >> bit) & 1}" for bit in reversed(range(size))]
        name = name_of(token)
        if tokens[position] == "[":
            take()
            bit = take()
            if take() == ":":
                # a part select, msb first
                lsb = int(take())
                take()
                step = -1 if int(bit) >= lsb else 1
                return [f"{name}[{index}]" for index in range(int(bit), lsb + step, step)]
            return [f"{name}[{bit}]" if not token.startswith("\\") else f"{escape(name)}[{bit}]"]
        if name in widths and widths[name] is not None:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [escape(name) if token.startswith("\\") else name]

    while position < len(tokens):
        token = take()
        if token in ("module",):
            while take() != ";":
                pass
        elif token in ("input", "output", "wire"):
            width = None
            if tokens[position] == "[":
                take()
                msb = int(take())
                take()
                lsb = int(take())
                take()
                width = (msb, lsb)
            names = []
            while True:
                names.append(name_of(take()))
                if take() == ";":
                    break
            for name in names:
                widths[name] = width
                if token != "wire":
                    if width:
                        step = -1 if width[0] >= width[1] else 1
                        bits = [f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step)]
                    else:
                        bits = [name]
                    for bit in bits:
                        if token == "input":
                            netlist.inputs.append((bit, bit))
                            netlist.drivers[bit] = ("port", bit)
                        else:
                            netlist.outputs.append((bit, bit))
        elif token == "endmodule":
            break
        elif token == "assign":
            target = reference()
            take()
            value = reference()
            take()
            for bit, source in zip(target, value):
                netlist.aliases[bit] = source
        else:
            master = token
            instance = name_of(take())
            if take() != "(":
                fail(f"cannot read instance {instance}")
            pins = {}
            while tokens[position] != ")":
                if take() != ".":
                    fail(f"cannot read the pins of {instance}")
                pin = take()
                take()
                if tokens[position] == ")":
                    take()
                    bits = []
                else:
                    bits = reference()
                    take()
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                if tokens[position] == ",":
                    take()
            take()
            take()
            constant_pins = {pin: net for pin, net in pins.items() if net.startswith("const:")}
            for pin, net in constant_pins.items():
                netlist.drivers.setdefault(net, ("const", net[-1]))
            netlist.add(escape(instance), master, pins)
    return netlist


# signatures: random words on every register, port and macro output, with biased chunks for rare conjunctions
def leaf_words(keys, seed):
    generator = random.Random(seed)
    words = {}
    for key in sorted(keys):
        value = 0
        for chunk in range(CHUNKS):
            word = generator.getrandbits(CHUNK_BITS)
            for _ in range(chunk // 2):
                if chunk % 2 == 0:
                    word &= generator.getrandbits(CHUNK_BITS)
                else:
                    word |= generator.getrandbits(CHUNK_BITS)
            value |= word << (chunk * CHUNK_BITS)
        words[key] = value
    return words


class Model:
    def __init__(self, netlist, holds):
        self.netlist = netlist
        self.registers = {}
        self.gates = {}
        self.macros = set()
        for name, (master, pins) in netlist.instances.items():
            if masters[master].isBlock():
                self.macros.add(name)
                continue
            if master not in cells:
                fail(f"no Liberty function for {master} ({name})")
            cell = cells[master]
            if cell["gate"]:
                self.gates[name] = master
            elif cell["state"]:
                if cell["state"][0] != "ff":
                    fail(f"{name} is a latch")
                key = register_key(name)
                if key in self.registers:
                    fail(f"two registers are named {key}")
                self.registers[key] = name
        self.gate_keys = {name: gate_key(name, self.gates) for name in self.gates}
        self.holds = holds
        self.values = {}
        self.depth = {}

    def leaf_keys(self):
        keys = set()
        keys.update(f"in:{port}" for port, _ in self.netlist.inputs)
        keys.update(f"reg:{key}" for key in self.registers)
        for name in self.macros:
            master, pins = self.netlist.instances[name]
            keys.update(f"mac:{name}/{pin}" for pin in pins if direction(master, pin) == "OUTPUT")
        return keys

    def pin_values(self, name, words):
        master, pins = self.netlist.instances[name]
        return {pin: (self.net(net, words) if net is not None else 0) for pin, net in pins.items()
                if direction(master, pin) != "OUTPUT"}

    def net(self, net, words):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.values[current] = 0
                self.depth[current] = 0
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                self.values[current] = 0 if pin in self.holds else words[f"in:{pin}"]
                if pin in self.holds and self.holds[pin]:
                    self.values[current] = MASK
                self.depth[current] = 0
                stack.pop()
                continue
            if name == "const":
                self.values[current] = MASK if pin == "1" else 0
                self.depth[current] = 0
                stack.pop()
                continue
            master, pins = self.netlist.instances[name]
            if name in self.macros:
                self.values[current] = words[f"mac:{name}/{pin}"]
                self.depth[current] = 0
                stack.pop()
                continue
            if name in self.gates:
                self.values[current] = words.get(f"gclk:{self.gate_keys[name]}", 0)
                self.depth[current] = 0
                stack.pop()
                continue
            cell = cells[master]
            if cell["state"]:
                state = words[f"reg:{register_key(name)}"]
                values = {cell["state"][1]: state, cell["state"][2]: ~state & MASK}
                self.values[current] = evaluate(cell["functions"][pin], values)
                self.depth[current] = 0
                stack.pop()
                continue
            missing = [input_net for input_pin, input_net in pins.items()
                       if input_net is not None and direction(master, input_pin) != "OUTPUT"
                       and input_net not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 1000000:
                    fail(f"combinational loop at {current}")
                continue
            values = {pin_name: (self.values[input_net] if input_net is not None else 0)
                      for pin_name, input_net in pins.items() if direction(master, pin_name) != "OUTPUT"}
            self.values[current] = evaluate(cell["functions"][pin], values)
            self.depth[current] = 1 + max([self.depth[input_net] for pin_name, input_net in pins.items()
                                           if input_net is not None and direction(master, pin_name) != "OUTPUT"]
                                          or [0])
            stack.pop()
        return self.values[net]

    # endpoint: key -> (signature, [(instance, pin)] to rewire)
    def endpoints(self, words, skip_outputs):
        found = {}
        for key, name in self.registers.items():
            master, pins = self.netlist.instances[name]
            cell = cells[master]
            values = self.pin_values(name, words)
            state = words[f"reg:{key}"]
            values[cell["state"][1]] = state
            values[cell["state"][2]] = ~state & MASK
            found[f"reg:{key}"] = (evaluate(cell["state"][3], values), [(name, "D")])
        for name in self.gates:
            values = self.pin_values(name, words)
            signature = (values.get("ENA", 0) | values.get("SE", 0)) & MASK
            key = f"icg:{self.gate_keys[name]}"
            if key in found:
                if found[key][0] != signature:
                    fail(f"the clones of {self.gate_keys[name]} have different enables")
                found[key][1].append((name, "ENA"))
            else:
                found[key] = (signature, [(name, "ENA")])
        for name in self.macros:
            master, pins = self.netlist.instances[name]
            for pin, net in pins.items():
                if direction(master, pin) == "OUTPUT" or masters[master].findMTerm(pin).getSigType() == "CLOCK" \
                        or pin == "clk":
                    continue
                found[f"mac:{name}/{pin}"] = (self.net(net, words) if net else 0, [(name, pin)])
        for port, net in self.netlist.outputs:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in skip_outputs):
                continue
            found[f"out:{port}"] = (self.net(net, words), [("port", port)])
        return found


# formal comparison: the cones of some endpoints in two netlists, every register, input and macro output a free input,
# written as two BLIF networks for ABC's miter and its prover; a counterexample comes back as the leaves' values
def row_patterns(count):
    return [sum(1 << row for row in range(1 << count) if row >> index & 1) for index in range(count)]


def write_cones(model, keys, leaves, path):
    leaf_names = {key: f"p{index}" for index, key in enumerate(leaves)}
    lines = []
    signals = {}
    inverses = {}
    serial = [0]

    def table(function, inputs):
        serial[0] += 1
        output = f"s{serial[0]}"
        patterns = row_patterns(len(inputs))
        result = evaluate(function, {pin: patterns[index] for index, (pin, _) in enumerate(inputs)})
        lines.append(".names " + " ".join([signal for _, signal in inputs] + [output]))
        for row in range(1 << len(inputs)):
            if result >> row & 1:
                bits = "".join("1" if row >> index & 1 else "0" for index in range(len(inputs)))
                lines.append(f"{bits} 1" if inputs else "1")
        return output

    def constant(value):
        if ("const", value) not in signals:
            signals[("const", value)] = table("1" if value else "0", [])
        return signals[("const", value)]

    def state_inputs(cell, name):
        state = leaf_names[f"reg:{register_key(name)}"]
        if state not in inverses:
            inverses[state] = table("!Q", [("Q", state)])
        return [(cell["state"][1], state), (cell["state"][2], inverses[state])]

    def pin_inputs(master, pins):
        return [(pin, net_signal(net)) for pin, net in pins.items() if direction(master, pin) != "OUTPUT"]

    def net_signal(net):
        if net is None:
            return constant(0)
        if net in signals:
            return signals[net]
        driver = model.netlist.drivers.get(net)
        if driver is None:
            result = constant(0)
        elif driver[0] == "port":
            result = constant(model.holds[driver[1]] != 0) if driver[1] in model.holds else leaf_names[f"in:{driver[1]}"]
        elif driver[0] == "const":
            result = constant(driver[1] == "1")
        else:
            name, pin = driver
            master, pins = model.netlist.instances[name]
            cell = cells.get(master)
            if name in model.macros:
                result = leaf_names[f"mac:{name}/{pin}"]
            elif name in model.gates:
                result = constant(0)
            elif cell["state"]:
                result = table(cell["functions"][pin], state_inputs(cell, name))
            else:
                result = table(cell["functions"][pin], pin_inputs(master, pins))
        signals[net] = result
        return result

    gate_of = {}
    for name in sorted(model.gates):
        gate_of.setdefault(model.gate_keys[name], name)
    outputs = []
    for key in keys:
        kind, rest = key.split(":", 1)
        if kind == "reg":
            name = model.registers[rest]
            master, pins = model.netlist.instances[name]
            outputs.append(table(cells[master]["state"][3], pin_inputs(master, pins) + state_inputs(cells[master], name)))
        elif kind == "icg":
            master, pins = model.netlist.instances[gate_of[rest]]
            outputs.append(table("A + B", [("A", net_signal(pins.get("ENA"))), ("B", net_signal(pins.get("SE")))]))
        elif kind == "mac":
            name, pin = rest.rsplit("/", 1)
            outputs.append(net_signal(model.netlist.instances[name][1].get(pin)))
        else:
            outputs.append(net_signal(dict(model.netlist.outputs)[rest]))
    with open(path, "w") as handle:
        handle.write(".model cones\n.inputs " + " ".join(leaf_names[key] for key in leaves) + "\n")
        handle.write(".outputs " + " ".join(f"q{index}" for index in range(len(keys))) + "\n")
        handle.write("\n".join(lines) + "\n")
        for index, signal in enumerate(outputs):
            handle.write(f".names {signal} q{index}\n1 1\n")
        handle.write(".end\n")


def prove(first, second, keys, leaves, stem, prover):
    write_cones(first, keys, leaves, f"{stem}_first.blif")
    write_cones(second, keys, leaves, f"{stem}_second.blif")
    if os.path.exists(f"{stem}.cex"):
        os.remove(f"{stem}.cex")
    result = subprocess.run(["yosys-abc", "-c", f"miter -n {stem}_first.blif {stem}_second.blif; {prover}; "
                             f"write_cex -n {stem}.cex"], capture_output=True, text=True, timeout=3600)
    if "UNSATISFIABLE" in result.stdout:
        return None
    if "SATISFIABLE" not in result.stdout or not os.path.exists(f"{stem}.cex"):
        fail(f"ABC decided nothing on {stem}: {result.stdout[-500:]}")
    example = {}
    with open(f"{stem}.cex") as handle:
        for line in handle:
            match = re.match(r"^pi([0-9]+)(?:@0)?=([01])$", line.strip())
            if match:
                example[leaves[int(match.group(1))]] = int(match.group(2))
    if len(example) != len(leaves):
        fail(f"ABC's counterexample in {stem}.cex names {len(example)} of {len(leaves)} inputs")
    return example


holds = {}
for item in arguments.hold:
    port, value = item.split("=")
    holds[port] = int(value)

database = Model(read_database(), holds)
revision = Model(read_verilog(arguments.netlist), holds)
if revision.netlist.aliases:
    fail("the netlist has assign statements")
keys = database.leaf_keys() | revision.leaf_keys()
gate_names = set(database.gate_keys.values()) | set(revision.gate_keys.values())


# in the second half of each word, each bus takes the value of another bus of its width or one bit off, plus 0 to 3,
# on half the patterns of each chunk, a new partner for each chunk, so that equal and nearly equal pointers and the
# carries between them occur, which random words all but never give
def correlate(values, seed):
    generator = random.Random(seed)
    buses = {}
    for key in sorted(values):
        match = re.match(r"^reg:(.*)\[([0-9]+)\]$", key)
        if match:
            buses.setdefault(match.group(1), {})[int(match.group(2))] = key
    buses = {name: [bits[bit] for bit in sorted(bits)] for name, bits in buses.items()}
    for name, bits in sorted(buses.items()):
        partners = sorted(other for other, other_bits in buses.items()
                          if other != name and abs(len(other_bits) - len(bits)) <= 1)
        if not partners:
            continue
        for chunk in range(CHUNKS):
            source = buses[generator.choice(partners)]
            copy = generator.getrandbits(HALF) & ((1 << CHUNK_BITS) - 1) << (chunk * CHUNK_BITS)
            offset = [generator.getrandbits(HALF), generator.getrandbits(HALF)]
            carry = 0
            for bit, key in enumerate(bits):
                first = values[source[bit]] if bit < len(source) else generator.getrandbits(HALF)
                second = offset[bit] if bit < 2 else 0
                total = first ^ second ^ carry
                carry = first & second | carry & (first ^ second)
                values[key] = (values[key] & ~copy | total & copy) & MASK
    return values


def patterns(seed):
    random_words = leaf_words(keys, seed)
    correlated_words = correlate(leaf_words(keys, seed + 1), seed + 1)
    found = {key: random_words[key] | correlated_words[key] << HALF for key in keys}
    for gate in gate_names:
        found[f"gclk:{gate}"] = 0
    return found


# the cuts and patches are chosen on one set of patterns, and the planned database must equal the netlist on two
# more sets as well
words = patterns(1)
old_endpoints = database.endpoints(words, arguments.skip_outputs)
new_endpoints = revision.endpoints(words, arguments.skip_outputs)
def check_set(check_words):
    check_revision = Model(revision.netlist, holds)
    check_database = Model(database.netlist, holds)
    return (check_words, check_revision, check_database, check_revision.endpoints(check_words, arguments.skip_outputs),
            check_database.endpoints(check_words, arguments.skip_outputs))


# counterexamples, one a pattern
def example_words(examples):
    found = {key: sum(example[key] << index for index, example in enumerate(examples)) for key in keys}
    for gate in gate_names:
        found[f"gclk:{gate}"] = 0
    return found


checks = [check_set(patterns(seed)) for seed in (3, 5)]
leaves = sorted(keys)
changed = sorted(key for key in new_endpoints if key in old_endpoints and (
    new_endpoints[key][0] != old_endpoints[key][0]
    or any(check[3][key][0] != check[4][key][0] for check in checks)))
added = sorted(key for key in new_endpoints if key not in old_endpoints)
removed = sorted(key for key in old_endpoints if key not in new_endpoints)
print(f"endpoints: {len(new_endpoints)} in the netlist, {len(old_endpoints)} in the database")
print(f"changed: {len(changed)}, added: {len(added)}, removed: {len(removed)}")
for key in changed:
    print(f"  changed {key}")
for key in added:
    print(f"  added {key}")
for key in removed:
    print(f"  removed {key}")

if arguments.check:
    if changed or added or removed:
        fail("the database differs from the netlist")
    print(f"eco_cones: every endpoint of the database equals the netlist's on {1 + len(checks)} sets of patterns")
    # the whole database takes ABC's iprove, whose sweeping finds what the two netlists share; its plain SAT solver
    # had not decided after five minutes
    example = prove(database, revision, sorted(new_endpoints), leaves, f"{arguments.work}/eco_check", "iprove")
    if example is not None:
        found = check_set(example_words([example]))
        differing = sorted(key for key in found[3] if found[3][key][0] != found[4][key][0])
        fail(f"ABC finds the database apart from the netlist at {' '.join(differing)}")
    print("eco_cones: ABC proves every endpoint of the database equal to the netlist's")
    sys.exit(0)

# registers that the revision drops, each named by a pattern of ECO_REMOVE; every other endpoint must stay
removed_registers = {}
for pattern in arguments.remove:
    matches = [key for key in removed if key.startswith("reg:") and fnmatch.fnmatchcase(key[4:], pattern)]
    if not matches:
        fail(f"no register of the database that the netlist drops matches {pattern}")
    for key in matches:
        removed_registers[key] = database.registers[key[4:]]
if any(key not in removed_registers for key in removed):
    fail("registers, gates, macro pins or outputs of the database are gone from the netlist")
print(f"registers removed: {len(removed_registers)}")

# nets that a removed register reaches through gates; none of them may be a cut or the old function of a patch
tainted = set()
stack = [net for name in removed_registers.values()
         for pin, net in database.netlist.instances[name][1].items()
         if net is not None and direction(database.netlist.instances[name][0], pin) == "OUTPUT"]
while stack:
    net = stack.pop()
    if net in tainted:
        continue
    tainted.add(net)
    for name, _ in database.netlist.loads.get(net, []):
        master, pins = database.netlist.instances[name]
        if name in database.macros or name in database.gates or cells[master]["state"]:
            continue
        stack.extend(other for pin, other in pins.items() if other is not None and direction(master, pin) == "OUTPUT")
print(f"nets reached from removed registers: {len(tainted)}")
if any(not key.startswith(("reg:", "icg:", "mac:")) for key in added):
    fail("the netlist adds endpoints other than registers")
for key in added:
    if key.startswith(("icg:", "mac:")):
        fail(f"the netlist adds {key}")

# existing nets by signature, shallowest first; constant nets are never shared, a rare net may look constant
index = {}
for net in list(database.values):
    if net in tainted:
        continue
    signature = database.values[net]
    if signature in (0, MASK):
        continue
    index.setdefault(signature, []).append(net)
for signature in index:
    index[signature].sort(key=lambda net: database.depth[net])

def cone_nets(netlist, net, limit):
    seen = []
    stack = [net]
    while stack and len(seen) < limit:
        current = stack.pop(0)
        if current in seen:
            continue
        seen.append(current)
        driver = netlist.drivers.get(current)
        if driver is None or driver[0] in ("port", "const"):
            continue
        master, pins = netlist.instances[driver[0]]
        if masters[master].isBlock() or cells[master]["state"] or cells[master]["gate"]:
            continue
        stack.extend(input_net for input_pin, input_net in pins.items()
                     if input_net is not None and direction(master, input_pin) != "OUTPUT")
    return seen


# fan-in cones of the changed and added endpoints, cut where the database has the same function; a refused cut (a
# net of the netlist and an existing net that the check patterns tell apart) is not taken again, and a refused
# endpoint is copied whole rather than patched
def make_plan(refused_keys, refused_cuts):
    global new_flops, new_cells, new_nets, mapped, cut_points, net_names, inverted, patched, copied, rewires, flops
    global cuts, merges
    new_flops = {}
    for key in added:
        name = revision.registers[key[4:]]
        new_flops[name] = key
    new_cells = []
    new_nets = []
    mapped = {}
    cuts = {}
    cut_points = 0

    # nets of the netlist with one function, which synthesis builds more than once for speed, are built once
    merges = {}
    twins = {}

    def twin_for(net, signature):
        twin = twins.get(signature)
        return twin if twin is not None and (net, twin) not in refused_cuts else None

    def add_twin(net):
        signature = revision.values.get(net)
        if signature is not None and signature not in (0, MASK):
            twins.setdefault(signature, net)

    def cut_for(net, signature):
        for old in index.get(signature, []):
            if (net, old) not in refused_cuts:
                return old
        return None


    # synthesis buffers are not copied: the ECO's own repair sizes the new cells
    def is_buffer(master):
        return re.match(r"^(BUF|HB)", master) is not None


    def map_net(net):
        global cut_points
        if net in mapped:
            return mapped[net]
        driver = revision.netlist.drivers.get(net)
        if driver is not None and driver[0] == "port":
            matches = [old for port, old in database.netlist.inputs if port == driver[1]]
            if not matches:
                fail(f"the database has no port {driver[1]}")
            mapped[net] = "old:" + matches[0]
            return mapped[net]
        if driver is not None and driver[0] in new_flops:
            mapped[net] = "new:" + new_net(net)
            return mapped[net]
        if driver is not None and driver[0] in revision.netlist.instances:
            master = revision.netlist.instances[driver[0]][0]
            if driver[0] in revision.macros or cells[master]["state"]:
                old_name = driver[0] if driver[0] in revision.macros else \
                    database.registers.get(register_key(driver[0]))
                old_net = database.netlist.instances[old_name][1].get(driver[1]) if old_name else None
                if old_net is None:
                    fail(f"net {net} comes from {driver[0]}, which the database does not have")
                mapped[net] = "old:" + old_net
                return mapped[net]
        signature = revision.values.get(net)
        old = cut_for(net, signature) if signature is not None else None
        if old is not None:
            mapped[net] = "old:" + old
            cuts[net] = (old, False)
            cut_points += 1
            return mapped[net]
        # an existing net of the inverse function costs one inverter where the copied cone would cost more
        old = cut_for(net, ~signature & MASK) if signature is not None else None
        if old is not None and len(needed(net, set())) > 1:
            name = f"{arguments.prefix}_cell_{len(new_cells)}"
            mapped[net] = "new:" + new_net(net)
            new_cells.append((name, "INVx1_ASAP7_75t_L", {"A": "old:" + old, "Y": mapped[net]}))
            cuts[net] = (old, True)
            cut_points += 1
            add_twin(net)
            return mapped[net]
        twin = twin_for(net, signature) if signature is not None else None
        if twin is not None:
            mapped[net] = mapped[twin]
            merges[net] = twin
            return mapped[net]
        if driver is None or driver[0] == "const":
            value = "1" if driver is not None and driver[1] == "1" else "0"
            name = f"{arguments.prefix}_tie_{len(new_cells)}"
            mapped[net] = "new:" + new_net(net)
            master = "TIEHIx1_ASAP7_75t_L" if value == "1" else "TIELOx1_ASAP7_75t_L"
            new_cells.append((name, master, {"H" if value == "1" else "L": mapped[net]}))
            return mapped[net]
        name, pin = driver
        master, pins = revision.netlist.instances[name]
        if name in revision.macros or name in revision.gates or cells[master]["state"]:
            fail(f"net {net} comes from {name}, which the database does not have")
        if is_buffer(master):
            mapped[net] = map_net(pins["A"])
            return mapped[net]
        connections = {}
        for other_pin, other_net in pins.items():
            if direction(master, other_pin) == "OUTPUT":
                if other_net is not None:
                    mapped[other_net] = "new:" + new_net(other_net)
                    connections[other_pin] = mapped[other_net]
            elif other_net is not None:
                connections[other_pin] = None
        new_cells.append((f"{arguments.prefix}_cell_{len(new_cells)}", master, connections, pins))
        for input_pin in list(connections):
            if connections[input_pin] is None:
                connections[input_pin] = map_net(pins[input_pin])
        for other_pin, other_net in pins.items():
            if other_net is not None and direction(master, other_pin) == "OUTPUT":
                add_twin(other_net)
        return mapped[net]


    net_names = {}


    def new_net(net):
        if net not in net_names:
            net_names[net] = f"{arguments.prefix}_net_{len(new_nets)}"
            new_nets.append(net_names[net])
        return net_names[net]


    # cells that mapping a net of the netlist would add, without adding them
    def needed(net, found):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in mapped:
                continue
            driver = revision.netlist.drivers.get(current)
            if driver is None or driver[0] in ("port", "const") or driver[0] in new_flops:
                if driver is None or driver[0] == "const":
                    found.add(("tie", current))
                continue
            signature = revision.values.get(current)
            if signature is not None and (cut_for(current, signature) is not None
                                          or twin_for(current, signature) is not None):
                continue
            if driver[0] in found:
                continue
            master, pins = revision.netlist.instances[driver[0]]
            if is_buffer(master):
                stack.append(pins["A"])
                continue
            found.add(driver[0])
            stack.extend(input_net for input_pin, input_net in pins.items()
                         if input_net is not None and direction(master, input_pin) != "OUTPUT")
        return found


    def add_cell(master, connections):
        name = f"{arguments.prefix}_cell_{len(new_cells)}"
        output = f"{arguments.prefix}_net_{len(new_nets)}"
        new_nets.append(output)
        connections = dict(connections)
        connections["Y"] = "new:" + output
        new_cells.append((name, master, connections))
        return "new:" + output


    def realize(candidate):
        if candidate[0] == "gate":
            _, gate, first, second = candidate
            return add_cell(gate, {"A": realize(first), "B": realize(second)})
        kind, net = candidate
        if kind == "A":
            return "old:" + net
        return map_net(net)


    LOW = (1 << 64) - 1
    GATES = [
        ("AND2x2_ASAP7_75t_L", lambda a, b: a & b),
        ("OR2x2_ASAP7_75t_L", lambda a, b: a | b),
        ("NAND2x1_ASAP7_75t_L", lambda a, b: ~(a & b)),
        ("NOR2x1_ASAP7_75t_L", lambda a, b: ~(a | b)),
    ]


    def values_for(signatures, region, target):
        found = [("const", 0)] if target == 0 else [("const", 1)] if target == region else []
        low_region = region & LOW
        low_target = target & LOW
        found += [value for value, value_signature in signatures.items()
                  if value_signature & low_region == low_target and value_signature & region == target]
        return found


    def build_patch(select, polarity, value, select_signature, base):
        select_net = realize(select)
        if value == ("const", polarity):
            # new = select | base, or select & base
            return add_cell("OR2x2_ASAP7_75t_L" if polarity else "AND2x2_ASAP7_75t_L", {"A": select_net, "B": base})
        if select_net not in inverted:
            complement = ~select_signature & MASK
            if complement in index:
                inverted[select_net] = "old:" + index[complement][0]
            else:
                inverted[select_net] = add_cell("INVx1_ASAP7_75t_L", {"A": select_net})
        select_low = inverted[select_net]
        if value[0] == "const":
            # the other constant: an AND with the inverted select, or an OR with it
            gate = "OR2x2_ASAP7_75t_L" if value[1] else "AND2x2_ASAP7_75t_L"
            return add_cell(gate, {"A": select_low, "B": base})
        high, low = (select_net, select_low) if polarity else (select_low, select_net)
        return add_cell("AO22x1_ASAP7_75t_L", {"A1": high, "A2": realize(value), "B1": low, "B2": base})


    # a changed endpoint is patched where it can be: new = select ? value : old, with the old function kept on its own
    # net; the select covers every pattern on which the two differ, and the value equals the new function under it
    def search(signature, difference, signatures):
        costs = {}

        def cost(candidate):
            if candidate not in costs:
                costs[candidate] = set() if candidate[0] != "B" else needed(candidate[1], set())
            return costs[candidate]

        cheap = [candidate for candidate in signatures if not cost(candidate)]
        best = None
        for select, select_signature in signatures.items():
            for polarity in (1, 0):
                region = select_signature if polarity else ~select_signature & MASK
                if difference & ~region & MASK:
                    continue
                target = signature & region
                values = [("const", 0)] if target == 0 else [("const", 1)] if target == region else []
                values += [value for value, value_signature in signatures.items() if value_signature & region == target]
                for value in values:
                    extra = 1 if value[0] == "const" else 2
                    total = len(cost(select) | (cost(value) if value[0] != "const" else set())) + extra
                    if best is None or total < best[0]:
                        best = (total, select, polarity, value)
                # a value that one gate makes from two nets that cost nothing
                select_cost = len(cost(select))
                if best is not None and best[0] <= select_cost + 3:
                    continue
                low_region = region & LOW
                low_target = target & LOW
                for first_index, first in enumerate(cheap):
                    first_signature = signatures[first]
                    first_low = first_signature & LOW
                    for second in cheap[first_index + 1:]:
                        second_signature = signatures[second]
                        second_low = second_signature & LOW
                        for gate, function in GATES:
                            if function(first_low, second_low) & low_region != low_target:
                                continue
                            if function(first_signature, second_signature) & MASK & region != target:
                                continue
                            total = select_cost + 3
                            if best is None or total < best[0]:
                                best = (total, select, polarity, ("gate", gate, first, second))
        return best, cost


    inverted = {}
    patched = 0
    copied = 0
    rewires = []
    outputs = []
    for key in changed:
        signature, targets = new_endpoints[key]
        source = revision.netlist.instances[targets[0][0]][1].get(targets[0][1]) if targets[0][0] != "port" else \
            dict(revision.netlist.outputs)[targets[0][1]]
        old_name, old_pin = old_endpoints[key][1][0]
        old_net = database.netlist.instances[old_name][1][old_pin] if old_name != "port" else \
            dict(database.netlist.outputs)[old_pin]
        # the pins' own functions: a flop's next state is the inverse of its D pin where its output is QN
        signature = revision.net(source, words)
        old_signature = database.net(old_net, words)
        difference = signature ^ old_signature
        candidates = [("B", net) for net in cone_nets(revision.netlist, source, 600)] + \
            [("A", net) for net in cone_nets(database.netlist, old_net, 600) if net not in tainted]
        if old_net in tainted:
            candidates = []
        signatures = {}
        for kind, net in candidates:
            value = (revision.values if kind == "B" else database.values).get(net)
            if value is not None:
                signatures[(kind, net)] = value
        best, cost = search(signature, difference, signatures)
        full = len(cost(("B", source)))
        before = len(new_cells)
        if best is None or best[0] >= full or key in refused_keys:
            mapped_net = map_net(source)
            copied += 1
        else:
            mapped_net = build_patch(best[1], best[2], best[3], signatures[best[1]], "old:" + old_net)
            patched += 1
            mapped.setdefault(source, mapped_net)
            add_twin(source)
        outputs.append((mapped_net, signature))
        print(f"  {key}: {full} cells copied whole, {best[0] if best else '-'} patched, "
              f"{len(new_cells) - before} added")
        for name, pin in old_endpoints[key][1]:
            rewires.append((name, pin, mapped_net))
    print(f"changed endpoints patched by a select on their old function: {patched}, copied whole: {copied}")

    flops = []
    for name, key in sorted(new_flops.items()):
        master, pins = revision.netlist.instances[name]
        twin = re.sub(r"^DFFHQN", "SDFH", master)
        if twin == master:
            fail(f"{name} is a {master}, which has no scan twin")
        before = len(new_cells)

        # the new function of a changed endpoint next to this one, patched by a select like a changed endpoint, where
        # that is cheaper than the copied cone: the saved tail loads the new tail on save
        choice = None
        signature = revision.net(pins["D"], words)
        if key not in refused_keys:
            signatures = {("B", net): revision.values[net] for net in cone_nets(revision.netlist, pins["D"], 600)
                          if net in revision.values}
            for base, base_signature in sorted(outputs, key=lambda item: bin(item[1] ^ signature).count("1"))[:4]:
                best, cost = search(signature, signature ^ base_signature, signatures)
                if best is not None and best[0] < len(cost(("B", pins["D"]))) and \
                        (choice is None or best[0] < choice[0][0]):
                    choice = (best, base)
        if choice is not None:
            best, base = choice
            data = build_patch(best[1], best[2], best[3], signatures[best[1]], base)
            mapped.setdefault(pins["D"], data)
        else:
            data = map_net(pins["D"])
        output = map_net(pins["QN"]) if pins.get("QN") else None
        print(f"  {key}: {len(new_cells) - before} added")
        clock = pins["CLK"]
        references = sorted(database.registers[register_key(other)] for other, _ in revision.netlist.loads.get(clock, [])
                            if register_key(other) in database.registers)
        if not references:
            fail(f"no register of the database shares the clock of {name}")
        flops.append((name, twin, data, output, references))



def planned_netlist():
    netlist = Netlist()
    netlist.inputs = list(database.netlist.inputs)
    netlist.outputs = list(database.netlist.outputs)
    for port, net in netlist.inputs:
        netlist.drivers[net] = ("port", port)
    instances = {name: (master, dict(pins)) for name, (master, pins) in database.netlist.instances.items()}
    for name, pin, token in rewires:
        instances[name][1][pin] = token[4:]
    for entry in new_cells:
        instances[entry[0]] = (entry[1], {pin: token[4:] for pin, token in entry[2].items()})
    for name, twin, data, output, references in flops:
        pins = {"D": data[4:], "SE": None, "SI": None, "CLK": None}
        if output:
            pins["QN"] = output[4:]
        instances[name] = (twin, pins)
    for name in removed_registers.values():
        del instances[name]
    for name, (master, pins) in instances.items():
        netlist.add(name, master, pins)
    return netlist


# A gate whose only load is another planned gate is merged into it where one cell of the library has the function of
# the two over their inputs, six at most; the copied gates were mapped for delay, and each patch is built alone.
def merge_library():
    found = {}
    for name, cell in sorted(cells.items()):
        if cell["state"] or cell["gate"] or len(cell["functions"]) != 1 or cell["area"] is None \
                or name.startswith(("TIE", "BUF", "HB")) or name not in masters or masters[name].isBlock() \
                or any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.dont_use):
            continue
        function = list(cell["functions"].values())[0]
        pins = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function)))
        if not pins or len(pins) > 6:
            continue
        area = cell["area"]
        rows = row_patterns(len(pins))
        table_mask = (1 << (1 << len(pins))) - 1
        for order in itertools.permutations(range(len(pins))):
            table = evaluate(function, {pin: rows[order[index]] for index, pin in enumerate(pins)}) & table_mask
            key = (len(pins), table)
            if key not in found or area < found[key][2]:
                found[key] = (name, {pin: order[index] for index, pin in enumerate(pins)}, area)
    return found


def merge_gates():
    global new_cells, new_nets
    outputs = {}
    for index, entry in enumerate(new_cells):
        for pin, token in entry[2].items():
            if direction(entry[1], pin) == "OUTPUT":
                outputs[index] = token
    loads = {}
    for entry in new_cells:
        for pin, token in entry[2].items():
            if direction(entry[1], pin) != "OUTPUT":
                loads[token] = loads.get(token, 0) + 1
    for token in [token for _, _, token in rewires] + [flop[2] for flop in flops]:
        loads[token] = loads.get(token, 0) + 2
    driver = {token: index for index, token in outputs.items()}
    cells_now = {index: (entry[1], dict(entry[2])) for index, entry in enumerate(new_cells)
                 if index in outputs and len([pin for pin in entry[2] if direction(entry[1], pin) == "OUTPUT"]) == 1}

    def inputs_of(index):
        master, connections = cells_now[index]
        return [(pin, token) for pin, token in connections.items() if direction(master, pin) != "OUTPUT"]

    before = len(new_cells)
    merged = set()
    changed = True
    while changed:
        changed = False
        for index in sorted(cells_now):
            if index in merged or not inputs_of(index):
                continue
            inner = [driver[token] for _, token in inputs_of(index)
                     if token in driver and driver[token] in cells_now and driver[token] not in merged
                     and loads.get(token) == 1 and inputs_of(driver[token])]
            for size in range(len(inner), 0, -1):
                done = False
                for group in itertools.combinations(inner, size):
                    leaves = []
                    for member in group + (index,):
                        for _, token in inputs_of(member):
                            if token not in leaves and not (token in driver and driver[token] in group):
                                leaves.append(token)
                    if len(leaves) > 6:
                        continue
                    rows = row_patterns(len(leaves))
                    values = {token: rows[position] for position, token in enumerate(leaves)}
                    for member in group + (index,):
                        master, connections = cells_now[member]
                        result = evaluate(cells[master]["functions"][[pin for pin in connections
                                                                      if direction(master, pin) == "OUTPUT"][0]],
                                          {pin: values[token] for pin, token in inputs_of(member)})
                        values[outputs[member]] = result
                    table = values[outputs[index]] & ((1 << (1 << len(leaves))) - 1)
                    match = merge_table.get((len(leaves), table))
                    if match is None:
                        continue
                    master, order, _ = match
                    connections = {pin: leaves[position] for pin, position in order.items()}
                    output_pin = list(cells[master]["functions"])[0]
                    connections[output_pin] = outputs[index]
                    cells_now[index] = (master, connections)
                    merged.update(group)
                    changed = done = True
                    break
                if done:
                    break

    # a gate with a few loads, all planned gates, goes where each load takes it into one cell
    def absorbed(index, member):
        leaves = []
        for _, token in inputs_of(member) + inputs_of(index):
            if token not in leaves and token != outputs[member]:
                leaves.append(token)
        if len(leaves) > 6:
            return None
        rows = row_patterns(len(leaves))
        values = {token: rows[position] for position, token in enumerate(leaves)}
        for step in (member, index):
            master, connections = cells_now[step]
            output_pin = [pin for pin in connections if direction(master, pin) == "OUTPUT"][0]
            values[outputs[step]] = evaluate(cells[master]["functions"][output_pin],
                                             {pin: values[token] for pin, token in inputs_of(step)})
        match = merge_table.get((len(leaves), values[outputs[index]] & ((1 << (1 << len(leaves))) - 1)))
        if match is None:
            return None
        master, order, _ = match
        connections = {pin: leaves[position] for pin, position in order.items()}
        connections[list(cells[master]["functions"])[0]] = outputs[index]
        return master, connections

    users = {}
    for index in cells_now:
        for _, token in inputs_of(index):
            users.setdefault(token, set()).add(index)
    changed = True
    while changed:
        changed = False
        for member in sorted(cells_now):
            token = outputs[member]
            if member in merged or not inputs_of(member) or loads.get(token, 0) > 3 \
                    or len(users.get(token, ())) != loads.get(token, 0):
                continue
            loads_now = sorted(index for index in users[token] if index not in merged)
            replaced = {index: absorbed(index, member) for index in loads_now}
            if not loads_now or any(value is None for value in replaced.values()):
                continue
            for index, value in replaced.items():
                cells_now[index] = value
                for _, other in inputs_of(index):
                    users.setdefault(other, set()).add(index)
            merged.add(member)
            changed = True

    new_cells = [(entry[0], cells_now[index][0], cells_now[index][1]) if index in cells_now else entry
                 for index, entry in enumerate(new_cells) if index not in merged]
    used = [token for entry in new_cells for token in entry[2].values()] + \
        [token for _, _, token in rewires] + [flop[2] for flop in flops] + [flop[3] for flop in flops if flop[3]]
    new_nets = list(dict.fromkeys(token[4:] for token in used if token.startswith("new:")))
    print(f"planned gates merged into one cell with their only load: {before} before, {len(new_cells)} after")


merge_table = merge_library()


# a plan that the check patterns tell apart from the netlist gives up the cuts that they tell apart, or where every
# cut holds, patches of the endpoints that differ
# a plan that passes the patterns goes to ABC, whose counterexample joins the check patterns
refused_keys = set()
refused_cuts = set()
examples = []
random_checks = len(checks)
while True:
    make_plan(refused_keys, refused_cuts)
    merge_gates()
    planned = planned_netlist()
    differing = set()
    for check_words, check_revision, check_database, revision_found, _ in checks:
        found = Model(planned, holds).endpoints(check_words, arguments.skip_outputs)
        differing.update(key for key in revision_found if key not in found or found[key][0] != revision_found[key][0])
    print(f"planned database against the netlist on the check patterns: {len(differing)} endpoints differ")
    if not differing:
        example = prove(Model(planned, holds), revision, changed + added, leaves, f"{arguments.work}/eco_plan", "sat")
        if example is None:
            print("planned database proved equal to the netlist by ABC at every changed and added endpoint")
            break
        examples.append(example)
        checks = checks[:random_checks] + [check_set(example_words(examples))]
        print(f"  counterexample {len(examples)} from ABC joins the check patterns")
        continue
    wrong = set()
    for net, (old, inverse) in cuts.items():
        for check_words, check_revision, check_database, _, _ in checks:
            value = check_database.net(old, check_words)
            if check_revision.net(net, check_words) != (~value & MASK if inverse else value):
                wrong.add((net, old))
    for net, twin in merges.items():
        for check_words, check_revision, _, _, _ in checks:
            if check_revision.net(net, check_words) != check_revision.net(twin, check_words):
                wrong.add((net, twin))
    if wrong:
        print(f"  refused cuts: {len(wrong)}")
        for net, old in sorted(wrong):
            print(f"    {net} at {old}")
        refused_cuts.update(wrong)
        continue
    if differing <= refused_keys:
        fail(f"endpoints still differ with their cones copied whole: {' '.join(sorted(differing))}")
    for key in sorted(differing):
        print(f"  refused patch of {key}")
    refused_keys.update(differing)

print(f"new flops: {len(flops)}, new cells: {len(new_cells)}, new nets: {len(new_nets)}, "
      f"cut at existing nets: {cut_points}, shared within the plan: {len(merges)}, endpoints rewired: {len(rewires)}")

with open(arguments.plan, "w") as plan:
    for net in new_nets:
        plan.write(f"net\t{net}\n")
    for entry in new_cells:
        name, master, connections = entry[0], entry[1], entry[2]
        plan.write("\t".join(["cell", name, master] + [f"{pin}={net}" for pin, net in connections.items()]) + "\n")
    for name, twin, data, output, references in flops:
        fields = ["flop", name, twin, f"D={data}"] + ([f"QN={output}"] if output else [])
        plan.write("\t".join(fields + [f"ref={reference}" for reference in references]) + "\n")
    for name, pin, net in rewires:
        plan.write(f"rewire\t{name}\t{pin}\t{net}\n")
    for key, name in sorted(removed_registers.items()):
        plan.write(f"remove\t{name}\n")

# the synthesized netlist again, with the database's names for the registers that synthesis named apart (another
# reset polarity), so that the sign-off's equivalence check pairs them by name; cells, nets and function are the same
def verilog_name(name):
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


with open(arguments.netlist) as handle:
    text = handle.read()
renamed = 0
for key, name in sorted(revision.registers.items()):
    old_name = database.registers.get(key)
    if old_name is not None and old_name != name:
        if text.count(verilog_name(name)) != 1:
            fail(f"{name} is not named once in the netlist")
        text = text.replace(verilog_name(name), verilog_name(old_name))
        renamed += 1
with open(arguments.named, "w") as handle:
    handle.write(text)
print(f"registers named as in the database: {renamed}, in {arguments.named}")
