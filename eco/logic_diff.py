#!/usr/bin/env python3
# Usage: eco/logic_diff.py OLD.v NEW.v LAYOUT.v REPORT.txt PATCH.tcl
import glob
import gzip
import hashlib
import os
import re
import subprocess
import sys

import numpy

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
WORDS = 256
DENSITIES = [0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97]
LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


def fail(message):
    sys.exit(f"logic difference: {message}")


# CELL FUNCTIONS
def read_functions():
    functions = {}
    files = glob.glob(f"{LIBERTY}/asap7sc7p5t_*_LVT_SS_nldm_*.lib*") + glob.glob(f"{LIBERTY}/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*")
    for path in files:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            cell = block[:block.index(")")].strip().strip('"')
            for pin, body in re.findall(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", block, re.S):
                found = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", body)
                if found and re.search(r"direction\s*:\s*output", body):
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(expression, cell, "eval")
                    FORMULAS[(cell, pin)] = found.group(1)
    return functions


# PROOF
# A patched endpoint is proved equal to the new netlist's by z3, over free ports and register outputs.
FORMULAS = {}


def smt_formula(text, inputs):
    # The kit's functions use only !, * and + with parentheses.
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+()]|[01]", text)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            result = disjunction()
            position += 1
            return result
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return inputs[token]

    def conjunction():
        nonlocal position
        terms = [primary()]
        while position < len(tokens) and tokens[position] == "*":
            position += 1
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def disjunction():
        nonlocal position
        terms = [conjunction()]
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return disjunction()


