import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import mdet_model as model  # noqa: E402

START_COUNT = 640
LLR_COUNT = 800


def pack(fields):
    """fields: list of (value, width), first entry at the top bits."""
    word = 0
    width_total = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
        width_total += width
    digits = (width_total + 3) // 4
    return format(word, "0{}x".format(digits)), width_total


def pack_fields(values, width):
    word = 0
    for n, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * n)
    return word


# CHANNELS AND SAMPLES

EXTREMES = [-2048, -2047, -1, 0, 1, 2047]


def random_pair(rng, mode):
    if mode == "extreme":
        return rng.choice(EXTREMES), rng.choice(EXTREMES)
    if mode == "small":
        return rng.randint(-64, 63), rng.randint(-64, 63)
    return rng.randint(-2048, 2047), rng.randint(-2048, 2047)


def random_channel(rng, mode):
    channel = [[random_pair(rng, mode) for _ in range(4)] for _ in range(4)]
    if mode == "zero_column" or rng.random() < 0.05:
        layer = rng.randrange(4)
        for r in range(4):
            channel[r][layer] = (0, 0)
    return channel


def saturating_channel(rng, case):
    """Channels that drive every Gram and matched-filter entry to a limit."""
    if case == 0:
        return [[(-2048, -2048)] * 4 for _ in range(4)]
    if case == 1:
        return [[(2047, 2047)] * 4 for _ in range(4)]
    if case == 2:
        return [[(-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048)] for _ in range(4)]
    if case == 3:
        return [[(-2048, 2047), (-2048, -2048), (2047, -2048), (-2048, 2047)] for _ in range(4)]
    return [[(0, 0)] * 4 for _ in range(4)]


