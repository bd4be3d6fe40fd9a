#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py : directed and accuracy tests of the reference model
# ----------------------------------------------------------------------------

import math
import os
import sys
import time
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kitale_model as km

INTERNAL_PER_FACTOR = km.FACTOR_UNIT // km.INTERNAL_UNIT

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print("FAIL %s %s" % (name, detail))


def exact_rne(value):
    # Fraction rounds halves to even
    return round(Fraction(value))


def to_complex(entry):
    return complex(*entry) if isinstance(entry, tuple) else complex(entry)


def gram(factor, i, j):
    """(R^H R)_ij in snapshot LSB squared."""
    total = 0j
    for n in range(km.SIZE):
        total += to_complex(factor[n][i]).conjugate() * to_complex(factor[n][j])
    return total * km.FACTOR_UNIT ** 2


def relative_gram_error(factor, samples_list):
    squared_error = 0.0
    squared_norm = 0.0
    for i in range(km.SIZE):
        for j in range(km.SIZE):
            expected = sum(complex(*x[i]) * complex(*x[j]).conjugate() for x in samples_list)
            squared_error += abs(gram(factor, i, j) - expected) ** 2
            squared_norm += abs(expected) ** 2
    return (squared_error / squared_norm) ** 0.5


# ----------------------------------------------------------------------------
# Rounding and scale
# ----------------------------------------------------------------------------

def test_rounding():
    ties = [(2, 2, 0), (6, 2, 2), (10, 2, 2), (14, 2, 4), (-2, 2, 0), (-6, 2, -2),
            (-10, 2, -2), (5, 1, 2), (7, 1, 4), (-5, 1, -2), (-7, 1, -4)]
    for p, n, expected in ties:
        check("rne tie %d/2^%d" % (p, n), km.rne_shift(p, n) == expected, str(km.rne_shift(p, n)))

    mismatches = [(p, n) for n in range(1, 9) for p in range(-1200, 1200)
                  if km.rne_shift(p, n) != exact_rne(Fraction(p, 1 << n))]
    check("rne sweep", not mismatches, str(mismatches[:4]))


def test_scale():
    for k in range(km.K_MIN, km.K_MAX + 1):
        factor = 1 - Fraction(1, 1 << k)
        values = list(range(-32768, 32768, 3)) + [-32768, -32767, -1, 0, 1, 32766, 32767]
        mismatches = [r for r in values if km.scale(r, k) != exact_rne(16 * r * factor)]
        check("scale sweep k=%d" % k, not mismatches, str(mismatches[:4]))

    check("scale exact at k=4", km.scale(6, 4) == 90 and km.scale(-7, 4) == -105)
    check("scale tie k=5", km.scale(1, 5) == 16 and km.scale(3, 5) == 46)
    check("scale tie k=5 negative", km.scale(-1, 5) == -16 and km.scale(-3, 5) == -46)
    check("scale full scale k=4", km.scale(-32768, 4) == -491520)
    check("scale full scale k=10", km.scale(32767, 10) == 523760)
    check("scale small k=10", km.scale(32, 10) == 512 and km.scale(96, 10) == 1534)


# ----------------------------------------------------------------------------
# Gain compensation
# ----------------------------------------------------------------------------

def test_compensation():
    gain = 1.0
    for s in range(km.STAGES):
        gain *= (1 + 4.0 ** -s) ** 0.5
    check("gain constant", round(65536 / gain) == km.GAIN_COMPENSATION)
    csd = (1 << 15) + (1 << 13) - (1 << 10) - (1 << 7) - (1 << 4) + (1 << 2) + 1
    check("gain constant digits", csd == km.GAIN_COMPENSATION)

    forms = [(km.comp22, 16, km.INTERNAL_MIN, km.INTERNAL_MAX),
             (km.compE, 16, km.ELEMENT_MIN, km.ELEMENT_MAX),
             (km.comp16, 20, km.ENTRY_MIN, km.ENTRY_MAX)]
    for function, shift, low, high in forms:
        edge = int(high * (1 << shift) / km.GAIN_COMPENSATION)
        values = list(range(-3000, 3000)) + list(range(edge - 300, edge + 300))
        values += [-v for v in range(edge - 300, edge + 300)] + [km.INTERNAL_MIN, km.INTERNAL_MAX]
        mismatches = [v for v in values
                      if function(v) != km.saturate(exact_rne(Fraction(v * km.GAIN_COMPENSATION, 1 << shift)), low, high)]
        check("%s sweep" % function.__name__, not mismatches, str(mismatches[:4]))

    check("comp16 saturates high", km.comp16(km.INTERNAL_MAX) == 32767)
    check("comp16 saturates low", km.comp16(km.INTERNAL_MIN) == -32768)
    check("compE saturates high", km.compE(km.INTERNAL_MAX) == (1 << 19) - 1)
    check("compE saturates low", km.compE(km.INTERNAL_MIN) == -(1 << 19))
    check("comp22 stays in range", km.INTERNAL_MIN < km.comp22(km.INTERNAL_MIN) < 0 < km.comp22(km.INTERNAL_MAX) < km.INTERNAL_MAX)


