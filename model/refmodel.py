#!/usr/bin/env python3
import argparse
import os
import random

MASK24 = (1 << 24) - 1
MASK34 = (1 << 34) - 1
MASK64 = (1 << 64) - 1
MASK80 = (1 << 80) - 1
MASK49 = (1 << 49) - 1
STACK_ENTRIES = 16
TREELETS = 128
RAYS = 25
SLICES = 4
COMMAND = "python3 model/refmodel.py"

# array sizes of the testbench
IMAGE_LINES = 8192
MAX_JOBS = 1024
MAX_NODES = 32768
MAX_LEAVES = 32768
MAX_ERRORS = 64
MAX_PHASES = 8
MAX_READS = 256


# functions shared with the testbench's box-test units

def order_key(ray):
    return (ray ^ (ray >> 3) ^ (ray >> 6)) & 7


def hit_hash(ray, line):
    x = ((ray & 0x3FF) << 34) | (line & MASK34)
    x = (x * 0x9E3779B97F4A7C15) & MASK64
    x ^= x >> 29
    x = (x * 0xBF58476D1CE4E5B9) & MASK64
    x ^= x >> 32
    return (x | (x >> 8)) & 0xFF


def loop_visits(ray):
    return 32 * (ray >> 7) + (ray & 7)


def popcount(value):
    return bin(value).count("1")


def near_to_far(key):
    return [p ^ key for p in range(8)]


# formats

def pack_header(child_base, prim_base, internal, leaf_lines, child_treelet):
    header = child_base & MASK24
    header |= (prim_base & MASK24) << 24
    header |= (internal & 0xFF) << 48
    for slot in range(8):
        header |= (leaf_lines[slot] & 3) << (56 + 2 * slot)
    header |= (child_treelet & 0xFF) << 72
    return header


def unpack_header(header):
    child_base = header & MASK24
    prim_base = (header >> 24) & MASK24
    internal = (header >> 48) & 0xFF
    leaf_lines = [(header >> (56 + 2 * slot)) & 3 for slot in range(8)]
    child_treelet = (header >> 72) & 0xFF
    return child_base, prim_base, internal, leaf_lines, child_treelet


def descriptor(base, count, valid=True):
    return (int(valid) << 63) | ((count & MASK24) << 34) | (base & MASK34)


class Image:
    def __init__(self, base, size):
        self.base = base & MASK34
        self.size = size
        self.nodes = {}

    def line(self, index):
        return (self.base + index) & MASK34

    def index(self, line):
        offset = (line - self.base) & MASK34
        return offset if offset < self.size else None

    # Planes are line bits [127:80] with the fill polarity of bits [511:128]
    # in bit 48. None stands for the usual planes: occupied mask, the line's
    # own address and a fill that follows address bit 0.
    def put(self, line, header, occupied, planes=None):
        index = self.index(line)
        assert index is not None, "line %x outside the image" % line
        assert index not in self.nodes, "line %x written twice" % line
        self.nodes[index] = (header, occupied & 0xFF, planes)

    def node(self, line):
        index = self.index(line)
        assert index is not None, "traversal left the image at line %x" % line
        return self.nodes.get(index, (0, 0, None))[:2]

    def planes(self, index):
        header, occupied, planes = self.nodes.get(index, (0, 0, None))
        if planes is None:
            line = self.line(index)
            planes = ((line & 1) << 48) | (line << 8) | occupied
        return planes


# traversal

class Group:
    __slots__ = ("base", "remaining", "internal", "treelet", "key")

    def __init__(self, base, remaining, internal, treelet, key):
        self.base = base
        self.remaining = remaining
        self.internal = internal
        self.treelet = treelet
        self.key = key


class Trace:
    def __init__(self):
        self.lines = []
        self.leaves = []
        self.error = False
        self.overflows = 0
        self.axi_error = False
        self.error_line = None
        self.invalid_descriptor = False
        self.treelet_reads = 0
        self.foreign_pops = 0
        self.leaf_nodes = 0

    @property
    def status(self):
        return int(self.error) | (int(self.overflows > 0) << 1)


