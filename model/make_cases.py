#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

import drava_model as model
from drava_model import Job, REG_COL_DIST, REG_LAMBDA, REG_RECIP

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ("workload0", "workload1", "random", "outoftile", "lastsub", "allout", "conflicts", "frac40", "tables",
              "edges")


@dataclass
class Case:
    name: str
    table_writes: list
    stores: model.Stores
    jobs: list
    reserved: list = None

    def job_words(self):
        reserved = self.reserved or [0] * len(self.jobs)
        return [model.encode_job(job) | bits << 6 for job, bits in zip(self.jobs, reserved)]


# textures

def smooth_image(rng, width, height, layers, noise):
    image = [[128] * width for _ in range(height)]
    for spacing, amplitude in layers:
        grid = [[rng.randint(-amplitude, amplitude) for _ in range(width // spacing + 2)]
                for _ in range(height // spacing + 2)]
        area = spacing * spacing
        for y in range(height):
            gy, fy = divmod(y, spacing)
            for x in range(width):
                gx, fx = divmod(x, spacing)
                total = (grid[gy][gx] * (spacing - fx) * (spacing - fy)
                         + grid[gy][gx + 1] * fx * (spacing - fy)
                         + grid[gy + 1][gx] * (spacing - fx) * fy
                         + grid[gy + 1][gx + 1] * fx * fy)
                image[y][x] += total // area
    return [[model.clip_sample(value + rng.randint(-noise, noise)) for value in row] for row in image]


def make_tile(seed):
    return smooth_image(random.Random(seed), 128, 128, ((32, 70), (16, 30), (8, 12)), 2)


def displaced_original(rng, tile, left, top, mv, noise=2):
    x0 = left + (mv[0] >> 2)
    y0 = top + (mv[1] >> 2)
    assert 3 <= x0 <= 60 and 3 <= y0 <= 60
    prediction = model.interpolate(tile, x0, y0, 64, 64, mv[0] & 3, mv[1] & 3)
    return [[model.clip_sample(value + rng.randint(-noise, noise)) for value in row] for row in prediction]


# collocated fields

def random_field(rng, limit, refs=(0, 1, 2, 3)):
    return [(rng.choice(refs), rng.randint(-limit, limit), rng.randint(-limit, limit))
            for _ in range(model.COLLOCATED_ENTRIES)]


def consistent_field(rng, truth, col_dist, dist_cur, noise):
    entries = []
    for _ in range(model.COLLOCATED_ENTRIES):
        ref = rng.choice((0, 1, 1, 2, 2, 3, 3))
        if ref == 0:
            entries.append((0, rng.randint(-64, 64), rng.randint(-64, 64)))
            continue
        distance = col_dist[ref - 1]
        mv_x = (truth[0] * distance) // dist_cur + rng.randint(-noise, noise)
        mv_y = (truth[1] * distance) // dist_cur + rng.randint(-noise, noise)
        entries.append((ref, mv_y, mv_x))
    return entries


def set_region(entries, left, top, width, height, entry):
    for py in range(top, top + height, 16):
        for px in range(left, left + width, 16):
            entries[model.collocated_index(px, py)] = entry


# tables

def table_writes(lambda_value, col_dist):
    writes = [(REG_LAMBDA, lambda_value),
              (REG_COL_DIST, col_dist[0] | col_dist[1] << 8 | col_dist[2] << 16)]
    for distance in sorted(set(col_dist)):
        if distance:
            writes.append((REG_RECIP + 4 * distance, model.standard_recip(distance)))
    return writes


def tables_of(writes):
    tables = model.Tables()
    for address, data in writes:
        tables.write(address, data)
    return tables


def umve_offset(index):
    step, direction = divmod(index % 20, 4)
    dx, dy = model.UMVE_DIRECTIONS[direction]
    return (dx * model.UMVE_STEPS[step], dy * model.UMVE_STEPS[step])


def near(rng, mv, spread):
    return (mv[0] + rng.randint(-spread, spread), mv[1] + rng.randint(-spread, spread))


# workload

WORKLOAD_TILE_SEED = 11
WORKLOAD_LAMBDA = 0x0040
WORKLOAD_COL_DIST = (4, 8, 2)
WORKLOAD_DIST_CUR = 4


def workload_case(name, seed, left, top, truth, first_tag, col_left, col_top):
    rng = random.Random(seed)
    tile = make_tile(WORKLOAD_TILE_SEED)
    collocated = consistent_field(random.Random(WORKLOAD_TILE_SEED + 1), (-5, 3), WORKLOAD_COL_DIST,
                                  WORKLOAD_DIST_CUR, 3)
    stores = model.Stores(tile, displaced_original(rng, tile, left, top, truth), collocated)
    writes = table_writes(WORKLOAD_LAMBDA, WORKLOAD_COL_DIST)
    tables = tables_of(writes)

    jobs = []
    for k in range(16):
        column, row = k % 4, k // 4
        delta = (rng.randint(-2, 2), rng.randint(-2, 2))
        local = (truth[0] - 4 * delta[0], truth[1] - 4 * delta[1])
        if rng.random() < 0.6:
            offset = umve_offset(rng.randrange(20))
            mv0 = (local[0] - offset[0], local[1] - offset[1])
        else:
            mv0 = near(rng, local, 6)
        mv1 = near(rng, local, 10)
        job = Job(first_tag + k, 16, 16, 2 * column, 2 * row,
                  left + 16 * column + delta[0], top + 16 * row + delta[1],
                  col_left + 16 * column, col_top + 16 * row,
                  mv0, True, mv1, True, WORKLOAD_DIST_CUR)
        assert model.filter_cycles(job, stores, tables) == 2140
        jobs.append(job)
    return Case(name, writes, stores, jobs)


# random

def random_case():
    rng = random.Random(23)
    tile = make_tile(31)
    left, top = 32, 32
    truth = (rng.randint(-40, 40), rng.randint(-40, 40))
    col_dist = (3, 5, 12)
    collocated = random_field(rng, 16)
    stores = model.Stores(tile, displaced_original(rng, tile, left, top, truth), collocated)
    writes = table_writes(0x00A8, col_dist)
    tables = tables_of(writes)

    jobs = []
    tags = rng.sample(range(64), 10)
    budget = 30000
    total = 0
    while len(jobs) < 10:
        width = rng.choice(model.SIZES)
        height = rng.choice(model.SIZES)
        placement = rng.random()
        if placement < 0.6:
            org_x = rng.randrange((64 - width) // 8 + 1)
            org_y = rng.randrange((64 - height) // 8 + 1)
            delta = (rng.randint(-3, 3), rng.randint(-3, 3))
            tile_x = left + 8 * org_x + delta[0]
            tile_y = top + 8 * org_y + delta[1]
            local = (truth[0] - 4 * delta[0], truth[1] - 4 * delta[1])
        elif placement < 0.8:
            org_x, org_y = rng.randrange(8), rng.randrange(8)
            tile_x = rng.randint(8, 120 - width)
            tile_y = rng.randint(8, 120 - height)
            local = (rng.randint(-24, 24), rng.randint(-24, 24))
        else:
            org_x, org_y = rng.randrange(8), rng.randrange(8)
            tile_x = rng.choice((rng.randint(-6, 6), rng.randint(118 - width, 130 - width)))
            tile_y = rng.randint(-6, 130 - height)
            local = (rng.randint(-24, 24), rng.randint(-24, 24))
        mv0 = near(rng, local, 12)
        mv1 = near(rng, local, 24)
        validity = rng.random()
        mv0_valid = validity < 0.9
        mv1_valid = 0.1 < validity < 0.95
        if rng.random() < 0.6:
            col_x = 8 * rng.randrange((512 - width) // 8 + 1)
            col_y = 8 * rng.randrange((512 - height) // 8 + 1)
        else:
            col_x = rng.randrange(512 - width + 9)
            col_y = rng.randrange(512 - height + 9)
        job = Job(tags[len(jobs)], width, height, org_x, org_y, tile_x, tile_y, col_x, col_y,
                  mv0, mv0_valid, mv1, mv1_valid, rng.randint(1, 10))
        cycles = model.filter_cycles(job, stores, tables)
        if cycles > 12000 and job.mv0_valid and job.mv1_valid:
            job.mv1_valid = False
            cycles = model.filter_cycles(job, stores, tables)
        if cycles > 12000 or total + cycles > budget - 600 * (9 - len(jobs)):
            continue
        total += cycles
        jobs.append(job)
    reserved = [rng.randrange(4) for _ in jobs]
    return Case("random", writes, stores, jobs, reserved)


# out of tile

def outoftile_case():
    rng = random.Random(41)
    tile = make_tile(43)
    col_dist = (4, 2, 8)
    collocated = random_field(rng, 24, refs=(1, 1, 2, 3))
    stores = model.Stores(tile, displaced_original(rng, tile, 40, 36, (-3, 2)), collocated)
    writes = table_writes(0x0050, col_dist)
    tables = tables_of(writes)
    jobs = []

    # right and left edges, exact limits
    set_region(collocated, 96, 96, 32, 32, (1, 0, 0))
    set_region(collocated, 96, 112, 16, 16, (1, 2, 5))
    set_region(collocated, 112, 96, 16, 16, (1, -3, 17))
    jobs.append(Job(1, 16, 16, 0, 0, 108, 60, 104, 104, (0, 0), True, (-418, 6), True, 4))

    # bottom and top edges
    set_region(collocated, 200, 40, 32, 32, (1, 9, -2))
    set_region(collocated, 200, 48, 16, 16, (1, 0, 1))
    jobs.append(Job(2, 8, 8, 1, 6, 40, 116, 200, 48, (2, 3), True, (5, -452), True, 4))

    # one base only
    jobs.append(Job(3, 16, 8, 3, 2, 100, 30, 264, 136, (0, 0), False, (21, -7), True, 4))

    # no base
    jobs.append(Job(4, 8, 16, 5, 4, 70, 90, 320, 208, (9, 9), False, (-9, 9), False, 4))

    # no temporal candidate present
    jobs.append(Job(5, 16, 16, 6, 6, 50, 50, 500, 500, (-6, 3), True, (0, 0), False, 4))

    # only the last temporal shift present
    jobs.append(Job(6, 16, 16, 2, 5, 60, 40, 497, 200, (0, 0), False, (7, -2), True, 4))

    # some shifts leave the collocated region
    jobs.append(Job(7, 16, 16, 4, 0, 30, 70, 0, 496, (5, -1), True, (0, 0), False, 4))

    # wide values that land in the tile if truncated
    set_region(collocated, 0, 0, 48, 48, (1, 4 * (1024 + 50), 4 * (2048 + 60)))
    jobs.append(Job(8, 16, 16, 7, 7, -40, -30, 16, 16, (241, 203), True, (4 * (2048 + 60), 200), True, 4))

    case = Case("outoftile", writes, stores, jobs)
    flags = [[candidate.in_tile for candidate in model.job_candidates(job, stores, tables)] for job in jobs]
    assert 0 < sum(flags[0][:40]) < 40 and 0 < sum(flags[0][40:]) < 5
    assert 0 < sum(flags[1][:40]) < 40 and 0 < sum(flags[1][40:]) < 5
    assert not any(model.temporal_present(jobs[4], t) for t in range(5))
    assert [model.temporal_present(jobs[5], t) for t in range(5)] == [False] * 4 + [True]
    assert sum(flags[7][:40]) == 20 and sum(flags[7][40:]) == 0
    return case


# last subblock

def lastsub_case():
    rng = random.Random(53)
    tile = make_tile(59)
    col_dist = (4, 4, 4)
    collocated = random_field(rng, 6, refs=(1,))
    stores = model.Stores(tile, displaced_original(rng, tile, 40, 56, (-4, 5)), collocated)
    writes = table_writes(0x0030, col_dist)
    tables = tables_of(writes)

    # candidate 2 (shift +8, 0) alone reads the entry under its last subblock
    job32 = Job(9, 32, 32, 4, 4, 90, 40, 160, 72, (13, 2), True, (0, 0), False, 4)
    collocated[model.collocated_index(160 + 8 + 24, 72 + 24)] = (1, 0, 4 * 4 + 2)

    # candidate 1 (shift 0, +8) alone reads the entry under its last subblock
    job64 = Job(10, 64, 64, 0, 0, 40, 56, 264, 288, (4 * 21 + 3, -6), True, (-9, 2), False, 4)
    collocated[model.collocated_index(264 + 56, 288 + 8 + 56)] = (1, 4 * 5 + 1, 0)

    jobs = [job32, job64]
    for job, expected in ((job32, 2), (job64, 1)):
        temporal = model.job_candidates(job, stores, tables)[40:]
        assert [candidate.in_tile for candidate in temporal] == [t != expected for t in range(5)]
        blocks = temporal[expected].blocks
        assert [block.in_tile for block in blocks] == [True] * (len(blocks) - 1) + [False]
    return Case("lastsub", writes, stores, jobs)


# everything out of the tile

def allout_case():
    rng = random.Random(61)
    tile = make_tile(67)
    col_dist = (4, 4, 4)
    collocated = random_field(rng, 8, refs=(1, 2, 3))
    set_region(collocated, 224, 224, 48, 48, (1, 0, 400))
    stores = model.Stores(tile, displaced_original(rng, tile, 32, 32, (-2, 5)), collocated)
    writes = table_writes(0x0040, col_dist)
    tables = tables_of(writes)
    jobs = [
        Job(33, 16, 16, 3, 3, 56, 56, 240, 240, (400, 0), True, (400, 0), True, 4),
        Job(34, 16, 16, 3, 3, 56, 56, 96, 96, (-3, 6), True, (5, -2), True, 4),
    ]
    assert model.filter_cycles(jobs[0], stores, tables) == 0
    assert all(model.temporal_present(jobs[0], t) for t in range(5))
    assert model.filter_cycles(jobs[1], stores, tables) == 2140
    return Case("allout", writes, stores, jobs)


# collocated bank conflicts

def conflicts_case():
    tile = make_tile(71)
    rng = random.Random(73)
    col_dist = (2, 4, 8)
    collocated = []
    for index in range(model.COLLOCATED_ENTRIES):
        collocated.append((1 + index % 3, (index * 11) % 13 - 6, (index * 7) % 15 - 7))
    stores = model.Stores(tile, displaced_original(rng, tile, 30, 30, (-2, 3)), collocated)
    writes = table_writes(0x0048, col_dist)
    tables = tables_of(writes)
    jobs = [
        Job(40, 64, 8, 0, 0, 30, 40, 136, 72, (0, 0), False, (0, 0), False, 4),
        Job(41, 64, 16, 0, 2, 30, 46, 264, 24, (4 * 33 + 1, 0), True, (0, 0), False, 4),
        Job(42, 32, 32, 4, 4, 62, 62, 120, 136, (0, 0), False, (0, 0), False, 4),
        Job(43, 64, 8, 0, 5, 30, 70, 48, 8, (0, 0), False, (0, 0), False, 4),
        Job(44, 16, 64, 2, 0, 46, 30, 392, 264, (0, 0), False, (-3, 1), False, 4),
        Job(45, 8, 64, 6, 0, 78, 30, 504, 440, (0, 0), False, (0, 0), False, 4),
        Job(46, 64, 16, 0, 6, 30, 78, 8, 488, (0, 0), False, (0, 0), False, 4),
        Job(47, 64, 8, 0, 1, 31, 38, 424, 200, (4 * 29 + 2, -1), True, (-4 * 36 + 2, 5), True, 4),
    ]
    return Case("conflicts", writes, stores, jobs)


# fractional mv_x at tile column 40

def frac40_case():
    rng = random.Random(79)
    tile = make_tile(83)
    truth = (-9, 6)
    col_dist = (4, 8, 2)
    collocated = consistent_field(rng, truth, col_dist, 4, 4)
    stores = model.Stores(tile, displaced_original(rng, tile, 40, 32, truth), collocated)
    writes = table_writes(0x0040, col_dist)
    tables = tables_of(writes)
    jobs = [
        Job(50, 16, 16, 0, 0, 40, 32, 96, 96, (-9, 6), True, (-11, 5), True, 4),
        Job(51, 8, 8, 3, 1, 64, 40, 128, 96, (1, 2), True, (-2, 3), True, 4),
        Job(52, 16, 16, 0, 2, 40, 48, 96, 112, (-7, 6), False, (-10, 7), True, 4),
        Job(53, 32, 8, 4, 3, 72, 56, 160, 112, (-6, 5), True, (0, 0), False, 4),
        Job(54, 16, 16, 0, 4, 40, 64, 96, 128, (-13, 2), True, (3, 3), True, 4),
        Job(55, 8, 32, 6, 2, 88, 48, 208, 64, (-10, 6), False, (-9, 6), True, 4),
        Job(56, 16, 16, 0, 6, 40, 80, 96, 144, (-5, 6), True, (0, 0), False, 4),
        Job(57, 16, 8, 2, 7, 56, 88, 112, 160, (-9, 5), False, (-9, 7), True, 4),
    ]
    for job in jobs:
        if job.width == 16 and job.height == 16:
            assert job.tile_x == 40
            assert all(mv[0] & 3 for mv, valid in ((job.mv0, job.mv0_valid), (job.mv1, job.mv1_valid)) if valid)
            listed = model.job_candidates(job, stores, tables)
            assert all(candidate.in_tile for candidate in listed if candidate.present)
    return Case("frac40", writes, stores, jobs)


# tables

def tables_case():
    rng = random.Random(89)
    tile = make_tile(97)
    truth = (7, -5)
    stores = model.Stores(tile, displaced_original(rng, tile, 32, 32, truth), random_field(rng, 16))

    recip = [0] * 64
    for distance in range(1, 64):
        recip[distance] = min(0x3FFF, model.standard_recip(distance) + rng.randint(-40, 40) + 7 * distance)
    recip[5] = 2048
    recip[63] = 200
    writes = [(REG_LAMBDA, 0xABCD0C35),
              (REG_COL_DIST, 0xFFC00000 | 5 << 16 | 0xC000 | 63 << 8 | 0xC0 | 0),
              (REG_RECIP, 0x1234)]
    for distance in range(1, 64):
        data = recip[distance] | (0xFFFFC000 if distance == 5 else 0)
        writes.append((REG_RECIP + 4 * distance, data))
    tables = tables_of(writes)
    assert tables.lambda_value == 0x0C35 and tables.col_dist == [0, 0, 63, 5]
    assert tables.recip[0] == 0 and tables.recip[5] == 2048 and tables.recip[63] == 200

    collocated = stores.collocated
    set_region(collocated, 64, 64, 32, 32, (1, -77, 93))
    set_region(collocated, 80, 64, 16, 16, (2, -3, 5))
    set_region(collocated, 64, 80, 16, 16, (3, 1, -1))
    set_region(collocated, 160, 160, 32, 32, (3, -3, 5))
    set_region(collocated, 176, 160, 16, 16, (3, 3000, -3001))
    set_region(collocated, 160, 176, 16, 16, (2, 30000, -30000))
    set_region(collocated, 320, 320, 32, 32, (2, 2, 3))
    set_region(collocated, 336, 336, 16, 16, (3, -1, 1))

    jobs = [
        Job(60, 16, 16, 0, 0, 32, 32, 72, 72, (32767, -32768), True, (7, -5), True, 63),
        Job(61, 8, 8, 2, 0, 48, 32, 72, 72, (6, -4), True, (9, -6), True, 1),
        Job(62, 16, 8, 4, 2, 64, 48, 168, 168, (-32760, 32760), True, (0, 0), False, 63),
        Job(63, 8, 16, 6, 4, 80, 64, 168, 168, (8, -6), False, (5, -5), True, 2),
        Job(0, 16, 16, 2, 6, 48, 80, 328, 328, (-32768, 32767), False, (32767, 32767), True, 63),
        Job(1, 8, 8, 6, 6, 80, 80, 168, 168, (0, 0), False, (0, 0), False, 0),
    ]
    return Case("tables", writes, stores, jobs)


# footprints on the tile edges

EDGES_COL_DIST = (3, 5, 6)


def collocated_component(ratio, shift, fraction):
    # prefer entries of 128 to 500 quarter samples, where a wrong ratio bit moves the scaled value
    choices = [value for value in range(-2000, 2001) if model.scale_component(value, ratio) >> 2 == shift]
    return min(choices, key=lambda value: (not 128 <= abs(value) <= 500,
                                           model.scale_component(value, ratio) & 3 != fraction, abs(value)))


def edge_entry(job, tables, ref, x0, y0, fractions=(1, 2)):
    ratio = model.scale_ratio(job, tables, ref)
    return (ref,
            collocated_component(ratio, y0 - job.tile_y, fractions[1]),
            collocated_component(ratio, x0 - job.tile_x, fractions[0]))


def set_shift_entries(collocated, job, centre, below, right):
    # an 8x8 CU at (8, 8) mod 16 reads one entry for shifts 0, 3 and 4, another for 1 and another for 2
    assert job.width == job.height == 8 and job.col_x % 16 == 8 and job.col_y % 16 == 8
    collocated[model.collocated_index(job.col_x, job.col_y)] = centre
    collocated[model.collocated_index(job.col_x, job.col_y + 8)] = below
    collocated[model.collocated_index(job.col_x + 8, job.col_y)] = right


def edges_case():
    rng = random.Random(103)
    tile = make_tile(107)
    collocated = random_field(rng, 12, refs=(0, 1, 2, 3))
    stores = model.Stores(tile, displaced_original(rng, tile, 40, 40, (-3, 2)), collocated)
    writes = table_writes(0x0044, EDGES_COL_DIST)
    tables = tables_of(writes)

    # umve, base one sample left of and above the first in-tile position
    set_region(collocated, 16, 16, 32, 32, (0, 300, -300))
    left_top = Job(20, 8, 8, 0, 0, 20, 30, 24, 24, (4 * (2 - 20), 4 * (2 - 30)), True, (0, 0), False, 2)

    # umve, bases exactly on the inner limits, odd tile position
    inner = Job(21, 8, 8, 1, 1, 41, 57, 40, 40, (4 * (3 - 41) + 2, 4 * (3 - 57) + 1), True,
                (4 * (116 - 41) + 3, 4 * (116 - 57) + 3), True, 2)

    # umve 16x8, bases on the right and bottom limits and one column past the right, odd tile_y
    right_bottom = Job(22, 16, 8, 2, 3, 60, 35, 200, 120, (4 * 48, 4 * 81), True, (4 * 49 + 1, 4 * (3 - 35)), True, 5)

    # temporal, every subblock one column past the right limit, odd tile_x
    past_right = Job(23, 8, 8, 3, 2, 43, 40, 72, 72, (0, 0), False, (0, 0), False, 3)
    entry = edge_entry(past_right, tables, 1, 117, 20)
    set_shift_entries(collocated, past_right, entry, entry, entry)

    # temporal, every subblock on the left and bottom limits, odd tile position
    left_limit = Job(24, 8, 8, 5, 1, 45, 51, 104, 72, (0, 0), False, (0, 0), False, 2)
    entry = edge_entry(left_limit, tables, 2, 3, 116, (3, 0))
    set_shift_entries(collocated, left_limit, entry, entry, entry)

    # temporal 16x16 in the tile, scaled from large horizontal entries
    scaled = Job(25, 16, 16, 4, 4, 56, 44, 160, 160, (0, 0), False, (0, 0), False, 2)
    for py in range(144, 192, 16):
        for px in range(144, 192, 16):
            ref = rng.choice((1, 2))
            magnitude = rng.randint(200, 280) if ref == 1 else rng.randint(300, 500)
            collocated[model.collocated_index(px, py)] = (ref, rng.randint(-40, 40), rng.choice((-1, 1)) * magnitude)

    # temporal, shifts on the top limit, one column short of the left and one row past the bottom
    top_limit = Job(26, 8, 8, 6, 5, 70, 62, 136, 200, (5, -3), True, (0, 0), False, 5)
    set_shift_entries(collocated, top_limit, edge_entry(top_limit, tables, 2, 116, 3),
                      edge_entry(top_limit, tables, 1, 2, 60), edge_entry(top_limit, tables, 3, 60, 117))

    # temporal, shifts one row above the top, on the left and bottom limits and one column past the right
    mixed = Job(27, 8, 8, 7, 6, 47, 64, 264, 40, (0, 0), False, (0, 0), False, 3)
    set_shift_entries(collocated, mixed, edge_entry(mixed, tables, 3, 50, 2),
                      edge_entry(mixed, tables, 1, 3, 116), edge_entry(mixed, tables, 2, 117, 60))

    jobs = [left_top, inner, right_bottom, past_right, left_limit, scaled, top_limit, mixed]
    flags = {job.tag: [candidate.in_tile for candidate in model.job_candidates(job, stores, tables)] for job in jobs}
    assert not any(flags[20][:40]) and all(flags[20][40:])
    assert 0 < sum(flags[21][:40]) < 40 and 0 < sum(flags[22][:40]) < 40
    assert not any(flags[23][40:]) and all(flags[24][40:]) and all(flags[25][40:])
    assert flags[26][40:] == [True, False, False, True, True]
    assert flags[27][40:] == [False, True, False, False, False]

    # every limit is met exactly, in and out, by some block
    positions = set()
    for job in jobs:
        for candidate in model.job_candidates(job, stores, tables):
            for block in candidate.blocks:
                x0, y0 = model.block_position(job, block.bx, block.by, block.mv)
                positions.add(("x", x0 - 3, candidate.kind))
                positions.add(("x", x0 + block.width + 3, candidate.kind))
                positions.add(("y", y0 - 3, candidate.kind))
                positions.add(("y", y0 + block.height + 3, candidate.kind))
    for kind in ("umve", "temporal"):
        for axis in ("x", "y"):
            assert {(axis, 0, kind), (axis, -1, kind), (axis, 127, kind), (axis, 128, kind)} <= positions, (kind, axis)

    # large entries scaled by ratios with bit 6 clear and set
    ratio_bits = set()
    for job in jobs[3:]:
        for candidate in model.job_candidates(job, stores, tables)[40:]:
            sx, sy = model.TEMPORAL_SHIFTS[candidate.index]
            for block in candidate.blocks:
                entry = collocated[model.collocated_index(job.col_x + sx + block.bx, job.col_y + sy + block.by)]
                if entry[0] and 128 <= abs(entry[2]) <= 500:
                    ratio_bits.add(model.scale_ratio(job, tables, entry[0]) >> 6 & 1)
    assert ratio_bits == {0, 1}
    assert sum(model.filter_cycles(job, stores, tables) for job in jobs) < 4000
    return Case("edges", writes, stores, jobs)


# output

def build_cases():
    return [
        workload_case("workload0", 3, 32, 32, (-7, 5), 0, 128, 64),
        workload_case("workload1", 5, 26, 36, (6, -11), 16, 192, 320),
        random_case(),
        outoftile_case(),
        lastsub_case(),
        allout_case(),
        conflicts_case(),
        frac40_case(),
        tables_case(),
        edges_case(),
    ]


def stale_tables():
    rng = random.Random(101)
    return model.Tables(rng.randrange(1 << 16), [0] + [rng.randrange(1, 64) for _ in range(3)],
                        [0] + [rng.randrange(1 << 14) for _ in range(63)])


def describe(result):
    temporal = "none" if result.no_temporal else f"{result.temporal_index}/{result.temporal_cost}"
    return f"{result.umve_index}/{result.umve_cost} {temporal}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES_DIRECTORY)
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    cases = build_cases()
    assert tuple(case.name for case in cases) == CASE_NAMES

    print(f"{'case':10} {'jobs':>4} {'cyc8':>7} {'cyc4':>7} {'confl':>5}  sample results (umve index/cost, temporal index/cost)")
    grand = {8: 0, 4: 0}
    for case in cases:
        tables = tables_of(case.table_writes)
        job_words = case.job_words()
        results = model.run_case(case.table_writes, case.stores, job_words)
        result_words = [model.pack_result(result) for result in results]

        # results must not depend on tables left by an earlier case
        leftover = model.run_case(case.table_writes, case.stores, job_words, stale_tables())
        assert [model.pack_result(result) for result in leftover] == result_words, case.name

        model.write_case(arguments.out, case.name, case.table_writes, case.stores, job_words, result_words)
        conflicts = [model.conflict_cycles(job, case.stores, tables) for job in case.jobs]
        model.write_stats(arguments.out, case.name, conflicts)

        cycles = {lanes: [model.filter_cycles(job, case.stores, tables, lanes) for job in case.jobs]
                  for lanes in (8, 4)}
        for lanes in (8, 4):
            grand[lanes] += sum(cycles[lanes])
        samples = "; ".join(describe(result) for result in results[:3])
        print(f"{case.name:10} {len(case.jobs):4} {sum(cycles[8]):7} {sum(cycles[4]):7} {sum(conflicts):5}  {samples}")
        if arguments.verbose:
            for job, result, count, conflict in zip(case.jobs, results, cycles[8], conflicts):
                print(f"    tag {job.tag:2} {job.width:2}x{job.height:<2} cycles {count:5} conflicts {conflict:3}  "
                      f"{describe(result)}")
    print(f"{'total':10} {'':4} {grand[8]:7} {grand[4]:7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