# ----------------------------------------------------------------------------
# Micro-rotations
# ----------------------------------------------------------------------------

def test_micro_rotation():
    check("micro-rotation direction 0", km.micro_rotation(100, -37, 3, 0) == (105, -25))
    check("micro-rotation direction 1", km.micro_rotation(100, -37, 3, 1) == (95, -49))
    check("micro-rotation truncates", km.micro_rotation(-1, -1, 9, 0) == (0, -2))

    stages = []
    _, _, directions = km.vectoring(100, 0, stages)
    check("vectoring at Y = 0", directions[:2] == [1, 0] and stages[:2] == [(100, -100), (150, -50)],
          "%s %s" % (directions[:2], stages[:2]))
    check("vectoring stage count", len(stages) == km.STAGES and len(directions) == km.STAGES)

    stages = []
    result = km.rotation(300, -200, directions, stages)
    check("rotation follows directions", result == stages[-1] and len(stages) == km.STAGES)


# ----------------------------------------------------------------------------
# Conjugation, quadrants and full scale
# ----------------------------------------------------------------------------

def single_update(samples, k=8):
    estimator = km.Estimator()
    estimator.update(0, samples, k)
    return estimator.factors[0]


def test_conjugation():
    # At 1000 LSB each entry is about 16 factor LSB, so rounding the two entries
    # alone can move the product by up to 6.5%. Measured 1.7% and 0.3%.
    for amplitude, tolerance in ((1000, 0.08), (20000, 0.01)):
        samples = [(0, 0)] * km.SIZE
        samples[0] = (amplitude, 0)
        samples[1] = (0, amplitude)
        value = gram(single_update(samples), 0, 1)
        expected = -1j * amplitude * amplitude
        error = abs(value - expected) / abs(expected)
        print("conjugation: R^H R (0,1) = %.0f%+.0fj for x0 = %d, x1 = %dj"
              % (value.real, value.imag, amplitude, amplitude))
        check("conjugation x0=%d x1=%dj" % (amplitude, amplitude), error <= tolerance,
              "R^H R (0,1) = %s, expected %s" % (value, expected))


def test_quadrants():
    cases = [(-2000, 248), (2000, 248), (2000, -248), (-2000, -248), (1200, 1600), (-1200, 1600),
             (-1200, -1600), (1200, -1600), (0, 2800), (0, -2800), (-8192, 8192)]
    other = (844, -548)

    # Once Y reaches -1 in the late stages, every further stage adds one LSB
    # to X, so a single vectoring can read up to about 8 LSB high.
    for element in cases:
        trace = km.trace_row([0, (0, 0)], [element, other], 8)
        magnitude = abs(complex(*element))
        rotated = complex(*other) * complex(*element).conjugate() / magnitude / INTERNAL_PER_FACTOR
        diagonal = trace["entries"][0]
        entry = complex(*trace["entries"][1])
        name = "quadrant %s" % (element,)
        check(name + " flag", trace["quadrant"] == (1 if element[0] < 0 else 0))
        check(name + " phase residue", abs(trace["phase_stages"][-1][1]) <= 4, str(trace["phase_stages"][-1]))
        check(name + " magnitude", abs(trace["magnitude"] - magnitude) <= 8, str(trace["magnitude"]))
        check(name + " diagonal", abs(diagonal - magnitude / INTERNAL_PER_FACTOR) <= 1, str(diagonal))
        check(name + " entry", abs(entry - rotated) <= 2, "%s against %s" % (entry, rotated))
        check(name + " element out", max(map(abs, trace["elements"][0])) <= 6, str(trace["elements"]))
        check(name + " trace matches row update",
              km.row_update([0, (0, 0)], [element, other], 8) == (trace["entries"], trace["elements"]))

    signs = [(1, 1), (-1, 1), (-1, -1), (1, -1)]
    for sign_i, sign_q in signs:
        samples = [((-1) ** j * 9000 + 700 * j, 5000 - 650 * j) for j in range(km.SIZE)]
        samples[0] = (sign_i * 21000, sign_q * 7000)
        error = relative_gram_error(single_update(samples), [samples])
        check("snapshot quadrant %+d%+dj" % (sign_i, sign_q), error <= 0.01, "%.4f" % error)


