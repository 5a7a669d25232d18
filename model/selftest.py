import filecmp
import math
import os
import random
import sys
import tempfile

import cases
import trf_model as model

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)
    return condition


def compare(expected, actual):
    """Mismatches between expected (value, mask) words and actual values."""
    problems = []
    if len(expected) != len(actual):
        problems.append("count {} against {}".format(len(actual), len(expected)))
    for index, ((value, mask), got) in enumerate(zip(expected, actual)):
        if (value ^ got) & mask:
            problems.append("word {}: {:032x} against {:032x} mask {:032x}".format(index, got, value, mask))
    return problems


def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    count = int(lines[0], 16)
    words = [int(line, 16) for line in lines[1:]]
    expect(count == len(words), "{}: count line {} for {} words".format(path, count, len(words)))
    return words


def normal_equations(hits, weights=None):
    """Floating-point weighted normal equations of the linear model, with one weight a measurement."""
    normal = [[0.0] * 4 for _ in range(4)]
    right = [0.0] * 4
    for index, (m, h, s) in enumerate(model.measurements(hits)):
        row = [value / model.ONE for value in h]
        weight = (s / 256.0) ** 2 * (1.0 if weights is None else weights[index])
        for i in range(4):
            right[i] += weight * row[i] * m
            for j in range(4):
                normal[i][j] += weight * row[i] * row[j]
    return normal, right


def gauss(normal, right):
    normal = [list(row) for row in normal]
    right = list(right)
    for column in range(4):
        pivot = normal[column][column]
        for row in range(column + 1, 4):
            factor = normal[row][column] / pivot
            for j in range(4):
                normal[row][j] -= factor * normal[column][j]
            right[row] -= factor * right[column]
    solution = [0.0] * 4
    for i in (3, 2, 1, 0):
        solution[i] = (right[i] - sum(normal[i][j] * solution[j] for j in range(i + 1, 4))) / normal[i][i]
    return solution


def least_squares(hits):
    """Floating-point weighted least squares of the linear model."""
    return gauss(*normal_equations(hits))


def huber_irls(start, hits, constants):
    """Floating-point Huber fit of len(constants) passes from start. Each pass weighs a measurement by
    min(1, c / |u|), u its residual in sigma at the parameters of the pass before, or by 1 where c is
    None. Returns the parameters and their standard errors in the last pass, both in header units."""
    p = [float(value) for value in start]
    for constant in constants:
        weights = []
        for m, h, s in model.measurements(hits):
            u = (m - sum(h[i] * p[i] for i in range(4)) / model.ONE) * s / 256.0
            weights.append(1.0 if constant is None else model.huber(abs(u), constant))
        normal, right = normal_equations(hits, weights)
        p = gauss(normal, right)
    errors = [math.sqrt(gauss(normal, [float(i == j) for j in range(4)])[i]) for i in range(4)]
    return p, errors


# PACKING

