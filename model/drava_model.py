from dataclasses import dataclass, field
from pathlib import Path

SIZES = (8, 16, 32, 64)
FILTER_TAPS = (
    (0, 0, 0, 64, 0, 0, 0, 0),
    (-1, 4, -10, 57, 19, -7, 3, -1),
    (-1, 4, -11, 40, 40, -11, 4, -1),
    (-1, 3, -7, 19, 57, -10, 4, -1),
)
UNARY_BITS = (1, 2, 3, 4, 4)
UMVE_STEPS = (1, 2, 4, 8, 16)
UMVE_DIRECTIONS = ((1, 0), (-1, 0), (0, 1), (0, -1))
UMVE_COUNT = 40
TEMPORAL_SHIFTS = ((0, 0), (0, 8), (8, 0), (0, -8), (-8, 0))
TEMPORAL_COUNT = 5
COST_MAX = (1 << 24) - 1

TILE_SIZE = 128
ORIGINAL_SIZE = 64
COLLOCATED_SIZE = 512
COLLOCATED_ENTRIES = 1024

REG_STATUS = 0x000
REG_JOB_COUNT = 0x004
REG_LAMBDA = 0x008
REG_COL_DIST = 0x00C
REG_RECIP = 0x100


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(-32768, min(32767, value))


def clip_sample(value):
    return max(0, min(255, value))


# job word

@dataclass
class Job:
    tag: int
    width: int
    height: int
    org_x: int
    org_y: int
    tile_x: int
    tile_y: int
    col_x: int
    col_y: int
    mv0: tuple
    mv0_valid: bool
    mv1: tuple
    mv1_valid: bool
    dist_cur: int


def decode_job(word):
    def bits(low, count):
        return (word >> low) & ((1 << count) - 1)

    return Job(
        tag=bits(0, 6),
        width=8 << bits(8, 2),
        height=8 << bits(10, 2),
        org_x=bits(12, 3),
        org_y=bits(15, 3),
        tile_x=to_signed(bits(18, 10), 10),
        tile_y=to_signed(bits(28, 10), 10),
        col_x=bits(38, 9),
        col_y=bits(47, 9),
        mv0=(to_signed(bits(56, 16), 16), to_signed(bits(72, 16), 16)),
        mv0_valid=bool(bits(88, 1)),
        mv1=(to_signed(bits(89, 16), 16), to_signed(bits(105, 16), 16)),
        mv1_valid=bool(bits(121, 1)),
        dist_cur=bits(122, 6),
    )


def encode_job(job):
    fields = (
        (0, 6, job.tag),
        (8, 2, SIZES.index(job.width)),
        (10, 2, SIZES.index(job.height)),
        (12, 3, job.org_x),
        (15, 3, job.org_y),
        (18, 10, job.tile_x),
        (28, 10, job.tile_y),
        (38, 9, job.col_x),
        (47, 9, job.col_y),
        (56, 16, job.mv0[0]),
        (72, 16, job.mv0[1]),
        (88, 1, int(job.mv0_valid)),
        (89, 16, job.mv1[0]),
        (105, 16, job.mv1[1]),
        (121, 1, int(job.mv1_valid)),
        (122, 6, job.dist_cur),
    )
    word = 0
    for low, count, value in fields:
        word |= (value & ((1 << count) - 1)) << low
    if decode_job(word) != job:
        raise ValueError(f"job does not fit its fields: {job}")
    return word


# register tables