def test_full_scale():
    corner = [(-32768, -32768)] * km.SIZE
    factor = single_update(corner)
    check("full scale diagonal", abs(factor[0][0] - 46341 / 64) <= 1, str(factor[0][0]))
    error = relative_gram_error(factor, [corner])
    check("full scale covariance", error <= 0.01, "%.4f" % error)

    mixed = [[(-32768, 32767), (32767, -32768), (-32768, 0), (0, -32768)][j % 4] for j in range(km.SIZE)]
    error = relative_gram_error(single_update(mixed), [mixed])
    check("full scale quadrants", error <= 0.01, "%.4f" % error)

    # Row 14 holds a diagonal and one off-diagonal entry, so it settles in a few
    # thousand updates where the whole array would take minutes.
    element = km.array_input([(-32768, -32768)])[0]
    entries = [0, (0, 0)]
    for _ in range(6000):
        entries, _ = km.row_update(entries, [element, element], 10)
    expected = abs(complex(*element)) / INTERNAL_PER_FACTOR / (1 - (1 - 2 ** -10) ** 2) ** 0.5
    diagonal = entries[0]
    print("full-scale steady state at k=10: diagonal %d, entry %s, expected %.0f factor LSB"
          % (diagonal, entries[1], expected))
    check("steady state below saturation", diagonal < km.ENTRY_MAX and max(map(abs, entries[1])) < km.ENTRY_MAX)
    check("steady state near expected", abs(diagonal - expected) <= 0.03 * expected, str(diagonal))


def test_zero_input():
    # The truncation bias holds the diagonal above zero once the forgetting
    # step falls below it. Measured floors are 12 (k=4) and 761 (k=10) factor
    # LSB, against 29 and 1860 with 2 guard bits, and the bounds leave 25%.
    for k, bound in ((4, 15), (10, 950)):
        entries = [16000]
        for _ in range(20000):
            new_entries, _ = km.row_update(entries, [(0, 0)], k)
            if new_entries == entries:
                break
            entries = new_entries
        print("zero-input floor at k=%d: diagonal %d factor LSB" % (k, entries[0]))
        check("zero input settles k=%d" % k, new_entries == entries)
        check("zero input floor k=%d" % k, 0 <= entries[0] <= bound, str(entries[0]))


# ----------------------------------------------------------------------------
# Record layout, beats and estimator interface
# ----------------------------------------------------------------------------

def numbered_factor():
    factor = km.zero_factor()
    for i in range(km.SIZE):
        factor[i][i] = 1000 + i
        for j in range(i + 1, km.SIZE):
            factor[i][j] = (100 * i + j, -(100 * i + j))
    return factor


def field(words, word, slot):
    value = (words[word] >> (16 * slot)) & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def test_record_layout():
    estimator = km.Estimator()
    estimator.factors[9] = numbered_factor()
    words = estimator.record_words(9)
    check("record word count", len(words) == 32 and all(0 <= w < 1 << 128 for w in words))

    expectations = [
        ("tile 0 forward diagonal",  0 * 4 + 3, 6, 1000),
        ("tile 0 backward diagonal", 0 * 4 + 3, 7, 1015),
        ("tile 0 r_0,1 real",        0 * 4 + 0, 0, 1),
        ("tile 0 r_0,15 imaginary",  0 * 4 + 3, 5, -15),
        ("tile 3 forward diagonal",  3 * 4 + 3, 0, 1003),
        ("tile 3 backward diagonal", 3 * 4 + 3, 1, 1012),
        ("tile 3 r_12,15 imaginary", 3 * 4 + 3, 7, -1215),
        ("tile 4 forward diagonal",  4 * 4 + 2, 6, 1004),
        ("tile 4 r_11,12 real",      4 * 4 + 3, 0, 1112),
        ("tile 7 forward diagonal",  7 * 4 + 2, 0, 1007),
        ("tile 7 backward diagonal", 7 * 4 + 2, 1, 1008),
        ("tile 7 r_8,9 real",        7 * 4 + 2, 2, 809),
        ("tile 7 r_7,8 imaginary",   7 * 4 + 0, 1, -708),
        ("tile 7 r_8,15 imaginary",  7 * 4 + 3, 7, -815),
    ]
    for name, word, slot, expected in expectations:
        check("record " + name, field(words, word, slot) == expected, str(field(words, word, slot)))

    used = [slot for t in range(km.TILES) for slot in km.record_slots(t)]
    check("record covers every entry once", None not in used and len(set(used)) == 16 + 2 * 120)
    check("record round trip", km.factor_from_words(words) == estimator.factors[9])

    estimator.reset()
    check("reset clears records", all(w == 0 for g in (0, 9, 63) for w in estimator.record_words(g)))