def test_packing():
    generator = random.Random(1)
    for _ in range(200):
        value = generator.randint(-(1 << 23), (1 << 23) - 1)
        expect(model.to_signed(model.to_unsigned(value, 24), 24) == value, "signed round trip {}".format(value))

    start = [-32768, 32767, -1, 1234]
    hits = [(511, -32768, 32767), (0, 5, -5)]
    words = model.candidate_packet(0xBEEF, start, hits, flags=0xA, junk=generator)
    expect([last for _, last in words] == [0, 0, 0, 1], "candidate last flags")
    header, params = words[0][0], words[1][0]
    expect(model.field(header, 63, 63) == 0, "candidate type bit")
    expect(model.field(header, 55, 52) == 2, "hit count field")
    expect(model.field(header, 51, 48) == 0xA, "header flags field")
    expect(model.field(header, 15, 0) == 0xBEEF, "candidate ID field")
    expect([model.to_signed(model.field(params, 16 * i + 15, 16 * i), 16) for i in range(4)] == start,
           "first-fit parameters")
    hit = words[3][0]
    expect(model.field(hit, 8, 0) == 0 and model.to_signed(model.field(hit, 31, 16), 16) == 5
           and model.to_signed(model.field(hit, 47, 32), 16) == -5, "hit word fields")

    word = model.geometry_word(60000, -3000, 256, 128)
    expect(word == 60000 | (65536 - 3000) << 16 | 256 << 32 | 128 << 48, "geometry word")
    packet = model.config_packet(1, 200, [1, 2, 3], 0x1234)
    expect(packet[0][0] == (1 << 63) | (1 << 56) | (200 << 16) | 0x1234, "configuration header")
    expect([last for _, last in packet] == [0, 0, 0, 1], "configuration last flags")

    value = model.result_word(0x4321, 0x5, True, False, [-2, 3, -32768, 32767], 0xABCDEF, 0x9876, True)
    decoded = model.decode_result(value)
    expect(decoded == {"p": [-2, 3, -32768, 32767], "id": 0x4321, "chi2": 0xABCDEF, "wsum": 0x9876,
                       "flags": 5, "framing": 1, "above": 0, "singular": 1, "echo": 0}, "result round trip")
    expect(model.chi2_out(-5) == 0 and model.chi2_out(1 << 40) == (1 << 24) - 1
           and model.chi2_out(0x1FF) == 1, "chi-square output")
    expect(model.wsum_out(16 * 65535) == 32767 and model.wsum_out(1 << 30) == 65535, "weight sum output")


# FIT

def test_fit():
    generator = random.Random(2)
    geometry = model.geometry_table()
    tukey = model.weight_table("tukey", model.STANDARD_TUKEY)
    plain = [32767] * 256

    # fixed point against floating point, plain least squares
    # The prediction rounds down, so p0 and p2 sit about half a unit high.
    worst = 0.0
    for _ in range(30):
        truth = model.random_truth(generator)
        hits = model.expand_hits(model.track_hits(generator, truth, model.layer_modules(generator, 8), geometry),
                                 geometry)
        result = model.fit(model.first_fit(generator, truth), hits, plain)
        reference = least_squares(hits)
        worst = max(worst, max(abs(result["p"][i] / 256.0 - reference[i]) for i in range(4)))
        expect(not result["singular"], "clean track singular")
    expect(worst < 2.0, "fixed point {:.3f} from floating-point least squares".format(worst))

    # clean tracks under Tukey land near the truth
    start_error = 0
    end_error = 0
    for _ in range(30):
        truth = model.random_truth(generator)
        hits = model.expand_hits(model.track_hits(generator, truth, model.layer_modules(generator, 8), geometry),
                                 geometry)
        start = model.first_fit(generator, truth)
        result = model.fit(start, hits, tukey)
        start_error += sum(abs(a - b) for a, b in zip(start, truth))
        end_error += sum(abs(a - b) for a, b in zip(result["p_out"], truth))
        expect(all(abs(a - b) <= limit for a, b, limit in zip(result["p_out"], truth, (6, 12, 12, 16))),
               "fit {} far from truth {}".format(result["p_out"], truth))
    expect(end_error * 5 < start_error, "fit error {} against start {}".format(end_error, start_error))

    # an outlier gets weight near 0 in the last pass
    rejected = 0
    for _ in range(20):
        truth = model.random_truth(generator)
        modules = model.layer_modules(generator, 8)
        hits = model.expand_hits(model.track_hits(generator, truth, modules, geometry, outliers=(3,),
                                                  outlier_size=40), geometry)
        result = model.fit(model.first_fit(generator, truth), hits, tukey)
        steps = result["passes"][3]["steps"]
        weight = tukey[192 + steps[6]]
        others = [tukey[192 + k] for index, k in enumerate(steps) if index != 6]
        rejected += weight < 328 and min(others) > 8192
    expect(rejected == 20, "outlier rejected in {} of 20 fits".format(rejected))

    # no hits
    for start in ([0, 0, 0, 0], [-32768, 32767, 17, -3]):
        result = model.fit(start, [], tukey)
        expect(result["p_out"] == start and result["singular"] and result["chi2_out"] == 0
               and result["wsum_out"] == 0, "0-hit candidate {}".format(start))


