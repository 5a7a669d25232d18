"""Writes random solver vectors in the layout of the solver case file, from the reference model.

Usage: python3 tests/unit/solver_vectors.py OUTPUT [COUNT] [SEED]
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import cases
import trf_model as model


def random_matrix(generator):
    """Upper triangle from random rows, mostly well conditioned, at random scales."""
    scale = generator.randint(2, 19)
    rows = [[generator.randint(-(1 << scale), 1 << scale) for _ in range(4)]
            for _ in range(generator.randint(4, 24))]
    A = cases.symmetric_from_rows(rows)
    if generator.random() < 0.2:
        # large off-diagonal terms drive L and the sums into saturation
        A = [value * generator.randint(1, 64) if index not in (0, 4, 7, 9) else value
             for index, value in enumerate(A)]
    return [model.wrap40(value) for value in A]


def main(argv):
    path = argv[1]
    count = int(argv[2]) if len(argv) > 2 else 4096
    generator = random.Random(int(argv[3]) if len(argv) > 3 else 5)
    lines = []
    singular_count = 0
    for _ in range(count):
        A = random_matrix(generator)
        b_scale = generator.randint(8, 39)
        b = [generator.randint(-(1 << b_scale), (1 << b_scale) - 1) for _ in range(4)]
        p = [generator.randint(-(1 << 23), (1 << 23) - 1) for _ in range(4)]
        line, singular = cases.solver_line(A, b, p)
        lines.append(line)
        singular_count += singular
    cases.write_lines(path, lines, cases.SOLVER_DIGITS)
    print("{}: {} vectors, {} singular".format(path, count, singular_count))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