def traverse(ray, treelet, root, image, table, error_lines, loop=False):
    trace = Trace()
    key = order_key(ray)

    word = table[treelet]
    if not (word >> 63) & 1:
        trace.error = True
        trace.invalid_descriptor = True
        return trace
    current_treelet = treelet
    current_base = word & MASK34

    stack = []
    group = None
    line = (current_base + root) & MASK34
    node_treelet = treelet

    while True:
        if line in error_lines:
            trace.error = True
            trace.axi_error = True
            trace.error_line = line
            break
        trace.lines.append(line)
        header, occupied = image.node(line)
        child_base, prim_base, internal, leaf_lines, field = unpack_header(header)

        # the children's treelet is settled when the line leaves the block
        children_treelet = field & 0x7F if field & 0x80 else node_treelet
        if children_treelet != current_treelet:
            trace.treelet_reads += 1
            word = table[children_treelet]
            if not (word >> 63) & 1:
                trace.error = True
                trace.invalid_descriptor = True
                break
            current_treelet = children_treelet
            current_base = word & MASK34

        # In a loop phase the box-test unit hits every occupied slot, and
        # only the leaves at the ray's last visit.
        if loop:
            last = len(trace.lines) >= loop_visits(ray)
            mask = occupied & (~internal & 0xFF if last else 0xFF)
        else:
            mask = occupied & hit_hash(ray, line)

        leaf_hits = mask & ~internal & 0xFF
        leaves_before = len(trace.leaves)
        for slot in near_to_far(key):
            if (leaf_hits >> slot) & 1 and leaf_lines[slot]:
                below = sum(leaf_lines[lower] for lower in range(slot)
                            if not (internal >> lower) & 1)
                first = (current_base + prim_base + below) & MASK34
                trace.leaves.append((first, leaf_lines[slot]))
        if len(trace.leaves) > leaves_before:
            trace.leaf_nodes += 1

        internal_hits = mask & internal
        if internal_hits:
            new_group = Group((current_base + child_base) & MASK34, internal_hits,
                              internal, children_treelet, key)
            if group is not None and group.remaining:
                if len(stack) == STACK_ENTRIES - 1:
                    stack.pop(0)
                    trace.overflows += 1
                stack.append(group)
            group = new_group

        if group is None or not group.remaining:
            if not stack:
                break
            group = stack.pop()
            if group.treelet != current_treelet:
                trace.foreign_pops += 1

        for slot in near_to_far(group.key):
            if (group.remaining >> slot) & 1:
                break
        group.remaining &= ~(1 << slot) & 0xFF
        lower_internal = popcount(group.internal & ((1 << slot) - 1))
        line = (group.base + lower_internal) & MASK34
        node_treelet = group.treelet

    return trace


# cache

class Cache:
    SETS = 128
    WAYS = 2

    def __init__(self):
        self.sets = {}
        self.evictions = 0

    @staticmethod
    def place(line):
        return line & 3, (line >> 2) & 127

    def lookup(self, line):
        ways = self.sets.setdefault(self.place(line), [])
        if line in ways:
            ways.remove(line)
            ways.append(line)
            return True
        return False

    def install(self, line):
        ways = self.sets.setdefault(self.place(line), [])
        if line in ways:
            return
        if len(ways) == self.WAYS:
            ways.pop(0)
            self.evictions += 1
        ways.append(line)

    def access(self, line):
        hit = self.lookup(line)
        if not hit:
            self.install(line)
        return hit


def resident(lines):
    cache = Cache()
    for line in lines:
        cache.access(line)
    return cache.evictions == 0


# test cases