# WEIGHT STEPS

def test_steps():
    top = 1 << 17
    steps = [model.step_of(a) for a in range(top + 1)]
    bounds = [model.step_bounds(k) for k in range(model.STEPS)]

    # every magnitude within its step
    outside = [a for a, k in enumerate(steps)
               if not (bounds[k][0] <= a < bounds[k][1] or (k == model.STEPS - 1 and a == top == bounds[k][1]))]
    expect(not outside, "{} magnitudes outside their step, first {}".format(len(outside), outside[:4]))
    expect(steps[0] == 0 and all(0 <= after - before <= 1 for before, after in zip(steps, steps[1:])),
           "steps fall or skip with the magnitude")
    expect(steps[top - 1] == steps[top] == model.STEPS - 1, "step 63 does not hold 131071 and 131072")

    # widths of 1/8, 1/4 and 1/2 sigma below 8 sigma, then four steps an octave
    widths = [high - low for low, high in bounds[:32]]
    expect(widths == [8] * 16 + [16] * 8 + [32] * 8, "step widths below 8 sigma {}".format(widths))
    expect(bounds[0][0] == 0 and all(bounds[k][1] == bounds[k + 1][0] for k in range(model.STEPS - 1)),
           "step bounds leave gaps")
    expect(all(bounds[k + 4] == (2 * bounds[k][0], 2 * bounds[k][1]) for k in range(32, model.STEPS - 4))
           and bounds[-1] == (7 << 14, top), "octave steps {}".format(bounds[32:]))

    # the residual reads the same step, with s = 4 (u = res) and at the rails
    wrong = [value for value in range(-32768, 32768)
             if model.residual(value, model.row_phi(0, 0), 4, [0] * 4)[3] != model.step_of(abs(value))]
    expect(not wrong, "residual step differs at u {}".format(wrong[:4]))
    for m, s, p0 in ((32767, 8, -(32768 << 8)), (-32768, 16, 32767 << 8), (32767, 65535, 0)):
        _, u, _, k = model.residual(m, model.row_phi(0, 0), s, [p0, 0, 0, 0])
        expect(abs(u) >= 131070 and k == model.STEPS - 1, "u {} reads step {}".format(u, k))


# ROBUST FIT

OUTLIER_SIGMAS = (50, 100, 200, 500)
OUTLIER_TRACKS = 40
ERROR_LIMIT = 2.0
MEAN_LIMIT = 1.5


