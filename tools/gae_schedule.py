#!/usr/bin/env python3
"""Write the modulo schedule of the pair datapath for every accepted multiplier count."""
import argparse
import functools
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIZES = range(12, 23)
PRODUCTS = 125
SUMS = 28
MAX_LATENCY = 128
ATTEMPTS = 400
SYMMETRIC = ((0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2))
GROUP_SLOTS = (54, 23, 48)
SHARING = 1.5
SHAPES = {}


def sym(i, j):
    return SYMMETRIC.index((min(i, j), max(i, j)))


def interval(size):
    return -(-PRODUCTS // size)


# VALUES
# Each value is loaded once per round into copy 0 of its chain. A value read
# more than one round after its load needs further copies.

OPERAND_VALUES = (
    [f"P{i}" for i in range(3)]
    + [f"CS{n}" for n in range(6)]
    + [f"A{i}{j}" for i in range(3) for j in range(3)]
    + [f"SN{n}" for n in range(6)]
    + [f"CN{n}" for n in range(6)]
    + ["DM", "Y0", "W", "Y1"]
    + [f"MN{n}" for n in range(6)]
    + [f"Q{i}" for i in range(3)]
    + [f"R{i}" for i in range(3)]
    + [f"UN{i}" for i in range(3)]
    + [f"BN{i}{j}" for i in range(3) for j in range(3)]
)
OTHER_VALUES = (
    [f"PM{i}" for i in range(3)]
    + [f"CM{n}" for n in range(6)]
    + [f"CP{n}" for n in range(6)]
    + ["ES", "ABS", "EC", "BOUND", "DET", "E", "EU", "EB"]
    + [f"CR{n}" for n in range(6)]
    + [f"UR{i}" for i in range(3)]
    + ["DR"]
    + [f"GR{i}" for i in range(3)]
    + [f"BR{i}{j}" for i in range(3) for j in range(3)]
    + [f"QR{n}" for n in range(6)]
)
VALUES = OPERAND_VALUES + OTHER_VALUES
WIDE_VALUES = [f"QR{n}" for n in range(6)] + [f"GR{i}" for i in range(3)] + ["DR"]
EXPONENT_VALUES = ["E", "EU", "EB"]
EXTERNAL = {f"P{i}": 0 for i in range(3)}
EXTERNAL.update({f"CS{n}": 0 for n in range(6)})
EXTERNAL.update({f"PM{i}": 2 for i in range(3)})
EXTERNAL.update({f"CM{n}": 2 for n in range(6)})


# PRODUCTS
# (name, group, [(a, b), ...], [negate, ...], captured value)

def products():
    ops = []
    for i in range(3):
        ops.append((f"Q{i}", 0, [(f"POSE{i}{j}", f"P{j}") for j in range(3)], [0, 0, 0], f"Q{i}"))
    for i in range(3):
        for j in range(3):
            ops.append((f"A{i}{j}", 0, [(f"POSE{i}{k}", f"CS{sym(k, j)}") for k in range(3)], [0, 0, 0],
                        f"A{i}{j}"))
    for n, (i, j) in enumerate(SYMMETRIC):
        ops.append((f"CP{n}", 0, [(f"A{i}{k}", f"POSE{j}{k}") for k in range(3)], [0, 0, 0], f"CP{n}"))
    cofactor = (
        (("SN3", "SN5"), ("SN4", "SN4")),
        (("SN2", "SN4"), ("SN1", "SN5")),
        (("SN1", "SN4"), ("SN2", "SN3")),
        (("SN0", "SN5"), ("SN2", "SN2")),
        (("SN1", "SN2"), ("SN0", "SN4")),
        (("SN0", "SN3"), ("SN1", "SN1")),
    )
    for n, terms in enumerate(cofactor):
        ops.append((f"CR{n}", 1, list(terms), [0, 1], f"CR{n}"))
    ops.append(("DET", 1, [(f"SN{j}", f"CN{j}") for j in range(3)], [0, 0, 0], "DET"))
    ops.append(("W", 1, [("DM", "Y0")], [0], "W"))
    ops.append(("Y1", 1, [("Y0", "W")], [0], "Y1"))
    for n in range(6):
        ops.append((f"MN{n}", 1, [(f"CN{n}", "Y1")], [0], f"MN{n}"))
    for i in range(3):
        ops.append((f"UR{i}", 2, [(f"MN{sym(i, j)}", f"R{j}") for j in range(3)], [0, 0, 0], f"UR{i}"))
    ops.append(("DR", 2, [(f"R{i}", f"UN{i}") for i in range(3)], [0, 0, 0], "DR"))
    for i in range(3):
        m = [f"MN{sym(i, j)}" for j in range(3)]
        ops.append((f"BR{i}0", 2, [(m[1], "Q2"), (m[2], "Q1")], [0, 1], f"BR{i}0"))
        ops.append((f"BR{i}1", 2, [(m[2], "Q0"), (m[0], "Q2")], [0, 1], f"BR{i}1"))
        ops.append((f"BR{i}2", 2, [(m[0], "Q1"), (m[1], "Q0")], [0, 1], f"BR{i}2"))
    rows = (("Q2", 1, "Q1", 2), ("Q0", 2, "Q2", 0), ("Q1", 0, "Q0", 1))
    for n, (i, j) in enumerate(SYMMETRIC):
        qa, ra, qb, rb = rows[i]
        ops.append((f"QR{n}", 2, [(qa, f"BN{ra}{j}"), (qb, f"BN{rb}{j}")], [0, 1], f"QR{n}"))
    ops.append(("GR0", 2, [("Q2", "UN1"), ("Q1", "UN2")], [0, 1], "GR0"))
    ops.append(("GR1", 2, [("Q0", "UN2"), ("Q2", "UN0")], [0, 1], "GR1"))
    ops.append(("GR2", 2, [("Q1", "UN0"), ("Q0", "UN1")], [0, 1], "GR2"))
    return ops


OPS = products()
assert sum(len(op[2]) for op in OPS) == PRODUCTS


# ACCUMULATION TERMS
# (mantissa value, exponent value, binary point, negate)

def terms():
    result = [None] * SUMS
    position = 0
    for i in range(6):
        for j in range(i, 6):
            if j < 3:
                result[position] = (f"QR{sym(i, j)}", "EB", 0, 0)
            elif i < 3:
                result[position] = (f"BN{j - 3}{i}", "EB", 8, 1)
            else:
                result[position] = (f"MN{sym(i - 3, j - 3)}", "E", 16, 0)
            position += 1
    for i in range(3):
        result[21 + i] = (f"GR{i}", "EU", 4, 0)
        result[24 + i] = (f"UN{i}", "EU", 8, 1)
    result[27] = ("DR", "EU", 8, 0)
    return result


TERMS = terms()


# STEP LATENCIES
# These must match the pipeline of the RTL. A product issued at cycle k (operands registered at edge k + 1) with n terms
# holds its result in the accumulator after edge k + n + 2, and its captured
# value loads at edge k + n + 3. A stage that loads at edge T reads every input
# value in the cycle after edge T - 1.

def derive(times, done):
    """Fill in the times of values made by fixed pipeline steps."""
    changed = True
    while changed:
        changed = False

        def put(name, time):
            nonlocal changed
            if name not in times:
                times[name] = time
                changed = True

        for op in OPS:
            if op[0] in done:
                put(op[4], done[op[0]] + 1)
        for i in range(3):
            if f"Q{i}" in times:
                put(f"R{i}", times[f"Q{i}"] + 1)
        if all(f"CP{n}" in times for n in range(6)):
            stage = max(times[f"CP{n}"] for n in range(6)) + 1
            times.setdefault("@S", stage)
            put("ES", stage + 1)
            put("ABS", stage + 4)
            for n in range(6):
                put(f"SN{n}", stage + 3)
        if all(f"CR{n}" in times for n in range(6)):
            stage = max(times[f"CR{n}"] for n in range(6)) + 1
            times.setdefault("@C", stage)
            put("EC", stage)
            put("BOUND", stage + 3)
            for n in range(6):
                put(f"CN{n}", stage + 2)
        if "DET" in times:
            stage = times["DET"]
            times.setdefault("@D", stage)
            put("DM", stage + 3)
            put("E", stage + 3)
            put("Y0", stage + 4)
        if all(f"UR{i}" in times for i in range(3)):
            stage = max(times[f"UR{i}"] for i in range(3)) + 1
            times.setdefault("@U", stage)
            put("EU", stage + 1)
            for i in range(3):
                put(f"UN{i}", stage + 2)
        if all(f"BR{i}{j}" in times for i in range(3) for j in range(3)):
            stage = max(times[f"BR{i}{j}"] for i in range(3) for j in range(3)) + 1
            times.setdefault("@B", stage)
            put("EB", stage + 1)
            for i in range(3):
                for j in range(3):
                    put(f"BN{i}{j}", stage + 2)


def reads(times, issue, lanes):
    """Every (value, cycle) read, the cycle being the one after the edge given."""
    result = []
    for op in OPS:
        k = issue[op[0]]
        for j, (a, b) in enumerate(op[2]):
            for name in (a, b):
                if not name.startswith("POSE"):
                    result.append((name, k + j))
    for i in range(3):
        result.append((f"Q{i}", times[f"R{i}"] - 1))
        result.append((f"PM{i}", times[f"R{i}"] - 1))
    for n in range(6):
        result.append((f"CP{n}", times["@S"] - 1))
        result.append((f"CM{n}", times["@S"] - 1))
        result.append((f"CR{n}", times["@C"] - 1))
        result.append((f"CR{n}", times["@C"]))
    for n in range(3):
        result.append((f"SN{n}", times["ABS"] - 1))
    result.append(("ABS", times["BOUND"] - 1))
    result.append(("EC", times["BOUND"] - 1))
    for stage, count in (("@U", 3), ("@B", 9)):
        names = [f"UR{i}" for i in range(3)] if stage == "@U" else [f"BR{i}{j}" for i in range(3) for j in range(3)]
        for name in names:
            result.append((name, times[stage] - 1))
            result.append((name, times[stage]))
        result.append(("E", times[stage]))
    for name in ("DET", "BOUND"):
        result.append((name, times["@D"]))
    result.append(("DET", times["@D"] + 1))
    result.append(("ES", times["@D"] + 2))
    result.append(("DM", times["@D"] + 3))
    for k, (mantissa, exponent, _, _) in enumerate(TERMS):
        result.append((mantissa, lanes[k][1]))
        result.append((exponent, lanes[k][1]))
    return result


# RESERVATION

class Pool:
    def __init__(self, size, length):
        self.size = size
        self.length = length
        self.busy = [[None] * length for _ in range(size)]

    def free(self, m, start, n):
        return all(self.busy[m][(start + j) % self.length] is None for j in range(n))

    def runs(self):
        result = []
        for row in self.busy:
            if all(slot is None for slot in row):
                result.append(self.length)
                continue
            first = next(s for s in range(self.length) if row[s] is not None)
            run = 0
            for step in range(1, self.length + 1):
                if row[(first + step) % self.length] is None:
                    run += 1
                else:
                    if run:
                        result.append(run)
                    run = 0
        return result

    def run_at(self, m, start):
        row = self.busy[m]
        if all(slot is None for slot in row):
            return self.length
        run = 1
        s = (start - 1) % self.length
        while row[s] is None:
            run += 1
            s = (s - 1) % self.length
        s = (start + 1) % self.length
        while row[s] is None:
            run += 1
            s = (s + 1) % self.length
        return run


@functools.lru_cache(maxsize=200000)
def packable(runs, demand):
    """Whether products of lengths 3, 2 and 1 still fit the free runs exactly."""
    threes, twos, ones = demand
    if sum(runs) < 3 * threes + 2 * twos + ones:
        return False
    best = {0: 0}
    for run in runs:
        step = {}
        for placed, pairs in best.items():
            for extra in range(run // 3 + 1):
                total = min(placed + extra, threes)
                value = pairs + (run - 3 * extra) // 2
                if step.get(total, -1) < value:
                    step[total] = value
        best = step
    return best.get(threes, -1) >= twos


def group_sizes(size):
    shares = [size * slots / PRODUCTS for slots in GROUP_SLOTS]
    counts = [int(share) for share in shares]
    while sum(counts) < size:
        best = max(range(3), key=lambda g: shares[g] - counts[g])
        counts[best] += 1
    return counts


# HEIGHTS
# Longest path to the residual without waiting for a slot, for priorities.

def heights():
    times = dict(EXTERNAL)
    done = {}
    issue = {}
    pending = list(OPS)
    while pending:
        for op in list(pending):
            names = [name for pair in op[2] for name in pair if not name.startswith("POSE")]
            if all(name in times for name in names):
                k = max([times[name] for name in names] + [0])
                issue[op[0]] = k
                done[op[0]] = k + len(op[2]) + 2
                pending.remove(op)
        derive(times, done)
    end = max(max(times[m], times[e]) for m, e, _, _ in TERMS) + 4
    result = {}
    for op in OPS:
        # ASAP times measure depth from the start; the distance to the end is
        # estimated from the critical chain through each step.
        result[op[0]] = end - issue[op[0]]
    return result


HEIGHT = heights()
PRIORITY_BOOST = {op[0]: 40 for op in OPS if any(b.startswith(("P", "CS")) and not b.startswith("PM")
                                                  for _, b in op[2])}


# LIST SCHEDULE

def attempt(size, rng):
    length = interval(size)
    pool = Pool(size, length)
    sizes = group_sizes(size)
    group_of = [g for g in range(3) for _ in range(sizes[g])]
    times = dict(EXTERNAL)
    done = {}
    issue = {}
    where = {}
    pending = list(OPS)
    demand = [0, 0, 0]
    for op in OPS:
        demand[3 - len(op[2])] += 1
    jitter = {op[0]: rng.random() * 6 for op in OPS}
    operands = {op[0]: {name for pair in op[2] for name in pair} for op in OPS}
    held = [set() for _ in range(size)]
    while pending:
        ready = []
        for op in pending:
            names = [name for pair in op[2] for name in pair if not name.startswith("POSE")]
            if all(name in times for name in names):
                ready.append((op, max([times[name] for name in names] + [0])))
        op, earliest = max(ready, key=lambda item: HEIGHT[item[0][0]] + PRIORITY_BOOST.get(item[0][0], 0)
                           + jitter[item[0][0]])
        n = len(op[2])
        demand[3 - n] -= 1
        placed = None
        for k in range(earliest, earliest + length):
            start = k % length
            options = []
            for m in range(size):
                if pool.free(m, start, n):
                    # Products that share operands on one multiplier keep its operand selects small.
                    shared = len(operands[op[0]] & held[m])
                    score = ((0 if group_of[m] == op[1] else 4) + pool.run_at(m, start) - n
                             - SHARING * shared + rng.random())
                    options.append((score, m))
            options.sort()
            chosen = None
            for _, m in options:
                for j in range(n):
                    pool.busy[m][(start + j) % length] = op[0]
                fits = packable(tuple(sorted(pool.runs())), tuple(demand))
                for j in range(n):
                    pool.busy[m][(start + j) % length] = None
                if fits:
                    chosen = m
                    break
            options = [] if chosen is None else [(0, chosen)]
            if options:
                placed = (k, min(options)[1])
                break
        if placed is None:
            return None
        k, m = placed
        held[m] |= operands[op[0]]
        for j in range(n):
            pool.busy[m][(k + j) % length] = op[0]
        issue[op[0]] = k
        where[op[0]] = m
        done[op[0]] = k + n + 2
        pending.remove(op)
        derive(times, done)
    lanes = schedule_lanes(times, length)
    # The residual register loads at edge e + 4 after the d-squared term's lane issue e,
    # and the latency counts to the edge that samples it.
    latency = lanes[SUMS - 1][1] + 5
    return dict(size=size, interval=length, pool=pool, group_of=group_of, times=times, issue=issue,
                where=where, lanes=lanes, latency=latency)


def schedule_lanes(times, length):
    count = -(-SUMS // length)
    busy = [[None] * length for _ in range(count)]
    order = sorted(range(SUMS - 1), key=lambda k: (max(times[TERMS[k][0]], times[TERMS[k][1]]), k))
    result = [None] * SUMS

    def place(k, earliest):
        e = earliest
        while True:
            for lane in range(count):
                if busy[lane][e % length] is None:
                    busy[lane][e % length] = k
                    result[k] = (lane, e)
                    return e
            e += 1

    last = 0
    for k in order:
        last = max(last, place(k, max(times[TERMS[k][0]], times[TERMS[k][1]])))
    mantissa, exponent = TERMS[SUMS - 1][:2]
    place(SUMS - 1, max(times[mantissa], times[exponent], last + 1))
    return result


def evaluate(plan):
    times = plan["times"]
    length = plan["interval"]
    copies = {name: 1 for name in VALUES}
    lane_time = {k: plan["lanes"][k] for k in range(SUMS)}
    for name, cycle in reads(times, plan["issue"], lane_time):
        assert cycle >= times[name], (name, cycle, times[name])
        copies[name] = max(copies[name], (cycle - times[name]) // length + 1)
    plan["copies"] = copies
    plan["flops"] = sum(copies[name] - (1 if name in EXTERNAL else 0) for name in VALUES)
    plan["home"] = sum(1 for op in OPS if plan["group_of"][plan["where"][op[0]]] == op[1])
    return plan


def best_schedule(size, attempts):
    rng = random.Random(size)
    best = None
    for _ in range(attempts):
        plan = attempt(size, rng)
        if plan is None:
            continue
        plan = evaluate(plan)
        key = (plan["latency"], plan["flops"], -plan["home"])
        if best is None or key < best[0]:
            best = (key, plan)
    if best is None:
        raise RuntimeError(f"no schedule found for {size} multipliers")
    return best[1]


# OUTPUT

def sv_list(values):
    text = ", ".join(str(v) for v in values)
    return "'{" + text + "}"


def orient(terms):
    """Swap the operands of products so that each operand select has few distinct sources."""
    def cost():
        return len({t[1] for t in terms}) + len({t[2] for t in terms})
    best = cost()
    improved = True
    while improved:
        improved = False
        for term in terms:
            term[1], term[2] = term[2], term[1]
            trial = cost()
            if trial < best:
                best = trial
                improved = True
            else:
                term[1], term[2] = term[2], term[1]


def emit_package(plans, path, generator):
    max_interval = max(plan["interval"] for plan in plans)
    max_lanes = max(-(-SUMS // plan["interval"]) for plan in plans)
    SHAPES.update(OPS=len(OPS), VALUES=len(VALUES), OPERAND_VALUES=len(OPERAND_VALUES), SUMS=SUMS,
                  MAX_MULTIPLIERS=SIZES[-1], MAX_INTERVAL=max_interval, MAX_LANES=max_lanes)
    lines = []
    out = lines.append
    out(f"// Generated by {generator} from the product list and step latencies in that script. Do not edit.")
    out("package gae_schedule_pkg;")
    out("")
    out("  // SIZES")
    out(f"  localparam int FIRST_SIZE = {SIZES[0]};")
    out(f"  localparam int LAST_SIZE = {SIZES[-1]};")
    out(f"  localparam int MAX_MULTIPLIERS = {SIZES[-1]};")
    out(f"  localparam int MAX_INTERVAL = {max_interval};")
    out(f"  localparam int MAX_LANES = {max_lanes};")
    out(f"  localparam int SUMS = {SUMS};")
    out("")
    out("  // VALUES")
    for index, name in enumerate(VALUES):
        out(f"  localparam int V_{name} = {index};")
    out(f"  localparam int VALUES = {len(VALUES)};")
    out(f"  localparam int OPERAND_VALUES = {len(OPERAND_VALUES)};")
    out(f"  localparam int POSE_SOURCES = 27;")
    out("")
    out("  // PRODUCTS")
    for index, op in enumerate(OPS):
        out(f"  localparam int OP_{op[0]} = {index};")
    out(f"  localparam int OPS = {len(OPS)};")
    terms_field = ", ".join(f"16'd{len(op[2])}" for op in reversed(OPS))
    out(f"  localparam logic [{16 * len(OPS) - 1}:0] OP_TERMS = {{{terms_field}}};")
    out("")
    out("  function automatic int op_terms(int index);")
    out("    return int'(OP_TERMS[16 * index +: 16]);")
    out("  endfunction")
    out("")

    def per_size(name, rows, dims=""):
        """A table for every size, as packed 16-bit fields read by an accessor function."""
        shape = [int(d) if d.isdigit() else SHAPES[d] for d in re.findall(r"\[(\w+)\]", dims)]
        function = name.lower()
        if not shape:
            out(f"  function automatic int {function}(int multipliers);")
            out("    case (multipliers)")
            for size, row in zip(SIZES, rows):
                out(f"      {size}: return {int(row)};")
            out("      default: return 0;")
            out("    endcase")
            out("  endfunction")
            out("")
            return
        count = 1
        for extent in shape:
            count *= extent
        for size, row in zip(SIZES, rows):
            values = [int(x) for x in re.findall(r"-?\d+", row)]
            assert len(values) == count, (name, len(values), count)
            fields = ", ".join(f"16'h{v & 0xFFFF:04x}" for v in reversed(values))
            out(f"  localparam logic [{16 * count - 1}:0] {name}_{size} = {{{fields}}};")
        names = ["index", "row", "column"][:len(shape)]
        arguments = ", ".join(["int multipliers"] + [f"int {n}" for n in names])
        position = names[-1]
        stride = 1
        for extent, n in zip(reversed(shape[1:]), reversed(names[:-1])):
            stride *= extent
            position = f"{n} * {stride} + {position}"
        out(f"  function automatic int {function}({arguments});")
        out("    case (multipliers)")
        for size in SIZES:
            out(f"      {size}: return int'($signed({name}_{size}[16 * ({position}) +: 16]));")
        out("      default: return 0;")
        out("    endcase")
        out("  endfunction")
        out("")

    out("  // SCHEDULE BY SIZE")
    per_size("INTERVAL_CYCLES", [str(p["interval"]) for p in plans])
    per_size("LATENCY_CYCLES", [str(p["latency"]) for p in plans])
    per_size("LANES", [str(-(-SUMS // p["interval"])) for p in plans])
    # The last sum loads at edge L and reads the status copy of the cycle before it.
    per_size("STATUS_COPIES", [str((p["latency"] - 2) // p["interval"] + 1) for p in plans])
    per_size("TIME_S", [str(p["times"]["@S"]) for p in plans])
    per_size("TIME_C", [str(p["times"]["@C"]) for p in plans])
    per_size("TIME_D", [str(p["times"]["@D"]) for p in plans])
    per_size("TIME_U", [str(p["times"]["@U"]) for p in plans])
    per_size("TIME_B", [str(p["times"]["@B"]) for p in plans])
    per_size("OP_ISSUE", [sv_list([p["issue"][op[0]] for op in OPS]) for p in plans], dims="[OPS]")
    per_size("OP_MULTIPLIER", [sv_list([p["where"][op[0]] for op in OPS]) for p in plans], dims="[OPS]")
    per_size("VALUE_TIME", [sv_list([p["times"].get(name, 0) for name in VALUES]) for p in plans],
             dims="[VALUES]")
    per_size("VALUE_COPIES", [sv_list([p["copies"][name] for name in VALUES]) for p in plans], dims="[VALUES]")

    # Flat source numbering: the pose clones, then every copy of every operand value.
    operand_base = []
    wide_base = []
    exponent_base = []
    source_count = []
    wide_count = []
    exponent_count = []
    for p in plans:
        base = {}
        position = 27
        for name in OPERAND_VALUES:
            base[name] = position
            position += p["copies"][name]
        operand_base.append(base)
        source_count.append(position)
        base = {}
        position = 0
        for name in WIDE_VALUES:
            base[name] = position
            position += p["copies"][name]
        wide_base.append(base)
        wide_count.append(position)
        base = {}
        position = 0
        for name in EXPONENT_VALUES:
            base[name] = position
            position += p["copies"][name]
        exponent_base.append(base)
        exponent_count.append(position)
    per_size("SOURCES", [str(c) for c in source_count])
    per_size("WIDE_SOURCES", [str(c) for c in wide_count])
    per_size("EXPONENT_SOURCES", [str(c) for c in exponent_count])
    per_size("SOURCE_BASE", [sv_list([b[name] for name in OPERAND_VALUES]) for b in operand_base],
             dims="[OPERAND_VALUES]")
    per_size("WIDE_BASE_QR", [sv_list([b[f"QR{n}"] for n in range(6)]) for b in wide_base], dims="[6]")
    per_size("WIDE_BASE_GR", [sv_list([b[f"GR{i}"] for i in range(3)]) for b in wide_base], dims="[3]")
    per_size("WIDE_BASE_DR", [str(b["DR"]) for b in wide_base])
    per_size("EXPONENT_BASE", [sv_list([b[name] for name in EXPONENT_VALUES]) for b in exponent_base],
             dims="[3]")

    # Multiplier tables: distinct sources of each operand with their slot masks.
    def source_of(p, index, m, name, cycle):
        if name.startswith("POSE"):
            return p["group_of"][m] * 9 + int(name[4]) * 3 + int(name[5])
        copy = (cycle - p["times"][name]) // p["interval"]
        return operand_base[index][name] + copy

    tables = {key: [] for key in ("MUL_GROUP", "A_SOURCE", "A_MASK", "B_SOURCE", "B_MASK", "FIRST", "NEGATE")}
    for index, p in enumerate(plans):
        length = p["interval"]
        per_a = [dict() for _ in range(SIZES[-1])]
        per_b = [dict() for _ in range(SIZES[-1])]
        first = [0] * SIZES[-1]
        negate = [0] * SIZES[-1]
        slots = [[] for _ in range(SIZES[-1])]
        for op in OPS:
            m = p["where"][op[0]]
            k = p["issue"][op[0]]
            for j, (a, b) in enumerate(op[2]):
                slot = (k + j) % length
                slots[m].append([slot, source_of(p, index, m, a, k + j), source_of(p, index, m, b, k + j)])
                if j == 0:
                    first[m] |= 1 << slot
                if op[3][j]:
                    negate[m] |= 1 << slot
        for m in range(SIZES[-1]):
            orient(slots[m])
            for slot, sa, sb in slots[m]:
                per_a[m][sa] = per_a[m].get(sa, 0) | 1 << slot
                per_b[m][sb] = per_b[m].get(sb, 0) | 1 << slot

        def table(per):
            sources = []
            masks = []
            for m in range(SIZES[-1]):
                items = sorted(per[m].items())
                items += [(-1, 0)] * (max_interval - len(items))
                sources.append(sv_list([s for s, _ in items]))
                masks.append(sv_list([mask for _, mask in items]))
            return "'{" + ", ".join(sources) + "}", "'{" + ", ".join(masks) + "}"

        a_source, a_mask = table(per_a)
        b_source, b_mask = table(per_b)
        tables["A_SOURCE"].append(a_source)
        tables["A_MASK"].append(a_mask)
        tables["B_SOURCE"].append(b_source)
        tables["B_MASK"].append(b_mask)
        tables["FIRST"].append(sv_list(first))
        tables["NEGATE"].append(sv_list(negate))
        tables["MUL_GROUP"].append(sv_list(p["group_of"] + [0] * (SIZES[-1] - p["size"])))
    per_size("MUL_GROUP", tables["MUL_GROUP"], dims="[MAX_MULTIPLIERS]")
    per_size("MUL_A_SOURCE", tables["A_SOURCE"], dims="[MAX_MULTIPLIERS][MAX_INTERVAL]")
    per_size("MUL_A_MASK", tables["A_MASK"], dims="[MAX_MULTIPLIERS][MAX_INTERVAL]")
    per_size("MUL_B_SOURCE", tables["B_SOURCE"], dims="[MAX_MULTIPLIERS][MAX_INTERVAL]")
    per_size("MUL_B_MASK", tables["B_MASK"], dims="[MAX_MULTIPLIERS][MAX_INTERVAL]")
    per_size("MUL_FIRST_MASK", tables["FIRST"], dims="[MAX_MULTIPLIERS]")
    per_size("MUL_NEGATE_MASK", tables["NEGATE"], dims="[MAX_MULTIPLIERS]")

    # Alignment lanes: per lane and slot, the term, its sources and its offset.
    lane_rows = {key: [] for key in ("TERM", "NARROW", "WIDE", "EXPONENT", "OFFSET", "NEGATE", "COPY")}
    term_rows = {key: [] for key in ("LANE", "ISSUE")}
    for index, p in enumerate(plans):
        length = p["interval"]
        grid = {key: [[-1] * max_interval for _ in range(max_lanes)] for key in lane_rows}
        for k, (lane, e) in enumerate(p["lanes"]):
            mantissa, exponent, point, negate = TERMS[k]
            slot = e % length
            grid["TERM"][lane][slot] = k
            copy = (e - p["times"][mantissa]) // length
            if mantissa in WIDE_VALUES:
                grid["WIDE"][lane][slot] = wide_base[index][mantissa] + copy
            else:
                grid["NARROW"][lane][slot] = operand_base[index][mantissa] + copy
            copy = (e - p["times"][exponent]) // length
            grid["EXPONENT"][lane][slot] = exponent_base[index][exponent] + copy
            grid["OFFSET"][lane][slot] = point
            grid["NEGATE"][lane][slot] = negate
            # The lane's flag register loads at edge e + 3.
            grid["COPY"][lane][slot] = (e + 3) // length
        for key in lane_rows:
            lane_rows[key].append("'{" + ", ".join(sv_list(row) for row in grid[key]) + "}")
        term_rows["LANE"].append(sv_list([lane for lane, _ in p["lanes"]]))
        term_rows["ISSUE"].append(sv_list([e for _, e in p["lanes"]]))
    for key in lane_rows:
        per_size(f"LANE_{key}", lane_rows[key], dims="[MAX_LANES][MAX_INTERVAL]")
    per_size("TERM_LANE", term_rows["LANE"], dims="[SUMS]")
    per_size("TERM_ISSUE", term_rows["ISSUE"], dims="[SUMS]")

    out("endpackage")
    path.write_text("\n".join(lines) + "\n")


def emit_table(plans, path, generator):
    lines = [
        f".. Generated by {generator}. Do not edit.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - multipliers N",
        "     - interval II (cycles)",
        "     - latency L (cycles)",
        "     - slots used",
        "     - pairs/s at 1.125 GHz (M)",
    ]
    for p in plans:
        lines += [
            f"   * - {p['size']}",
            f"     - {p['interval']}",
            f"     - {p['latency']}",
            f"     - {PRODUCTS} of {p['size'] * p['interval']}",
            f"     - {1125 / p['interval']:.1f}",
        ]
    path.write_text("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--attempts", type=int, default=ATTEMPTS, help="random list schedules per size")
    parser.add_argument("--package", default=str(ROOT / "rtl" / "gae_schedule_pkg.sv"))
    parser.add_argument("--table", default=str(ROOT / "doc" / "schedule_table.rst"))
    arguments = parser.parse_args(argv)
    plans = []
    for size in SIZES:
        plan = best_schedule(size, arguments.attempts)
        if plan["latency"] > MAX_LATENCY:
            raise RuntimeError(f"latency {plan['latency']} at {size} multipliers exceeds {MAX_LATENCY}")
        plans.append(plan)
        print(f"N={size:2d} II={plan['interval']:2d} L={plan['latency']:3d} copies={plan['flops']:3d} "
              f"home={plan['home']}/{len(OPS)}")
    generator = "tools/gae_schedule.py"
    emit_package(plans, Path(arguments.package), generator)
    emit_table(plans, Path(arguments.table), generator)
    return 0


if __name__ == "__main__":
    sys.exit(main())