def test_beats():
    samples = [(j, -j) for j in range(km.SIZE)]
    samples[5] = (0x1234, -1)
    samples[15] = (-32768, 32767)
    beats = km.snapshot_beats(samples)
    check("beat element 5", (beats[1] >> 32) & 0xFFFFFFFF == 0xFFFF1234)
    check("beat element 15", beats[3] >> 96 == 0x7FFF8000)
    check("beat element 0", beats[0] & 0xFFFFFFFF == 0)
    check("beat element 2", (beats[0] >> 64) & 0xFFFFFFFF == 0xFFFE0002)


def test_array_input():
    samples = [(5, 5), (-5, -5), (3, -3), (-1, 1), (-32768, -32768), (32767, 32767)]
    expected = [(1, -2), (-2, 1), (0, 0), (-1, -1), (-8192, 8192), (8191, -8192)]
    check("array input cases", km.array_input(samples) == expected, str(km.array_input(samples)))

    # -Q is formed before the shift, so it rounds toward minus infinity
    values = range(km.SAMPLE_MIN, km.SAMPLE_MAX + 1)
    elements = km.array_input([(v, v) for v in values])
    mismatches = [v for v, (re, im) in zip(values, elements)
                  if re != math.floor(Fraction(v, 4)) or im != math.floor(Fraction(-v, 4))]
    check("array input sweep", not mismatches, str(mismatches[:4]))


def test_arguments():
    estimator = km.Estimator()
    zero = [(0, 0)] * km.SIZE
    for name, call in [("k below range", lambda: estimator.update(0, zero, 3)),
                       ("k above range", lambda: estimator.update(0, zero, 11)),
                       ("group out of range", lambda: estimator.update(64, zero, 8)),
                       ("sample out of range", lambda: estimator.update(0, [(32768, 0)] + zero[1:], 8))]:
        try:
            call()
            check(name + " rejected", False)
        except ValueError:
            check(name + " rejected", True)


# ----------------------------------------------------------------------------
# Accuracy against double precision
# ----------------------------------------------------------------------------

# Bounds on the worst relative Frobenius error of 4096 R^H R against the
# exactly forgotten covariance, over 300 snapshots of a correlated complex
# Gaussian source at 6000 LSB rms per part. Over 14 sources the maxima were
# 0.0107 to 0.0126 at k=4 and 0.0193 to 0.0224 at k=10. Most of it is a gain
# that the truncating micro-rotations add on every update and that the
# forgetting loop accumulates over about 2^k updates. The bounds leave about
# 25% above the worst figure.
COVARIANCE_BOUND = {4: 0.016, 10: 0.028}

# Same runs, worst relative Frobenius error of 64 R against a double-precision
# QR update from snapshot 32 on. Measured 0.0136 to 0.0185 at k=4 and 0.0169
# to 0.0198 at k=10, bounds about 30% above.
FACTOR_BOUND = {4: 0.025, 10: 0.026}

# Same source at 1000 LSB rms per part, where the bias weighs six times more.
# Over 14 sources the maxima were 0.071 to 0.086 at k=4 and 0.096 to 0.127 at
# k=10.
LOW_LEVEL = 1000
LOW_LEVEL_BOUND = {4: 0.11, 10: 0.16}

# Until the factor has full rank its lower rows hold only rounding residue,
# which the exact QR update does not have, so the factor comparison starts later.
FACTOR_START = 32

SNAPSHOTS = 300
LEVEL = 6000


class WithoutConjugation(km.Estimator):
    input_elements = staticmethod(lambda samples: [(i >> 2, q >> 2) for i, q in samples])


