#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import replace

import drava_model as model
from drava_model import COST_MAX, Job

LUMA_TAPS = (
    (0, 0, 0, 64, 0, 0, 0, 0),
    (-1, 4, -10, 57, 19, -7, 3, -1),
    (-1, 4, -11, 40, 40, -11, 4, -1),
    (-1, 3, -7, 19, 57, -10, 4, -1),
)

failures = []
passed = 0


def check(name, got, expected):
    global passed
    if got == expected:
        passed += 1
    else:
        failures.append(name)
        print(f"FAIL {name}: got {str(got)[:100]}, expected {str(expected)[:100]}")


def random_tile(seed):
    rng = random.Random(seed)
    return [[rng.randrange(256) for _ in range(128)] for _ in range(128)]


def flat_stores(tile_value, original_value, entry=(0, 0, 0)):
    tile = [[tile_value] * 128 for _ in range(128)]
    original = [[original_value] * 64 for _ in range(64)]
    return model.Stores(tile, original, [entry] * 1024)


def tables_with(lambda_value=0, col_dist=(0, 0, 0), recip=None):
    tables = model.Tables()
    tables.write(model.REG_LAMBDA, lambda_value)
    tables.write(model.REG_COL_DIST, col_dist[0] | col_dist[1] << 8 | col_dist[2] << 16)
    for distance, value in (recip or {}).items():
        tables.write(model.REG_RECIP + 4 * distance, value)
    return tables


def plain_job(**fields):
    values = dict(tag=0, width=16, height=16, org_x=0, org_y=0, tile_x=50, tile_y=50, col_x=100, col_y=100,
                  mv0=(0, 0), mv0_valid=True, mv1=(0, 0), mv1_valid=True, dist_cur=4)
    values.update(fields)
    return Job(**values)


