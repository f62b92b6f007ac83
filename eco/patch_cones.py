#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import random
import re
import sys

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},.;=:]")
SIMULATED_WORDS = 4096


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.symmetry = None


def read_liberty(paths, sequential_paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        sequential = path in sequential_paths
        cell = None
        pin = None
        for line in text.split("\n"):
            found = re.match(r"\s*cell\s*\(\s*\"?([^)\"]+)\"?\s*\)", line)
            if found:
                cell = cells.setdefault(found.group(1), Cell(found.group(1)))
                cell.sequential = sequential
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^)\"]+)\"?\s*\)", line)
            if found and cell is not None:
                pin = found.group(2)
                continue
            found = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if found and pin is not None:
                if found.group(1) == "output":
                    cell.outputs.setdefault(pin, None)
                elif pin not in cell.inputs:
                    cell.inputs.append(pin)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and pin in cell.outputs:
                cell.outputs[pin] = found.group(1)
    return cells


def evaluate(function, values, mask):
    if function.strip() in ("0", "1"):
        return mask if function.strip() == "1" else 0
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(expression, {"__builtins__": {}}, values) & mask


def symmetry_classes(cell):
    # Inputs that can be swapped without changing any output, found from the truth tables
    if cell.symmetry is not None:
        return cell.symmetry
    count = len(cell.inputs)
    rows = 1 << count
    mask = (1 << rows) - 1
    columns = {}
    for index, name in enumerate(cell.inputs):
        column = 0
        for row in range(rows):
            if row >> index & 1:
                column |= 1 << row
        columns[name] = column

    def table(order):
        values = {name: columns[source] for name, source in zip(cell.inputs, order)}
        return tuple(evaluate(function, values, mask) for function in cell.outputs.values() if function)

    reference = table(cell.inputs)
    classes = []
    for name in cell.inputs:
        for group in classes:
            order = [name if pin == group[0] else group[0] if pin == name else pin for pin in cell.inputs]
            if table(order) == reference:
                group.append(name)
                break
        else:
            classes.append([name])
    cell.symmetry = classes
    return classes


# VERILOG

class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.driver = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_verilog(path):
    with open(path) as handle:
        words = tokens(handle.read())
    netlist = Netlist()
    position = 0

    # Brackets inside an escaped name are escaped, as the database keeps them
    def name_of(word):
        if word.startswith("\\"):
            return word[1:].replace("[", "\\[").replace("]", "\\]")
        return word

    def expression(start):
        # One connection: a bit, a bus, a part or a concatenation, most significant bit first
        word = words[start]
        if word == "{":
            bits = []
            position = start + 1
            while words[position] != "}":
                part, position = expression(position)
                bits.extend(part)
                if words[position] == ",":
                    position += 1
            return bits, position + 1
        if re.match(r"\d+'", word):
            size, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            return ["const%d" % (number >> bit & 1) for bit in reversed(range(int(size)))], start + 1
        name = name_of(word)
        if words[start + 1] == "[":
            if words[start + 3] == ":":
                high, low = int(words[start + 2]), int(words[start + 4])
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], start + 6
            return ["%s[%s]" % (name, words[start + 2])], start + 4
        if name in netlist.widths:
            high, low = netlist.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], start + 1
        return [name], start + 1

    while position < len(words):
        word = words[position]
        if word in ("module", "endmodule"):
            while word == "module" and words[position] != ";":
                position += 1
            position += 1
            continue
        if word in ("input", "output", "wire", "inout"):
            position += 1
            width = None
            if words[position] == "[":
                width = (int(words[position + 1]), int(words[position + 3]))
                position += 5
            while words[position] != ";":
                if words[position] != ",":
                    name = name_of(words[position])
                    if width is not None:
                        netlist.widths[name] = width
                    if word != "wire":
                        netlist.ports[name] = word
                position += 1
            position += 1
            continue
        if word == "assign":
            left, position = expression(position + 1)
            right, position = expression(position + 1)
            for target, source in zip(left, right):
                netlist.alias[target] = source
            position += 1
            continue
        master = word
        instance = name_of(words[position + 1])
        position += 3
        pins = {}
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            pin = name_of(words[position + 1])
            if words[position + 3] == ")":
                position += 4
                continue
            bits, position = expression(position + 3)
            position += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
        position += 2
        netlist.instances[instance] = (master, pins)
    return netlist


def connect(netlist, cells):
    for name, direction in netlist.ports.items():
        bits = [name]
        if name in netlist.widths:
            high, low = netlist.widths[name]
            bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
        for bit in bits:
            if direction == "input":
                netlist.driver[bit] = ("port", bit)
    for instance, (master, pins) in netlist.instances.items():
        if master not in cells:
            continue
        cell = cells[master]
        for pin, net in list(pins.items()):
            net = netlist.net(net)
            pins[pin] = net
            base = re.sub(r"\[\d+\]$", "", pin)
            if pin in cell.outputs or base in cell.outputs:
                netlist.driver[net] = (instance, pin)


