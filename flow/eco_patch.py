# ---------------------------------------------------------------
# eco_patch.py
# Functional patch between a routed and a resynthesised netlist
# ---------------------------------------------------------------
#
#   eco_patch.py plan   LIBERTY RELEASED.v PATCHED.v PLAN.json
#   eco_patch.py verify LIBERTY ECO.v PATCHED.v REPORT.txt
#
# Both netlists are simulated as combinational logic between registers,
# ports and macros, on the same random values for every register, port and
# macro output of one name. A net's signature is its value on every pattern
# and the set of those sources that its cone reaches. Registers are compared
# by name, through the signature of their D input.

import hashlib
import json
import re
import sys

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1

# Liberty's fanout limit of the kit
FANOUT_LIMIT = 8

# Controls held in the functional mode
HELD = {"scan_en": 0, "scan_mode": 0}

# Pins of registers that are not data
FLOP_CONTROL = {"CLK", "RESET_B", "SET_B", "SCE", "SCD", "GATE_N", "GATE"}


# ---------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------
def read_liberty(paths):
    cells = {}
    for path in paths.split(":"):
        cells.update(read_liberty_file(path))
    return cells


def read_liberty_file(path):
    text = open(path).read()
    cells = {}
    macro = "bus (" in text or "bus(" in text
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[start:position]
        cell = {"inputs": [], "outputs": {}, "kind": "macro" if macro else "logic"}
        if re.search(r"\bff\s*\(", body):
            cell["kind"] = "flop"
        elif re.search(r"\blatch\s*\(", body):
            cell["kind"] = "latch"
        if "clock_gating_integrated_cell" in body:
            cell["kind"] = "gate"
        for pin in re.finditer(r'\n\s*(?:pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)\s*\{', body):
            pin_start = pin.end()
            direction = re.compile(r'direction\s*:\s*"?(\w+)"?').search(body, pin_start)
            function = re.compile(r'function\s*:\s*"([^"]*)"').search(body, pin_start)
            following = re.compile(r'\n\s*(?:pin|bus)\s*\(').search(body, pin_start)
            limit = following.start() if following else len(body)
            if direction and direction.start() < limit and direction.group(1) == "output":
                if function and function.start() < limit:
                    cell["outputs"][pin.group(1).split("[")[0]] = function.group(1)
                else:
                    cell["outputs"][pin.group(1).split("[")[0]] = None
            elif direction and direction.start() < limit:
                cell["inputs"].append(pin.group(1).split("[")[0])
        cells[name] = cell
    return cells


def compile_function(text):
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b0\b", "ZERO", expression)
    expression = re.sub(r"\b1\b", "ONE", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"ZERO", "ONE"})
    body = expression
    for name in names:
        body = re.sub(r"\b%s\b" % name, "v[%r]" % name, body)
    # ~x on Python integers is -x-1, so every result is masked
    return names, eval("lambda v, ZERO, ONE: (%s) & MASK" % body)


# ---------------------------------------------------------------
# Verilog netlist
# ---------------------------------------------------------------
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        stream = list(tokens(open(path).read()))
        index = 0
        statement = []
        modules = 0
        while index < len(stream):
            kind, value = stream[index]
            index += 1
            if kind == "name" and value == "endmodule":
                statement = []
                continue
            if kind == "symbol" and value == ";":
                self.statement(statement)
                statement = []
                continue
            if kind == "name" and value == "module":
                modules += 1
                if modules > 1:
                    raise SystemExit("ERROR: %s holds more than one module" % path)
            statement.append((kind, value))

    def signal(self, items):
        # name, name [ bit ], or a constant
        if not items:
            return None
        if items[0][0] == "const":
            value = items[0][1].split("'")[1][1:].replace("_", "")
            if value not in ("0", "1"):
                raise SystemExit("ERROR: constant %s" % items[0][1])
            return "1'" + value
        name = items[0][1]
        if len(items) == 4 and items[1][1] == "[" and items[3][1] == "]":
            return "%s[%s]" % (name, items[2][1])
        if len(items) != 1:
            raise SystemExit("ERROR: connection %s" % " ".join(value for _, value in items))
        return name

    def statement(self, items):
        if not items:
            return
        head = items[0][1]
        if head == "module":
            return
        if head in ("input", "output", "inout", "wire"):
            width = None
            rest = items[1:]
            if rest and rest[0][1] == "[":
                width = (int(rest[1][1]), int(rest[3][1]))
                rest = rest[5:]
            names = [value for kind, value in rest if kind == "name"]
            if head in ("input", "output"):
                for name in names:
                    bits = [name] if width is None else [
                        "%s[%d]" % (name, bit) for bit in range(min(width), max(width) + 1)]
                    (self.inputs if head == "input" else self.outputs).extend(bits)
            return
        if head == "assign":
            raise SystemExit("ERROR: assign statements are not handled")
        master = head
        name = items[1][1]
        connections = {}
        position = 3
        while position < len(items):
            if items[position][1] == ".":
                pin = items[position + 1][1]
                depth = 0
                start = position + 3
                end = start
                while True:
                    value = items[end][1]
                    if value == "(":
                        depth += 1
                    if value == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                inner = items[start:end]
                if inner and inner[0][1] == "{":
                    parts = []
                    current = []
                    for item in inner[1:-1]:
                        if item[1] == ",":
                            parts.append(current)
                            current = []
                        else:
                            current.append(item)
                    parts.append(current)
                    for bit, part in enumerate(reversed(parts)):
                        net = self.signal(part)
                        if net is not None:
                            connections["%s[%d]" % (pin, bit)] = net
                else:
                    net = self.signal(inner)
                    if net is not None:
                        connections[pin] = net
                position = end + 1
            else:
                position += 1
        self.instances[name] = (master, connections)