def start_vectors(rng):
    lines = []
    modes = ["full", "extreme", "small", "zero_column"]
    for n in range(START_COUNT):
        if n < 10:
            channel = saturating_channel(rng, n % 5)
            samples = [rng.choice([(-2048, -2048), (2047, 2047), (-2048, 2047)]) for _ in range(4)]
        else:
            mode = modes[n % len(modes)]
            channel = random_channel(rng, mode)
            samples = [random_pair(rng, "extreme" if mode == "extreme" else "full") for _ in range(4)]
        compute = 1 if (n < 10 or rng.random() < 0.5) else 0
        stored = [rng.randint(-(1 << 17), (1 << 17) - 1) for _ in range(16)]
        gram = model.gram(channel) if compute else stored
        mf = model.matched_filter(channel, samples)
        mf_word = 0
        for layer in range(4):
            mf_word |= (mf[layer][0] & 0x3FFFF) << (36 * layer)
            mf_word |= (mf[layer][1] & 0x3FFFF) << (36 * layer + 18)

        # prior mapper vector of the same index
        enum_layer = n % 4
        noise_choices = [0, 1, 2, 65535, rng.randint(0, 65535), rng.randint(0, 255)]
        noise = noise_choices[(n // 4) % len(noise_choices)]
        use = 0 if n % 7 == 3 else 1
        if n < 256:
            # every (sign, magnitude) pair of an axis, on every axis of every layer
            sign = (n % 16) - 8
            magnitude = (n // 16) - 8
            priors = [[sign, (sign + 3) % 16 - 8, magnitude, (magnitude + 5) % 16 - 8] for _ in range(4)]
            priors[(n + 1) % 4] = [magnitude, sign, sign, magnitude]
        else:
            priors = [[rng.randint(-8, 7) for _ in range(4)] for _ in range(4)]
        mapped = model.prior_map(priors, use, enum_layer, noise)
        means = 0
        rhos = 0
        for m, ((mean_re, mean_im), rho) in enumerate(mapped):
            means |= (mean_re & 0x1FF) << (18 * m)
            means |= (mean_im & 0x1FF) << (18 * m + 9)
            rhos |= (rho & 0x3FFFF) << (18 * m)

        text, _ = pack([
            (compute, 1),
            (model.pack_samples(samples), 96),
            (model.pack_channel(channel), 384),
            (model.pack_gram(stored), 288),
            (model.pack_gram(gram), 288),
            (mf_word, 144),
            (use, 1),
            (enum_layer, 2),
            (noise, 16),
            (model.pack_priors(priors), 64),
            (means, 54),
            (rhos, 54),
        ])
        lines.append(text)
    return lines


# LLR GENERATOR


def detected_case(rng):
    """Terms, minima and best of a full model run on a random RE."""
    channel = random_channel(rng, rng.choice(["full", "small", "zero_column"]))
    samples = [random_pair(rng, "full") for _ in range(4)]
    entries = model.gram(channel)
    mf = model.matched_filter(channel, samples)
    priors = [[rng.randint(-8, 7) for _ in range(4)] for _ in range(4)]
    settings = {
        "enum_layer": rng.randrange(4),
        "noise_var": rng.choice([0, 1, rng.randint(0, 4000), rng.randint(0, 65535)]),
        "llr_scale": rng.choice([0, 65535, rng.randint(0, 65535), rng.randint(0, 4096)]),
    }
    _, trace = model.detect(entries, mf, priors, rng.random() < 0.6, settings)
    return entries, trace["terms"], trace["minima"], trace["best"], settings["enum_layer"], settings["llr_scale"]


def random_case(rng):
    """Terms over the full port ranges, including the limits of every field."""
    def pick(low, high):
        roll = rng.random()
        if roll < 0.15:
            return low
        if roll < 0.3:
            return high
        if roll < 0.4:
            return 0
        return rng.randint(low, high)

    terms = []
    for _ in range(3):
        gain = rng.choice([0, 1, 16384, 32767, rng.randint(0, 16384), rng.randint(0, 32767)])
        terms.append({
            "f": (pick(-32768, 32767), pick(-32768, 32767)),
            "c": (pick(-32768, 32767), pick(-32768, 32767)),
            "gain": gain,
        })
    entries = [pick(-(1 << 17), (1 << 17) - 1) for _ in range(16)]
    minima = [[pick(-(1 << 27), (1 << 27) - 1) for _ in range(2)] for _ in range(4)]
    best = rng.randrange(16)
    enum_layer = rng.randrange(4)
    scale = rng.choice([0, 1, 65535, rng.randint(0, 65535), rng.randint(0, 1024)])
    return entries, terms, minima, best, enum_layer, scale


def llr_vectors(rng):
    lines = []
    for n in range(LLR_COUNT):
        if n % 2:
            entries, terms, minima, best, enum_layer, scale = random_case(rng)
        else:
            entries, terms, minima, best, enum_layer, scale = detected_case(rng)
        llrs = model.llr_generate(entries, terms, minima, best, enum_layer, scale)
        f_word = pack_fields([part for term in terms for part in term["f"]], 16)
        c_word = pack_fields([part for term in terms for part in term["c"]], 16)
        gain_word = pack_fields([term["gain"] for term in terms], 15)
        minima_word = pack_fields([minima[j][b] for j in range(4) for b in range(2)], 28)
        text, _ = pack([
            (enum_layer, 2),
            (scale, 16),
            (f_word, 96),
            (c_word, 96),
            (gain_word, 45),
            (model.pack_gram(entries) & ((1 << 72) - 1), 72),
            (minima_word, 224),
            (best, 4),
            (model.pack_llrs(llrs), 96),
        ])
        lines.append(text)
    return lines


def main():
    out_dir = sys.argv[1] if len(sys.argv) > 1 else os.path.join(HERE, "..", "..", "..", "build", "unit", "front")
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    os.makedirs(out_dir, exist_ok=True)
    rng = random.Random(seed)
    for name, lines in (("start.hex", start_vectors(rng)), ("llr.hex", llr_vectors(rng))):
        with open(os.path.join(out_dir, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("wrote {} vectors to {}".format(len(lines), os.path.join(out_dir, name)))


if __name__ == "__main__":
    main()