def test_huber_outliers():
    generator = random.Random(4)
    geometry = model.geometry_table()
    huber = model.weight_table("huber", model.STANDARD_HUBER)

    # fixed point against floating-point Huber, one r-phi outlier
    # Each parameter is held to ERROR_LIMIT of its own standard error in the floating-point fit, not
    # to a fixed number of units. Four passes do not converge where pass 0 is pulled far by an
    # outlier on an inner layer, and the small differences of the table's step-centre weights and of
    # the rounded prediction then carry into the later passes in proportion to those errors, which
    # run from 0.8 to 5 units on p0 and from 1.4 to 8 on p1 here. The mean p0 distance is held to
    # MEAN_LIMIT units, the half unit that the rounded prediction adds and about one hit sigma.
    for sigmas in OUTLIER_SIGMAS:
        beyond = 0
        worst = 0.0
        total = 0.0
        for _ in range(OUTLIER_TRACKS):
            truth = model.random_truth(generator)
            modules = model.layer_modules(generator, 8)
            outlier = generator.randrange(8)
            size = generator.choice((-1, 1)) * round(sigmas * 256 / geometry[modules[outlier]][2])
            hits = model.expand_hits(model.track_hits(generator, truth, modules, geometry, outliers=(outlier,),
                                                      outlier_size=size), geometry)
            start = model.first_fit(generator, truth)
            result = model.fit(start, hits, huber)
            reference, errors = huber_irls(start, hits, model.STANDARD_HUBER)
            distance = [abs(result["p"][i] / 256.0 - reference[i]) for i in range(4)]
            spread = max(distance[i] / errors[i] for i in range(4))
            beyond += spread > ERROR_LIMIT
            worst = max(worst, spread)
            total += distance[0]
        expect(beyond == 0, "outliers of {} sigma: {} of {} fits beyond {} standard errors of floating-point Huber, "
               "worst {:.1f}".format(sigmas, beyond, OUTLIER_TRACKS, ERROR_LIMIT, worst))
        expect(total / OUTLIER_TRACKS < MEAN_LIMIT, "outliers of {} sigma: p0 {:.2f} units from floating-point "
               "Huber on average".format(sigmas, total / OUTLIER_TRACKS))

    # the outlier candidate at the ports, each parameter within one unit of floating-point Huber
    top = model.TrfModel()
    top.packet(model.geometry_packet(geometry, 0, 128, 1))
    top.packet(model.weight_packet(huber, 0, 256, 2))
    words = cases.OUTLIER_CANDIDATE
    value, mask = top.packet([(word, int(index == len(words) - 1)) for index, word in enumerate(words)])
    decoded = model.decode_result(value)
    start = [model.to_signed(model.field(words[1], 16 * i + 15, 16 * i), 16) for i in range(4)]
    hits = [(model.field(word, 8, 0), model.to_signed(model.field(word, 31, 16), 16),
             model.to_signed(model.field(word, 47, 32), 16)) for word in words[2:]]
    reference, _ = huber_irls(start, model.expand_hits(hits, geometry), model.STANDARD_HUBER)
    expect(mask == model.MASK128 and decoded["id"] == 0x123 and decoded["singular"] == 0
           and all(abs(decoded["p"][i] - reference[i]) <= 1.0 for i in range(4)),
           "outlier candidate gives p {} against floating-point Huber ({})".format(
               decoded["p"], ", ".join("{:.1f}".format(value) for value in reference)))


# TOP

def configured_model():
    top = model.TrfModel()
    top.packet(model.geometry_packet(cases.STANDARD_GEOMETRY, 0, 128, 1))
    top.packet(model.weight_packet(cases.STANDARD_WEIGHTS, 0, 256, 2))
    return top