class Case:
    def __init__(self, name, image_base, image_size, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.image = Image(image_base, image_size)
        self.tables = [[descriptor(0, 0, False)] * TREELETS]
        self.error_lines = set()
        self.jobs = []
        self.regions = {}
        self.reads = []
        self.loop_phases = set()

    def new_phase(self, table=None):
        self.tables.append(list(table if table is not None else self.tables[-1]))
        return len(self.tables) - 1

    def treelet(self, number, first_index, size, pad=0, phase=0):
        base = (self.image.line(first_index) - pad) & MASK34
        self.tables[phase][number] = descriptor(base, size + pad)
        self.regions[number] = [first_index, first_index + size, base, first_index]
        return base

    def take(self, number, count):
        region = self.regions[number]
        first = region[0]
        assert first + count <= region[1], "treelet %d is full" % number
        region[0] += count
        return first

    def offset(self, number, index):
        offset = (self.image.line(index) - self.regions[number][2]) & MASK34
        assert offset <= MASK24
        return offset

    def add_job(self, phase, ray, treelet, root, delay=0):
        job = {"phase": phase, "ray": ray, "treelet": treelet, "root": root, "delay": delay}
        self.jobs.append(job)
        return job

    def trace(self, ray, treelet, root, phase):
        return traverse(ray, treelet, root, self.image, self.tables[phase], self.error_lines,
                        phase in self.loop_phases)

    def expect_reads(self, phase):
        # Rays of the phase run one after another, each on a single line, in
        # banks that an invalidate has just emptied.
        cache = Cache()
        counts = {}
        for job in self.jobs:
            if job["phase"] != phase:
                continue
            lines = self.trace(job["ray"], job["treelet"], job["root"], phase).lines
            assert len(lines) == 1
            if not cache.access(lines[0]):
                counts[lines[0]] = counts.get(lines[0], 0) + 1
            else:
                counts.setdefault(lines[0], 0)
        for line, count in sorted(counts.items()):
            self.reads.append((phase, self.image.index(line), count))

    def finish(self):
        for job in self.jobs:
            job["trace"] = self.trace(job["ray"], job["treelet"], job["root"], job["phase"])
        self.jobs.sort(key=lambda job: job["phase"])

    def summary(self):
        traces = [job["trace"] for job in self.jobs]
        visits = [len(trace.lines) for trace in traces]
        return ("%-12s jobs %4d lines %6d leaves %6d visits %d..%d overflows %d "
                "axi errors %d descriptor errors %d treelet reads %d foreign pops %d" % (
                    self.name, len(traces), sum(visits), sum(len(t.leaves) for t in traces),
                    min(visits), max(visits), sum(t.overflows for t in traces),
                    sum(t.axi_error for t in traces), sum(t.invalid_descriptor for t in traces),
                    sum(t.treelet_reads for t in traces), sum(t.foreign_pops for t in traces)))

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)

        def emit(name, rows):
            with open(os.path.join(folder, name), "w") as out:
                out.write("// made by: %s\n" % COMMAND)
                for row in rows:
                    out.write(" ".join(row) + "\n")

        image_rows = []
        for index in range(self.image.size):
            header = self.image.nodes.get(index, (0, 0, None))[0]
            image_rows.append(["%020x" % header, "%013x" % self.image.planes(index)])
        emit("image.hex", image_rows)

        emit("treelets.hex", [["%016x" % word] for table in self.tables for word in table])

        errors = sorted(self.error_lines) or [0]
        emit("errors.hex", [["%09x" % line] for line in errors])

        node_rows, leaf_rows, job_rows = [], [], []
        phases = []
        for number, job in enumerate(self.jobs):
            trace = job["trace"]
            while len(phases) <= job["phase"]:
                phases.append([number, 0])
            phases[job["phase"]][1] += 1
            error_entry = 0
            if trace.axi_error:
                error_entry = self.image.index(trace.error_line) + 1
            job_rows.append(["%03x" % job["ray"], "%02x" % job["treelet"], "%06x" % job["root"],
                             "%x" % trace.status, "%02x" % trace.overflows,
                             "%04x" % error_entry, "%05x" % len(node_rows),
                             "%04x" % len(trace.lines), "%05x" % len(leaf_rows),
                             "%04x" % len(trace.leaves), "%x" % job["phase"],
                             "%04x" % job["delay"]])
            node_rows += [["%09x" % line] for line in trace.lines]
            leaf_rows += [["%x" % count, "%09x" % line] for line, count in trace.leaves]
        while len(phases) < len(self.tables):
            phases.append([len(self.jobs), 0])
        emit("jobs.hex", job_rows)
        emit("nodes.hex", node_rows or [["%09x" % 0]])
        emit("leaves.hex", leaf_rows or [["0", "%09x" % 0]])
        emit("phases.hex", [["%04x" % first, "%04x" % count] for first, count in phases])
        emit("reads.hex", [["%x" % phase, "%04x" % index, "%02x" % count]
                           for phase, index, count in self.reads] or [["0", "0000", "00"]])

        setup = [self.image.base, self.image.size, len(self.jobs), len(node_rows),
                 len(leaf_rows), len(self.error_lines), len(self.tables), len(self.reads)]
        emit("setup.hex", [["%09x" % word] for word in setup])

        assert self.image.size <= IMAGE_LINES and len(self.jobs) <= MAX_JOBS
        assert len(node_rows) <= MAX_NODES and len(leaf_rows) <= MAX_LEAVES
        assert len(self.error_lines) <= MAX_ERRORS and len(self.tables) <= MAX_PHASES
        assert len(self.reads) <= MAX_READS


