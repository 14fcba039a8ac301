#!/usr/bin/env python3

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import agg_ref  # noqa: E402

TAG_SEGMENT = 0x5345474D
TAG_JOB = 0x4A4F4220
TAG_PARAM = 0x50415241
TAG_END = 0x454E4421

# parameter keys, shared with the testbench
PARAM_DELAY = 1        # a = line address, c = extra read latency (core cycles), for job
PARAM_READ_ERROR = 2   # a = line address answered with SLVERR
PARAM_WRITE_ERROR = 3  # a = output address answered with SLVERR
PARAM_COPY = 4         # copy c bytes from a to b before the job
PARAM_NODE = 5         # a = node number of interest, c = its role

MODE_SUM = agg_ref.MODE_SUM
MODE_MAX = agg_ref.MODE_MAX
MODE_MEAN = agg_ref.MODE_MEAN


# VALUE SOURCES

def typical_bf16(rng):
    sign = rng.getrandbits(1)
    exponent = rng.randrange(120, 135)
    return (sign << 15) | (exponent << 7) | rng.getrandbits(7)


def wide_bf16(rng):
    choice = rng.random()
    if choice < 0.02:
        return rng.choice([0x7F80, 0xFF80, 0x7FC0, 0xFFC1, 0x0000, 0x8000, 0x0001, 0x807F])
    sign = rng.getrandbits(1)
    if choice < 0.10:
        exponent = rng.choice([1, 2, 3, 250, 252, 253, 254])
    else:
        exponent = rng.randrange(1, 255)
    return (sign << 15) | (exponent << 7) | rng.getrandbits(7)


def narrow_bf16(rng):
    sign = rng.getrandbits(1)
    exponent = rng.randrange(125, 130)
    return (sign << 15) | (exponent << 7) | rng.getrandbits(7)


def scaled_bf16(rng, shift):
    sign = rng.getrandbits(1)
    exponent = 127 + shift + rng.randint(-1, 1)
    return (sign << 15) | (exponent << 7) | rng.getrandbits(7)


# GRAPHS

class Graph:
    """CSR graph with its feature lines. Pointers start at edge_offset so that
    the engine must honour row_ptr[0], and the edge array carries leading and
    trailing records that belong to no row."""

    def __init__(self, rng, rows, features, edge_offset=None, value=typical_bf16):
        self.rng = rng
        self.features = dict(features)
        self.value = value
        offset = rng.randrange(0, 9) if edge_offset is None else edge_offset
        self.records = [(rng.randrange(1 << 16), value(rng)) for _ in range(offset)]
        self.pointers = [offset]
        for row in rows:
            for node, weight in row:
                self.records.append((node, weight))
                self.line(node)
            self.pointers.append(len(self.records))
        self.records += [(rng.randrange(1 << 16), value(rng)) for _ in range(rng.randrange(0, 9))]

    def line(self, node):
        if node not in self.features:
            self.features[node] = [self.value(self.rng) for _ in range(16)]
        return self.features[node]

    def rows(self):
        return len(self.pointers) - 1

    def edges(self):
        return self.pointers[-1] - self.pointers[0]

    def expected(self, mode):
        def record(index):
            return self.records[index]
        return agg_ref.aggregate_graph(mode, self.pointers, record, self.line)


def random_rows(rng, count, degrees, nodes, weight=typical_bf16):
    rows = []
    for _ in range(count):
        degree = rng.randint(*degrees)
        rows.append([(rng.choice(nodes), weight(rng)) for _ in range(degree)])
    return rows


