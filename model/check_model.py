#!/usr/bin/env python3
# Galago-IVTC model self-test

import sys
import tempfile
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import galago_model as gm
import test_pictures

results = {"pass": 0, "fail": 0}


def check(name, seen, expected):
    same = seen == expected
    if isinstance(same, np.ndarray):
        same = bool(same.all())
        seen = f"array {seen.shape}"
    print(f"{'PASS' if same else 'FAIL'} {name}: {seen}" + ("" if same else f", expected {expected}"))
    return same


def test(name, seen, expected):
    results["pass" if check(name, seen, expected) else "fail"] += 1


def must_fail(name, action):
    """A check that must report a failure, so that the checks can be seen to fail."""
    try:
        failed = not action()
    except AssertionError as error:
        print(f"FAIL {name}: assertion '{error}'")
        failed = True
    print(f"{'PASS' if failed else 'FAIL'} {name} was reported as a failure")
    results["pass" if failed else "fail"] += 1


def small_config(**values):
    registers = dict(gm.DEFAULTS)
    registers.update({gm.WIDTH: 1, gm.HEIGHT: 2})
    for name, value in values.items():
        registers[getattr(gm, name)] = value
    return gm.Config(registers)


def region_maps(height, width):
    return np.arange(height) // (height // 4), np.arange(width) // (width // 8)


