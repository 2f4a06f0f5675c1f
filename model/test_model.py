#!/usr/bin/env python3
# Callanderine-LTM model self-test

import os
import subprocess
import sys
import time

import numpy as np

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(MODEL_DIR)
sys.path.insert(0, MODEL_DIR)
import ltm_model as model

BUILD_DIR = os.path.join(ROOT, "build", "model")
CASES_DIR = os.path.join(ROOT, "tests", "cases")
KERNEL = (1, 4, 6, 4, 1)
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def expect_equal(seen, wanted, what):
    seen = np.asarray(seen)
    wanted = np.asarray(wanted)
    expect(seen.shape == wanted.shape, f"{what}: shape {seen.shape}, wanted {wanted.shape}")
    expect(np.array_equal(seen, wanted), f"{what}:\n{seen}\nwanted\n{wanted}")


def expect_raises(function, what):
    try:
        function()
    except (AssertionError, ValueError):
        return
    raise AssertionError(f"{what} was accepted")


def random_curves(rng):
    curves = np.zeros((8, 8, 2), dtype=np.int64)
    curves[:, :, 0] = rng.randint(0, 256, size=(8, 8))
    curves[:, :, 1] = rng.randint(0, 4096, size=(8, 8))
    return curves


def worked_curves():
    curves = np.zeros((8, 8, 2), dtype=np.int64)
    curves[3, 0] = (255, 7)
    curves[3, 1] = (200, 300)
    curves[3, 3] = (255, 4000)
    curves[3, 4] = (10, 100)
    return curves


# Borders

@test
def mirror_at_every_level():
    for height in (16, 24, 32):
        sizes = [512 >> k for k in range(4)] + [height >> k for k in range(4)]
        for size in sizes:
            expect_equal(model.mirror_index(np.arange(size), size), np.arange(size),
                         f"inside a size of {size}")
            expect(int(model.mirror_index(-1, size)) == 1, f"index -1 at {size}")
            expect(int(model.mirror_index(size, size)) == size - 2, f"index N at {size}")
            if size >= 3:
                expect(int(model.mirror_index(-2, size)) == 2, f"index -2 at {size}")
                expect(int(model.mirror_index(size + 1, size)) == size - 3,
                       f"index N+1 at {size}")
            else:
                expect_raises(lambda: model.mirror_index(-2, size), "index -2 of two rows")
            expect_raises(lambda: model.mirror_index(-3, size), "index -3")
            expect_raises(lambda: model.mirror_index(size + 2, size), "index N+2")

    # Check the corner windows against the mirrored rows and columns
    level = np.arange(4 * 6).reshape(4, 6)
    corners = model.windows(level)
    expect_equal(corners[0, 0], level[[2, 1, 0, 1, 2]][:, [2, 1, 0, 1, 2]], "top-left window")
    expect_equal(corners[3, 5], level[[1, 2, 3, 2, 1]][:, [3, 4, 5, 4, 3]],
                 "bottom-right window")


# Pyramid builder