def test_top():
    generator = random.Random(3)
    top = configured_model()

    def run(count, received, **options):
        hits = [(generator.randrange(128), generator.randint(-99, 99), generator.randint(-99, 99))
                for _ in range(received)]
        value, mask = top.packet(model.candidate_packet(7, [1, 2, 3, 4], hits, count=count, **options))
        expect(mask == model.MASK128, "configured candidate masked")
        return model.decode_result(value)

    # framing flags
    for count, received, framing, above in ((5, 5, 0, 0), (5, 3, 1, 0), (5, 7, 1, 0), (8, 10, 1, 0),
                                            (9, 8, 1, 1), (9, 9, 0, 1), (12, 12, 0, 1), (15, 12, 1, 1),
                                            (0, 0, 0, 0), (0, 2, 1, 0)):
        decoded = run(count, received)
        expect((decoded["framing"], decoded["above"]) == (framing, above),
               "framing of count {} with {} hit words".format(count, received))
    for count in (0, 3):
        decoded = run(count, 0, last_on_header=True)
        expect(decoded["p"] == [0, 0, 0, 0] and decoded["singular"] == 1
               and decoded["framing"] == int(count != 0), "cand_last on word 0, count {}".format(count))

    # stored hits: the first min(N, 8) words
    hits = [(generator.randrange(128), generator.randint(-99, 99), generator.randint(-99, 99)) for _ in range(10)]
    short = top.packet(model.candidate_packet(9, [5, 6, 7, 8], hits[:8]))[0]
    long = top.packet(model.candidate_packet(9, [5, 6, 7, 8], hits, count=8))[0]
    expect(short ^ long == 1 << 124, "hits after the eighth are dropped")

    # echo
    value, _ = top.packet(model.config_packet(1, 250, [7] * 10, 0x5A5A))
    expect(value == (1 << 127) | (0x5A5A << 64) | (10 << 32) | (1 << 16) | 250, "weight echo")
    expect(top.weights[3] == 7 and top.weights[249] != 7, "weight address wraps at 256")
    value, _ = top.packet(model.config_packet(0, 300, [0] * 1100, 0x0102))
    expect(model.decode_echo(value) == {"start": 300, "target": 0, "count": 1023, "id": 0x0102, "echo": 1},
           "geometry echo saturates")
    value, _ = top.packet(model.config_packet(0, 5, [], 3))
    expect(value == (1 << 127) | (3 << 64) | 5, "empty configuration echo")

    # never configured: masked, but ID, flags and framing kept
    fresh = model.TrfModel()
    fresh.packet(model.weight_packet(cases.STANDARD_WEIGHTS, 0, 256, 1))
    value, mask = fresh.packet(model.candidate_packet(0x77, [1, 2, 3, 4], [(300, 1, 2)], count=2, flags=3))
    expect(mask == model.UNCONFIGURED_MASK and model.decode_result(value)["id"] == 0x77
           and model.decode_result(value)["framing"] == 1 and model.decode_result(value)["flags"] == 3,
           "unwritten geometry masks the fit")
    value, mask = fresh.packet(model.candidate_packet(0x78, [1, 2, 3, 4], [], flags=3))
    expect(mask == model.MASK128 and model.decode_result(value)["p"] == [1, 2, 3, 4], "0 hits need no table")
    partial = model.TrfModel()
    partial.packet(model.geometry_packet(cases.STANDARD_GEOMETRY, 0, 128, 1))
    partial.packet(model.weight_packet(cases.STANDARD_WEIGHTS, 0, 192, 2))
    value, mask = partial.packet(model.candidate_packet(1, [1, 2, 3, 4], [(3, 1, 2), (20, 5, 6)]))
    expect(mask == model.UNCONFIGURED_MASK, "unwritten weight of pass 3 masks the fit")

    # reset: the table of an open configuration packet becomes unwritten as a whole
    kept = configured_model()
    probe = model.candidate_packet(4, [1, 2, 3, 4], [(3, 1, 2), (20, 5, 6)])
    before = kept.packet(probe)
    kept.reset()
    kept.reset([model.candidate_packet(5, [1, 2, 3, 4], [(7, 1, 2)])[:2]])
    expect(kept.packet(probe) == before, "tables kept through a reset outside every window")
    kept.reset([model.geometry_packet(cases.STANDARD_GEOMETRY, 100, 4, 6)[:2]])
    expect(not any(kept.geometry_written) and all(kept.weight_written)
           and kept.packet(probe)[1] == model.UNCONFIGURED_MASK, "reset in a geometry window")
    kept.packet(model.geometry_packet(cases.STANDARD_GEOMETRY, 0, 128, 7))
    expect(kept.packet(probe) == before, "geometry loaded again after the reset")
    kept.reset([model.weight_packet(cases.STANDARD_WEIGHTS, 0, 256, 8)])
    expect(all(kept.geometry_written[:128]) and not any(kept.weight_written)
           and kept.packet(probe)[1] == model.UNCONFIGURED_MASK, "reset in a weight window")


# CASE FILES