def picture_scalar(k, x, y):
    if k >= 768:
        k, x, y = 0, x + (k - 768) % 64, y + 2 * ((k - 768) // 64)
    u = (x + 5 * k) % 64
    tri = 6 * (31 - u % 32) if u >= 32 else 6 * (u % 32)
    h = ((x * 2654435761) ^ (y * 40503) ^ (k * 97)) & 0xFFFFFFFF
    return tri + (y % 64) // 2 + (h >> 13) % 8 + 8


print("test pictures")
test("v(0, 0, 0)", int(test_pictures.picture(0, 0, 0)), 8)
test("v(0, 1, 0)", int(test_pictures.picture(0, 1, 0)), 17)
test("v(1, 1, 1)", int(test_pictures.picture(1, 1, 1)), 51)
rng = np.random.default_rng(5)
points = rng.integers(0, [1024, 1920, 1080], size=(2000, 3)).tolist()
test("v against a scalar version", all(int(test_pictures.picture(k, x, y)) == picture_scalar(k, x, y)
                                       for k, x, y in points), True)
test("v range", (min(picture_scalar(k, x, y) for k, x, y in points) >= 8,
                 max(picture_scalar(k, x, y) for k, x, y in points) <= 232), (True, True))
luma = test_pictures.field_luma(3, 1, 128, 8)
test("dropped bits of the luma", luma[2, 5] & 3, (5 + 2) % 4)
test("luma reduction", luma >> 2, test_pictures.field_samples(3, 1, 128, 8))
moved = test_pictures.moved(5, 3)
test("moved picture id", moved, 768 + 3 * 64 + 5)
test("moved picture is picture 0 moved", all(int(test_pictures.picture(moved, x, y)) == picture_scalar(0, x + 5, y + 6)
                                            for _, x, y in points[:200]), True)
ticker = test_pictures.field_samples(3, 0, 128, 8, ticker=514)
test("ticker rows", (ticker[6:] == test_pictures.field_samples(514, 0, 128, 8)[6:]).all()
     and (ticker[:6] == test_pictures.field_samples(3, 0, 128, 8)[:6]).all(), True)

print("comb metrics")
test("comb score of a peak", int(gm.comb_score(10, 30, 20)), 10)
test("comb score of a dip", int(gm.comb_score(30, 10, 25)), 15)
test("comb score of a slope", int(gm.comb_score(10, 20, 30)), 0)
test("comb score of a flat top", int(gm.comb_score(20, 20, 10)), 0)

# One bright sample of field X on line 3, pixel 5, with field n bottom: the
# triplet centred on it is scored by stream line 4, so region 8 x 2 + 0 = 16.
config = small_config()
rows, cols = region_maps(8, 128)
field_1 = np.full((8, 128), 50)
field_x = np.full((8, 128), 50)
field_x[3, 5] = 90
counts = gm.comb_counts(field_1, field_x, 1, config.comb_t, rows, cols)
test("comb counts of one peak, region 16", counts[16].tolist(), [1, 1, 0])
test("comb counts elsewhere", int(counts.sum()), 2)

# Field n top: the bright sample on the last line of X is scored only by the third triplet
field_x = np.full((8, 128), 50)
field_x[7, 100] = 130
counts = gm.comb_counts(field_1, field_x, 0, config.comb_t, rows, cols)
test("third triplet on the last line, region 30", counts[30].tolist(), [1, 1, 1])

print("motion-compensated difference")
test("offsets", len(gm.search_offsets()), 3 * gm.SEARCH_WIDTH)
test("line above line 0 excluded", gm.offset_excluded(0, 0, -1, 0, 128), True)
test("left of segment 0 excluded", gm.offset_excluded(1, 0, 0, -1, 128), True)
test("right of the last segment excluded", gm.offset_excluded(1, 7, 0, 1, 128), True)
test("zero offset kept", gm.offset_excluded(1, 7, 0, 0, 128), False)
test("full reach kept inside", gm.offset_excluded(1, 3, 1, (gm.SEARCH_WIDTH - 1) // 2, 128), False)

# Field n-2 is field n moved right by one pixel, so dx = +1 matches exactly
# except in the last segment, where that offset is excluded and dx = 0 costs 16.
pixels = np.arange(128)
field_n = np.tile(pixels + 10, (8, 1))
field_2 = np.tile(pixels + 9, (8, 1))
minimum, zero = gm.mcd_segments(field_n, field_2)
test("segment minima", minimum[3].tolist(), [0] * 7 + [16])
test("zero-offset SAD", zero[3].tolist(), [16] * 8)

# Line 0 cannot look above the field, and line 1 finds line 0 above it
field_n = np.zeros((8, 128), dtype=np.int64)
field_2 = np.full((8, 128), 10)
minimum, zero = gm.mcd_segments(field_n, field_2)
test("line 0 with dy = -1 excluded", minimum[0].tolist(), [160] * 8)
field_2[0] = 0
minimum, zero = gm.mcd_segments(field_n, field_2)
test("line 1 matches line 0 above", (minimum[1].tolist(), zero[1].tolist()), ([0] * 8, [160] * 8))
test("line 2 finds no match", minimum[2].tolist(), [160] * 8)

# Field n is field n-2 moved by (dy, dx) = (-1, -9): the minimum is 0 wherever that offset is kept
field_n = test_pictures.field_samples(test_pictures.moved(11, 0), 0, 128, 8)
field_2 = test_pictures.field_samples(test_pictures.moved(20, 1), 0, 128, 8)
minimum, zero = gm.mcd_segments(field_n, field_2)
test("moved pictures match at (-1, -9)", (minimum[1:, 1:] == 0).all(), True)
test("no match where (-1, -9) is excluded", bool((minimum[0] > 0).all() and (minimum[:, 0] > 0).all()), True)

print("normalization")
test("q = 2", gm.normalization_constants(2), (2, 255))
test("q = 3", gm.normalization_constants(3), (2, 170))
test("q = 2025", gm.normalization_constants(2025), (11, 129))
stats = np.zeros((32, 8), dtype=np.int64)
stats[0, 0:3] = (60, 30, 10)
stats[0, 6] = 1000
stats[1, 7] = 10 ** 6
metrics = gm.normalize(stats, config)
test("cn of 100 counts at q = 2", metrics[0][0], (100 * 255) >> 8)
test("ms of 1000 at q = 2", metrics[0][2], (1000 * 255) >> 11)
test("zs clamps at 255", metrics[1][3], 255)
test("frame cn, shift 5 larger", metrics[32][0], (100 * 255) >> 13)

print("cadence")
config = small_config()
cadence = gm.Cadence()
for field in range(12):
    position = (field + 2) % 5
    en, ep = gm.PATTERNS[1][position]
    entry = (0 if en else 100, 0 if ep else 100, 0, 0)
    film = cadence.update(field, [entry] * 33, config)
    if field == 8:
        test("no lock with nine fields", cadence.mode, 0)
    if field == 9:
        test("3:2 lock after ten fields", (cadence.mode, cadence.phase, cadence.count),
             (1, position, config.lock_start))
test("count after two more fields", cadence.count, config.lock_start + 2)
test("region runs", cadence.runs[0], 3)
test("film at FILM_RUN", film[0], True)

# Fields that break the pattern: the count drops by UNLOCK_STEP, then the frame unlocks
for field in (12, 13, 14):
    cadence.update(field, [(100, 100, 0, 0)] * 33, config)
    if field == 13:
        test("hysteresis keeps the lock", (cadence.mode, cadence.count), (1, 10 - 2 * config.unlock_step))
test("unlock", (cadence.mode, cadence.phase, cadence.count, cadence.runs[0]), (0, 0, 0, 0))

config = small_config()
test("video decision, weave with n", gm.decision((10, 12, 0, 0), False, None, config), 1)
test("video decision, weave with n-2", gm.decision((13, 12, 0, 0), False, None, config), 2)
test("video decision, interpolate", gm.decision((30, 40, 0, 0), False, None, config), 0)
test("film decision at (1, 1)", gm.decision((99, 99, 0, 0), True, (1, 1), config), 1)

print("registers")
model = gm.Galago()
for address, data, stored in ((gm.WIDTH, 0, 1), (gm.WIDTH, 0x1F, 15), (gm.HEIGHT, 1, 2),
                              (gm.HEIGHT, 200, 135), (gm.HEIGHT, 0x180, 128), (gm.LOCK, 0xFFFF, 0xFFF)):
    model.ring_write(address, data)
    test(f"write {data:#x} to {address:#04x}", model.ring_read(address), stored)
test("ID", model.ring_read(gm.ID), 0x4956)
test("unused address", model.ring_read(0x0C), 0)
model.ring_write(gm.COMB_T0, 0x33, hop=1)
test("frame for another analyzer", model.ring_read(gm.COMB_T0), 8)
model.ring_write(gm.COMMIT, 1)
test("transfer in flight", model.ring_read(gm.COMMIT), 1)
model.ring_write(gm.COMMIT, 1)
test("commit waiting", model.ring_read(gm.COMMIT), 3)
model.settle()
test("newest commit applied", model.applied.height_units, 128)
model.ring_reset()
test("ring reset commits the defaults", (model.registers == gm.DEFAULTS, model.ring_read(gm.COMMIT)), (True, 1))
model.core_reset()
test("core reset applies the snapshot", model.applied, gm.Config(gm.DEFAULTS))

print("search width")
test("SEARCH_WIDTH from the package", gm.SEARCH_WIDTH, gm.read_search_width())
with tempfile.TemporaryDirectory() as scratch:
    bad = Path(scratch) / "galago_pkg.sv"
    bad.write_text("package p; localparam int SEARCH_WIDTH = 32; endpackage\n")
    try:
        gm.read_search_width(bad)
        test("even SEARCH_WIDTH refused", "accepted", "refused")
    except RuntimeError:
        test("even SEARCH_WIDTH refused", "refused", "refused")

print("checks that must fail")
must_fail("wrong comb score expected", lambda: check("comb score of a peak", int(gm.comb_score(10, 30, 20)), 11))
must_fail("wrong q = 3 constant expected", lambda: check("q = 3", gm.normalization_constants(3), (2, 171)))


def broken_triplets():
    saved = gm.COMB_TRIPLETS[0]
    gm.COMB_TRIPLETS[0] = saved[:2]
    try:
        gm.comb_counts(field_1, field_x, 0, config.comb_t, rows, cols)
    finally:
        gm.COMB_TRIPLETS[0] = saved
    return True


must_fail("comb unit without the last-line triplet", broken_triplets)
must_fail("region sum above 32 bits", lambda: gm.region_statistics(
    np.zeros((8, 128), dtype=np.int64), np.zeros((8, 128), dtype=np.int64),
    np.full((8, 128), 1 << 40), 0, small_config()) is not None)

print(f"{results['pass']} passed, {results['fail']} failed")
print("MODEL CHECK PASS" if results["fail"] == 0 else "MODEL CHECK FAIL")
sys.exit(1 if results["fail"] else 0)
