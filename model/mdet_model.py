# ROUNDING AND SATURATION


def rnd(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def usat(value, width):
    return max(0, min((1 << width) - 1, value))


# FORMATS

SAMPLE_W = 12
GRAM_W = 18
MF_SHIFT = 8
MEAN_FRAC = 6
VAR_FLOOR = 8
NO_PRIOR_VAR = 640
PIVOT_MIN = 16
PIVOT_W = 18
FACTOR_FRAC = 14
FACTOR_W = 18
RHS_W = 20
SOLVE_FRAC = 10
SOLVE_W = 18
FILTER_W = 16
GAIN_ONE = 1 << FACTOR_FRAC
DIST_W = 28
LLR_W = 6
SCALE_SHIFT = 16
LLR_MANT_W = 10
LLR_OPERAND_W = 12
LLR_GUARD = 14
DELTA_W = 22
# 2^(14 + 10 + 16) for gain, energy and scale, less 2^2 kept in the axis deltas
LAYER_SHIFT = 38

# Sign mean -tanh(lambda / 2) in Q1.7, indexed by lambda + 8
SIGN_MEAN = [127, 127, 127, 126, 123, 116, 97, 59, 0, -59, -97, -116, -123, -126, -127, -127]

# P(b = 1) = 1 / (1 + exp(-lambda)) in Q0.8, indexed by lambda + 8
ONE_PROB = [0, 0, 1, 2, 5, 12, 31, 69, 128, 187, 225, 244, 251, 254, 255, 256]

# 1024 / m for the 5-bit mantissa m = 16 .. 31 of a layer variance
VAR_RECIP = [(2048 + m) // (2 * m) for m in range(16, 32)]

# 65536 / m for the 8-bit mantissa m = 128 .. 255 of a pivot
PIVOT_RECIP = [(131072 + m) // (2 * m) for m in range(128, 256)]

# Gram entries in memory order: diagonal, then the upper triangle as real and imaginary parts
GRAM_PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


# SYMBOLS


def axis_level(sign_bit, magnitude_bit):
    return (1 - 2 * sign_bit) * (1 + 2 * magnitude_bit)


def candidate_symbol(index):
    bits = [(index >> j) & 1 for j in range(4)]
    return axis_level(bits[0], bits[2]), axis_level(bits[1], bits[3])


def hard_layers(enum_layer):
    return [layer for layer in range(4) if layer != enum_layer]


# MATCHED FILTER AND GRAM


def matched_filter(channel, samples):
    """channel[r][l] and samples[r] are (I, Q) integer pairs."""
    out = []
    for layer in range(4):
        acc_re = 0
        acc_im = 0
        for rx in range(4):
            h_re, h_im = channel[rx][layer]
            y_re, y_im = samples[rx]
            acc_re += h_re * y_re + h_im * y_im
            acc_im += h_re * y_im - h_im * y_re
        out.append((sat(rnd(acc_re, MF_SHIFT), GRAM_W), sat(rnd(acc_im, MF_SHIFT), GRAM_W)))
    return out


def gram(channel):
    """Returns the 16 Gram reals in memory order."""
    entries = []
    for layer in range(4):
        acc = 0
        for rx in range(4):
            h_re, h_im = channel[rx][layer]
            acc += h_re * h_re + h_im * h_im
        entries.append(sat(rnd(acc, MF_SHIFT), GRAM_W))
    for row, col in GRAM_PAIRS:
        acc_re = 0
        acc_im = 0
        for rx in range(4):
            a_re, a_im = channel[rx][row]
            b_re, b_im = channel[rx][col]
            acc_re += a_re * b_re + a_im * b_im
            acc_im += a_re * b_im - a_im * b_re
        entries.append(sat(rnd(acc_re, MF_SHIFT), GRAM_W))
        entries.append(sat(rnd(acc_im, MF_SHIFT), GRAM_W))
    return entries


def gram_entry(entries, row, col):
    """Complex G[row][col] from the memory order."""
    if row == col:
        return entries[row], 0
    low, high = min(row, col), max(row, col)
    index = 4 + 2 * GRAM_PAIRS.index((low, high))
    value_re, value_im = entries[index], entries[index + 1]
    if row < col:
        return value_re, value_im
    return value_re, -value_im


# PRIOR MAPPER


def axis_prior(sign_llr, magnitude_llr):
    """Mean (Q.6) and variance (Q.6) of one 4-PAM axis from its two prior LLRs."""
    sign_mean = SIGN_MEAN[sign_llr + 8]
    one_prob = ONE_PROB[magnitude_llr + 8]
    mean = rnd(sign_mean * (256 + 2 * one_prob), 9)
    second_moment = 64 + 2 * one_prob
    variance = max(VAR_FLOOR, second_moment - rnd(mean * mean, MEAN_FRAC))
    return mean, variance


def regularizer(noise_var, variance):
    """sigma^2 / v in Gram units, v in Q.6 symbol units."""
    length = variance.bit_length()
    mantissa = variance >> (length - 5)
    return usat(rnd(noise_var * VAR_RECIP[mantissa - 16], length - 1), PIVOT_W)


def prior_map(priors, use_priors, enum_layer, noise_var):
    """priors[l][j] are 4-bit signed LLRs. Returns per hard layer (mean, rho)."""
    noise = max(noise_var, 1)
    out = []
    for layer in hard_layers(enum_layer):
        if use_priors:
            mean_re, var_re = axis_prior(priors[layer][0], priors[layer][2])
            mean_im, var_im = axis_prior(priors[layer][1], priors[layer][3])
            variance = var_re + var_im
        else:
            mean_re, mean_im, variance = 0, 0, NO_PRIOR_VAR
        out.append(((mean_re, mean_im), regularizer(noise, variance)))
    return out


# INVERSION


def reciprocal(pivot):
    """Pivot reciprocal as (mantissa, length): 1 / d = mantissa * 2^-(8 + length)."""
    length = pivot.bit_length()
    if length >= 8:
        top = pivot >> (length - 8)
    else:
        top = pivot << (8 - length)
    return PIVOT_RECIP[top - 128], length


def divide(value, recip, frac):
    mantissa, length = recip
    return rnd(value * mantissa, 8 + length - frac)


def clamp_pivot(value):
    return max(PIVOT_MIN, min((1 << PIVOT_W) - 1, value))


def cmul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def cmul_conj(a, b):
    """conj(a) * b."""
    return a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0]


def cround(value, shift, width):
    return sat(rnd(value[0], shift), width), sat(rnd(value[1], shift), width)


def csub(a, b, width):
    return sat(a[0] - b[0], width), sat(a[1] - b[1], width)


def inversion(entries, mf, mapped, enum_layer):
    """LDL of A = G_hh + diag(rho). Returns filter terms per hard layer."""
    hard = hard_layers(enum_layer)
    means = [item[0] for item in mapped]
    rhos = [item[1] for item in mapped]

    def a(row, col):
        return gram_entry(entries, hard[row], hard[col])

    diag = [usat(a(m, m)[0] + rhos[m], PIVOT_W) for m in range(3)]

    # pivot chain
    d0 = clamp_pivot(diag[0])
    r0 = reciprocal(d0)
    a10 = a(1, 0)
    a20 = a(2, 0)
    l10 = (sat(divide(a10[0], r0, FACTOR_FRAC), FACTOR_W), sat(divide(a10[1], r0, FACTOR_FRAC), FACTOR_W))
    l20 = (sat(divide(a20[0], r0, FACTOR_FRAC), FACTOR_W), sat(divide(a20[1], r0, FACTOR_FRAC), FACTOR_W))
    d1 = clamp_pivot(diag[1] - rnd(cmul_conj(l10, a10)[0], FACTOR_FRAC))
    r1 = reciprocal(d1)
    a21 = a(2, 1)
    a21p = csub(a21, cround(cmul_conj(a10, l20), FACTOR_FRAC, PIVOT_W + 1), PIVOT_W + 1)
    l21 = (sat(divide(a21p[0], r1, FACTOR_FRAC), FACTOR_W), sat(divide(a21p[1], r1, FACTOR_FRAC), FACTOR_W))
    d2 = clamp_pivot(diag[2] - rnd(cmul_conj(l20, a20)[0], FACTOR_FRAC) - rnd(cmul_conj(l21, a21p)[0], FACTOR_FRAC))
    r2 = reciprocal(d2)
    recips = [r0, r1, r2]

    def solve(rhs):
        w0 = rhs[0]
        w1 = csub(rhs[1], cround(cmul(l10, w0), FACTOR_FRAC, RHS_W), RHS_W)
        w2 = csub(csub(rhs[2], cround(cmul(l20, w0), FACTOR_FRAC, RHS_W), RHS_W), cround(cmul(l21, w1), FACTOR_FRAC, RHS_W), RHS_W)
        scaled = []
        for w, r in zip((w0, w1, w2), recips):
            scaled.append((sat(divide(w[0], r, SOLVE_FRAC), SOLVE_W), sat(divide(w[1], r, SOLVE_FRAC), SOLVE_W)))
        x2 = scaled[2]
        x1 = csub(scaled[1], cround(cmul_conj(l21, x2), FACTOR_FRAC, SOLVE_W), SOLVE_W)
        x0 = csub(csub(scaled[0], cround(cmul_conj(l10, x1), FACTOR_FRAC, SOLVE_W), SOLVE_W), cround(cmul_conj(l20, x2), FACTOR_FRAC, SOLVE_W), SOLVE_W)
        return [x0, x1, x2]

    # right-hand sides
    rhs_mean = []
    for m in range(3):
        z_re, z_im = mf[hard[m]]
        rhs_mean.append((sat(z_re + rnd(rhos[m] * means[m][0], MEAN_FRAC), RHS_W),
                         sat(z_im + rnd(rhos[m] * means[m][1], MEAN_FRAC), RHS_W)))
    rhs_enum = [gram_entry(entries, hard[m], enum_layer) for m in range(3)]
    sol_mean = solve(rhs_mean)
    sol_enum = solve(rhs_enum)

    # diagonal of the inverse times rho
    def ratio(value, recip):
        return max(0, min((1 << 15) - 1, divide(value, recip, FACTOR_FRAC)))

    def norm(value):
        return rnd(value[0] * value[0] + value[1] * value[1], FACTOR_FRAC)

    k20 = csub(cround(cmul(l10, l21), FACTOR_FRAC, FACTOR_W), l20, FACTOR_W)
    q2 = ratio(rhos[2], r2)
    q1 = ratio(rhos[1], r1) + rnd(norm(l21) * ratio(rhos[1], r2), FACTOR_FRAC)
    q0 = ratio(rhos[0], r0) + rnd(norm(l10) * ratio(rhos[0], r1), FACTOR_FRAC) + rnd(norm(k20) * ratio(rhos[0], r2), FACTOR_FRAC)
    gains = [GAIN_ONE - min(q, GAIN_ONE) for q in (q0, q1, q2)]

    terms = []
    for m, q in enumerate((q0, q1, q2)):
        q = min(q, GAIN_ONE)
        offset = (q * means[m][0], q * means[m][1])
        f = csub(sol_mean[m], (rnd(offset[0], FACTOR_FRAC + MEAN_FRAC - SOLVE_FRAC), rnd(offset[1], FACTOR_FRAC + MEAN_FRAC - SOLVE_FRAC)), FILTER_W)
        c = (sat(sol_enum[m][0], FILTER_W), sat(sol_enum[m][1], FILTER_W))
        terms.append({"f": f, "c": c, "gain": gains[m], "threshold": rnd(gains[m], 3)})
    debug = {"pivots": (d0, d1, d2), "factors": (l10, l20, l21), "q": (q0, q1, q2)}
    return terms, debug


# CANDIDATE LANE


def slice_axis(value, threshold):
    if value >= 0:
        return 3 if value >= threshold else 1
    return -3 if value < -threshold else -1


def hard_estimate(term, symbol):
    c_re, c_im = term["c"]
    x_re, x_im = symbol
    return term["f"][0] - (c_re * x_re - c_im * x_im), term["f"][1] - (c_re * x_im + c_im * x_re)


def candidate_distance(entries, mf, terms, enum_layer, index):
    symbol = candidate_symbol(index)
    vector = [None] * 4
    vector[enum_layer] = symbol
    for m, layer in enumerate(hard_layers(enum_layer)):
        est = hard_estimate(terms[m], symbol)
        threshold = terms[m]["threshold"]
        vector[layer] = (slice_axis(est[0], threshold), slice_axis(est[1], threshold))
    total = 0
    for layer in range(4):
        s_re, s_im = vector[layer]
        total += entries[layer] * (s_re * s_re + s_im * s_im)
        total -= 2 * (s_re * mf[layer][0] + s_im * mf[layer][1])
    for pair, (row, col) in enumerate(GRAM_PAIRS):
        p_re, p_im = cmul_conj(vector[row], vector[col])
        g_re, g_im = entries[4 + 2 * pair], entries[5 + 2 * pair]
        total += 2 * (p_re * g_re - p_im * g_im)
    return sat(total, DIST_W)


# MIN SEARCH


def min_search(distances):
    minima = [[None, None] for _ in range(4)]
    best = 0
    for index, value in enumerate(distances):
        for j in range(4):
            bit = (index >> j) & 1
            if minima[j][bit] is None or value < minima[j][bit]:
                minima[j][bit] = value
        if value < distances[best]:
            best = index
    return minima, best


# LLR GENERATOR


def normalize(value):
    """Unsigned value as (mantissa, exponent) with LLR_MANT_W significant bits, value ~ mantissa * 2^exponent."""
    exponent = value.bit_length() - LLR_MANT_W
    return rnd(value, exponent), exponent


def scale_product(delta, mantissa, shift):
    """rnd(delta * mantissa, shift), the delta first rounded to LLR_OPERAND_W bits of the output's reach."""
    operand = sat(rnd(delta, shift - LLR_GUARD), LLR_OPERAND_W)
    return sat(rnd(operand * mantissa, LLR_GUARD), LLR_W)


def scale_llr(delta, scale):
    mantissa, exponent = normalize(scale)
    return scale_product(sat(delta, DELTA_W), mantissa, SCALE_SHIFT - exponent)


def layer_factor(gain, energy, scale):
    """gain * |G_kk| * scale from normalized factors as a signed mantissa and a rounding shift."""
    gain_mantissa, gain_exponent = normalize(gain)
    energy_mantissa, energy_exponent = normalize(abs(energy))
    scale_mantissa, scale_exponent = normalize(scale)
    first, first_exponent = normalize(gain_mantissa * energy_mantissa)
    joined, joined_exponent = normalize(first * scale_mantissa)
    exponent = gain_exponent + energy_exponent + scale_exponent + first_exponent + joined_exponent
    return (-joined if energy < 0 else joined), LAYER_SHIFT - exponent


def axis_deltas(value, gain):
    """Max-log metric differences of the sign and magnitude bits in Q.10, before a factor of 4."""
    unit = rnd(gain, 4)
    threshold = rnd(gain, 3)
    if value > threshold:
        sign_delta = 2 * (unit - value)
    elif value < -threshold:
        sign_delta = -2 * (value + unit)
    else:
        sign_delta = -value
    magnitude_delta = abs(value) - threshold
    return sign_delta, magnitude_delta


def llr_generate(entries, terms, minima, best, enum_layer, scale):
    llrs = [[0] * 4 for _ in range(4)]
    for j in range(4):
        llrs[enum_layer][j] = scale_llr(minima[j][0] - minima[j][1], scale)
    symbol = candidate_symbol(best)
    for m, layer in enumerate(hard_layers(enum_layer)):
        est = hard_estimate(terms[m], symbol)
        mantissa, shift = layer_factor(terms[m]["gain"], entries[layer], scale)
        for axis in range(2):
            sign_delta, magnitude_delta = axis_deltas(est[axis], terms[m]["gain"])
            llrs[layer][axis] = scale_product(sign_delta, mantissa, shift)
            llrs[layer][axis + 2] = scale_product(magnitude_delta, mantissa, shift)
    return llrs


# ONE RE PASS


def detect(entries, mf, priors, use_priors, settings):
    enum_layer = settings["enum_layer"]
    mapped = prior_map(priors, use_priors, enum_layer, settings["noise_var"])
    terms, debug = inversion(entries, mf, mapped, enum_layer)
    distances = [candidate_distance(entries, mf, terms, enum_layer, k) for k in range(16)]
    minima, best = min_search(distances)
    llrs = llr_generate(entries, terms, minima, best, enum_layer, settings["llr_scale"])
    trace = {"mapped": mapped, "terms": terms, "distances": distances, "minima": minima,
             "best": best, "debug": debug}
    return llrs, trace


# PACKING


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unpack_samples(word):
    return [(to_signed(word >> (24 * r), 12), to_signed(word >> (24 * r + 12), 12)) for r in range(4)]


def unpack_channel(word):
    return [[(to_signed(word >> (24 * (4 * r + l)), 12), to_signed(word >> (24 * (4 * r + l) + 12), 12))
             for l in range(4)] for r in range(4)]


def pack_channel(channel):
    word = 0
    for r in range(4):
        for l in range(4):
            h_re, h_im = channel[r][l]
            word |= (h_re & 0xFFF) << (24 * (4 * r + l))
            word |= (h_im & 0xFFF) << (24 * (4 * r + l) + 12)
    return word


def pack_samples(samples):
    word = 0
    for r in range(4):
        word |= (samples[r][0] & 0xFFF) << (24 * r)
        word |= (samples[r][1] & 0xFFF) << (24 * r + 12)
    return word


def unpack_priors(word):
    return [[to_signed(word >> (4 * (4 * l + j)), 4) for j in range(4)] for l in range(4)]


def pack_priors(priors):
    word = 0
    for l in range(4):
        for j in range(4):
            word |= (priors[l][j] & 0xF) << (4 * (4 * l + j))
    return word


def pack_llrs(llrs):
    word = 0
    for l in range(4):
        for j in range(4):
            word |= (llrs[l][j] & 0x3F) << (6 * (4 * l + j))
    return word


def pack_gram(entries):
    word = 0
    for n, value in enumerate(entries):
        word |= (value & 0x3FFFF) << (18 * n)
    return word


def unpack_gram(word):
    return [to_signed(word >> (18 * n), 18) for n in range(16)]
