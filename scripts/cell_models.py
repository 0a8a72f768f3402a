#!/usr/bin/env python3
# Usage: scripts/cell_models.py OUTPUT FLAVOUR[,FLAVOUR...] MODEL_FILE...

# The netlist simulations run without SDF and specify, so the timing gates that only specify reads are left out, and
# each cone of gate primitives becomes one primitive or one UDP with the cone's own table for 0, 1 and x. The order of
# zero-delay events inside a cell changes with it: a flop whose data changes in the time step of its clock edge may
# take the other value. The benches never do that, because flop outputs change 20 ps after the edge and the inputs
# move away from the rising edges.
import itertools
import re
import sys

GATES = ("and", "or", "not", "buf", "nand", "nor", "xor", "xnor")
X = "x"
MAX_INPUTS = 6  # a wider cone (3^7 combinations or more) keeps its gates


class ModelError(Exception):
    pass


def gate_value(kind, values):
    if kind in ("buf", "not"):
        value = values[0]
        return value if kind == "buf" or value == X else 1 - value
    if kind in ("and", "nand"):
        value = 0 if 0 in values else (X if X in values else 1)
    elif kind in ("or", "nor"):
        value = 1 if 1 in values else (X if X in values else 0)
    else:
        value = X if X in values else sum(values) % 2
    if kind in ("nand", "nor", "xnor") and value != X:
        value = 1 - value
    return value


def cone_value(cone, drivers, assignment):
    """The value of net cone under assignment (leaf net to 0, 1 or x), as Verilog's gates give it."""
    values = dict(assignment)

    def value(net):
        if net not in values:
            kind, inputs = drivers[net]
            values[net] = gate_value(kind, [value(name) for name in inputs])
        return values[net]

    return value(cone)


def compress(rows, width):
    """Merges rows that differ in one position only and cover 0, 1 and x there into one row with '?'."""
    rows = set(rows)
    for position in range(width):
        groups = {}
        for levels, output in rows:
            key = (levels[:position] + levels[position + 1:], output)
            groups.setdefault(key, set()).add(levels[position])
        merged = set()
        for (rest, output), symbols in groups.items():
            if {"0", "1", "x"} <= symbols or "?" in symbols:
                merged.add((rest[:position] + "?" + rest[position:], output))
                symbols = symbols - {"0", "1", "x", "?"}
            for symbol in symbols:
                merged.add((rest[:position] + symbol + rest[position:], output))
        rows = merged
    return sorted(rows)


def matches(levels, combination):
    return all(level == "?" or level == str(value) for level, value in zip(levels, combination))


def split_module(lines):
    """Returns the function lines, the timing gate lines and the specify block lines of one module."""
    body, dropped, in_timing, in_specify = [], [], False, False
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("// Additional timing gates"):
            in_timing = True
            continue
        if stripped == "specify":
            in_timing, in_specify = False, True
        if in_timing:
            if stripped and not re.match(rf"({'|'.join(GATES)}) \(", stripped):
                raise ModelError(f"unexpected line among the timing gates: {stripped}")
            if stripped:
                dropped.append(stripped)
            continue
        body.append((line, in_specify))
        if stripped == "endspecify":
            in_specify = False
    return body, dropped