def accuracy_run(np, estimator_class, runs, level=LEVEL):
    """runs: list of (group, k, seed); updates are interleaved over the groups."""
    estimator = estimator_class()
    state = []
    for group, k, seed in runs:
        generator = np.random.default_rng(seed)
        mixing = generator.standard_normal((km.SIZE, km.SIZE)) + 1j * generator.standard_normal((km.SIZE, km.SIZE))
        mixing *= level * 2 ** 0.5 / np.sqrt((np.abs(mixing) ** 2).sum(axis=1).mean())
        source = generator.standard_normal((SNAPSHOTS, km.SIZE)) + 1j * generator.standard_normal((SNAPSHOTS, km.SIZE))
        snapshots = np.round(source / 2 ** 0.5 @ mixing.T)
        snapshots = np.clip(snapshots.real, -32768, 32767) + 1j * np.clip(snapshots.imag, -32768, 32767)
        state.append({"group": group, "k": k, "snapshots": snapshots,
                      "covariance": np.zeros((km.SIZE, km.SIZE), complex),
                      "factor": np.zeros((km.SIZE, km.SIZE), complex),
                      "covariance_error": 0.0, "factor_error": 0.0})

    for n in range(SNAPSHOTS):
        for run in state:
            x = run["snapshots"][n]
            f = 1 - 2.0 ** -run["k"]
            estimator.update(run["group"], [(int(v.real), int(v.imag)) for v in x], run["k"])

            run["covariance"] = f * f * run["covariance"] + np.outer(x, x.conj())
            _, upper = np.linalg.qr(np.vstack([f * run["factor"], x.conj()[None, :]]))
            diagonal = np.diag(upper)
            phase = np.where(np.abs(diagonal) > 0, diagonal / np.maximum(np.abs(diagonal), 1e-300), 1)
            run["factor"] = upper / phase[:, None]

            factor = km.FACTOR_UNIT * np.array([[to_complex(e) for e in row] for row in estimator.factors[run["group"]]])
            factor = np.triu(factor)
            covariance_error = np.linalg.norm(factor.conj().T @ factor - run["covariance"]) / np.linalg.norm(run["covariance"])
            run["covariance_error"] = max(run["covariance_error"], covariance_error)
            if n >= FACTOR_START:
                factor_error = np.linalg.norm(factor - run["factor"]) / np.linalg.norm(run["factor"])
                run["factor_error"] = max(run["factor_error"], factor_error)
    return state


def test_accuracy():
    try:
        import numpy as np
    except ImportError:
        check("accuracy test needs numpy", False)
        return

    runs = [(0, 4, 11), (17, 4, 12), (32, 10, 13), (63, 10, 14)]
    for run in accuracy_run(np, km.Estimator, runs):
        k = run["k"]
        print("accuracy group %2d k=%2d: R^H R error %.4f (bound %.3f), R error %.4f (bound %.3f)"
              % (run["group"], k, run["covariance_error"], COVARIANCE_BOUND[k],
                 run["factor_error"], FACTOR_BOUND[k]))
        check("covariance accuracy group %d" % run["group"], run["covariance_error"] <= COVARIANCE_BOUND[k])
        check("factor accuracy group %d" % run["group"], run["factor_error"] <= FACTOR_BOUND[k])

    for run in accuracy_run(np, km.Estimator, [(1, 4, 11), (33, 10, 13)], LOW_LEVEL):
        k = run["k"]
        print("accuracy at %d LSB rms, k=%2d: R^H R error %.4f (bound %.3f)"
              % (LOW_LEVEL, k, run["covariance_error"], LOW_LEVEL_BOUND[k]))
        check("low-level accuracy k=%d" % k, run["covariance_error"] <= LOW_LEVEL_BOUND[k])

    # negative control
    for run in accuracy_run(np, WithoutConjugation, [(0, 4, 11), (32, 10, 13)]):
        k = run["k"]
        print("negative control without conjugation, k=%2d: R^H R error %.4f" % (k, run["covariance_error"]))
        check("missing conjugation caught at k=%d" % k, run["covariance_error"] > COVARIANCE_BOUND[k])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    start = time.time()
    tests = [test_rounding, test_scale, test_compensation, test_micro_rotation,
             test_conjugation, test_quadrants, test_full_scale, test_zero_input,
             test_record_layout, test_beats, test_array_input, test_arguments, test_accuracy]
    for test in tests:
        try:
            test()
        except Exception as error:
            check(test.__name__ + " ran", False, "%s: %s" % (type(error).__name__, error))
    print("runtime %.1f s" % (time.time() - start))
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