def check_interpolation():
    tile = random_tile(1)
    rng = random.Random(2)

    # integer mv copies the tile
    for _ in range(20):
        width, height = rng.choice(model.SIZES), rng.choice(model.SIZES)
        x0, y0 = rng.randint(3, 124 - width), rng.randint(3, 124 - height)
        prediction = model.interpolate(tile, x0, y0, width, height, 0, 0)
        check(f"integer {width}x{height} at {x0},{y0}", prediction,
              [row[x0:x0 + width] for row in tile[y0:y0 + height]])

    # one-dimensional fractions
    for fraction in (1, 2, 3):
        taps = LUMA_TAPS[fraction]
        x0, y0 = rng.randint(3, 100), rng.randint(3, 100)
        horizontal = [[max(0, min(255, (sum(taps[k] * tile[y0 + y][x0 + c + k - 3] for k in range(8)) + 32) >> 6))
                       for c in range(16)] for y in range(8)]
        check(f"horizontal fraction {fraction}", model.interpolate(tile, x0, y0, 16, 8, fraction, 0), horizontal)
        vertical = [[max(0, min(255, (sum(taps[k] * tile[y0 + y + k - 3][x0 + c] for k in range(8)) + 32) >> 6))
                     for c in range(8)] for y in range(16)]
        check(f"vertical fraction {fraction}", model.interpolate(tile, x0, y0, 8, 16, 0, fraction), vertical)

    # two-dimensional kernel, no intermediate rounding
    for fx in range(4):
        for fy in range(4):
            x0, y0 = rng.randint(3, 100), rng.randint(3, 100)
            kernel = [[LUMA_TAPS[fy][j] * LUMA_TAPS[fx][k] for k in range(8)] for j in range(8)]
            expected = [[max(0, min(255, (sum(kernel[j][k] * tile[y0 + y + j - 3][x0 + c + k - 3]
                                             for j in range(8) for k in range(8)) + 2048) >> 12))
                         for c in range(8)] for y in range(8)]
            check(f"2-d fraction {fx},{fy}", model.interpolate(tile, x0, y0, 8, 8, fx, fy), expected)

    # flat tile stays flat at every fraction
    flat = [[77] * 128 for _ in range(128)]
    check("flat tile", {v for fx in range(4) for fy in range(4)
                        for row in model.interpolate(flat, 40, 40, 8, 8, fx, fy) for v in row}, {77})

    # output reaches both clip limits
    edge = [[255 if (x // 2) % 2 else 0 for x in range(128)] for _ in range(128)]
    values = {v for row in model.interpolate(edge, 20, 20, 16, 16, 2, 2) for v in row}
    check("clip range", (min(values), max(values)), (0, 255))


def check_satd():
    for value in (-255, -10, 0, 1, 7, 255):
        check(f"satd4 constant {value}", model.satd4([[value] * 4 for _ in range(4)]), 8 * abs(value))
    impulse = [[0] * 4 for _ in range(4)]
    impulse[2][1] = -13
    check("satd4 impulse", model.satd4(impulse), 8 * 13)
    check("satd4 row pair", model.satd4([[1, 1, 0, 0], [0] * 4, [0] * 4, [0] * 4]), 8)

    # whole block, constant residual, with the original wrapping at column 64
    stores = flat_stores(0, 0)
    for row in stores.original:
        row[0] = 50
    job = plain_job(org_x=7, org_y=3)
    block = model.Block(0, 0, 16, 16, (0, 0), True)
    prediction = [[0] * 16 for _ in range(16)]
    check("original wrap", model.block_satd(job, stores, block, prediction), 4 * 400)

    stores = flat_stores(0, 9)
    block = model.Block(8, 0, 8, 8, (0, 0), True)
    check("8x8 constant", model.block_satd(job, stores, block, [[0] * 8 for _ in range(8)]), 4 * 72)


def check_scaling():
    tables = tables_with(col_dist=(4, 2, 0), recip={4: 2048, 2: 4096})
    job = plain_job(dist_cur=4)
    check("scale 80 by 4/4", model.scale_entry((1, -40, 80), job, tables), (80, -40))
    check("scale by 4/2", model.scale_entry((2, -7, 5), job, tables), (10, -14))
    check("distance 0 reads recip 0", model.scale_entry((3, 999, -999), job, tables), (0, 0))
    check("ref 0", model.scale_entry((0, 999, -999), job, tables), (0, 0))

    # half ratio rounds away from zero
    for value, expected in ((-3, -2), (3, 2), (1, 1), (-1, -1), (0, 0), (-4, -2)):
        check(f"half of {value}", model.scale_component(value, 8192), expected)

    # saturation
    largest = (16383 * 63) << 1
    check("ratio width", largest < 1 << 21, True)
    check("saturate high", model.scale_component(30000, largest), 32767)
    check("saturate low", model.scale_component(-30000, largest), -32768)
    check("exact low limit", model.scale_component(-16384, 32768), -32768)
    check("just over high limit", model.scale_component(16384, 32768), 32767)

    check("umve saturate +x", model.umve_mv(plain_job(mv0=(32767, 0)), 16), (32767, 0))
    check("umve saturate -x", model.umve_mv(plain_job(mv0=(-32768, 5)), 1), (-32768, 5))
    check("umve saturate -y", model.umve_mv(plain_job(mv1=(100, -32768)), 39), (100, -32768))
    check("umve index map", model.umve_mv(plain_job(mv1=(10, 20)), 27), (10, 18))


def check_bits_cost_tie():
    check("bits both bases", [model.umve_bits(plain_job(), u) for u in (0, 4, 8, 12, 16, 19)], [4, 5, 6, 7, 7, 7])
    check("bits one base", model.umve_bits(plain_job(mv0_valid=False), 20), 3)
    check("temporal bits", [model.temporal_bits(t) for t in range(5)], [1, 2, 3, 4, 4])
    check("cost", model.candidate_cost(100, 0x18, 3), 104)
    check("rate only", model.candidate_cost(0, 0xFFFF, 7), 28671)
    check("cost saturates", model.candidate_cost(COST_MAX - 9, 0xFFFF, 7), COST_MAX)
    check("tie lowest index", model.best_of([5, 3, 3, 7]), (1, 3))
    check("nothing filtered", model.best_of([COST_MAX] * 5), (0, COST_MAX))

    # flat images, so every filtered candidate has the same satd
    stores = flat_stores(100, 90, entry=(1, 4, -4))
    tables = tables_with(col_dist=(4, 4, 4), recip={4: 2048})
    result = model.run_job(plain_job(mv0_valid=False), stores, tables)
    check("tie umve", (result.umve_index, result.umve_cost), (20, 16 * 80))
    check("tie temporal", (result.temporal_index, result.temporal_cost, result.no_temporal), (0, 16 * 80, False))

    tables.write(model.REG_LAMBDA, 0x10)
    result = model.run_job(plain_job(mv0_valid=False, col_x=497), stores, tables)
    check("rate term and absent shifts", (result.umve_index, result.umve_cost, result.temporal_index,
                                          result.temporal_cost), (20, 16 * 80 + 3, 4, 16 * 80 + 4))

    result = model.run_job(plain_job(mv0_valid=False, mv1_valid=False, col_x=500, col_y=500), stores, tables)
    check("no candidates", (result.umve_index, result.umve_cost, result.temporal_index, result.temporal_cost,
                            result.no_temporal), (0, COST_MAX, 0, COST_MAX, True))


def check_tile_limits():
    cases = (
        (dict(tile_x=3), (0, 0), True),
        (dict(tile_x=3), (-1, 0), False),
        (dict(tile_x=108), (3, 0), True),
        (dict(tile_x=108), (4, 0), False),
        (dict(tile_y=108), (0, 3), True),
        (dict(tile_y=108), (0, 4), False),
        (dict(tile_y=3), (0, -1), False),
        (dict(tile_x=-40), (4 * 43, 0), True),
        (dict(tile_x=50), (4 * 2048, 0), False),
    )
    for fields, mv, expected in cases:
        job = plain_job(**fields)
        check(f"in tile {fields} {mv}", model.block_in_tile(job, 0, 0, 16, 16, mv), expected)

    presence = [model.temporal_present(plain_job(col_x=496, col_y=0), t) for t in range(5)]
    check("presence at corner", presence, [True, True, False, False, True])

    # last subblock alone out of the tile
    stores = flat_stores(100, 90, entry=(1, 0, 0))
    stores.collocated[model.collocated_index(128 + 8 + 24, 72 + 24)] = (1, 0, 18)
    tables = tables_with(col_dist=(4, 4, 4), recip={4: 2048})
    job = plain_job(width=32, height=32, tile_x=90, tile_y=40, col_x=128, col_y=72, mv0_valid=False, mv1_valid=False)
    flags = [block.in_tile for block in model.temporal_blocks(job, 2, stores, tables)]
    check("last subblock", flags, [True] * 15 + [False])
    check("cycles skip candidate", model.filter_cycles(job, stores, tables), 4 * 16 * 15)


def check_formats():
    word = (5 | 3 << 8 | 1 << 10 | 7 << 12 | 2 << 15 | 0x3FF << 18 | 0x200 << 28 | 511 << 38 | 3 << 47
            | 0xFFFF << 56 | 0x8000 << 72 | 1 << 88 | 0x7FFF << 89 | 1 << 105 | 63 << 122 | 3 << 6)
    expected = Job(5, 64, 16, 7, 2, -1, -512, 511, 3, (-1, -32768), True, (32767, 1), False, 63)
    check("decode job", model.decode_job(word), expected)
    check("encode job", model.encode_job(expected), word & ~(3 << 6))

    result = model.JobResult(0x2A, 39, 0xABCDEF, 4, 0x123456, True, [], [])
    check("pack result", model.pack_result(result), 0x891A2B4ABCDEF9EA)

    check("window word", model.pack_samples(list(range(16))), 0x0F0E0D0C0B0A09080706050403020100)
    check("collocated entry", model.pack_entry((3, -2, 5)), 0x3FFFE0005)
    check("entry index", model.collocated_index(511, 16), 0x3F)

    tables = model.Tables()
    tables.write(model.REG_RECIP, 0x1234)
    tables.write(model.REG_RECIP + 4 * 5, 0xFFFFC800)
    tables.write(model.REG_COL_DIST, 0xFFC0C0C0 | 5 << 16 | 63 << 8 | 1)
    check("register masks", (tables.read(model.REG_RECIP), tables.recip[5], tables.col_dist),
          (0, 0x0800, [0, 1, 63, 5]))

    stores = flat_stores(0, 0)
    check("cycles 16x16", (model.filter_cycles(plain_job(), stores, model.Tables(), 8),
                           model.filter_cycles(plain_job(), stores, model.Tables(), 4)), (2140, 4280))
    big = plain_job(width=64, height=64, tile_x=30, tile_y=30)
    check("cycles 64x64", model.filter_cycles(big, stores, model.Tables()), 40 * 8 * 71 + 5 * 64 * 15)


def check_registers():
    OKAY, ERROR = model.OKAY, model.ERROR
    recip = model.REG_RECIP + 4 * 5
    registers = model.RegisterFile()
    check("status after reset", registers.access(False, model.REG_STATUS), (OKAY, 0))
    check("recip write idle", (registers.access(True, recip, 0x111), registers.tables.recip[5]), ((OKAY, 0), 0x111))

    # accesses that leave the flag alone while busy
    registers.busy = True
    outcomes = [registers.access(True, recip, 0x222, size=0), registers.access(True, recip, 0x222, in_reset=True),
                registers.access(True, model.REG_RECIP, 0x222), registers.access(False, recip),
                registers.access(True, model.REG_LAMBDA, 0x333)]
    check("no refusal", [response for response, _ in outcomes], [ERROR, ERROR, OKAY, OKAY, OKAY])
    check("status without a refusal", registers.access(False, model.REG_STATUS), (OKAY, 1))

    # refusal, then writes of 0 and of 1 to bit 1
    check("recip write busy", registers.access(True, recip + 2, 0x444), (ERROR, 0))
    check("refused entry", registers.tables.recip[5], 0x111)
    check("status after a refusal", registers.access(False, model.REG_STATUS), (OKAY, 3))
    check("status write of 0", registers.access(True, model.REG_STATUS, 0xFFFFFFFD), (OKAY, 0))
    check("flag kept", registers.access(False, model.REG_STATUS), (OKAY, 3))
    registers.busy = False
    check("flag kept idle", registers.status(), 2)
    registers.access(True, recip, 0x555)
    check("accepted write keeps the flag", (registers.status(), registers.tables.recip[5]), (2, 0x555))
    check("status write of 1", registers.access(True, model.REG_STATUS, 2), (OKAY, 0))
    check("flag cleared", registers.status(), 0)

    # core reset
    registers.busy = True
    registers.access(True, recip, 0x666)
    registers.core_reset()
    check("core reset", (registers.status(), registers.tables.recip[5]), (0, 0))


def check_fetch():
    row = [model.collocated_index(128 + 8 * k, 64) for k in range(8)]
    check("fetch aligned row", model.group_fetch_cycles(row), 2)
    shifted = [model.collocated_index(136 + 8 * k, 64) for k in range(8)]
    check("fetch row across five entries", model.group_fetch_cycles(shifted), 3)
    check("fetch one entry", model.group_fetch_cycles([model.collocated_index(200, 200)] * 4), 1)
    check("fetch four banks", model.group_fetch_cycles([0, 1, 32, 33]), 1)
    check("fetch one bank", model.group_fetch_cycles([0, 2, 64, 66, 4, 0]), 5)

    # lanes take subblocks in raster order, eight to a group
    groups = model.fetch_groups(plain_job(width=16, height=64, col_x=96, col_y=32), 0)
    check("fetch groups of a 16x64 cu", [len(entries) for entries in groups], [8, 8])
    check("fetch group rows", groups[1][:2], [model.collocated_index(96, 64), model.collocated_index(104, 64)])

    # 64x8: shifts 0, 1 and 3 cost one cycle a fetch, 2 and 4 two
    stores = flat_stores(100, 90, entry=(1, 0, 0))
    tables = tables_with(col_dist=(4, 4, 4), recip={4: 2048})
    job = plain_job(width=64, height=8, tile_x=30, tile_y=30, col_x=128, col_y=64, mv0_valid=False, mv1_valid=False)
    check("conflicts, both passes", model.conflict_cycles(job, stores, tables), 14)
    check("conflicts, pre-pass only", model.conflict_cycles(replace(job, tile_x=-30), stores, tables), 7)
    check("conflicts, shifts 2 and 3 absent", model.conflict_cycles(replace(job, col_x=448, col_y=0), stores, tables), 8)


def check_case_files(directory):
    from make_cases import CASE_NAMES
    for name in CASE_NAMES:
        try:
            table_writes, stores, job_words, result_words = model.read_case(directory, name)
        except (OSError, ValueError) as error:
            check(f"case {name} readable", str(error), "")
            continue
        results = model.run_case(table_writes, stores, job_words)
        check(f"case {name} results", [model.pack_result(result) for result in results], result_words)
        tables = model.Tables()
        for address, data in table_writes:
            tables.write(address, data)
        try:
            conflicts = model.read_stats(directory, name)
        except OSError as error:
            check(f"case {name} stats readable", str(error), "")
            continue
        check(f"case {name} conflict cycles",
              [model.conflict_cycles(model.decode_job(word), stores, tables) for word in job_words], conflicts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", help="also recompute the expected results of the case files in this folder")
    arguments = parser.parse_args()

    check_interpolation()
    check_satd()
    check_scaling()
    check_bits_cost_tie()
    check_tile_limits()
    check_formats()
    check_registers()
    check_fetch()
    if arguments.cases:
        check_case_files(arguments.cases)

    print(f"{passed} checks passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
