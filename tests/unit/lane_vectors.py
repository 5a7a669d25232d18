"""Writes the lane testbench's vectors from the reference model.

Usage: python3 tests/unit/lane_vectors.py OUTPUT_FOLDER [SEED]

Two sets are written, each a weight table, slot images and expected result
words: "track" has fitted tracks through the standard Tukey table, "wide" has
hit fields and weights drawn over their whole ranges to reach every
saturation. Each set opens with back-to-back candidates of 8, 0, 1 and 6 hits.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import trf_model as model

SLOT_WORDS = 32
OPENING = (8, 0, 1, 6)


def track_hits(generator, count, geometry):
    """Hits along a helix in header units, with noise and an outlier."""
    truth = [generator.randint(-2000, 2000) for _ in range(4)]
    hits = []
    for layer in range(count):
        r, q, s_phi, s_z = geometry[layer * model.MODULES_PER_LAYER + generator.randrange(16)]
        m_phi = round(truth[0] + (r * truth[1] + q * truth[2]) / model.ONE + generator.gauss(0, 1))
        m_z = round(truth[2] + r * truth[3] / model.ONE + generator.gauss(0, 2))
        if generator.random() < 0.1:
            m_phi += generator.choice((-1, 1)) * generator.randint(20, 400)
        hits.append((model.sat(m_phi, 16), model.sat(m_z, 16), r, q, s_phi, s_z))
    start = [model.sat(value + generator.randint(-40, 40), 16) for value in truth]
    return start, hits


def wide_hits(generator, count):
    def signed16():
        return generator.randint(-32768, 32767)

    hits = []
    for _ in range(count):
        hits.append((signed16(), signed16(), generator.randint(0, 65535), signed16(),
                     generator.randint(0, 65535), generator.randint(0, 65535)))
    return [signed16() for _ in range(4)], hits


def slot_image(generator, cid, flags, framing, above, start, hits):
    """Context and hit words; words never written by the dispatcher get noise."""
    words = [generator.getrandbits(32) for _ in range(SLOT_WORDS)]
    words[0] = (cid | flags << 16 | len(hits) << 20 | int(framing) << 24 | int(above) << 25
                | generator.getrandbits(6) << 26)
    words[1] = model.to_unsigned(start[0], 16) | model.to_unsigned(start[1], 16) << 16
    words[2] = model.to_unsigned(start[2], 16) | model.to_unsigned(start[3], 16) << 16
    for j, (m_phi, m_z, r, q, s_phi, s_z) in enumerate(hits):
        words[8 + 3 * j] = model.to_unsigned(m_phi, 16) | model.to_unsigned(m_z, 16) << 16
        words[9 + 3 * j] = r | model.to_unsigned(q, 16) << 16
        words[10 + 3 * j] = s_phi | s_z << 16
    return words


def write_set(folder, name, generator, weights, counts, make_hits):
    slots = []
    expected = []
    for index, count in enumerate(counts):
        cid = generator.getrandbits(16)
        flags = generator.getrandbits(4)
        framing = generator.random() < 0.2
        above = generator.random() < 0.1
        start, hits = make_hits(count)
        fit = model.fit(start, hits, weights)
        slots.extend(slot_image(generator, cid, flags, framing, above, start, hits))
        expected.append(model.result_word(cid, flags, framing, above, fit["p_out"],
                                          fit["chi2_out"], fit["wsum_out"], fit["singular"]))
    with open(os.path.join(folder, name + "_weights.hex"), "w") as handle:
        handle.writelines("{:08x}\n".format(word | generator.getrandbits(16) << 16) for word in weights)
    with open(os.path.join(folder, name + "_slots.hex"), "w") as handle:
        handle.writelines("{:08x}\n".format(word) for word in slots)
    with open(os.path.join(folder, name + "_expected.hex"), "w") as handle:
        handle.writelines("{:032x}\n".format(word) for word in expected)
    with open(os.path.join(folder, name + "_count.hex"), "w") as handle:
        handle.write("{:08x}\n".format(len(counts)))
    print("{}: {} candidates, {} singular".format(
        name, len(counts), sum((word >> 126) & 1 for word in expected)))


def main(argv):
    folder = argv[1]
    generator = random.Random(int(argv[2]) if len(argv) > 2 else 11)
    os.makedirs(folder, exist_ok=True)
    geometry = model.geometry_table()

    counts = list(OPENING) + [generator.randint(0, 8) for _ in range(36)] + [8] * 4
    write_set(folder, "track", generator, model.weight_table("tukey", model.STANDARD_TUKEY), counts,
              lambda count: track_hits(generator, count, geometry))

    weights = [generator.randint(0, 65535) for _ in range(model.WEIGHT_WORDS)]
    counts = list(OPENING) + [generator.randint(0, 8) for _ in range(36)]
    write_set(folder, "wide", generator, weights, counts, lambda count: wide_hits(generator, count))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