def rewrite_module(name, lines, udps):
    body, dropped = split_module(lines)
    read_outside = " ".join(line for line, in_specify in body
                            if not in_specify and not line.strip().startswith(("wire ", "reg ")))
    for gate in dropped:
        net = re.match(r"\w+ \(\s*(\w+)", gate).group(1)
        if re.search(rf"\b{re.escape(net)}\b", read_outside):
            raise ModelError(f"{name}: timing net {net} is read outside its specify block")

    # GATE CONES
    ports = re.match(r"module \w+\s*\(([^)]*)\)", lines[0])
    outputs = set()
    for line, in_specify in body:
        match = re.match(r"\s*output\s+(.*);", line)
        if match and not in_specify:
            outputs.update(name.strip() for name in match.group(1).split(","))
    drivers, gate_lines, readers = {}, {}, {}
    for index, (line, in_specify) in enumerate(body):
        stripped = line.strip()
        if in_specify or not stripped or stripped.startswith(("//", "module ", "endmodule", "input ", "output ",
                                                              "inout ", "wire ", "reg ")):
            continue
        match = re.fullmatch(rf"({'|'.join(GATES)})\s*\(([^)]*)\);", stripped)
        if match:
            nets = [net.strip() for net in match.group(2).split(",")]
            if match.group(1) in ("buf", "not") and len(nets) != 2:
                raise ModelError(f"{name}: {stripped} has more than one output")
            if nets[0] in drivers:
                raise ModelError(f"{name}: net {nets[0]} has two gates")
            drivers[nets[0]] = (match.group(1), nets[1:])
            gate_lines[nets[0]] = index
            for net in nets[1:]:
                readers.setdefault(net, set()).add(nets[0])
        else:
            # Anything else (a UDP, an assignment) reads every name on its line.
            for net in re.findall(r"[A-Za-z_]\w*", stripped):
                readers.setdefault(net, set()).add(None)
    if not ports or not drivers:
        return [line for line, _ in body]

    # A cone ends at a port, at a net that anything but a gate reads, and at a net read by gates of two cones.
    roots = {net for net in drivers if net in outputs or None in readers.get(net, {None})}
    while True:
        cones = {}
        for root in roots:
            members, leaves, stack = set(), [], [root]
            while stack:
                net = stack.pop()
                members.add(net)
                for source in drivers[net][1]:
                    if source in drivers and source not in roots:
                        if source not in members:
                            stack.append(source)
                    elif source not in leaves:
                        leaves.append(source)
            cones[root] = (members, leaves)
        shared = {net for root, (members, _) in cones.items() for net in members - {root}
                  if not readers[net] <= members}
        if not shared:
            break
        roots |= shared

    replaced, new_lines = set(), {}
    for net in sorted(roots):
        members, leaves = cones[net]
        if len(members) < 2 or len(leaves) > MAX_INPUTS:
            continue
        combinations = list(itertools.product((0, 1, X), repeat=len(leaves)))
        table = [cone_value(net, drivers, dict(zip(leaves, combination))) for combination in combinations]
        primitive = None
        for kind in GATES:
            if (kind in ("buf", "not")) != (len(leaves) == 1):
                continue
            if all(gate_value(kind, list(combination)) == value for combination, value in zip(combinations, table)):
                primitive = kind
                break
        if primitive:
            text = f"\t{primitive} ({net}, {', '.join(leaves)});"
        else:
            rows = compress([("".join(str(value) for value in combination), str(output))
                             for combination, output in zip(combinations, table) if output != X], len(leaves))
            # Check the table against the cone: every row that matches gives the cone's 0 or 1, and no row
            # matches where the cone gives x (a UDP gives x where no row matches).
            for combination, value in zip(combinations, table):
                hits = {output for levels, output in rows if matches(levels, combination)}
                if hits != ({str(value)} if value != X else set()):
                    raise ModelError(f"{name}: the table for {net} gives {hits} where the gates give {value}")
            key = tuple(rows)
            if key not in udps:
                udps[key] = (f"gae_cone_{len(udps)}", len(leaves))
            text = f"\t{udps[key][0]} ({net}, {', '.join(leaves)});"
        replaced |= members
        new_lines[gate_lines[net]] = text
    result = []
    for index, (line, _) in enumerate(body):
        if index in new_lines:
            result.append(new_lines[index])
        elif not any(gate_lines.get(net) == index for net in replaced):
            result.append(line)
    return result


def udp_text(name, width, rows):
    inputs = [f"i{index}" for index in range(width)]
    lines = [f"primitive {name} (y, {', '.join(inputs)});", "\toutput y;", f"\tinput {', '.join(inputs)};", "\ttable"]
    lines += [f"\t\t{' '.join(levels)} : {output};" for levels, output in rows]
    return "\n".join(lines + ["\tendtable", "endprimitive"])


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip().splitlines()[2])
    output, flavours, files = sys.argv[1], sys.argv[2].split(","), sys.argv[3:]
    kit_udps, seen, modules, udps = [], set(), [], {}
    try:
        for path in files:
            with open(path) as handle:
                lines = handle.read().splitlines()
            index = 0
            while index < len(lines):
                line = lines[index]
                if line.startswith("primitive "):
                    name = re.match(r"primitive (\w+)", line).group(1)
                    end = next(number for number in range(index, len(lines)) if lines[number].startswith("endprimitive"))
                    if name not in seen:
                        seen.add(name)
                        kit_udps.append("\n".join(lines[index:end + 1]))
                    index = end + 1
                    continue
                if line.startswith("module "):
                    name = re.match(r"module (\w+)", line).group(1)
                    end = next(number for number in range(index, len(lines)) if lines[number].startswith("endmodule"))
                    text = rewrite_module(name, lines[index:end + 1], udps)
                    text = [re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.02 (\2, \3);", line)
                            for line in text]
                    modules.append("\n".join(text))
                    index = end + 1
                    continue
                index += 1
    except (ModelError, OSError, StopIteration) as error:
        sys.exit(f"cell_models.py: {error or 'a module or primitive has no end'}")
    cells = []
    for text in modules:
        for flavour in flavours:
            cells.append(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    generated = [udp_text(name, width, list(rows)) for rows, (name, width) in udps.items()]
    with open(output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + "\n".join(kit_udps + generated) + "\n" + "\n".join(cells) + "\n")


if __name__ == "__main__":
    main()