class Formula:
    def __init__(self):
        self.lines = []
        self.leaves = set()
        self.defined = {}

    def leaf(self, name):
        symbol = "leaf_" + re.sub(r"\W", "_", "_".join(name[1:]))
        if symbol not in self.leaves:
            self.leaves.add(symbol)
            self.lines.append(f"(declare-const {symbol} Bool)")
        return symbol

    def net(self, netlist, net, tag, rename=lambda name: name):
        net = netlist.resolve(net)
        if (tag, net) in self.defined:
            return self.defined[(tag, net)]
        if net in ("1'b0", "1'h0"):
            return "false"
        if net in ("1'b1", "1'h1"):
            return "true"
        if net not in netlist.driver:
            return self.leaf(("port", net))
        name, pin = netlist.driver[net]
        cell_type, connections = netlist.cells[name]
        if netlist.sequential(name):
            return self.leaf(("state", rename(name), pin))
        inputs = {p: self.net(netlist, n, tag, rename) for p, n in connections.items()
                  if not netlist.is_output(cell_type, p)}
        symbol = f"{tag}_{len(self.defined)}"
        self.lines.append(f"(define-fun {symbol} () Bool {smt_formula(FORMULAS[(cell_type, pin)], inputs)})")
        self.defined[(tag, net)] = symbol
        return symbol

    def proved(self, left, right, work):
        text = "\n".join(self.lines + [f"(assert (not (= {left} {right})))", "(check-sat)"]) + "\n"
        path = os.path.join(work, "proof.smt2")
        open(path, "w").write(text)
        result = subprocess.run(["z3", "-T:300", path], capture_output=True, text=True)
        answer = result.stdout.strip().splitlines()[:1]
        if answer == ["unsat"]:
            return True
        if answer == ["sat"]:
            return False
        fail(f"z3 did not decide a patched endpoint: {result.stdout.strip()} {result.stderr.strip()}")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index("module gae"):]
        self.cells = {}
        self.driver = {}
        self.alias = {}
        self.outputs = []
        for msb, lsb, port in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?);", body, re.M):
            self.outputs += [f"{port}[{bit}]" for bit in range(int(lsb), int(msb) + 1)] if msb else [port]
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?);", body, re.M):
            self.alias[self.clean(left)] = self.clean(right)
        for cell_type, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
            if cell_type in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {pin: self.clean(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
            name = self.clean(name)
            self.cells[name] = (cell_type, connections)
            for pin, net in connections.items():
                if self.is_output(cell_type, pin):
                    self.driver[net] = (name, pin)
        self.values = {}

    @staticmethod
    def clean(net):
        net = net.strip()
        return net[1:] if net.startswith("\\") else net

    @staticmethod
    def is_output(cell_type, pin):
        return pin in OUTPUT_PINS or (cell_type.startswith("fakeram") and pin.startswith("rd_out"))

    def sequential(self, name):
        return "CLK" in self.cells[name][1] or "clk" in self.cells[name][1]

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def endpoints(self):
        points = {}
        for name, (cell_type, connections) in self.cells.items():
            if self.sequential(name):
                for pin, net in connections.items():
                    if not self.is_output(cell_type, pin):
                        points[(name, pin)] = net
        for port in self.outputs:
            points[("port", port)] = port
        return points

    # Bit-parallel simulation over random values of ports and register outputs.
    def value(self, net, leaf):
        net = self.resolve(net)
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            result = numpy.zeros(WORDS, numpy.uint64)
        elif net in ("1'b1", "1'h1"):
            result = ~numpy.zeros(WORDS, numpy.uint64)
        elif net not in self.driver:
            result = leaf(("port", net))
        else:
            name, pin = self.driver[net]
            cell_type, connections = self.cells[name]
            if self.sequential(name):
                result = leaf(("state", name, pin))
            else:
                inputs = {p: self.value(n, leaf) for p, n in connections.items() if not self.is_output(cell_type, p)}
                if (cell_type, pin) not in FUNCTIONS:
                    fail(f"no Liberty function for {cell_type}/{pin}")
                result = eval(FUNCTIONS[(cell_type, pin)], {}, inputs)
                if isinstance(result, int):
                    result = numpy.full(WORDS, 0 if result == 0 else ~numpy.uint64(0), numpy.uint64)
        self.values[net] = result
        return result


def key(value):
    return hashlib.sha1(value.tobytes()).hexdigest()


def main():
    old_path, new_path, layout_path, report_path, patch_path = sys.argv[1:6]
    old, new, layout = Netlist(old_path), Netlist(new_path), Netlist(layout_path)

    # Registers that synthesis left without a name are paired by their order of creation.
    old_points, new_points = old.endpoints(), new.endpoints()
    old_unnamed = sorted({p[0] for p in set(old_points) - set(new_points)}, key=lambda n: int(n.strip("_")))
    new_unnamed = sorted({p[0] for p in set(new_points) - set(old_points)}, key=lambda n: int(n.strip("_")))
    if len(old_unnamed) != len(new_unnamed) or any(not re.fullmatch(r"_\d+_", n) for n in old_unnamed + new_unnamed):
        fail(f"registers differ by name: {old_unnamed[:5]} against {new_unnamed[:5]}")
    pairing = dict(zip(new_unnamed, old_unnamed))

    random = numpy.random.default_rng(1)
    leaves = {}

    def leaf(name):
        if name not in leaves:
            bits = random.random((WORDS, 64)) < numpy.resize(DENSITIES, WORDS)[:, None]
            leaves[name] = numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(WORDS)
        return leaves[name]

    def new_leaf(name):
        if name[0] == "state" and name[1] in pairing:
            name = ("state", pairing[name[1]], name[2])
        return leaf(name)

    sys.setrecursionlimit(200000)
    changed = []
    for point, net in sorted(new_points.items()):
        old_point = (pairing.get(point[0], point[0]), point[1])
        if key(old.value(old_points[old_point], leaf)) != key(new.value(net, new_leaf)):
            changed.append((point, old_point))

    # Old nets by function, so that the patch reads every signal that the old logic already has.
    old_nets = {}
    layout_nets = set(layout.driver) | set(layout.alias)
    for net in sorted(old.values, key=lambda n: (n not in layout_nets, n)):
        old_nets.setdefault(key(old.values[net]), net)

    new_cells = []
    net_map = {}

    def build(net):
        net = new.resolve(net)
        found = old_nets.get(key(new.value(net, new_leaf)))
        if found is not None:
            return found
        if net in net_map:
            return net_map[net]
        if net not in new.driver or new.sequential(new.driver[net][0]):
            fail(f"net {net} of the new netlist has no equal in the old one and is not a gate output")
        name, pin = new.driver[net]
        cell_type, connections = new.cells[name]
        number = len(new_cells)
        outputs = {p: n for p, n in connections.items() if new.is_output(cell_type, p)}
        for output_pin, output_net in outputs.items():
            net_map[new.resolve(output_net)] = f"eco_net_{number}_{output_pin}"
        new_cells.append(None)
        inputs = {p: build(n) for p, n in sorted(connections.items()) if not new.is_output(cell_type, p)}
        new_cells[number] = (f"eco_cell_{number}", cell_type, inputs,
                             {p: net_map[new.resolve(n)] for p, n in outputs.items()}, name)
        return net_map[net]

    # CORRECTIONS
    # Where the difference between an endpoint's old and new function is one old net, or the AND of two, the old
    # function is kept and corrected by one or two gates. Otherwise the new cone is copied, reusing old nets.
    def cone(net, nets):
        net = old.resolve(net)
        if net in nets or net not in old.driver:
            return
        nets.add(net)
        name = old.driver[net][0]
        if not old.sequential(name):
            cell_type, connections = old.cells[name]
            for pin, input_net in connections.items():
                if not old.is_output(cell_type, pin):
                    cone(input_net, nets)

    def add_cell(cell_type, inputs, origin):
        number = len(new_cells)
        output = f"eco_net_{number}_Y"
        new_cells.append((f"eco_cell_{number}", cell_type, inputs, {"Y": output}, origin))
        return output

    # A candidate for the difference is an old net of the layout, or a net of the new netlist whose cone is then
    # copied. Single nets come first, then pairs, each list with the old nets first.
    def corrections(old_net, new_net):
        old_value = old.value(old_net, leaf)
        difference = old_value ^ new.value(new_net, new_leaf)
        kind = "set" if not numpy.any(difference & old_value) else "clear" if not numpy.any(difference & ~old_value) else "flip"
        pool = [("old", net, value) for net, value in sorted(old.values.items()) if net in layout_nets]
        pool += [("new", net, value) for net, value in sorted(new.values.items()) if key(value) not in old_nets]
        covering = []
        for source, net, value in pool:
            if key(value) == key(difference):
                yield (kind, (source, net))
            elif not numpy.any(difference & ~value):
                covering.append((source, net, value))
        for index, (first_source, first, first_value) in enumerate(covering):
            for second_source, second, second_value in covering[index + 1:]:
                if key(first_value & second_value) == key(difference):
                    yield (kind, (first_source, first), (second_source, second))

    def apply(found, old_net, origin):
        nets = [name if source == "old" else build(name) for source, name in found[1:]]
        if len(nets) == 1:
            mask = nets[0]
            cell_type = {"set": "OR2x2_ASAP7_75t_L", "clear": None, "flip": "XOR2x2_ASAP7_75t_L"}[found[0]]
            if cell_type is None:
                inverse = add_cell("INVx1_ASAP7_75t_L", {"A": mask}, origin)
                return add_cell("AND2x2_ASAP7_75t_L", {"A": old_net, "B": inverse}, origin)
            return add_cell(cell_type, {"A": old_net, "B": mask}, origin)
        if found[0] == "set":
            return add_cell("AO21x1_ASAP7_75t_L", {"A1": nets[0], "A2": nets[1], "B": old_net}, origin)
        if found[0] == "clear":
            mask = add_cell("NAND2x1_ASAP7_75t_L", {"A": nets[0], "B": nets[1]}, origin)
            return add_cell("AND2x2_ASAP7_75t_L", {"A": old_net, "B": mask}, origin)
        mask = add_cell("AND2x2_ASAP7_75t_L", {"A": nets[0], "B": nets[1]}, origin)
        return add_cell("XOR2x2_ASAP7_75t_L", {"A": old_net, "B": mask}, origin)

    work = os.path.dirname(os.path.abspath(report_path))

    def proved(target, new_net, first_cell):
        formula = Formula()
        cells = {}
        for cell in new_cells[first_cell:]:
            for pin, net in cell[3].items():
                cells[net] = (cell, pin)

        def patched(net):
            if net not in cells:
                return formula.net(old, net, "old")
            if ("patch", net) not in formula.defined:
                (name, cell_type, inputs, outputs, origin), pin = cells[net]
                arguments = {p: patched(n) for p, n in inputs.items()}
                symbol = f"patch_{len(formula.defined)}"
                formula.lines.append(f"(define-fun {symbol} () Bool {smt_formula(FORMULAS[(cell_type, pin)], arguments)})")
                formula.defined[("patch", net)] = symbol
            return formula.defined[("patch", net)]

        left = patched(target)
        right = formula.net(new, new_net, "new", lambda name: pairing.get(name, name))
        return formula.proved(left, right, work)

    reconnect = []
    methods = []
    for point, old_point in changed:
        if point[0] == "port":
            fail(f"output port {point[1]} changed, which the script does not patch")
        old_net = old.resolve(old_points[old_point])
        origin = f"correction of {old_point[0]}/{old_point[1]}"
        # The copied cone sets the cost that a correction must beat.
        first_cell, saved = len(new_cells), dict(net_map)
        target = build(new_points[point])
        if not proved(target, new_points[point], 0):
            fail(f"the copied cone of {old_point[0]}/{old_point[1]} is not proved equal to the new netlist")
        method = f"new cone copied ({len(new_cells) - first_cell} cells)"
        copy_cells, copy_map, cost = new_cells[first_cell:], dict(net_map), len(new_cells) - first_cell
        del new_cells[first_cell:]
        net_map.clear()
        net_map.update(saved)
        tried = 0
        for found in corrections(old_net, new_points[point]):
            if tried == 40:
                break
            candidate = apply(found, old_net, origin)
            if len(new_cells) - first_cell < cost:
                tried += 1
                if proved(candidate, new_points[point], 0):
                    method = (f"old function corrected through {' and '.join(n if s == 'old' else n + ' of the new netlist' for s, n in found[1:])} ({found[0]}, "
                              f"{len(new_cells) - first_cell} cells), the best of {tried} candidates tried")
                    target, cost = candidate, len(new_cells) - first_cell
                    copy_cells, copy_map = new_cells[first_cell:], dict(net_map)
            del new_cells[first_cell:]
            net_map.clear()
            net_map.update(saved)
        new_cells.extend(copy_cells)
        net_map.clear()
        net_map.update(copy_map)
        methods.append(f"{old_point[0]}/{old_point[1]}: {method}, proved by z3")
        reconnect.append((old_point[0], old_point[1], old_net, target))

    # Every old net that the patch reads must be in the layout under its name. Ports are read after their buffers.
    used = sorted({n for cell in new_cells for n in cell[2].values() if not n.startswith("eco_net_")}
                  | {r[3] for r in reconnect if not r[3].startswith("eco_net_")})
    ports = {n for n in used if n not in old.driver and n not in old.alias}
    missing = [n for n in used if n not in ports and n not in layout_nets]

    with open(report_path, "w") as report:
        report.write("# Generated by eco/logic_diff.py from the synthesized netlists of release 1.1 and of the "
                     "patched RTL.\n")
        report.write(f"old netlist: {old_path}\nnew netlist: {new_path}\nlayout netlist: {layout_path}\n")
        report.write(f"simulation: {WORDS * 64} random patterns over ports and register outputs\n\n")
        report.write(f"endpoints: {len(new_points)}, {len(changed)} changed\n")
        for new_name, old_name in pairing.items():
            report.write(f"unnamed register {new_name} of the new netlist paired with {old_name}\n")
        for instance, pin, old_net, new_net in reconnect:
            report.write(f"changed endpoint: {instance}/{pin}: {old_net} -> {new_net}\n")
        for method in methods:
            report.write(f"patch of {method}\n")
        report.write(f"\ncells to add: {len(new_cells)}\n")
        for name, cell_type, inputs, outputs, origin in new_cells:
            connections = " ".join(f"{p}={n}" for p, n in list(inputs.items()) + list(outputs.items()))
            report.write(f"{name} {cell_type} {connections} (from {origin})\n")
        touched = {n for cell in new_cells for n in list(cell[2].values()) + list(cell[3].values())}
        touched |= {r[2] for r in reconnect} | {r[3] for r in reconnect}
        report.write(f"\nnets touched by the patch: {len(touched)} (new nets, old nets read and endpoint nets)\n")
        report.write(f"\nold nets read by the patch: {len(used)}\n")
        for net in used:
            report.write(f"  {net}{' (input port)' if net in ports else ''}{' MISSING IN LAYOUT' if net in missing else ''}\n")

    if missing:
        fail(f"{len(missing)} nets that the patch reads are missing in the layout: {' '.join(missing[:10])}")

    with open(patch_path, "w") as patch:
        patch.write("# Generated by eco/logic_diff.py: the cells to add and the endpoint pins to reconnect.\n")
        patch.write("set eco_cells {\n")
        for name, cell_type, inputs, outputs, origin in new_cells:
            pins = " ".join(f"{p} {{{n}}}" for p, n in list(inputs.items()) + list(outputs.items()))
            patch.write(f"  {{{name} {cell_type} {{{pins}}}}}\n")
        patch.write("}\nset eco_ports {" + " ".join(f"{{{n}}}" for n in sorted(ports)) + "}\n")
        patch.write("set eco_reconnect {\n")
        for instance, pin, old_net, new_net in reconnect:
            patch.write(f"  {{{{{instance}}} {pin} {{{old_net}}} {{{new_net}}}}}\n")
        patch.write("}\n")
    print(f"logic difference: {len(changed)} endpoints changed, {len(new_cells)} cells to add, "
          f"{len(used)} old nets read")


FUNCTIONS = read_functions()

if __name__ == "__main__":
    main()