def register_name(instance):
    return SUFFIX.sub("", instance)


# STRUCTURE

class Structure:
    """Digest of each net's logic, back to registers, macros, ports and constants"""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.memo = {}
        self.renamed = {}

    def digest(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            pending = [child for child in self.children(current) if child not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = self.combine(current)
            stack.pop()
        return self.memo[net]

    def leaf(self, net):
        if net.startswith("const"):
            return "constant " + net[5:]
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "undriven"
        instance, pin = driver
        if instance == "port":
            return "port " + pin
        master = self.netlist.instances[instance][0]
        if self.cells[master].sequential:
            name = register_name(instance)
            return "register %s %s" % (self.renamed.get(name, name), pin)
        return None

    def children(self, net):
        if self.leaf(net) is not None:
            return []
        instance, pin = self.netlist.driver[net]
        master, pins = self.netlist.instances[instance]
        return [pins[name] for name in self.cells[master].inputs if name in pins]

    def combine(self, net):
        leaf = self.leaf(net)
        if leaf is not None:
            return hashlib.blake2b(leaf.encode(), digest_size=16).hexdigest()
        instance, pin = self.netlist.driver[net]
        master, pins = self.netlist.instances[instance]
        cell = self.cells[master]
        function = cell.outputs[pin]
        if function in cell.inputs and len(cell.outputs) == 1:
            return self.memo[pins[function]]
        parts = [function]
        for group in symmetry_classes(cell):
            parts.append(",".join(sorted(self.memo.get(pins.get(name), "open") for name in group)))
        return hashlib.blake2b("|".join(parts).encode(), digest_size=16).hexdigest()


def simulate(structure, net, leaves, mask):
    values = {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        leaf = structure.leaf(current)
        if leaf is not None:
            if leaf not in leaves:
                leaves[leaf] = random.getrandbits(SIMULATED_WORDS)
            if leaf.startswith("constant"):
                leaves[leaf] = mask if leaf.endswith("1") else 0
            values[current] = leaves[leaf]
            stack.pop()
            continue
        pending = [child for child in structure.children(current) if child not in values]
        if pending:
            stack.extend(pending)
            continue
        instance, pin = structure.netlist.driver[current]
        master, pins = structure.netlist.instances[instance]
        cell = structure.cells[master]
        inputs = {name: values[pins[name]] for name in cell.inputs if name in pins}
        values[current] = evaluate(cell.outputs[pin], inputs, mask)
        stack.pop()
    return values[net]


# SINKS

def sinks(netlist, cells):
    """Input pins of registers and macros, and output ports, by register name"""
    found = {}
    for instance, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None or not cell.sequential:
            continue
        for pin, net in pins.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            if pin in cell.inputs or base in cell.inputs:
                found[(register_name(instance), pin)] = net
    for name, direction in netlist.ports.items():
        if direction != "output":
            continue
        bits = [name]
        if name in netlist.widths:
            high, low = netlist.widths[name]
            bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
        for bit in bits:
            found[("port", bit)] = netlist.net(bit)
    return found


def tcl_list(items):
    return "{" + " ".join("{%s}" % " ".join("{%s}" % part for part in item) for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description="functional patch of a routed database from two synthesized netlists")
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the closed design")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sequential", nargs="+", required=True, help="Liberty files of registers, gates and macros")
    parser.add_argument("--edits", required=True, help="Tcl file of edits to write")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    random.seed(1)
    sys.setrecursionlimit(10000)

    cells = read_liberty(arguments.liberty + arguments.sequential, set(arguments.sequential))
    netlists = {}
    for role in ("frozen", "patched", "database"):
        netlists[role] = read_verilog(getattr(arguments, role))
        unknown = {master for master, pins in netlists[role].instances.values() if master not in cells}
        unknown = {master for master in unknown if not re.match(r"(TAPCELL|FILLER|DECAP)", master)}
        if unknown:
            sys.exit("%s: cells without Liberty: %s" % (role, " ".join(sorted(unknown))))
        connect(netlists[role], cells)
    structures = {role: Structure(netlist, cells) for role, netlist in netlists.items()}
    report = open(arguments.report, "w")

    # CHANGED REGISTERS
    frozen_sinks = sinks(netlists["frozen"], cells)
    original_sinks = sinks(netlists["patched"], cells)
    frozen_registers = {name for name, pin in frozen_sinks if name != "port"}
    mask = (1 << SIMULATED_WORDS) - 1
    renamed = structures["patched"].renamed

    def current_sinks():
        return {(renamed.get(register, register), pin): net for (register, pin), net in original_sinks.items()}

    def compare(patched_sinks):
        # Pins whose logic differs, by structure and then by random vectors
        differing = []
        equal = 0
        leaves = {}
        for key in sorted(set(patched_sinks) | set(frozen_sinks)):
            if key not in patched_sinks or key not in frozen_sinks:
                differing.append(key)
                continue
            patched_net = patched_sinks[key]
            frozen_net = frozen_sinks[key]
            if structures["patched"].digest(patched_net) == structures["frozen"].digest(frozen_net):
                continue
            if simulate(structures["patched"], patched_net, leaves, mask) == simulate(structures["frozen"], frozen_net, leaves, mask):
                equal += 1
                continue
            differing.append(key)
        return differing, equal

    def behaviour(structure, found, name, leaves):
        return tuple(hashlib.blake2b(str(simulate(structure, net, leaves, mask)).encode(), digest_size=16).hexdigest()
                     for (register, pin), net in sorted(found.items()) if register == name)

    # Synthesis can name a register differently, so registers whose inputs differ are paired
    # again by behaviour, and take the frozen names. Registers with the same inputs are
    # interchangeable, so groups of equal size pair in order.
    for attempt in range(10):
        patched_sinks = current_sinks()
        differing, simulated_equal = compare(patched_sinks)
        suspects = {register for register, pin in differing if register != "port"}
        current = {renamed.get(register, register): register for register, pin in original_sinks if register != "port"}
        leaves = {}
        frozen_groups = {}
        for name in sorted(suspects & frozen_registers):
            frozen_groups.setdefault(behaviour(structures["frozen"], frozen_sinks, name, leaves), []).append(name)
        patched_groups = {}
        for name in sorted(suspects & set(current)):
            patched_groups.setdefault(behaviour(structures["patched"], patched_sinks, name, leaves), []).append(name)
        pairs = {}
        for key, names in patched_groups.items():
            candidates = frozen_groups.get(key, [])
            if len(candidates) == len(names) and names != candidates:
                pairs.update({current[name]: frozen for name, frozen in zip(names, candidates)})
        if not pairs:
            break
        taken = set(pairs.values())
        for name, original in current.items():
            if original not in pairs and name in taken:
                renamed[original] = original + "_patched"
        renamed.update(pairs)
        structures["patched"].memo = {}
    patched_sinks = current_sinks()
    differing, simulated_equal = compare(patched_sinks)
    patched_registers = {register for register, pin in patched_sinks if register != "port"}
    added_registers = sorted(patched_registers - frozen_registers)
    removed_registers = sorted(frozen_registers - patched_registers)
    changed = [key for key in differing if key in patched_sinks]
    for key in changed:
        if key[0] == "port":
            sys.exit("output port %s changes, which the edits do not cover" % key[1])
        if key[1] in ("CLK", "clk"):
            if key[0] not in added_registers:
                sys.exit("register %s changes its clock, which the edits do not cover" % key[0])

    # DATABASE NAMES
    database = netlists["database"]
    database_registers = {}
    for instance, (master, pins) in database.instances.items():
        if master in cells and cells[master].sequential:
            database_registers[register_name(instance)] = instance
    for name in frozen_registers:
        if name not in database_registers:
            sys.exit("register %s of the frozen netlist is not in the database" % name)

    # Nets of the database by structure; a buffer's output has the digest of its input,
    # and the driver nearest the source is kept
    # Nets of the database by structure. A buffer's output has the digest of its input: the
    # source is taken, except for an input port, whose input buffer is taken.
    database_structure = structures["database"]
    ports = {database_structure.digest(net) for net, (instance, pin) in database.driver.items() if instance == "port"}
    reuse = {}
    ranks = {}
    for net, (instance, pin) in database.driver.items():
        digest = database_structure.digest(net)
        buffered = False
        if instance != "port":
            cell = cells[database.instances[instance][0]]
            buffered = not cell.sequential and cell.outputs[pin] in cell.inputs
        rank = 0 if buffered == (digest in ports) else 1
        if digest not in reuse or rank < ranks[digest]:
            reuse[digest] = net
            ranks[digest] = rank

    # CONE COPY
    patched = netlists["patched"]
    patched_structure = structures["patched"]
    new_cells = []
    new_nets = {}
    connections = []
    copied = set()

    def reference(net):
        # Net of the database that carries this patched net's logic, or a new net
        digest = patched_structure.digest(net)
        if digest in reuse:
            return ("database", reuse[digest])
        leaf = patched_structure.leaf(net)
        if leaf is not None and leaf.startswith("register"):
            name = leaf.split()[1]
            if name in added_registers:
                return ("new", new_net(net))
            sys.exit("no database net carries %s" % leaf)
        if leaf is not None:
            sys.exit("no database net carries %s" % leaf)
        copy(net)
        return ("new", new_net(net))

    def new_net(net):
        if net not in new_nets:
            new_nets[net] = "eco_net_%d" % (len(new_nets) + 1)
        return new_nets[net]

    def copy(net):
        if net in copied:
            return
        instance, pin = patched.driver[net]
        master, pins = patched.instances[instance]
        name = "eco_cell_%d" % (len(new_cells) + 1)
        new_cells.append((name, master, instance))
        outputs = [other_pin for other_pin in pins if other_pin in cells[master].outputs]
        for other_pin in outputs:
            copied.add(pins[other_pin])
            connections.append((name, other_pin, "new", new_net(pins[other_pin])))
        for other_pin, other_net in pins.items():
            if other_pin not in outputs:
                kind, target = reference(other_net)
                connections.append((name, other_pin, kind, target))

    added_instances = {}
    for name in patched.instances:
        register = renamed.get(register_name(name), register_name(name))
        if register in added_registers:
            added_instances[register] = name if name not in database.instances else name + "_patched"
    sink_edits = []
    clock_siblings = {}
    for register, pin in changed:
        net = patched_sinks[(register, pin)]
        if register in added_registers and pin in ("CLK", "SE"):
            continue
        kind, target = reference(net)
        if register in added_registers:
            connections.append((added_instances[register], pin, kind, target))
        else:
            sink_edits.append((database_registers[register], pin, kind, target))

    # NEW REGISTERS
    # Their clock and scan enable come from the nearest register on the same clock
    new_registers = []
    for register in added_registers:
        instance = added_instances[register]
        master, pins = patched.instances[next(name for name in patched.instances
                                              if renamed.get(register_name(name), register_name(name)) == register)]
        new_registers.append((instance, master))
        for pin, net in pins.items():
            if pin in cells[master].outputs:
                connections.append((instance, pin, "new", new_net(net)))
        clock = patched_structure.digest(pins["CLK"])
        siblings = []
        for other, (other_master, other_pins) in patched.instances.items():
            other_name = renamed.get(register_name(other), register_name(other))
            if other == instance or "CLK" not in other_pins or other_name not in database_registers:
                continue
            if not cells[other_master].sequential or "SE" not in other_pins:
                continue
            if "SI" not in database.instances[database_registers[other_name]][1]:
                continue
            if patched_structure.digest(other_pins["CLK"]) == clock:
                siblings.append(database_registers[other_name])
        if not siblings:
            sys.exit("no register of the database shares the clock of %s" % register)
        clock_siblings[instance] = siblings

    removed_instances = [database_registers[name] for name in removed_registers]

    # EDITS
    with open(arguments.edits, "w") as handle:
        handle.write("set eco_cells %s\n" % tcl_list([(name, master) for name, master, source in new_cells]))
        handle.write("set eco_registers %s\n" % tcl_list(new_registers))
        handle.write("set eco_nets %s\n" % tcl_list([(name,) for name in sorted(set(new_nets.values()))]))
        handle.write("set eco_connections %s\n" % tcl_list(connections))
        handle.write("set eco_sinks %s\n" % tcl_list(sink_edits))
        handle.write("set eco_removed %s\n" % tcl_list([(name,) for name in removed_instances]))
        handle.write("set eco_clock_siblings {%s}\n" % " ".join(
            "{%s} {%s}" % (name, " ".join("{%s}" % sibling for sibling in siblings)) for name, siblings in clock_siblings.items()))

    # REPORT
    changed_registers = sorted({register for register, pin in changed})
    report.write("registers: %d frozen, %d patched, %d added, %d removed, %d with changed inputs\n" % (
        len(frozen_registers), len(patched_registers), len(added_registers), len(removed_registers),
        len(changed_registers)))
    report.write("registers renamed by synthesis: %d\n" % len(renamed))
    report.write("pins whose structure differs but whose %d random vectors agree: %d\n" % (
        SIMULATED_WORDS, simulated_equal))
    report.write("cells copied: %d, new nets: %d, sink pins moved: %d\n" % (
        len(new_cells), len(new_nets), len(sink_edits)))
    for register, pin in changed:
        report.write("changed %s %s\n" % (register, pin))
    for name in added_registers:
        report.write("added %s\n" % name)
    for name in removed_registers:
        report.write("removed %s\n" % name)
    for name, master, source in new_cells:
        report.write("cell %s %s from %s\n" % (name, master, source))
    report.close()


if __name__ == "__main__":
    main()