@dataclass
class Tables:
    lambda_value: int = 0
    col_dist: list = field(default_factory=lambda: [0, 0, 0, 0])
    recip: list = field(default_factory=lambda: [0] * 64)

    def write(self, address, data):
        if address == REG_LAMBDA:
            self.lambda_value = data & 0xFFFF
        elif address == REG_COL_DIST:
            self.col_dist = [0, data & 0x3F, (data >> 8) & 0x3F, (data >> 16) & 0x3F]
        elif REG_RECIP + 4 <= address < REG_RECIP + 4 * 64 and address % 4 == 0:
            self.recip[(address - REG_RECIP) // 4] = data & 0x3FFF

    def read(self, address):
        if address == REG_LAMBDA:
            return self.lambda_value
        if address == REG_COL_DIST:
            return self.col_dist[1] | self.col_dist[2] << 8 | self.col_dist[3] << 16
        if REG_RECIP <= address < REG_RECIP + 4 * 64 and address % 4 == 0:
            return self.recip[(address - REG_RECIP) // 4]
        return 0


def standard_recip(distance):
    return 8192 // distance if distance else 0


# accesses to the register file, one a core cycle

STATUS_BUSY = 1 << 0
STATUS_RECIP_REFUSED = 1 << 1
OKAY = "OKAY"
ERROR = "ERROR"


@dataclass
class RegisterFile:
    tables: Tables = field(default_factory=Tables)
    busy: bool = False
    recip_refused: bool = False

    def core_reset(self):
        self.tables = Tables()
        self.busy = False
        self.recip_refused = False

    def status(self):
        return (STATUS_RECIP_REFUSED if self.recip_refused else 0) | (STATUS_BUSY if self.busy else 0)

    def access(self, write, address, data=0, size=2, in_reset=False):
        if size != 2 or in_reset:
            return ERROR, 0
        address &= 0xFFC
        if not write:
            return OKAY, self.status() if address == REG_STATUS else self.tables.read(address)
        if REG_RECIP + 4 <= address < REG_RECIP + 4 * 64 and self.busy:
            self.recip_refused = True
            return ERROR, 0
        if address == REG_STATUS and data & STATUS_RECIP_REFUSED:
            self.recip_refused = False
        self.tables.write(address, data)
        return OKAY, 0


# sample and entry stores

@dataclass
class Stores:
    tile: list
    original: list
    collocated: list

    def window_words(self):
        words = []
        for row in range(TILE_SIZE):
            for column in range(TILE_SIZE // 16):
                words.append(pack_samples(self.tile[row][16 * column:16 * column + 16]))
        return words

    def original_words(self):
        words = []
        for row in range(ORIGINAL_SIZE):
            for column in range(ORIGINAL_SIZE // 16):
                words.append(pack_samples(self.original[row][16 * column:16 * column + 16]))
        return words

    def collocated_words(self):
        return [pack_entry(entry) for entry in self.collocated]

    @classmethod
    def from_words(cls, window_words, original_words, collocated_words):
        tile = [[] for _ in range(TILE_SIZE)]
        for address, word in enumerate(window_words):
            tile[address >> 3].extend(unpack_samples(word))
        original = [[] for _ in range(ORIGINAL_SIZE)]
        for address, word in enumerate(original_words):
            original[address >> 2].extend(unpack_samples(word))
        collocated = [unpack_entry(word) for word in collocated_words]
        return cls(tile, original, collocated)


def pack_samples(samples):
    word = 0
    for k, sample in enumerate(samples):
        word |= (sample & 0xFF) << (8 * k)
    return word


def unpack_samples(word):
    return [(word >> (8 * k)) & 0xFF for k in range(16)]


def pack_entry(entry):
    ref, mv_y, mv_x = entry
    return (ref & 3) << 32 | (mv_y & 0xFFFF) << 16 | (mv_x & 0xFFFF)


def unpack_entry(word):
    return ((word >> 32) & 3, to_signed(word >> 16, 16), to_signed(word, 16))


def collocated_index(px, py):
    return (py >> 4) << 5 | (px >> 4)


# candidates

@dataclass
class Block:
    bx: int
    by: int
    width: int
    height: int
    mv: tuple
    in_tile: bool


@dataclass
class Candidate:
    kind: str
    index: int
    present: bool
    blocks: list
    bits: int

    @property
    def in_tile(self):
        return self.present and all(block.in_tile for block in self.blocks)


def umve_mv(job, index):
    base, rest = divmod(index, 20)
    step, direction = divmod(rest, 4)
    base_mv = job.mv1 if base else job.mv0
    distance = UMVE_STEPS[step]
    dx, dy = UMVE_DIRECTIONS[direction]
    return (saturate16(base_mv[0] + dx * distance), saturate16(base_mv[1] + dy * distance))


def umve_present(job, index):
    return job.mv1_valid if index >= 20 else job.mv0_valid


def umve_bits(job, index):
    step = (index % 20) // 4
    return (1 if job.mv0_valid and job.mv1_valid else 0) + UNARY_BITS[step] + 2


def temporal_present(job, index):
    sx, sy = TEMPORAL_SHIFTS[index]
    left = job.col_x + sx
    top = job.col_y + sy
    return 0 <= left and left + job.width <= COLLOCATED_SIZE and 0 <= top and top + job.height <= COLLOCATED_SIZE


def temporal_bits(index):
    return UNARY_BITS[index]


def scale_ratio(job, tables, ref):
    recip = tables.recip[tables.col_dist[ref]]
    return (recip * job.dist_cur) << 1


def scale_component(value, ratio):
    product = value * ratio
    magnitude = (abs(product) + (1 << 13)) >> 14
    return saturate16(-magnitude if value < 0 else magnitude)


def scale_entry(entry, job, tables):
    ref, mv_y, mv_x = entry
    if ref == 0:
        return (0, 0)
    ratio = scale_ratio(job, tables, ref)
    return (scale_component(mv_x, ratio), scale_component(mv_y, ratio))


def block_position(job, bx, by, mv):
    return (job.tile_x + bx + (mv[0] >> 2), job.tile_y + by + (mv[1] >> 2))


def block_in_tile(job, bx, by, width, height, mv):
    x0, y0 = block_position(job, bx, by, mv)
    return x0 - 3 >= 0 and x0 + width + 3 <= TILE_SIZE - 1 and y0 - 3 >= 0 and y0 + height + 3 <= TILE_SIZE - 1


def make_block(job, bx, by, width, height, mv):
    return Block(bx, by, width, height, mv, block_in_tile(job, bx, by, width, height, mv))


def temporal_blocks(job, index, stores, tables):
    sx, sy = TEMPORAL_SHIFTS[index]
    blocks = []
    for by in range(0, job.height, 8):
        for bx in range(0, job.width, 8):
            px = job.col_x + sx + bx
            py = job.col_y + sy + by
            mv = scale_entry(stores.collocated[collocated_index(px, py)], job, tables)
            blocks.append(make_block(job, bx, by, 8, 8, mv))
    return blocks


def job_candidates(job, stores, tables):
    candidates = []
    for index in range(UMVE_COUNT):
        present = umve_present(job, index)
        blocks = [make_block(job, 0, 0, job.width, job.height, umve_mv(job, index))] if present else []
        candidates.append(Candidate("umve", index, present, blocks, umve_bits(job, index)))
    for index in range(TEMPORAL_COUNT):
        present = temporal_present(job, index)
        blocks = temporal_blocks(job, index, stores, tables) if present else []
        candidates.append(Candidate("temporal", index, present, blocks, temporal_bits(index)))
    return candidates


# interpolation

def interpolate(tile, x0, y0, width, height, fx, fy):
    horizontal_taps = FILTER_TAPS[fx]
    vertical_taps = FILTER_TAPS[fy]

    horizontal = []
    for r in range(-3, height + 4):
        segment = tile[y0 + r][x0 - 3:x0 + width + 4]
        horizontal.append([
            sum(tap * segment[c + k] for k, tap in enumerate(horizontal_taps))
            for c in range(width)
        ])

    prediction = []
    for y in range(height):
        prediction.append([
            clip_sample((sum(tap * horizontal[y + k][c] for k, tap in enumerate(vertical_taps)) + 2048) >> 12)
            for c in range(width)
        ])
    return prediction


# satd

def hadamard4(values):
    a, b, c, d = values
    s0, s1, d0, d1 = a + b, c + d, a - b, c - d
    return (s0 + s1, d0 + d1, s0 - s1, d0 - d1)


def satd4(residual):
    rows = [hadamard4(row) for row in residual]
    total = 0
    for column in range(4):
        total += sum(abs(value) for value in hadamard4([rows[r][column] for r in range(4)]))
    return (total + 1) >> 1


def block_satd(job, stores, block, prediction):
    left = job.org_x * 8 + block.bx
    top = job.org_y * 8 + block.by
    residual = [
        [stores.original[(top + y) % ORIGINAL_SIZE][(left + x) % ORIGINAL_SIZE] - prediction[y][x]
         for x in range(block.width)]
        for y in range(block.height)
    ]
    total = 0
    for y in range(0, block.height, 4):
        for x in range(0, block.width, 4):
            total += satd4([row[x:x + 4] for row in residual[y:y + 4]])
    return total


def predict_block(job, stores, block):
    x0, y0 = block_position(job, block.bx, block.by, block.mv)
    return interpolate(stores.tile, x0, y0, block.width, block.height, block.mv[0] & 3, block.mv[1] & 3)


# cost and result

def candidate_cost(satd, lambda_value, bits):
    return min(COST_MAX, satd + ((lambda_value * bits) >> 4))


def best_of(costs):
    lowest = min(costs)
    return costs.index(lowest), lowest


@dataclass
class JobResult:
    tag: int
    umve_index: int
    umve_cost: int
    temporal_index: int
    temporal_cost: int
    no_temporal: bool
    umve_costs: list
    temporal_costs: list


def run_job(job, stores, tables):
    costs = []
    for candidate in job_candidates(job, stores, tables):
        if not candidate.in_tile:
            costs.append(COST_MAX)
            continue
        satd = 0
        for block in candidate.blocks:
            satd += block_satd(job, stores, block, predict_block(job, stores, block))
        costs.append(candidate_cost(satd, tables.lambda_value, candidate.bits))

    umve_costs = costs[:UMVE_COUNT]
    temporal_costs = costs[UMVE_COUNT:]
    umve_index, umve_cost = best_of(umve_costs)
    no_temporal = not any(temporal_present(job, t) for t in range(TEMPORAL_COUNT))
    temporal_index, temporal_cost = best_of(temporal_costs)
    return JobResult(job.tag, umve_index, umve_cost, temporal_index, temporal_cost, no_temporal,
                     umve_costs, temporal_costs)


def pack_result(result):
    return (result.tag & 0x3F
            | result.umve_index << 6
            | result.umve_cost << 12
            | result.temporal_index << 36
            | result.temporal_cost << 39
            | int(result.no_temporal) << 63)


def unpack_result(word):
    return {
        "tag": word & 0x3F,
        "umve_index": (word >> 6) & 0x3F,
        "umve_cost": (word >> 12) & COST_MAX,
        "temporal_index": (word >> 36) & 7,
        "temporal_cost": (word >> 39) & COST_MAX,
        "no_temporal": (word >> 63) & 1,
    }


# filter cycles

def filter_cycles(job, stores, tables, lanes=8):
    if lanes not in (4, 8):
        raise ValueError("lanes must be 4 or 8")
    cycles = 0
    for candidate in job_candidates(job, stores, tables):
        if candidate.in_tile:
            cycles += sum((block.width // lanes) * (block.height + 7) for block in candidate.blocks)
    return cycles


# collocated fetch

FETCH_LANES = 8
COLLOCATED_BANKS = 4


def entry_bank(index):
    return (index >> 5 & 1) << 1 | (index & 1)


def entry_bank_address(index):
    return (index >> 6) << 4 | (index >> 1 & 0xF)


def fetch_groups(job, index):
    sx, sy = TEMPORAL_SHIFTS[index]
    entries = [collocated_index(job.col_x + sx + bx, job.col_y + sy + by)
               for by in range(0, job.height, 8) for bx in range(0, job.width, 8)]
    return [entries[start:start + FETCH_LANES] for start in range(0, len(entries), FETCH_LANES)]


def group_fetch_cycles(entries):
    addresses = [set() for _ in range(COLLOCATED_BANKS)]
    for index in entries:
        addresses[entry_bank(index)].add(entry_bank_address(index))
    return max(len(asked) for asked in addresses)


# The pre-pass fetches every present temporal candidate and the main pass every one in the tile.
def conflict_cycles(job, stores, tables):
    cycles = 0
    for candidate in job_candidates(job, stores, tables)[UMVE_COUNT:]:
        passes = int(candidate.present) + int(candidate.in_tile)
        if passes:
            extra = sum(group_fetch_cycles(entries) - 1 for entries in fetch_groups(job, candidate.index))
            cycles += passes * extra
    return cycles


# whole case

def run_case(table_writes, stores, job_words, tables=None):
    tables = tables if tables is not None else Tables()
    for address, data in table_writes:
        tables.write(address, data)
    return [run_job(decode_job(word), stores, tables) for word in job_words]


# case files

CASE_HEADER = "// generated by model/make_cases.py from the reference model; do not edit"
CASE_DIGITS = {"info": 8, "tab": 11, "win": 32, "org": 32, "col": 9, "job": 32, "res": 16}
STATS_DIGITS = 8


def write_hex(path, values, digits):
    lines = [CASE_HEADER] + [f"{value:0{digits}x}" for value in values]
    Path(path).write_text("\n".join(lines) + "\n")


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def write_case(directory, name, table_writes, stores, job_words, result_words):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    files = {
        "info": [len(job_words), len(table_writes)],
        "tab": [(address & 0xFFF) << 32 | (data & 0xFFFFFFFF) for address, data in table_writes],
        "win": stores.window_words(),
        "org": stores.original_words(),
        "col": stores.collocated_words(),
        "job": job_words,
        "res": result_words,
    }
    for suffix, values in files.items():
        write_hex(directory / f"{name}.{suffix}.hex", values, CASE_DIGITS[suffix])


def write_stats(directory, name, conflicts):
    write_hex(Path(directory) / f"{name}.stats.hex", conflicts, STATS_DIGITS)


def read_stats(directory, name):
    return read_hex(Path(directory) / f"{name}.stats.hex")


def read_case(directory, name):
    directory = Path(directory)
    values = {suffix: read_hex(directory / f"{name}.{suffix}.hex") for suffix in CASE_DIGITS}
    jobs, writes = values["info"]
    sizes = {"tab": writes, "win": 1024, "org": 256, "col": 1024, "job": jobs, "res": jobs}
    for suffix, size in sizes.items():
        if len(values[suffix]) != size:
            raise ValueError(f"{name}.{suffix}.hex holds {len(values[suffix])} values, expected {size}")
    table_writes = [(word >> 32, word & 0xFFFFFFFF) for word in values["tab"]]
    stores = Stores.from_words(values["win"], values["org"], values["col"])
    return table_writes, stores, values["job"], values["res"]