# tree builders

class Shape:
    def __init__(self, fanout, leaf_chance=0.4, switch=0.0, targets=()):
        self.fanout = fanout
        self.leaf_chance = leaf_chance
        self.switch = switch
        self.targets = list(targets)


def leaf_slots(rng, internal, shape):
    lines, occupied = [0] * 8, 0
    for slot in range(8):
        if (internal >> slot) & 1:
            lines[slot] = rng.randrange(4)
        elif rng.random() < shape.leaf_chance:
            occupied |= 1 << slot
            lines[slot] = rng.choice([0, 1, 1, 2, 3])
        elif rng.random() < 0.3:
            lines[slot] = rng.randrange(1, 4)
    return lines, occupied


def grow(case, treelet, index, depth, shape):
    rng = case.rng
    internal_count = 0 if depth == 0 else rng.choice(shape.fanout)
    children_treelet, field = treelet, rng.randrange(128)
    if internal_count and shape.targets and rng.random() < shape.switch:
        children_treelet = rng.choice(shape.targets)
        field = 0x80 | children_treelet

    internal = 0
    for slot in rng.sample(range(8), internal_count):
        internal |= 1 << slot
    lines, occupied = leaf_slots(rng, internal, shape)
    occupied |= internal

    # children in a treelet without a region are never fetched: its descriptor is invalid
    child_base = rng.randrange(1 << 24)
    built = internal_count and children_treelet in case.regions
    if built:
        first = case.take(children_treelet, internal_count)
        child_base = case.offset(children_treelet, first)
    prim_base = rng.randrange(1 << 24)
    header = pack_header(child_base, prim_base, internal, lines, field)
    case.image.put(case.image.line(index), header, occupied)

    for number in range(internal_count if built else 0):
        grow(case, children_treelet, first + number, depth - 1, shape)


def forest(case, treelet, depth, shape, count):
    roots = []
    for _ in range(count):
        index = case.take(treelet, 1)
        grow(case, treelet, index, depth, shape)
        roots.append(case.offset(treelet, index))
    return roots


def single_node(case, line):
    rng = case.rng
    lines = [rng.randrange(4) for _ in range(8)]
    occupied = rng.randrange(1, 256)
    case.image.put(line, pack_header(rng.randrange(1 << 24), rng.randrange(1 << 24), 0,
                                     lines, rng.randrange(128)), occupied)


def pick_root(case, ray, candidates, phase, low, high, target=None):
    choices = []
    for treelet, root in candidates:
        visits = len(case.trace(ray, treelet, root, phase).lines)
        if low <= visits <= high:
            choices.append((abs(visits - target) if target else 0, treelet, root))
    assert choices, "no root gives ray %d between %d and %d lines" % (ray, low, high)
    if target:
        return min(choices)[1:]
    return case.rng.choice(choices)[1:]


# loops

LOOP_CHILD_BASE = 0x7FFFFE
LOOP_OCCUPIED = 0xD1
LOOP_LEAF_LINES = [2, 1, 3, 3, 1, 1, 0, 0]


def loop_pair(case, phase, treelet, index):
    # Two lines of one bank whose 512 bits are each other's complement. The
    # line at index + 4 has internal slots 0 to 3 and its child at offset 0,
    # the line at index, so the child base is even. The complement has
    # internal slots 4 to 7, its child in slot 5 at offset 1 and a child
    # treelet field that names its own treelet, which brings it back to the
    # first line. Each hits one internal child and one leaf.
    line = case.image.line(index)
    base = (line - LOOP_CHILD_BASE) & MASK34
    case.tables[phase][treelet] = descriptor(base, MASK24)
    prim_base = case.rng.randrange(1 << 24)
    key = case.rng.randrange(1 << 34)
    header = pack_header(LOOP_CHILD_BASE, prim_base, 0x0F, LOOP_LEAF_LINES, 0x7F & ~treelet)
    planes = (key << 8) | LOOP_OCCUPIED
    case.image.put(case.image.line(index + 4), header, LOOP_OCCUPIED, planes)
    case.image.put(line, ~header & MASK80, ~LOOP_OCCUPIED & 0xFF, ~planes & MASK49)
    return base