# ---------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------
def source_value(name):
    digest = hashlib.shake_256(name.encode()).digest(PATTERNS // 8)
    return int.from_bytes(digest, "little")


class Model:
    """Signatures of every net of one netlist."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.value = {}
        self.support = {}
        self.driver = {}
        self.loads = {}
        self.flops = {}
        self.source_index = {}
        self.compiled = {}
        functions = {}

        def add_source(net, name):
            self.value[net] = source_value(name)
            self.support[net] = 1 << self.index(name)

        for name in netlist.inputs:
            if name in HELD:
                self.value[name] = MASK if HELD[name] else 0
                self.support[name] = 0
            else:
                add_source(name, "port:" + name)
            self.driver[name] = ("port", name)
        self.value["1'0"], self.support["1'0"] = 0, 0
        self.value["1'1"], self.support["1'1"] = MASK, 0

        pending = []
        for instance, (master, connections) in netlist.instances.items():
            cell = library.get(master)
            if cell is None:
                raise SystemExit("ERROR: no Liberty view of %s" % master)
            if cell["kind"] == "macro":
                # each output bit is a source of its own
                for pin, net in connections.items():
                    if pin.split("[")[0] in cell["outputs"]:
                        add_source(net, "macro:%s/%s" % (instance, pin))
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
                continue
            for pin in cell["inputs"]:
                if pin in connections:
                    self.loads.setdefault(connections[pin], []).append((instance, pin))
            for pin, function in cell["outputs"].items():
                net = connections.get(pin)
                if net is None:
                    continue
                self.driver[net] = (instance, pin)
                if cell["kind"] == "flop":
                    register = instance
                    self.flops[register] = (master, connections)
                    if function is not None and "IQN" in function:
                        self.value[net] = source_value("reg:" + register) ^ MASK
                    else:
                        self.value[net] = source_value("reg:" + register)
                    self.support[net] = 1 << self.index("reg:" + register)
                elif cell["kind"] in ("latch", "gate") or function is None:
                    add_source(net, "cell:%s/%s" % (instance, pin))
                else:
                    key = (master, pin)
                    if key not in functions:
                        functions[key] = compile_function(function)
                    pending.append((instance, connections, net, functions[key]))

        # Combinational cells in order of their inputs
        waiting = {}
        ready = []
        for item in pending:
            instance, connections, net, (names, _) = item
            missing = [connections.get(name) for name in names if connections.get(name) not in self.value]
            if None in missing:
                raise SystemExit("ERROR: %s has an unconnected input" % instance)
            if missing:
                for miss in set(missing):
                    waiting.setdefault(miss, []).append(item)
                self.compiled[instance] = len(set(missing))
            else:
                ready.append(item)
        while ready:
            instance, connections, net, (names, function) = ready.pop()
            inputs = {name: self.value[connections[name]] for name in names}
            self.value[net] = function(inputs, 0, MASK)
            support = 0
            for name in names:
                support |= self.support[connections[name]]
            self.support[net] = support
            for item in waiting.pop(net, []):
                self.compiled[item[0]] -= 1
                if self.compiled[item[0]] == 0:
                    ready.append(item)
        if waiting:
            raise SystemExit("ERROR: %d nets in a combinational loop or undriven" % len(waiting))

    def index(self, name):
        if name not in self.source_index:
            self.source_index[name] = len(self.source_index)
        return self.source_index[name]

    def key(self, net, names):
        """Signature with the support given by source names, for comparing two models."""
        support = self.support[net]
        sources = set()
        for name, position in self.source_index.items():
            if support >> position & 1:
                sources.add(name)
        return (self.value[net], frozenset(sources & names) if names is not None else frozenset(sources))

    def support_names(self, net):
        support = self.support[net]
        names = []
        position = 0
        if len(getattr(self, "inverse", ())) != len(self.source_index):
            self.inverse = {index: name for name, index in self.source_index.items()}
        inverse = self.inverse
        while support:
            if support & 1:
                names.append(inverse[position])
            support >>= 1
            position += 1
        return frozenset(names)


def data_pin(master, connections, library):
    """The net that a register takes in the functional mode."""
    return connections.get("D")


def fanout(model, net):
    """Loads of a net, antenna diodes left out as sign-off leaves them out."""
    return sum(1 for instance, _ in model.loads.get(net, [])
               if not model.netlist.instances[instance][0].startswith("sg13g2_antenna"))


def cones(patched, library, added, changed, matches, copied):
    """Cells of the patch, references of their pins and the new data of the changed registers."""
    cells = {}
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        if net in ("1'0", "1'1"):
            references[net] = {"const": int(net[-1])}
            return references[net]
        found = matches(net) if net not in copied else []
        if found:
            references[net] = {"old": sorted(found), "role": role(net), "net": net}
            return references[net]
        driver = patched.driver.get(net)
        if driver is None or driver[0] == "port":
            raise SystemExit("ERROR: net %s has no driver in the patched netlist" % net)
        instance, pin = driver
        master, connections = patched.netlist.instances[instance]

        # Synthesis buffers are left out: the ECO buffers its new nets
        # by their placed loads.
        if library[master]["outputs"].get(pin) == "A" and list(library[master]["inputs"]) == ["A"]:
            references[net] = reference(connections["A"])
            return references[net]
        references[net] = {"new": net}
        if instance in patched.flops:
            if instance not in added:
                raise SystemExit("ERROR: register %s feeds the patch but did not change" % instance)
            return references[net]
        cells[instance] = {"master": master, "register": False, "pins": {}}
        for name, value in connections.items():
            cells[instance]["pins"][name] = reference(value)
        return references[net]

    def role(net):
        roles = set()
        for instance, pin in patched.loads.get(net, []):
            if instance in patched.flops and pin == "CLK":
                roles.add("clock")
            elif instance in patched.flops and pin in ("RESET_B", "SET_B"):
                roles.add("reset")
        if len(roles) > 1:
            raise SystemExit("ERROR: net %s is both clock and reset" % net)
        return roles.pop() if roles else "data"

    for register in added:
        master, connections = patched.flops[register]
        cells[register] = {"master": master, "register": True, "pins": {}}
    for register in added:
        master, connections = patched.flops[register]
        for pin, net in connections.items():
            cells[register]["pins"][pin] = reference(net)
    reconnect = []
    for register in changed:
        master, connections = patched.flops[register]
        reconnect.append({"instance": register, "pin": "D", "net": reference(connections["D"])})
    return cells, references, reconnect


# ---------------------------------------------------------------
# Plan
# ---------------------------------------------------------------
def plan(library_path, released_path, patched_path, plan_path):
    library = read_liberty(library_path)
    released = Model(Netlist(released_path), library)
    patched = Model(Netlist(patched_path), library)

    # Released nets by signature
    def signature(model, net):
        return (model.value[net], model.support_names(net))

    by_signature = {}
    support_cache = {}

    def released_signature(net):
        if net not in support_cache:
            support_cache[net] = signature(released, net)
        return support_cache[net]

    by_value = {}
    for net in released.value:
        by_value.setdefault(released.value[net], []).append(net)

    def matches(net):
        value = patched.value[net]
        candidates = by_value.get(value, [])
        if not candidates:
            return []
        wanted = patched.support_names(net)
        return [candidate for candidate in candidates
                if released_signature(candidate)[1] == wanted]

    # Registers, by name
    changed = []
    added = []
    for register, (master, connections) in sorted(patched.flops.items()):
        net = data_pin(master, connections, library)
        if register not in released.flops:
            added.append(register)
            continue
        old_master, old_connections = released.flops[register]
        old_net = data_pin(old_master, old_connections, library)
        if signature(patched, net) != released_signature(old_net):
            changed.append(register)
    removed = sorted(set(released.flops) - set(patched.flops))
    if removed:
        raise SystemExit("ERROR: registers missing from the patched netlist: %s" % " ".join(removed[:10]))

    # Fan-in cones of the changed and added registers, down to nets that the
    # routed design already has. A net whose copies in the routed design
    # have too little room under the fanout limit for the loads that the
    # patch adds is built anew from its driver instead.
    copied = set()
    for attempt in range(20):
        cells, references, reconnect = cones(patched, library, added, changed, matches, copied)
        # loads that the patch adds to each set of copies, and the patched
        # nets that take them
        counts = {}
        takers = {}
        for item in [pin for cell in cells.values() for pin in cell["pins"].values()] + \
                [entry["net"] for entry in reconnect]:
            if "old" in item and item["role"] == "data":
                copies = tuple(item["old"])
                counts[copies] = counts.get(copies, 0) + 1
                takers.setdefault(copies, set()).add(item["net"])
        short = set()
        for copies, count in counts.items():
            inside = [candidate for candidate in copies if candidate not in released.netlist.inputs] or copies
            room = sum(max(0, FANOUT_LIMIT - fanout(released, candidate)) for candidate in inside)
            if room >= count:
                continue
            for net in takers[copies]:
                driver = patched.driver.get(net)
                if driver[0] != "port" and driver[0] not in patched.flops:
                    short.add(net)
        if not short - copied:
            break
        copied |= short
    else:
        raise SystemExit("ERROR: the fanout of the patch does not settle")

    # Outputs of the patch that nothing in it reads are left out
    result = {
        "changed": changed,
        "added": added,
        "cells": cells,
        "reconnect": reconnect,
        "new_nets": sorted(net for net, value in references.items() if "new" in value),
    }
    with open(plan_path, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    with open(re.sub(r"\.json$", "", plan_path) + ".tcl", "w") as handle:
        handle.write("# generated by flow/eco_patch.py from the two netlists\n")
        handle.write("set eco_cells {\n")
        for name, cell in sorted(cells.items()):
            pins = " ".join("{%s %s}" % (pin, tcl_reference(value)) for pin, value in sorted(cell["pins"].items()))
            handle.write(" {{%s} %s %d {%s}}\n" % (name, cell["master"], int(cell["register"]), pins))
        handle.write("}\nset eco_reconnect {\n")
        for item in reconnect:
            handle.write(" {{%s} %s %s}\n" % (item["instance"], item["pin"], tcl_reference(item["net"])))
        handle.write("}\n")
    logic = sum(1 for cell in cells.values() if not cell["register"])
    print("eco_patch: %d registers changed, %d added, %d logic cells, %d new nets" %
          (len(changed), len(added), logic, len(result["new_nets"])))
    for register in changed:
        print("  changed %s" % register)
    for register in added:
        print("  added   %s" % register)


def tcl_reference(value):
    if "new" in value:
        return "{new {%s}}" % value["new"]
    if "const" in value:
        return "{const %d}" % value["const"]
    return "{old %s {%s}}" % (value["role"], " ".join("{%s}" % net for net in value["old"]))


# ---------------------------------------------------------------
# Verify
# ---------------------------------------------------------------
def verify(library_path, eco_path, patched_path, report_path):
    library = read_liberty(library_path)
    eco = Model(Netlist(eco_path), library)
    patched = Model(Netlist(patched_path), library)
    failures = []
    registers = 0
    for register, (master, connections) in sorted(patched.flops.items()):
        if register not in eco.flops:
            failures.append("register %s missing" % register)
            continue
        registers += 1
        new = eco.flops[register][1].get("D")
        old = connections.get("D")
        if (eco.value[new], eco.support_names(new)) != (patched.value[old], patched.support_names(old)):
            failures.append("register %s: D differs" % register)
    for register in sorted(set(eco.flops) - set(patched.flops)):
        failures.append("register %s only in the ECO netlist" % register)
    outputs = 0
    for port in patched.netlist.outputs:
        if port.startswith("scan_out"):
            continue
        outputs += 1
        if (eco.value[port], eco.support_names(port)) != (patched.value[port], patched.support_names(port)):
            failures.append("output %s differs" % port)
    with open(report_path, "w") as handle:
        handle.write("registers compared %d\noutputs compared %d\nfailures %d\n" %
                     (registers, outputs, len(failures)))
        for line in failures:
            handle.write(line + "\n")
    print("eco_patch verify: %d registers, %d outputs, %d failures" % (registers, outputs, len(failures)))
    for line in failures[:20]:
        print("  " + line)
    return 1 if failures or registers == 0 else 0


if __name__ == "__main__":
    if len(sys.argv) != 6 or sys.argv[1] not in ("plan", "verify"):
        raise SystemExit(__doc__ or "usage: eco_patch.py plan|verify LIBERTY NETLIST PATCHED OUT")
    if sys.argv[1] == "plan":
        plan(*sys.argv[2:])
    else:
        sys.exit(verify(*sys.argv[2:]))
