import collections
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import gen_vectors  # noqa: E402
import mdet_model as model  # noqa: E402

# PREVIOUS DEFINITION
# Energy product rounded to Q.0 and saturated to 29 bits, then the scale product


def previous_scale(delta, scale):
    return model.sat(model.rnd(model.sat(delta, 29) * scale, 16), model.LLR_W)


def previous_deltas(value, gain):
    unit = model.rnd(gain, 4)
    threshold = model.rnd(gain, 3)
    if value > threshold:
        sign_delta = -8 * model.rnd(gain * (value - unit), 14)
    elif value < -threshold:
        sign_delta = -8 * model.rnd(gain * (value + unit), 14)
    else:
        sign_delta = -4 * model.rnd(gain * value, 14)
    magnitude_delta = 4 * model.rnd(gain * (abs(value) - threshold), 14)
    return sign_delta, magnitude_delta


def previous_generate(entries, terms, minima, best, enum_layer, scale):
    llrs = [[0] * 4 for _ in range(4)]
    for j in range(4):
        llrs[enum_layer][j] = previous_scale(minima[j][0] - minima[j][1], scale)
    symbol = model.candidate_symbol(best)
    for m, layer in enumerate(model.hard_layers(enum_layer)):
        est = model.hard_estimate(terms[m], symbol)
        energy = entries[layer]
        for axis in range(2):
            sign_delta, magnitude_delta = previous_deltas(est[axis], terms[m]["gain"])
            llrs[layer][axis] = previous_scale(model.sat(model.rnd(sign_delta * energy, 10), 29), scale)
            llrs[layer][axis + 2] = previous_scale(model.sat(model.rnd(magnitude_delta * energy, 10), 29), scale)
    return llrs


# BENCH RUNS
# Every RE pass of the bench runs goes through both definitions. An LLR counts as inside when
# neither definition saturates it.

current_generate = model.llr_generate
counts = collections.defaultdict(collections.Counter)
largest = []
run = ""


def both(entries, terms, minima, best, enum_layer, scale):
    new = current_generate(entries, terms, minima, best, enum_layer, scale)
    old = previous_generate(entries, terms, minima, best, enum_layer, scale)
    for layer in range(4):
        kind = "enumerated" if layer == enum_layer else "hard"
        for j in range(4):
            change = abs(new[layer][j] - old[layer][j])
            inside = all(value not in (31, -32) for value in (new[layer][j], old[layer][j]))
            for key in ((run, kind), ("all", kind), ("all", kind + " inside")):
                if key[1].endswith("inside") and not inside:
                    continue
                counts[key][change] += 1
            if change > 1 and len(largest) < 10:
                largest.append((run, kind, old[layer][j], new[layer][j], scale, entries[layer]))
    return new


model.llr_generate = both
for run in sys.argv[1:] or list(gen_vectors.RUNS):
    gen_vectors.RUNS[run]()

failed = False
for (name, kind), counter in sorted(counts.items()):
    total = sum(counter.values())
    changed = total - counter[0]
    spread = ", ".join(f"{size} LSB: {counter[size]}" for size in sorted(counter) if size)
    print(f"{name} {kind}: {total} LLRs, {changed} changed ({100.0 * changed / total:.2f}%)"
          f"{'; ' + spread if spread else ''}")
if not counts:
    print("no LLRs compared")
    failed = True
for name, kind, old, new, scale, energy in largest:
    print(f"  {name} {kind} LLR {old} now {new} at scale {scale}, energy {energy}")
if largest:
    failed = True
print("COMPARE FAIL" if failed else "COMPARE PASS")
sys.exit(1 if failed else 0)