def cold_chain(case, base, indices):
    # lines read once each: every line's single internal child is the next
    lines = [case.image.line(index) for index in indices]
    for line, child in zip(lines, lines[1:] + lines[:1]):
        leaf_lines = [0, 1, 0, 0, 0, 0, 0, 0]
        header = pack_header((child - base) & MASK24, case.rng.randrange(1 << 24), 0x01, leaf_lines, 0)
        case.image.put(line, header, 0x03)
    return (lines[0] - base) & MASK24


def loops(case, phase, first_index, first_treelet, hit_first_ray, cold=0, cold_first_ray=0):
    # Ray k goes to slice k mod 4 and stays in that slice's bank. The first
    # cold rays of each slice run on lines that miss, the others loop on the
    # bank's resident pair until their visits run out.
    case.loop_phases.add(phase)
    assert first_index % 4 == 0 and case.image.line(first_index) % 4 == 0
    bases = [loop_pair(case, phase, first_treelet + bank, first_index + bank) for bank in range(SLICES)]
    next_index = [first_index + 8 + bank for bank in range(SLICES)]
    for k in range(SLICES * RAYS):
        bank = k % SLICES
        if k // SLICES < cold:
            ray = cold_first_ray + k
            indices = [next_index[bank] + 4 * visit for visit in range(loop_visits(ray))]
            next_index[bank] = indices[-1] + 4
            root = cold_chain(case, bases[bank], indices)
        else:
            ray = hit_first_ray + k
            root = LOOP_CHILD_BASE + 4 * (k // SLICES % 2)
        case.add_job(phase, ray, first_treelet + bank, root)
    return max(next_index) - first_index


# runs

def make_virus(cold=0):
    case = Case("virus", 0x123400000, 4096, 1)
    loops(case, 0, 16, 10, 640, cold, 384)
    return case


def make_fill_virus():
    # every ray runs on lines that miss, so that the read channel takes a beat
    # in every cycle that the fill buffer leaves it
    case = Case("fill_virus", 0x140000000, 4096, 9)
    loops(case, 0, 16, 10, 640, RAYS, 128)
    return case


def dags(case, treelet, levels, count, place):
    roots = []
    for dag in range(count):
        pairs = [place(dag, level) for level in range(levels)]
        for level, (first, second) in enumerate(pairs):
            for line in (first, second):
                if level + 1 < levels:
                    below, above = pairs[level + 1]
                    step = above - below
                    slot = case.rng.randrange(8 - step)
                    child_base = case.offset(treelet, case.image.index(below)) - slot
                    internal, occupied = 0xFF, (1 << slot) | (1 << (slot + step))
                    lines = [case.rng.randrange(4) for _ in range(8)]
                    header = pack_header(child_base, 0, internal, lines, case.rng.randrange(128))
                else:
                    slot = case.rng.randrange(8)
                    lines = [0] * 8
                    lines[slot] = case.rng.randrange(1, 4)
                    header = pack_header(0, case.rng.randrange(1 << 24), 0, lines,
                                         case.rng.randrange(128))
                    occupied = 1 << slot
                case.image.put(line, header, occupied)
        for line in pairs[0]:
            roots.append(case.offset(treelet, case.image.index(line)))
    return roots


def warm_up(case, treelet):
    # One ray a line, which hits no internal child there and so reads only
    # that line. Lines with internal children take their rays first.
    free = list(range(4 * RAYS, 1024))
    order = sorted(case.image.nodes, key=lambda index: -(unpack_header(case.image.nodes[index][0])[2] != 0))
    for index in order:
        line = case.image.line(index)
        header, occupied = case.image.nodes[index][:2]
        internal = unpack_header(header)[2]
        ray = next(ray for ray in free if not hit_hash(ray, line) & occupied & internal)
        free.remove(ray)
        case.add_job(0, ray, treelet, case.offset(treelet, index))


def make_hits():
    case = Case("hits", 0x000400000, 1024, 2)
    case.treelet(1, 0, 1024, pad=16)
    levels, per_bank = 12, 8
    candidates = {}
    for bank in range(SLICES):
        def place(dag, level, bank=bank):
            slot = 2 * (dag * levels + level)
            return (case.image.line(4 * slot + bank), case.image.line(4 * (slot + 1) + bank))
        candidates[bank] = [(1, root) for root in dags(case, 1, levels, per_bank, place)]
    warm_up(case, 1)
    phase = case.new_phase()
    for ray in range(4 * RAYS):
        treelet, root = pick_root(case, ray, candidates[ray % SLICES], phase, 150, 400, 200)
        case.add_job(phase, ray, treelet, root)
    lines = [line for job in case.jobs for line in case.trace(job["ray"], 1, job["root"], 0).lines]
    assert resident(lines)
    return case


def make_hits_random():
    case = Case("hits_random", 0x2A0000000, 2048, 3)
    case.treelet(2, 0, 2048, pad=16)
    levels, count = 12, 16
    used, per_set = set(), {}

    def place(dag, level):
        while True:
            index = case.rng.randrange(2047)
            pair = (case.image.line(index), case.image.line(index + 1))
            places = [Cache.place(line) for line in pair]
            if index in used or index + 1 in used or any(per_set.get(p, 0) >= 2 for p in places):
                continue
            used.update((index, index + 1))
            for p in places:
                per_set[p] = per_set.get(p, 0) + 1
            return pair

    roots = [(2, root) for root in dags(case, 2, levels, count, place)]
    warm_up(case, 2)
    phase = case.new_phase()
    for ray in range(4 * RAYS):
        treelet, root = pick_root(case, ray, roots, phase, 150, 400, 200)
        case.add_job(phase, ray, treelet, root)
    lines = [line for job in case.jobs for line in case.trace(job["ray"], 2, job["root"], 0).lines]
    assert resident(lines)
    return case


def make_misses():
    case = Case("misses", 0x3FFFFF000, 8192, 4)
    case.treelet(20, 0, 3072, pad=17)
    case.treelet(21, 3072, 1024)
    case.treelet(22, 4096, 4096)
    shape = Shape([1, 2, 2, 3], switch=0.1, targets=[20, 21])
    candidates = [(20, root) for root in forest(case, 20, 4, shape, 24)]
    candidates += [(21, root) for root in forest(case, 21, 3, shape, 10)]

    # merges and errors: groups of four rays on one root
    visited = {}
    roots = case.rng.sample(candidates, 24)
    for group, (treelet, root) in enumerate(roots):
        for member in range(4):
            ray = 4 * group + member
            case.add_job(0, ray, treelet, root)
            for line in case.trace(ray, treelet, root, 0).lines[1:]:
                visited[line] = visited.get(line, 0) + 1
    shared = sorted(line for line, count in visited.items() if count >= 2)
    case.error_lines.update(case.rng.sample(shared, 6))
    treelet, root = roots[0]
    case.error_lines.add(((case.tables[0][treelet] & MASK34) + root) & MASK34)

    # the same rays again after the first errors
    phase = case.new_phase()
    for job in list(case.jobs):
        if case.trace(job["ray"], job["treelet"], job["root"], 0).axi_error:
            case.add_job(phase, job["ray"], job["treelet"], job["root"])

    # a full fill buffer, then misses that park one at a time
    phase = case.new_phase()
    for number in range(64 + 24):
        index = case.take(22, 1)
        single_node(case, case.image.line(index))
        delay = 100 if number == 64 else (16 if number > 64 else 0)
        case.add_job(phase, 200 + number, 22, case.offset(22, index), delay)

    # installs racing misses on the same line, one offset a pair
    phase = case.new_phase()
    for pair in range(32):
        shared_index = case.take(22, 1)
        other_index = case.take(22, 1)
        single_node(case, case.image.line(shared_index))
        single_node(case, case.image.line(other_index))
        case.add_job(phase, 400 + 3 * pair, 22, case.offset(22, shared_index), 150)
        case.add_job(phase, 401 + 3 * pair, 22, case.offset(22, shared_index), pair)
        case.add_job(phase, 402 + 3 * pair, 22, case.offset(22, other_index), 0)

    # every slot of every slice waits on one line, first one that errs, then
    # one that arrives
    for first_ray, errs in ((600, True), (700, False)):
        phase = case.new_phase()
        index = case.take(22, 1)
        single_node(case, case.image.line(index))
        if errs:
            case.error_lines.add(case.image.line(index))
        for number in range(SLICES * RAYS):
            case.add_job(phase, first_ray + number, 22, case.offset(22, index))

    # a full fill buffer again, then rays that park in pairs on one line
    phase = case.new_phase()
    for number in range(64):
        index = case.take(22, 1)
        single_node(case, case.image.line(index))
        case.add_job(phase, 800 + number, 22, case.offset(22, index))
    for pair in range(8):
        index = case.take(22, 1)
        single_node(case, case.image.line(index))
        for member in range(2):
            delay = 100 if pair == 0 and member == 0 else 16
            case.add_job(phase, 864 + 2 * pair + member, 22, case.offset(22, index), delay)

    # every bank loaded, with five rays a slice on lines that miss
    phase = case.new_phase()
    first = case.take(22, 1024)
    first += -first % 4
    assert loops(case, phase, first, 30, 384, 5, 128) <= 1020
    return case


def make_treelet():
    case = Case("treelet", 0x3FFFFFE00, 6144, 5)
    numbers = [3, 9, 17, 33, 64, 100, 126, 127]
    for position, number in enumerate(numbers):
        pad = 0x180 if number == 3 else case.rng.randrange(32)
        case.treelet(number, 1 + 640 * position, 640, pad=pad)
    shape = Shape([1, 2, 2, 3], switch=0.35, targets=numbers + [41])
    candidates = []
    for number in numbers:
        candidates += [(number, root) for root in forest(case, number, 4, shape, 3)]
    candidates.append((40, candidates[0][1]))
    for ray in range(96):
        treelet, root = candidates[ray % len(candidates)] if ray < len(candidates) \
            else case.rng.choice(candidates)
        case.add_job(0, ray, treelet, root)

    # a moved treelet, a revoked one and a new one
    phase = case.new_phase()
    table = case.tables[phase]
    moved = numbers[1]
    start = case.regions[moved][3]
    copy = 1 + 640 * len(numbers)
    for index in range(start, start + 640):
        if index in case.image.nodes:
            case.image.nodes[copy + index - start] = case.image.nodes[index]
    shift = (case.image.line(copy) - case.image.line(start)) & MASK34
    table[moved] = descriptor((case.regions[moved][2] + shift) & MASK34, 640)
    table[numbers[5]] = descriptor(0, 0, False)
    table[40] = descriptor(case.regions[numbers[0]][2], 640)
    for job in list(case.jobs):
        case.add_job(phase, job["ray"], job["treelet"], job["root"])
    return case


def chain(case, ray, treelet, levels):
    rng = case.rng
    key = order_key(ray)
    line = case.image.line(case.take(treelet, 1))
    while popcount(hit_hash(ray, line)) < 2:
        line = case.image.line(case.take(treelet, 1))
    root = case.offset(treelet, case.image.index(line))
    for level in range(levels + 1):
        mask = hit_hash(ray, line)
        hits = [slot for slot in near_to_far(key) if (mask >> slot) & 1]
        if level == levels:
            lines = [0] * 8
            lines[hits[0]] = rng.randrange(1, 4)
            case.image.put(line, pack_header(0, rng.randrange(1 << 24), 0, lines, 0), 1 << hits[0])
            break
        near, far = hits[0], hits[1]
        while True:
            index = case.take(treelet, 2)
            pair = [case.image.line(index), case.image.line(index + 1)]
            next_line = pair[0] if near < far else pair[1]
            aside = pair[1] if near < far else pair[0]
            if level + 1 == levels or popcount(hit_hash(ray, next_line)) >= 2:
                break
        internal = (1 << near) | (1 << far)
        header = pack_header(case.offset(treelet, index), 0, internal,
                             [rng.randrange(4) for _ in range(8)], rng.randrange(128))
        case.image.put(line, header, internal)
        lines = [0] * 8
        slot = rng.randrange(8)
        lines[slot] = rng.randrange(1, 4)
        case.image.put(aside, pack_header(0, rng.randrange(1 << 24), 0, lines, 0), 1 << slot)
        line = next_line
    return root


def make_overflow():
    case = Case("overflow", 0x0000F0000, 8192, 6)
    case.treelet(7, 0, 1536, pad=3)
    case.treelet(8, 1536, 512)
    case.treelet(9, 2048, 4736, pad=40)
    case.treelet(10, 6784, 384)
    case.treelet(11, 7168, 1024)
    for number, pushes in enumerate([14, 15, 16, 17, 20, 31]):
        ray = 0x3F0 + number
        root = chain(case, ray, 7, pushes + 1)
        case.add_job(0, ray, 7, root)
    shape = Shape([1, 2, 3])
    roots = forest(case, 8, 4, shape, 6)
    for ray in range(10):
        case.add_job(0, ray, 8, case.rng.choice(roots))

    # every slot of every slice overflows, each ray by its own count
    phase = case.new_phase()
    for number in range(SLICES * RAYS):
        ray = 100 + number
        root = chain(case, ray, 9, 16 + number % 9 + 1)
        case.add_job(phase, ray, 9, root)

    # rays whose leaf hits fill the leaf queues, then rays without leaf hits
    phase = case.new_phase()
    shape = Shape([1, 2], leaf_chance=0.9)
    candidates = [(10, root) for root in forest(case, 10, 3, shape, 24)]
    for number in range(32):
        ray = 300 + number
        choices = [(treelet, root) for treelet, root in candidates
                   if case.trace(ray, treelet, root, phase).leaf_nodes >= 3]
        treelet, root = case.rng.choice(choices)
        case.add_job(phase, ray, treelet, root)
    phase = case.new_phase()
    roots = forest(case, 11, 4, Shape([1, 2, 3], leaf_chance=0.0), 10)
    for number in range(40):
        ray = 400 + number
        root = case.rng.choice(roots)
        assert not case.trace(ray, 11, root, phase).leaves
        case.add_job(phase, ray, 11, root)
    return case


def make_registers():
    case = Case("registers", 0x155500000, 4096, 7)
    case.treelet(5, 0, 1024)
    case.treelet(6, 1024, 1024)
    shape = Shape([1, 2, 2])
    roots = forest(case, 5, 4, shape, 8)
    for ray in range(48):
        case.add_job(0, ray, 5, case.rng.choice(roots))
    lines = [line for job in case.jobs for line in case.trace(job["ray"], 5, job["root"], 0).lines]
    assert resident(lines)
    for _ in range(2):
        phase = case.new_phase()
        for job in [job for job in case.jobs if job["phase"] == 0]:
            case.add_job(phase, job["ray"], 5, job["root"])

    # traffic across an invalidate
    phase = case.new_phase()
    more = forest(case, 6, 4, Shape([1, 2, 2, 3]), 8)
    for ray in range(100):
        case.add_job(phase, 100 + ray, 6, case.rng.choice(more))

    # rays held back while start credits are off
    phase = case.new_phase()
    for ray in range(12):
        case.add_job(phase, 300 + ray, 5, case.rng.choice(roots))

    # replacement in two sets of every bank, one line at a time: A B A B C A B
    phase = case.new_phase()
    case.treelet(4, 2048, 2048, phase=phase)
    places = [case.rng.randrange(128) * 4 + bank for bank in range(SLICES) for _ in range(2)]
    assert len(set(places)) == len(places)
    for step, which in enumerate([0, 1, 0, 1, 2, 0, 1]):
        for number, place in enumerate(places):
            index = 2048 + 512 * which + place
            if index not in case.image.nodes:
                case.image.put(case.image.line(index), pack_header(0, 0, 0, [0] * 8, 0), 0)
            case.add_job(phase, 320 + 8 * step + number, 4, case.offset(4, index),
                         300 if number == 0 else 0)
    case.expect_reads(phase)
    return case


def make_reset():
    case = Case("reset", 0x200000000, 4096, 8)
    case.treelet(50, 0, 4096, pad=9)
    shape = Shape([1, 2, 2, 3])
    roots = forest(case, 50, 5, shape, 24)
    for number in range(200):
        case.add_job(0, number, 50, case.rng.choice(roots))
    phase = case.new_phase()
    for number in range(80):
        case.add_job(phase, 500 + number, 50, case.rng.choice(roots))
    return case


RUNS = {
    "virus": make_virus,
    "fill_virus": make_fill_virus,
    "hits": make_hits,
    "hits_random": make_hits_random,
    "misses": make_misses,
    "treelet": make_treelet,
    "overflow": make_overflow,
    "registers": make_registers,
    "reset": make_reset,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--cold", type=int, default=0,
                        help="rays a slice on lines that miss, in the virus")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    for name in arguments.runs:
        case = make_virus(arguments.cold) if name == "virus" else RUNS[name]()
        case.finish()
        case.write(arguments.out)
        print(case.summary())


if __name__ == "__main__":
    main()
