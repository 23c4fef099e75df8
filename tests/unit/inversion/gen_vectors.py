import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import mdet_model as model  # noqa: E402

META_W = 17


def pack(fields):
    """fields are (value, width) pairs, first pair at bit 0."""
    word = 0
    position = 0
    for value, width in fields:
        word |= (value & ((1 << width) - 1)) << position
        position += width
    return word


def random_channel(rng, scale):
    return [[(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(4)] for _ in range(4)]


def random_priors(rng):
    return [[rng.randint(-8, 7) for _ in range(4)] for _ in range(4)]


def noise_level(rng):
    return rng.choice([0, 1, rng.randint(2, 64), rng.randint(0, 4000), rng.randint(0, 65535), 65535])


def detected_case(rng, kind):
    scale = rng.choice([40, 200, 700, 2047])
    channel = random_channel(rng, scale)
    if kind == "zero_column":
        for layer in rng.sample(range(4), rng.randint(1, 3)):
            for rx in range(4):
                channel[rx][layer] = (0, 0)
    if kind == "full_scale":
        channel = [[(rng.choice([-2048, 2047]), rng.choice([-2048, 2047])) for _ in range(4)] for _ in range(4)]
    if kind == "aligned":
        base = [(rng.randint(-2047, 2047), rng.randint(-2047, 2047)) for _ in range(4)]
        channel = [[base[rx] for _ in range(4)] for rx in range(4)]
    samples = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)]
    entries = model.gram(channel)
    mf = model.matched_filter(channel, samples)
    enum_layer = rng.randint(0, 3)
    noise = 0 if kind == "zero_noise" else noise_level(rng)
    mapped = model.prior_map(random_priors(rng), rng.random() < 0.7, enum_layer, noise)
    return entries, mf, mapped, enum_layer


def raw_case(rng):
    def value():
        return rng.choice([-131072, 131071, 0, rng.randint(-131072, 131071), rng.randint(-300, 300)])

    entries = [value() for _ in range(16)]
    mf = [(value(), value()) for _ in range(4)]
    mapped = []
    for _ in range(3):
        mean = (rng.randint(-256, 255), rng.randint(-256, 255))
        rho = rng.choice([0, 1, 262143, rng.randint(0, 262143), rng.randint(0, 64)])
        mapped.append((mean, rho))
    return entries, mf, mapped, rng.randint(0, 3)


def small_pivot_case(rng):
    """Pivots near the clamp, so the divider shifts by little or nothing, and extreme rho mean products."""
    entries = [rng.randint(-8, 40) for _ in range(4)]
    entries += [rng.choice([-131072, 131071, rng.randint(-131072, 131071), rng.randint(-64, 64)]) for _ in range(12)]
    mf = [(rng.choice([-131072, 131071, rng.randint(-131072, 131071)]), rng.randint(-131072, 131071)) for _ in range(4)]
    mapped = []
    for _ in range(3):
        mean = (rng.choice([-256, 255, rng.randint(-256, 255)]), rng.choice([-256, 255, rng.randint(-256, 255)]))
        rho = rng.choice([0, 1, rng.randint(0, 24), 262143])
        mapped.append((mean, rho))
    return entries, mf, mapped, rng.randint(0, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    kinds = ["random", "random", "random", "zero_column", "full_scale", "zero_noise", "aligned", "raw", "raw",
             "small_pivot"]
    inputs = []
    expected = []
    gaps = []
    for index in range(args.count):
        kind = kinds[index % len(kinds)]
        if index < 8:
            entries, mf, mapped, enum_layer = [0] * 16, [(0, 0)] * 4, [((0, 0), 0)] * 3, index % 4
        elif kind == "raw":
            entries, mf, mapped, enum_layer = raw_case(rng)
        elif kind == "small_pivot":
            entries, mf, mapped, enum_layer = small_pivot_case(rng)
        else:
            entries, mf, mapped, enum_layer = detected_case(rng, kind)
        terms, _ = model.inversion(entries, mf, mapped, enum_layer)

        meta = rng.getrandbits(META_W)
        gram_word = model.pack_gram(entries)
        mf_word = pack([v for pair in mf for v in ((pair[0], 18), (pair[1], 18))])
        means_word = pack([v for (mean, _) in mapped for v in ((mean[0], 9), (mean[1], 9))])
        rhos_word = pack([(rho, 18) for (_, rho) in mapped])
        inputs.append(pack([(gram_word, 288), (mf_word, 144), (means_word, 54), (rhos_word, 54),
                            (enum_layer, 2), (meta, META_W)]))

        f_word = pack([v for t in terms for v in ((t["f"][0], 16), (t["f"][1], 16))])
        c_word = pack([v for t in terms for v in ((t["c"][0], 16), (t["c"][1], 16))])
        gain_word = pack([(t["gain"], 15) for t in terms])
        threshold_word = pack([(t["threshold"], 12) for t in terms])
        expected.append(pack([(f_word, 96), (c_word, 96), (gain_word, 45), (threshold_word, 36)]))

        # back-to-back runs with occasional idle slots
        block = (index // 200) % 3
        gaps.append(1 if block == 0 else rng.choice([1, 1, 1, 2, 3]))

    with open(os.path.join(args.out, "inputs.hex"), "w") as handle:
        handle.writelines(f"{word:0160x}\n" for word in inputs)
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        handle.writelines(f"{word:072x}\n" for word in expected)
    with open(os.path.join(args.out, "gaps.hex"), "w") as handle:
        handle.writelines(f"{gap:02x}\n" for gap in gaps)
    with open(os.path.join(args.out, "count.txt"), "w") as handle:
        handle.write(f"{args.count}\n")


if __name__ == "__main__":
    main()