def spread_rows(rng, count, nodes):
    """Rows whose bank partials, or chunk partials, climb about 2^70 at each step
    of the combine order, so that every combine and merge aligns over a long
    distance. One row in four takes its steps in a shuffled order."""
    rows = []
    for _ in range(count):
        steps = [rng.randint(-110, -102)]
        for _ in range(3):
            steps.append(steps[-1] + rng.randint(66, 72))
        if rng.random() < 0.25:
            rng.shuffle(steps)
        if rng.random() < 0.5:
            degree = rng.randint(8, 64)
            shift = [[steps[q] for q in range(4)]]
        else:
            chunks = rng.randint(2, 4)
            degree = 64 * (chunks - 1) + rng.randint(1, 64)
            shift = [[steps[k] + rng.randint(-3, 3) for _ in range(4)] for k in range(chunks)]
        row = []
        for edge in range(degree):
            node = rng.choice(nodes)
            row.append((node, scaled_bf16(rng, shift[edge // 64 % len(shift)][node % 4])))
        rows.append(row)
    return rows


def near_tie_pairs(degree):
    """Significand pairs (w, x) whose product times RNE(1/degree) lies within
    2^-10 ulp below the half-way point of the FP32 result, or on a tie to even."""
    reciprocal = agg_ref.reciprocal_fp32(degree)
    if reciprocal & 0x7FFFFF == 0:
        return {}
    scale = 0x800000 | (reciprocal & 0x7FFFFF)
    pairs = {}
    for w in range(128, 256):
        for x in range(128, 256):
            product = w * x * scale
            shift = product.bit_length() - 24
            low = product & ((1 << shift) - 1)
            half = 1 << (shift - 1)
            if half - (1 << (shift - 10)) < low < half or (low == half and not (product >> shift) & 1):
                pairs.setdefault(w, []).append(x)
    return pairs


def near_tie_graph(rng, degrees, fillers):
    """Mean rows whose one weighted edge gives a sum that the scaling by the
    reciprocal degree rounds from near a tie. The other edges carry weight zero."""
    features = {}
    rows = []
    for number, degree in enumerate(degrees):
        pairs = near_tie_pairs(degree)
        node = 4096 + 4 * number + rng.randrange(4)
        if pairs:
            w = max(pairs, key=lambda key: (len(pairs[key]), key))
            weight = (rng.getrandbits(1) << 15) | (rng.randrange(124, 131) << 7) | (w & 0x7F)
            features[node] = [(rng.getrandbits(1) << 15) | (rng.randrange(124, 131) << 7) | (rng.choice(pairs[w]) & 0x7F)
                              for _ in range(16)]
        else:
            weight = typical_bf16(rng)
            features[node] = [typical_bf16(rng) for _ in range(16)]
        row = [(rng.choice(fillers), rng.choice([0x0000, 0x8000])) for _ in range(degree - 1)]
        row.insert(rng.randrange(degree), (node, weight))
        rows.append(row)
    return Graph(rng, rows, features)


# CASE FILES
# A case file is a list of 32-bit hex words for $readmemh, made of records:
#   SEGMENT  address_hi address_lo count word...         memory image, little endian
#   JOB      id mode rows row_ptr_hi row_ptr_lo edge_hi edge_lo feat_hi feat_lo
#            feat_stride out_hi out_lo out_stride edges   then rows x 16 expected FP32
#   PARAM    key job a_hi a_lo b_hi b_lo c                test-specific settings
#   END

class CaseFile:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.words = []
        self.next_address = 0x0001_0000_0000 + (seed & 0xFF) * 0x0100_0000
        self.jobs = 0
        self.last_segment = None

    def allocate(self, size, align=4096, skew=0):
        address = (self.next_address + align - 1) // align * align + skew
        self.next_address = address + size
        return address

    def segment(self, address, data):
        assert address % 4 == 0
        data = bytes(data) + bytes(-len(data) % 4)
        words = [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]
        if self.last_segment is not None and self.last_segment[1] == address:
            # extend the previous segment when this one follows it directly
            start = self.last_segment[0]
            self.words[start + 3] += len(words)
            self.words += words
            self.last_segment = (start, address + 4 * len(words))
            return
        self.last_segment = (len(self.words), address + 4 * len(words))
        self.words += [TAG_SEGMENT, address >> 32, address & 0xFFFFFFFF, len(words)] + words

    def place_graph(self, graph, stride, feat_base=None, skew=True):
        """Load a graph's arrays into memory and return its base addresses."""
        row_ptr = self.allocate(4 * len(graph.pointers), skew=32 * graph.rng.randrange(0, 100) if skew else 0)
        self.segment(row_ptr, b"".join(p.to_bytes(4, "little") for p in graph.pointers))
        edge = self.allocate(8 * len(graph.records), skew=32 * graph.rng.randrange(0, 100) if skew else 0)
        junk = [graph.rng.getrandbits(16) for _ in graph.records]
        self.segment(edge, b"".join(((j << 48) | (w << 32) | u).to_bytes(8, "little")
                                    for (u, w), j in zip(graph.records, junk)))
        if feat_base is None:
            feat_base = self.allocate(stride * (max(graph.features) + 1), align=1 << 20)
            self.place_features(graph.features, feat_base, stride)
        return {"row_ptr": row_ptr, "edge": edge, "feat": feat_base, "stride": stride}

    def place_features(self, features, base, stride):
        for node in sorted(features):
            self.segment(base + node * stride, b"".join(f.to_bytes(2, "little") for f in features[node]))

    def job(self, graph, mode, bases, out_stride=64):
        """Add a run of graph in mode; returns the job number."""
        out = self.allocate(out_stride * max(graph.rows(), 1), align=1 << 16)
        expected = graph.expected(mode)
        header = [TAG_JOB, self.jobs, mode, graph.rows(),
                  bases["row_ptr"] >> 32, bases["row_ptr"] & 0xFFFFFFFF,
                  bases["edge"] >> 32, bases["edge"] & 0xFFFFFFFF,
                  bases["feat"] >> 32, bases["feat"] & 0xFFFFFFFF,
                  bases["stride"], out >> 32, out & 0xFFFFFFFF, out_stride, graph.edges()]
        self.words += header
        self.last_segment = None
        for row in expected:
            self.words += row
        self.jobs += 1
        return self.jobs - 1, out

    def param(self, key, job=0, a=0, b=0, c=0):
        self.words += [TAG_PARAM, key, job, a >> 32, a & 0xFFFFFFFF, b >> 32, b & 0xFFFFFFFF, c]
        self.last_segment = None

    def write(self):
        self.words.append(TAG_END)
        path = os.path.join(HERE, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// Generated by tests/cases/gen_cases.py (seed %d); do not edit.\n" % self.seed)
            for start in range(0, len(self.words), 8):
                handle.write(" ".join("%08x" % w for w in self.words[start:start + 8]) + "\n")
        return path


# CASES

def case_workload():
    # 512 rows, degrees 16 to 64, columns over the 512 nodes that fill the cache
    rng = random.Random(1)
    case = CaseFile("workload", 1)
    rows = random_rows(rng, 512, (16, 64), range(512))
    graph = Graph(rng, rows, {})
    bases = case.place_graph(graph, 128)
    case.job(graph, MODE_SUM, bases)
    return case


def case_misses():
    rng = random.Random(2)
    case = CaseFile("misses", 2)

    # job 0: misses and merges over a pool of lines from four tags
    pool = rng.sample(range(2048), 96)
    graph = Graph(rng, random_rows(rng, 40, (10, 40), pool), {})
    case.job(graph, MODE_SUM, case.place_graph(graph, 64))

    # job 1: thrashing, u, u + 512 and u + 1024 share bank and index
    nodes = [u + 512 * k for u in (8, 9, 10, 11) for k in range(3)]
    graph = Graph(rng, random_rows(rng, 24, (8, 24), nodes), {})
    case.job(graph, MODE_SUM, case.place_graph(graph, 64))

    # jobs 2 and 3: fills to both halves of one tag word, back to back
    high = [[(4 * i + b + 512, typical_bf16(rng)) for i in range(8 * r, 8 * r + 8) for b in (0, 1)] for r in range(16)]
    low = [[(4 * i + b, typical_bf16(rng)) for i in range(8 * r, 8 * r + 8) for b in (0, 1, 2, 3)] for r in range(16)]
    graph_high = Graph(rng, high, {})
    bases = case.place_graph(graph_high, 64)
    graph_low = Graph(rng, low, {})
    case.place_features(graph_low.features, bases["feat"], 64)
    case.job(graph_high, MODE_SUM, bases)
    case.job(graph_low, MODE_SUM, case.place_graph(graph_low, 64, feat_base=bases["feat"]))

    # job 4: 64-edge chunks all in bank 0 while misses are outstanding
    rows = []
    for pair in range(3):
        rows.append([(1024 + 4 * (40 * pair + k) + (k % 4), typical_bf16(rng)) for k in range(40)])
        bank0 = [2048 + 4 * k for k in range(16)] + [4 * k for k in range(8)]
        rows.append([(rng.choice(bank0), typical_bf16(rng)) for _ in range(64)])
    graph = Graph(rng, rows, {})
    case.job(graph, MODE_SUM, case.place_graph(graph, 64))

    # jobs 5 and 6: list heads hit a line whose index has a fill waiting
    line_c = 12
    warm = Graph(rng, [[(line_c, typical_bf16(rng))] * 4], {})
    bases = case.place_graph(warm, 64)
    case.job(warm, MODE_SUM, bases)
    misses_d = [3072 + 4 * k for k in range(1, 17)]
    rows = [[(u, typical_bf16(rng)) for u in misses_d[:8]] + [(5, typical_bf16(rng))],
            [(u, typical_bf16(rng)) for u in misses_d[8:]],
            [(line_c, typical_bf16(rng)) for _ in range(8)] + [(1, typical_bf16(rng))],
            [(2, typical_bf16(rng)), (3, typical_bf16(rng))],
            [(line_c + 512, typical_bf16(rng)), (line_c, typical_bf16(rng)), (line_c + 512, typical_bf16(rng))],
            [(line_c, typical_bf16(rng)) for _ in range(4)]]
    graph = Graph(rng, rows, warm.features)
    case.place_features({u: graph.features[u] for u in graph.features if u != line_c}, bases["feat"], 64)
    job, _ = case.job(graph, MODE_SUM, case.place_graph(graph, 64, feat_base=bases["feat"]))
    for u in misses_d:
        case.param(PARAM_DELAY, job, a=bases["feat"] + 64 * u, c=600)
    case.param(PARAM_DELAY, job, a=bases["feat"] + 64 * (line_c + 512), c=40)

    # jobs 7 and 8: a fill to index 1 of bank 0 while hits on node 4 read their words
    warm = Graph(rng, [[(4, typical_bf16(rng))] * 3], {})
    bases = case.place_graph(warm, 64)
    case.job(warm, MODE_SUM, bases)
    rows = []
    for _ in range(32):
        degree = rng.randint(8, 20)
        rows.append([(rng.choice([4, 516, 1028, 1, 2, 3]) if k % 2 else 4, typical_bf16(rng)) for k in range(degree)])
    graph = Graph(rng, rows, warm.features)
    case.place_features({u: graph.features[u] for u in graph.features if u != 4}, bases["feat"], 64)
    case.job(graph, MODE_SUM, case.place_graph(graph, 64, feat_base=bases["feat"]))
    return case


def case_split():
    rng = random.Random(3)
    case = CaseFile("split", 3)
    degrees = [65, 128, 201, 0, 1, 64, 129, 300, 7, 256, 257, 63]
    rows = [[(rng.randrange(1024), typical_bf16(rng)) for _ in range(d)] for d in degrees]
    graph = Graph(rng, rows, {})
    bases = case.place_graph(graph, 64)
    for mode in (MODE_SUM, MODE_MEAN, MODE_MAX):
        case.job(graph, mode, bases)

    # a 40-chunk row whose chunk 0 waits 4000 cycles for one line
    late = 777
    rows = [[(late, typical_bf16(rng))] + [(rng.choice([u for u in range(512) if u != late]), typical_bf16(rng))
                                           for _ in range(2559)],
            [(rng.randrange(512), typical_bf16(rng)) for _ in range(3)],
            [(rng.randrange(512), typical_bf16(rng)) for _ in range(70)]]
    rows[0][0], rows[0][37] = rows[0][37], rows[0][0]
    graph = Graph(rng, rows, {})
    bases = case.place_graph(graph, 32)
    job, _ = case.job(graph, MODE_SUM, bases)
    case.param(PARAM_DELAY, job, a=bases["feat"] + 32 * late, c=4000)
    case.param(PARAM_NODE, job, a=late, c=0)

    # Rows of four chunks whose last edges all read one slow line, so that the
    # chunks close together and three partials reach the home's side of the
    # partial switch at once: two of them wait there for the home while their
    # sources go on to other jobs.
    late = 901
    rows = [[(rng.choice([u for u in range(512) if u != late]), typical_bf16(rng)) for _ in range(63)]
            + [(late, typical_bf16(rng))] for _ in range(4)]
    rows = [sum(rows, [])] + [[(rng.randrange(512), typical_bf16(rng)) for _ in range(5)]]
    graph = Graph(rng, rows, {})
    bases = case.place_graph(graph, 64)
    for mode in (MODE_SUM, MODE_MAX):
        job, _ = case.job(graph, mode, bases)
        case.param(PARAM_DELAY, job, a=bases["feat"] + 64 * late, c=3000)
        case.param(PARAM_NODE, job, a=late, c=0)
    return case


def case_modes():
    rng = random.Random(4)
    case = CaseFile("modes", 4)
    one, minus_one = 0x3F80, 0xBF80
    features = {
        1: [0x7FC0, 0x7FC1, 0xFFC0, 0x7F81, 0xFF81] + [one] * 11,  # NaN payloads
        2: [0x7F80 if f % 2 == 0 else 0xFF80 for f in range(16)],  # +inf, -inf
        3: [0x0001, 0x8001, 0x007F, 0x807F, 0x0040] * 3 + [one],  # subnormals
        4: [0x7F00] * 8 + [0xFF00] * 8,  # +-2^127
        5: [one] * 16,
        6: [one] * 16,
        7: [0x0000, 0x8000] * 8,  # zeros
        8: [0x0080, 0x8080] * 8,  # +-2^-126
        9: [0x7F7F, 0xFF7F] * 8,  # largest BF16
        10: [0x3380] * 16,  # 2^-24
        12: [one] * 16,
        14: [0x3380] * 16,
    }
    for node in range(16, 48):
        features[node] = [wide_bf16(rng) for _ in range(16)]
    rows = [
        [(5, one), (6, 0x4000), (16, 0x3E00)],
        [(5, one), (1, one), (6, one)],
        [(5, 0x7FC0), (6, one)],
        [(5, one), (2, one), (6, 0x4040)],
        [(2, one), (2, minus_one)],
        [(2, 0x0000), (5, one)],
        [(5, 0x0001), (2, 0x8003), (9, 0x0010)],
        [(3, 0x7F7F), (3, 0xFF00), (5, one)],
        [(4, 0x7F00)],
        [(4, 0x7F00), (4, 0xFF00), (5, one)],
        [(5, one), (5, minus_one), (6, 0x4000), (6, 0xC000)],
        [],
        [(7, minus_one)],
        [(8, 0x0080), (8, 0x8080)],
        [(9, 0x7F7F)] * 3,
        [(9, 0x7E00)] * 6 + [(9, 0xFE80)],
        [(12, one), (10, one), (14, one)],
        [(5, one), (6, 0x4000), (10, 0x4000)],
        [(16 + rng.randrange(32), wide_bf16(rng)) for _ in range(7)],
        [],
        [(16 + rng.randrange(32), wide_bf16(rng)) for _ in range(200)],
        [(8, 0xBF80), (9, 0xFF7F), (7, 0x8000)],
        [(7, one), (7, minus_one)],
    ]
    rows += [[(16 + rng.randrange(32), wide_bf16(rng)) for _ in range(rng.randint(1, 40))] for _ in range(12)]
    graph = Graph(rng, rows, features, value=wide_bf16)
    bases = case.place_graph(graph, 64)
    for mode in (MODE_SUM, MODE_MAX, MODE_MEAN):
        case.job(graph, mode, bases)
    return case


def case_axi():
    rng = random.Random(5)
    case = CaseFile("axi", 5)
    graph = Graph(rng, random_rows(rng, 32, (0, 64), range(1024)), {})
    bases = case.place_graph(graph, 96)
    case.job(graph, MODE_SUM, bases)
    _, out = case.job(graph, MODE_MAX, bases, out_stride=128)
    node = graph.records[graph.pointers[14]][0]
    case.param(PARAM_READ_ERROR, 0, a=bases["feat"] + 96 * node)
    case.param(PARAM_WRITE_ERROR, 1, a=out + 128 * 20)

    # read error on an edge burst in the middle of the run
    middle = (graph.pointers[0] + graph.pointers[-1]) // 2
    case.param(PARAM_READ_ERROR, 1, a=bases["edge"] + 8 * middle)
    return case


def case_resets():
    rng = random.Random(6)
    case = CaseFile("resets", 6)
    tiny = Graph(rng, [random_rows(rng, 1, (3, 3), range(64))[0], [],
                       random_rows(rng, 1, (9, 9), range(64))[0],
                       random_rows(rng, 1, (5, 5), range(64))[0]], {})
    case.job(tiny, MODE_MEAN, case.place_graph(tiny, 64))
    medium = Graph(rng, random_rows(rng, 24, (4, 40), range(512)), {})
    case.job(medium, MODE_SUM, case.place_graph(medium, 64))
    return case


def case_bist():
    rng = random.Random(7)
    case = CaseFile("bist", 7)
    graph = Graph(rng, random_rows(rng, 16, (0, 30), range(256)), {})
    case.job(graph, MODE_SUM, case.place_graph(graph, 64))
    return case


def case_bist_cache():
    rng = random.Random(8)
    case = CaseFile("bist_cache", 8)
    nodes = [u for u in range(512) if u % 4 == 1] * 3 + list(range(512))
    graph = Graph(rng, random_rows(rng, 32, (4, 40), nodes), {})
    bases = case.place_graph(graph, 64)
    case.job(graph, MODE_SUM, bases)
    other = {node: [typical_bf16(rng) for _ in range(16)] for node in graph.features}
    changed = Graph(rng, [], other)
    changed.pointers = graph.pointers
    changed.records = graph.records
    alternate = case.allocate(64 * 512, align=1 << 20)
    case.place_features(other, alternate, 64)
    job, _ = case.job(changed, MODE_SUM, bases)
    case.param(PARAM_COPY, job, a=alternate, b=bases["feat"], c=64 * 512)

    # A run of no rows must still invalidate the tags. The testbench saves the
    # first feature table to a spare region and brings it back after that run.
    empty = Graph(rng, [], {})
    job, _ = case.job(empty, MODE_SUM, case.place_graph(empty, 64, feat_base=bases["feat"]))
    spare = case.allocate(64 * 512, align=1 << 20)
    case.param(PARAM_COPY, job, a=bases["feat"], b=spare, c=64 * 512)
    return case


def case_random():
    rng = random.Random(9)
    case = CaseFile("random", 9)
    graph = Graph(rng, random_rows(rng, 32, (0, 90), range(1536)), {})
    bases = case.place_graph(graph, 32)
    case.job(graph, rng.choice([MODE_SUM, MODE_MAX, MODE_MEAN]), bases)
    case.job(graph, MODE_MAX, bases, out_stride=192)
    graph = Graph(rng, random_rows(rng, 40, (0, 150), range(600), weight=wide_bf16), {}, value=wide_bf16)
    case.job(graph, MODE_SUM, case.place_graph(graph, 96))
    graph = Graph(rng, random_rows(rng, 80, (0, 40), range(512)), {})
    case.job(graph, MODE_MEAN, case.place_graph(graph, 64))

    # mean over degrees 1 to 300, each result rounded from near a tie
    degrees = list(range(1, 17)) + rng.sample(range(17, 301), 24)
    rng.shuffle(degrees)
    graph = near_tie_graph(rng, degrees, range(64))
    case.job(graph, MODE_MEAN, case.place_graph(graph, 64))

    # bank and chunk partials far apart in exponent
    graph = Graph(rng, spread_rows(rng, 24, range(256)), {}, value=narrow_bf16)
    bases = case.place_graph(graph, 64)
    case.job(graph, MODE_SUM, bases)
    case.job(graph, MODE_MAX, bases)
    return case


def case_evictions():
    # sixteen lines on indices 5 and 6 of every bank, tags 0 and 1, which evict each other
    rng = random.Random(10)
    case = CaseFile("evictions", 10)
    rows = [
        "26 537 539 535 532 20 27 535 534 535 24 24 536 533 26 24 538 533 536 20 20 533 27 532 22 26 539 21 534 22 537 533"
        " 24 20 535 21 536 27 24 532 535 21 535 20 532 537 27 536 20 535 538 23 539 27 537 24 537 27 533 536 25 534 535 24",
        "21 539 536 538 20 533 20 536 20 22 23 539 24 20 537 24 533 537 23 535 534 534 539 537 537 27 26 532 537 25 26 23"
        " 23 26 537 536 535 27 535 21 26 532 535 536 27 532 23 537 537 532 539 539 23 533 536 537 25 538 27 20 24 536 537 22",
        "20 536 532 537 538 533 532 24 24 24 536 24 537 534 533 25 23 537 22 532 21 532 25 23 24 532 535 26 536 26 24 532"
        " 20 25 24 534 537 21 22 537 538 21 533 532 25 21 20 26 25 21 533 24 25 26 535 536 535 534 537 21 27 24 23 536",
        "23 538 536 26 532 27 26 532 27 20 532 538 532 24 23 25 535 21 538 26 20 533 27 537 533 537 27 533 535 534 532 537"
        " 539 536 533 534 25 537 535 25 23 534 532 534 20 534 20 536 539 539 22 532 538 537 26 535 26 539 532 26 536 27 532 24",
    ]
    rows = [[(int(node), typical_bf16(rng)) for node in row.split()] for row in rows]
    graph = Graph(rng, rows, {}, edge_offset=0)
    case.job(graph, MODE_SUM, case.place_graph(graph, 32))
    return case


def case_scan_en():
    rng = random.Random(11)
    case = CaseFile("scan_en", 11)
    graph = Graph(rng, random_rows(rng, 8, (4, 10), range(100)), {})
    case.job(graph, MODE_SUM, case.place_graph(graph, 64))
    return case


def main():
    total = 0
    for build in (case_workload, case_misses, case_split, case_modes, case_axi, case_resets,
                  case_bist, case_bist_cache, case_random, case_evictions, case_scan_en):
        path = build().write()
        size = os.path.getsize(path)
        total += size
        print("%-40s %8d bytes" % (os.path.relpath(path), size))
    print("total %d bytes" % total)


if __name__ == "__main__":
    main()