def check_reduce(reduce_function):
    for rows, columns in ((16, 512), (8, 256), (4, 128), (4, 4)):
        for value in (0, 1, 2047, 4095):
            result = reduce_function(np.full((rows, columns), value))
            expect_equal(result, np.full((rows // 2, columns // 2), value),
                         f"reduce of constant {value} at {rows} x {columns}")

    image = [[100, 200, 40, 100],
             [0, 4095, 4095, 0],
             [200, 16, 40, 0],
             [4095, 0, 0, 0]]

    # Work out V rows 0 and 2 (rows -1, -2 and 4 read rows 1, 2 and 2)
    v0 = [(6 * 100 + 8 * 0 + 2 * 200 + 8) >> 4,
          (6 * 200 + 8 * 4095 + 2 * 16 + 8) >> 4,
          (6 * 40 + 8 * 4095 + 2 * 40 + 8) >> 4,
          (6 * 100 + 8 * 0 + 2 * 0 + 8) >> 4]
    v2 = [(100 + 4 * 0 + 7 * 200 + 4 * 4095 + 8) >> 4,
          (200 + 4 * 4095 + 7 * 16 + 4 * 0 + 8) >> 4,
          (40 + 4 * 4095 + 7 * 40 + 4 * 0 + 8) >> 4,
          (100 + 4 * 0 + 7 * 0 + 4 * 0 + 8) >> 4]
    expect(v0 == [63, 2125, 2068, 38] and v2 == [1118, 1043, 1044, 6], "worked V rows")

    # Work out the row pass at columns 0 and 2 (column 4 reads column 2)
    wanted = [[(6 * 63 + 8 * 2125 + 2 * 2068 + 8) >> 4,
               (63 + 4 * 2125 + 7 * 2068 + 4 * 38 + 8) >> 4],
              [(6 * 1118 + 8 * 1043 + 2 * 1044 + 8) >> 4,
               (1118 + 4 * 1043 + 7 * 1044 + 4 * 6 + 8) >> 4]]
    expect(wanted == [[1345, 1449], [1071, 789]], "worked G1")
    expect_equal(reduce_function(image), wanted, "reduce of the worked example")


@test
def reduce_constant_and_worked_example():
    check_reduce(model.reduce)


def reduce_rounding_down(level):
    level = np.asarray(level, dtype=np.int64)
    vertical = (model.rows_sum(level, np.arange(0, level.shape[0], 2)) + 7) >> 4
    return (model.columns_sum(vertical, np.arange(0, level.shape[1], 2)) + 7) >> 4


@test
def reduce_test_catches_wrong_rounding():
    try:
        check_reduce(reduce_rounding_down)
    except AssertionError as error:
        print(f"    expected failure seen: {str(error).splitlines()[0]}")
        return
    raise AssertionError("the reduce test passed a reduce that rounds with +7")


# Collapse

@test
def expand_constant():
    for rows, columns in ((2, 64), (4, 128), (8, 256), (2, 2)):
        for value in (-12285, -4095, -1, 0, 1, 4095, 12285, 16380):
            result = model.expand(np.full((rows, columns), value))
            expect_equal(result, np.full((2 * rows, 2 * columns), value),
                         f"expand of constant {value} at {rows} x {columns}")


@test
def expand_worked_example():
    coarse = [[-90, 20],
              [100, -130]]

    # Work out the column pass (row -1 reads row 1, row 2 reads row 0)
    left = [(6 * -90 + 2 * 100 + 4) >> 3, (4 * -90 + 4 * 100 + 4) >> 3,
            (2 * -90 + 6 * 100 + 4) >> 3, (4 * 100 + 4 * -90 + 4) >> 3]
    right = [(6 * 20 + 2 * -130 + 4) >> 3, (4 * 20 + 4 * -130 + 4) >> 3,
             (2 * 20 + 6 * -130 + 4) >> 3, (4 * -130 + 4 * 20 + 4) >> 3]
    expect(left == [-42, 5, 53, 5] and right == [-17, -55, -92, -55], "worked E columns")

    # Work out the row pass on each row of E
    wanted = []
    for a, b in zip(left, right):
        wanted.append([(6 * a + 2 * b + 4) >> 3, (4 * a + 4 * b + 4) >> 3,
                       (2 * a + 6 * b + 4) >> 3, (4 * b + 4 * a + 4) >> 3])
    # Note that -282 >> 3 is -36 and -436 >> 3 is -55, where a division towards zero gives -35 and -54
    expect(wanted == [[-36, -29, -23, -29],
                      [-10, -25, -40, -25],
                      [17, -19, -56, -19],
                      [-10, -25, -40, -25]], "worked expand")
    expect_equal(model.expand(coarse), wanted, "expand of the worked example")


# Curves and coefficients

@test
def identity_curve_is_identity():
    magnitude = np.arange(4096)
    curves = model.identity_curves()
    for c in range(8):
        expect_equal(model.curve(magnitude, np.full(4096, c), curves), magnitude,
                     f"identity curve {c}")


@test
def curve_words_layout():
    words = [0] * 64
    words[8 * 5 + 6] = 0xFFA7_0ABC
    curves = model.curves_from_words(words)
    expect(curves[5, 6].tolist() == [0xA7, 0xABC], "slope and offset of CURVE[5][6]")
    expect(int(np.count_nonzero(curves)) == 2, "one word fills one segment")

    rng = np.random.RandomState(11)
    curves = random_curves(rng)
    expect_equal(model.curves_from_words(model.words_from_curves(curves)), curves,
                 "words round trip")


@test
def center_tap_remaps_to_g():
    rng = np.random.RandomState(12)
    level = rng.randint(0, 4096, size=(16, 512))
    windows = model.windows(level)
    for _ in range(4):
        remapped = model.remap(windows, random_curves(rng))
        expect_equal(remapped[:, :, 2, 2], level, "remapped centers")

    # Check that flat windows stay flat whatever segment 0 holds
    flat = np.full((5, 5), 3000)
    curves = np.full((8, 8, 2), 255)
    expect_equal(model.remap(flat, curves), flat, "flat window")


@test
def coefficient_range_13_bits():
    rng = np.random.RandomState(13)
    low, high = 0, 0
    for batch in range(20):
        curves = random_curves(rng)
        windows = rng.randint(0, 4096, size=(4000, 5, 5))

        # Mix in windows whose taps sit at the rails
        rails = rng.randint(0, 2, size=(1000, 5, 5)) * 4095
        windows = np.concatenate([windows, rails])
        values = windows[:, 2, 2] - model.blur(model.remap(windows, curves))
        low = min(low, int(values.min()))
        high = max(high, int(values.max()))
        expect(-4095 <= values.min() and values.max() <= 4095,
               f"batch {batch}: {values.min()} to {values.max()}")
        for index in range(0, len(windows), 997):
            expect(model.coefficient(windows[index], curves) == values[index],
                   "scalar and array coefficients differ")

    # Drive both ends with flat-topped curves
    flat = np.zeros((8, 8, 2), dtype=np.int64)
    flat[:, :, 1] = 4095
    peak = np.zeros((5, 5), dtype=np.int64)
    peak[2, 2] = 4095
    pit = 4095 - peak
    expect(model.coefficient(peak, flat) == 4095 - 576, "peak coefficient")
    expect(model.coefficient(pit, flat) == 576 - 4095, "pit coefficient")
    print(f"    random windows span {low} to {high}")


@test
def coefficient_worked_example():
    window = [[2000, 2000, 1000, 2000, 2000],
              [2000, 2600, 2000, 2000, 4095],
              [0, 2000, 2000, 2000, 3700],
              [2000, 2000, 2050, 1000, 2000],
              [2000, 2000, 2000, 2000, 2000]]
    curves = worked_curves()

    # Remap the taps of curve 3 (g = 2000)
    tap_1000 = 2000 - (300 + ((200 * 488 + 64) >> 7))
    tap_2600 = 2000 + (300 + ((200 * 88 + 64) >> 7))
    tap_4095 = 2000 + (100 + ((10 * 47 + 64) >> 7))
    tap_0 = max(0, 2000 - (4000 + ((255 * 464 + 64) >> 7)))
    tap_3700 = min(4095, 2000 + (4000 + ((255 * 164 + 64) >> 7)))
    tap_2050 = 2000 + (7 + ((255 * 50 + 64) >> 7))
    expect([tap_1000, tap_2600, tap_4095, tap_0, tap_3700, tap_2050]
           == [937, 2438, 2104, 0, 4095, 2107], "worked taps")
    remapped = [[2000, 2000, 937, 2000, 2000],
                [2000, 2438, 2000, 2000, 2104],
                [0, 2000, 2000, 2000, 4095],
                [2000, 2000, 2107, 937, 2000],
                [2000, 2000, 2000, 2000, 2000]]
    expect_equal(model.remap(np.array(window), curves), remapped, "remap of the worked window")

    # Blur the rows, then the column
    rows = [(2000 + 4 * 2000 + 6 * 937 + 4 * 2000 + 2000 + 8) >> 4,
            (2000 + 4 * 2438 + 6 * 2000 + 4 * 2000 + 2104 + 8) >> 4,
            (0 + 4 * 2000 + 6 * 2000 + 4 * 2000 + 4095 + 8) >> 4,
            (2000 + 4 * 2000 + 6 * 2107 + 4 * 937 + 2000 + 8) >> 4,
            (2000 + 4 * 2000 + 6 * 2000 + 4 * 2000 + 2000 + 8) >> 4]
    expect(rows == [1601, 2116, 2006, 1774, 2000], "worked row pass")
    blurred = (1601 + 4 * 2116 + 6 * 2006 + 4 * 1774 + 2000 + 8) >> 4
    expect(blurred == 1950, "worked column pass")
    expect(model.coefficient(window, curves) == 2000 - 1950, "coefficient of the worked window")


@test
def coefficient_matches_planes():
    rng = np.random.RandomState(14)
    image = rng.randint(0, 4096, size=(16, 512))
    curves = random_curves(rng)
    _, planes = model.process_frame(image, curves, intermediates=True)
    levels = [image, planes["G1"], planes["G2"]]
    for k, level in enumerate(levels):
        rows, columns = level.shape
        positions = [(0, 0), (0, columns - 1), (rows - 1, 0), (rows - 1, columns - 1),
                     (1, 1), (rows - 2, columns - 2)]
        positions += [(int(rng.randint(rows)), int(rng.randint(columns))) for _ in range(40)]
        for i, j in positions:
            row_index = [min(abs(i + u), 2 * (rows - 1) - abs(i + u)) for u in range(-2, 3)]
            column_index = [min(abs(j + v), 2 * (columns - 1) - abs(j + v))
                            for v in range(-2, 3)]
            window = level[np.ix_(row_index, column_index)]
            expect(model.coefficient(window, curves) == planes[f"L{k}"][i, j],
                   f"L{k}[{i}][{j}]")


# Frame

@test
def bypass_returns_input():
    rng = np.random.RandomState(15)
    image = rng.randint(0, 4096, size=(24, 512))
    expect_equal(model.process_frame(image, None, bypass=True), image, "bypass output")


@test
def frame_keeps_every_width():
    rng = np.random.RandomState(16)
    frames = [rng.randint(0, 4096, size=(16, 512)),
              rng.randint(0, 2, size=(16, 512)) * 4095]
    for image in frames:
        for curves in (random_curves(rng), model.identity_curves()):
            output, planes = model.process_frame(image, curves, intermediates=True)
            expect(output.shape == (16, 512), "output shape")
            expect(0 <= output.min() and output.max() <= 4095, "output range")
            for k in (1, 2, 3):
                expect(planes[f"G{k}"].shape == (16 >> k, 512 >> k), f"G{k} shape")
                expect(0 <= planes[f"G{k}"].min() and planes[f"G{k}"].max() <= 4095,
                       f"G{k} range")
            for name, (low, high, bits) in model.RANGES.items():
                plane = planes[name]
                level = int(name[1])
                expect(plane.shape == (16 >> level, 512 >> level), f"{name} shape")
                expect(low <= plane.min() and plane.max() <= high, f"{name} range")

    # Show that the width assertion fires
    expect_raises(lambda: model.check_range("O2", np.array([[8191]])), "O2 of 8191")
    expect_raises(lambda: model.process_frame(np.zeros((20, 512)), None), "height 20")


@test
def constant_frame_passes_through():
    rng = np.random.RandomState(17)
    for value in (0, 511, 512, 2900, 4095):
        image = np.full((16, 512), value)
        output = model.process_frame(image, random_curves(rng))
        expect_equal(output, image, f"constant frame of {value}")


def mirror(index, size):
    if index < 0:
        return -index
    if index > size - 1:
        return 2 * (size - 1) - index
    return index


def loop_reduce(level):
    rows, columns = len(level), len(level[0])
    vertical = [[(sum(w * level[mirror(r + t, rows)][x] for t, w in zip(range(-2, 3), KERNEL))
                  + 8) >> 4 for x in range(columns)] for r in range(0, rows, 2)]
    return [[(sum(w * line[mirror(x + t, columns)] for t, w in zip(range(-2, 3), KERNEL))
              + 8) >> 4 for x in range(0, columns, 2)] for line in vertical]


def loop_coefficient(level, i, j, curves):
    rows, columns = len(level), len(level[0])
    g = level[i][j]
    c = g >> 9
    remapped = []
    for u in range(-2, 3):
        line = []
        for v in range(-2, 3):
            e = level[mirror(i + u, rows)][mirror(j + v, columns)] - g
            d = abs(e)
            slope, offset = curves[c][d >> 9]
            f = offset + ((slope * (d & 511) + 64) >> 7)
            line.append(min(4095, max(0, g + (f if e > 0 else -f if e < 0 else 0))))
        remapped.append(line)
    rows_blurred = [(sum(w * r for w, r in zip(KERNEL, line)) + 8) >> 4 for line in remapped]
    return g - ((sum(w * h for w, h in zip(KERNEL, rows_blurred)) + 8) >> 4)


def loop_expand(coarse):
    rows, columns = len(coarse), len(coarse[0])
    tall = []
    for m in range(rows):
        above, here, below = (coarse[mirror(m + t, rows)] for t in (-1, 0, 1))
        tall.append([(a + 6 * b + c + 4) >> 3 for a, b, c in zip(above, here, below)])
        tall.append([(4 * b + 4 * c + 4) >> 3 for b, c in zip(here, below)])
    fine = []
    for line in tall:
        row = []
        for m in range(columns):
            a, b, c = (line[mirror(m + t, columns)] for t in (-1, 0, 1))
            row += [(a + 6 * b + c + 4) >> 3, (4 * b + 4 * c + 4) >> 3]
        fine.append(row)
    return fine


@test
def frame_matches_loop_reading():
    rng = np.random.RandomState(18)
    image = rng.randint(0, 4096, size=(16, 512))
    curves = random_curves(rng)
    output, planes = model.process_frame(image, curves, intermediates=True)

    # Rebuild the frame with plain loops over lists
    table = curves.tolist()
    levels = [image.tolist()]
    for _ in range(3):
        levels.append(loop_reduce(levels[-1]))
    value = levels[3]
    for k in (2, 1, 0):
        level = levels[k]
        coefficients = [[loop_coefficient(level, i, j, table) for j in range(len(level[0]))]
                        for i in range(len(level))]
        expect_equal(planes[f"L{k}"], coefficients, f"L{k} against the loops")
        value = [[a + b for a, b in zip(x, y)] for x, y in zip(loop_expand(value), coefficients)]
        expect_equal(planes[f"O{k}"], value, f"O{k} against the loops")
    for k in (1, 2, 3):
        expect_equal(planes[f"G{k}"], levels[k], f"G{k} against the loops")
    expect_equal(output, np.clip(value, 0, 4095), "output against the loops")


@test
def command_line_matches_case():
    case = os.path.join(CASES_DIR, "identity")
    for suffix in (".in.hex", ".curves.hex", ".out.hex"):
        expect(os.path.exists(case + suffix), f"{case + suffix} is missing")
    run_dir = os.path.join(BUILD_DIR, "selftest")
    os.makedirs(run_dir, exist_ok=True)
    output = os.path.join(run_dir, "identity.out.hex")
    dump = os.path.join(run_dir, "identity.dump")
    result = subprocess.run([sys.executable, os.path.join(MODEL_DIR, "ltm_model.py"),
                             case + ".in.hex", case + ".curves.hex", output,
                             "--height", "16", "--dump", dump],
                            capture_output=True, text=True)
    expect(result.returncode == 0, f"command line failed:\n{result.stderr}")
    expect(model.read_hex(output) == model.read_hex(case + ".out.hex"),
           "command line output differs from the case")

    # Read a dumped plane back as two's complement
    values = np.array(model.read_hex(os.path.join(dump, "L0.hex")))
    values = np.where(values >= 1 << 12, values - (1 << 13), values)
    image = np.array(model.read_hex(case + ".in.hex")).reshape(16, 512)
    _, planes = model.process_frame(image, model.identity_curves(), intermediates=True)
    expect_equal(values.reshape(16, 512), planes["L0"], "dumped L0")
    expect(len(os.listdir(dump)) == 9, "nine dumped planes")


def main():
    started = time.time()
    passed = failed = 0
    for function in TESTS:
        print(f"{function.__name__} ...", flush=True)
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"  FAILED: {type(error).__name__}: {error}", flush=True)
        else:
            passed += 1
            print("  ok", flush=True)
    print(f"time {time.time() - started:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