def test_case_files():
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
        with open(os.devnull, "w") as quiet:
            stdout = sys.stdout
            sys.stdout = quiet
            try:
                cases.main([first])
                cases.main([second])
            finally:
                sys.stdout = stdout
        names = sorted(os.listdir(first))
        expect(len(names) == 26, "{} generated files".format(len(names)))
        for name in names:
            expect(filecmp.cmp(os.path.join(first, name), os.path.join(second, name), shallow=False),
                   "{} differs between two runs".format(name))
            expect(filecmp.cmp(os.path.join(first, name), os.path.join(folder, name), shallow=False),
                   "tests/cases/{} is not what the generator writes".format(name))

    # every case replayed from its files
    state = None
    for name in ("random", "workload", "backpressure", "lane_order", "framing", "stream", "config",
                 "reset_a", "reset_b", "unconfigured", "reset_min", "pivot_band"):
        inputs = read_hex(os.path.join(folder, name + ".in.hex"))
        expected = [(word & model.MASK128, word >> 128)
                    for word in read_hex(os.path.join(folder, name + ".exp.hex"))]
        words = [(word & model.MASK64, word >> 64) for word in inputs]
        expect(all(last in (0, 1) for _, last in words), name + " input flags")
        expect(len(inputs) <= cases.MAX_INPUTS and len(expected) <= cases.MAX_OUTPUTS, name + " size")
        top = model.TrfModel() if name in ("random", "unconfigured") else state
        actual = [value for value, _ in top.run_words(words)]
        problems = compare(expected, actual)
        expect(not problems, "{}: {}".format(name, problems[:3]))
        if name == "random":
            state = top

        # the comparison must catch a corrupted expected word
        if expected:
            index = len(expected) // 2
            value, mask = expected[index]
            bit = max(position for position in range(128) if mask >> position & 1)
            corrupted = list(expected)
            corrupted[index] = (value ^ (1 << bit), mask)
            expect(len(compare(corrupted, actual)) == 1, name + ": corrupted word not caught")
            expect(compare(expected[:-1], actual), name + ": missing word not caught")


# RESET CASES

def test_reset_cases():
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb"))
    import reset_cases
    with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
        with open(os.devnull, "w") as quiet:
            stdout = sys.stdout
            sys.stdout = quiet
            try:
                reset_cases.main([first])
                reset_cases.main([second])
            finally:
                sys.stdout = stdout
        names = sorted(os.listdir(first))
        expect(names == ["reset_points.exp.hex", "reset_points.in.hex", "reset_points.reset.hex"],
               "reset case files {}".format(names))
        for name in names:
            expect(filecmp.cmp(os.path.join(first, name), os.path.join(second, name), shallow=False),
                   "{} differs between two runs".format(name))
            expect(filecmp.cmp(os.path.join(first, name), os.path.join(folder, name), shallow=False),
                   "tests/cases/{} is not what tb/reset_cases.py writes".format(name))

    # each reset entry lies inside the case, in order, with its outputs counted
    inputs = read_hex(os.path.join(folder, "reset_points.in.hex"))
    outputs = read_hex(os.path.join(folder, "reset_points.exp.hex"))
    entries = read_hex(os.path.join(folder, "reset_points.reset.hex"))
    previous = 0
    for entry in entries:
        first, last, count = entry >> 64, (entry >> 48) & 0xFFFF, entry & 0xFFFF
        expect(previous < first <= last <= len(inputs) and count <= len(outputs),
               "reset entry {:020x} out of order".format(entry))
        previous = last


def main():
    for test in (test_packing, test_steps, test_fit, test_huber_outliers, test_top, test_case_files,
                 test_reset_cases):
        before = len(failures)
        try:
            test()
        except Exception as error:
            expect(False, "{} stopped: {}: {}".format(test.__name__, type(error).__name__, error))
        print("{}: {}".format(test.__name__, "pass" if len(failures) == before else "FAIL"))
    for message in failures:
        print("FAIL " + message)
    print("selftest: {} failures".format(len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
