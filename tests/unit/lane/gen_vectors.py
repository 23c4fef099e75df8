import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import mdet_model as model  # noqa: E402

F_MIN, F_MAX = -(1 << 15), (1 << 15) - 1
G_MIN, G_MAX = -(1 << 17), (1 << 17) - 1
THRESHOLD_MAX = 2048


def random_terms(rng):
    terms = []
    for _ in range(3):
        f = (rng.randint(F_MIN, F_MAX), rng.randint(F_MIN, F_MAX))
        c = (rng.randint(F_MIN, F_MAX), rng.randint(F_MIN, F_MAX))
        terms.append({"f": f, "c": c, "threshold": rng.randint(0, THRESHOLD_MAX)})
    return terms


def pick(rng, choices):
    return choices[rng.randrange(len(choices))]


def extreme_case(rng):
    f_set = [F_MIN, F_MAX, 0, 1, -1]
    g_set = [G_MIN, G_MAX, 0, 1, -1]
    terms = []
    for _ in range(3):
        terms.append({"f": (pick(rng, f_set), pick(rng, f_set)),
                      "c": (pick(rng, f_set), pick(rng, f_set)),
                      "threshold": pick(rng, [0, 1, THRESHOLD_MAX, THRESHOLD_MAX - 1])})
    entries = [pick(rng, g_set) for _ in range(16)]
    mf = [(pick(rng, g_set), pick(rng, g_set)) for _ in range(4)]
    return terms, entries, mf


def largest_case(sign):
    """Every Gram entry and matched filter at full scale, so hard symbols at +-3 give the largest sums."""
    terms = [{"f": (sign * F_MAX, sign * F_MAX), "c": (0, 0), "threshold": 0} for _ in range(3)]
    entries = [G_MAX] * 4 + [G_MAX if sign > 0 else G_MIN] * 12
    mf = [(-sign * G_MAX, -sign * G_MAX) for _ in range(4)]
    return terms, entries, mf


def boundary_case(rng):
    """c = 0 so every hard estimate equals f, placed on and next to the slicing thresholds."""
    terms = []
    for _ in range(3):
        threshold = pick(rng, [0, 1, THRESHOLD_MAX, rng.randint(0, THRESHOLD_MAX)])
        f = tuple(pick(rng, [threshold, threshold - 1, -threshold, -threshold - 1, 0, -1]) for _ in range(2))
        terms.append({"f": f, "c": (0, 0), "threshold": threshold})
    entries = [rng.randint(G_MIN, G_MAX) for _ in range(16)]
    mf = [(rng.randint(G_MIN, G_MAX), rng.randint(G_MIN, G_MAX)) for _ in range(4)]
    return terms, entries, mf


def detected_case(rng, zero_column=False, noise_var=None):
    """Lane inputs produced by the model's own front end from a random channel."""
    scale = rng.choice([64, 512, 2047])
    channel = [[(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(4)] for _ in range(4)]
    if zero_column:
        column = rng.randrange(4)
        for r in range(4):
            channel[r][column] = (0, 0)
    samples = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)]
    priors = [[rng.randint(-8, 7) for _ in range(4)] for _ in range(4)]
    enum_layer = rng.randrange(4)
    if noise_var is None:
        noise_var = rng.choice([0, 1, rng.randint(0, 65535)])
    entries = model.gram(channel)
    mf = model.matched_filter(channel, samples)
    mapped = model.prior_map(priors, rng.random() < 0.5, enum_layer, noise_var)
    terms, _ = model.inversion(entries, mf, mapped, enum_layer)
    return terms, entries, mf, enum_layer


def pack(values, width):
    word = 0
    for n, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * n)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    cases = []
    for sign in (1, -1):
        for enum_layer in range(4):
            cases.append(largest_case(sign) + (enum_layer,))
    cases.append(([{"f": (0, 0), "c": (0, 0), "threshold": 0}] * 3, [0] * 16, [(0, 0)] * 4, 0))
    for enum_layer in range(4):
        cases.append(detected_case(rng, zero_column=True, noise_var=0)[:3] + (enum_layer,))
    while len(cases) < args.count:
        kind = rng.randrange(5)
        if kind == 0:
            terms, entries, mf = extreme_case(rng)
            cases.append((terms, entries, mf, rng.randrange(4)))
        elif kind == 1:
            terms, entries, mf = boundary_case(rng)
            cases.append((terms, entries, mf, rng.randrange(4)))
        elif kind == 2:
            entries = [rng.randint(G_MIN, G_MAX) for _ in range(16)]
            mf = [(rng.randint(G_MIN, G_MAX), rng.randint(G_MIN, G_MAX)) for _ in range(4)]
            cases.append((random_terms(rng), entries, mf, rng.randrange(4)))
        else:
            cases.append(detected_case(rng, zero_column=rng.random() < 0.2))

    columns = {name: [] for name in ("meta", "enum", "gap", "filter_f", "filter_c", "thresholds",
                                      "gram", "mf", "distances", "minima", "best")}
    largest = 0
    for number, (terms, entries, mf, enum_layer) in enumerate(cases):
        distances = [model.candidate_distance(entries, mf, terms, enum_layer, k) for k in range(16)]
        minima, best = model.min_search(distances)
        largest = max(largest, max(abs(d) for d in distances))
        columns["meta"].append((number * 40503 + rng.randrange(1 << 17)) & 0x1FFFF)
        columns["enum"].append(enum_layer)
        columns["gap"].append(0 if rng.random() < 0.7 else rng.randint(1, 20))
        columns["filter_f"].append(pack([v for t in terms for v in t["f"]], 16))
        columns["filter_c"].append(pack([v for t in terms for v in t["c"]], 16))
        columns["thresholds"].append(pack([t["threshold"] for t in terms], 12))
        columns["gram"].append(model.pack_gram(entries))
        columns["mf"].append(pack([v for pair in mf for v in pair], 18))
        columns["distances"].append(pack(distances, 28))
        columns["minima"].append(pack([minima[j][b] for j in range(4) for b in range(2)], 28))
        columns["best"].append(best)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    widths = {"meta": 17, "enum": 2, "gap": 8, "filter_f": 96, "filter_c": 96, "thresholds": 36,
              "gram": 288, "mf": 144, "distances": 448, "minima": 224, "best": 4}
    for name, values in columns.items():
        digits = (widths[name] + 3) // 4
        (out / f"{name}.hex").write_text("".join(f"{v:0{digits}x}\n" for v in values))
    (out / "count.hex").write_text(f"{len(cases):08x}\n")
    print(f"{len(cases)} REs written to {out}, largest |distance| {largest}")


if __name__ == "__main__":
    main()
