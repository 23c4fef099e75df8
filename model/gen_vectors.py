import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mdet_model as model

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
COMMAND = "python3 model/gen_vectors.py"

STREAMS = ("chn", "smp", "pri", "cfg", "ctl", "llr")
CORE_STREAMS = ("chn", "smp", "pri")
BEATS_PER_LOAD = 384
SUBCARRIERS = 128
PRIOR_ENTRIES = 2048
GRAM_SETTLE = 6        # samples between the RE that writes a Gram and its first reader
PRIOR_DRAIN = 40       # idle prior cycles that leave the write buffer empty
OUTPUT_CREDITS = 10    # LLR FIFO entries at two lanes, the output register included
LATENCY_LIMIT = 64     # cycles from a sample's transfer to its LLR word
FILL_EVERY = 12        # samples from one filling of the LLR FIFO to the next

ADDRESS = {
    "capability": 0x00,
    "enum_layer": 0x04,
    "noise_var": 0x08,
    "llr_scale": 0x0C,
    "commit": 0x10,
    "stale_priors": 0x14,
    "order_errors": 0x18,
    "channel_errors": 0x1C,
}
SETTING_MASK = {"enum_layer": 0x3, "noise_var": 0xFFFF, "llr_scale": 0xFFFF}
COUNTER_NAMES = ("stale_priors", "order_errors", "channel_errors")


# STIMULUS


def saturate(value, width):
    return model.sat(int(round(value)), width)


def random_channel(rng, sigma=100.0):
    return [[(saturate(rng.gauss(0, sigma), 12), saturate(rng.gauss(0, sigma), 12)) for _ in range(4)]
            for _ in range(4)]


def channel_set(rng, sigma=100.0):
    return [random_channel(rng, sigma) for _ in range(SUBCARRIERS)]


def rounding_corners(chosen, count, seed):
    """Channels whose conj(a10) l20 imaginary part, without priors, ends within two below the half step of its rounding."""
    rng = random.Random(seed)
    hard = model.hard_layers(chosen["enum_layer"])
    mapped = model.prior_map([[0] * 4] * 4, False, chosen["enum_layer"], chosen["noise_var"])
    found = []
    while len(found) < count:
        channel = random_channel(rng)
        entries = model.gram(channel)
        _, debug = model.inversion(entries, [(0, 0)] * 4, mapped, chosen["enum_layer"])
        product = model.cmul_conj(model.gram_entry(entries, hard[1], hard[0]), debug["factors"][1])
        if product[1] % (1 << model.FACTOR_FRAC) in (8190, 8191):
            found.append(channel)
    return found


def graded_channel(rng, sigmas=(220, 90, 35, 12)):
    """Layers of unequal strength in a random order."""
    order = rng.sample(sigmas, 4)
    return [[(saturate(rng.gauss(0, sigma), 12), saturate(rng.gauss(0, sigma), 12)) for sigma in order]
            for _ in range(4)]


def offset_factor(gain, energy, scale, offset):
    """The model's layer factor with offset added to the product of the pair and scale mantissas."""
    gain_mantissa, gain_exponent = model.normalize(gain)
    energy_mantissa, energy_exponent = model.normalize(abs(energy))
    scale_mantissa, scale_exponent = model.normalize(scale)
    first, first_exponent = model.normalize(gain_mantissa * energy_mantissa)
    joined, joined_exponent = model.normalize(first * scale_mantissa + offset)
    exponent = gain_exponent + energy_exponent + scale_exponent + first_exponent + joined_exponent
    return (-joined if energy < 0 else joined), model.LAYER_SHIFT - exponent


def factor_edges(chosen, count, seed, noise_sigma=20.0):
    """Channels and samples of pass-0 REs with a hard-layer factor product within eight of the half
    step of its rounding, where the layer's LLRs follow that rounding."""
    rng = random.Random(seed)
    found = []
    while len(found) < count:
        channel = graded_channel(rng)
        samples = receive(rng, channel, symbol_bits(rng), noise_sigma)
        entries = model.gram(channel)
        llrs, trace = model.detect(entries, model.matched_filter(channel, samples), [[0] * 4] * 4, False, chosen)
        symbol = model.candidate_symbol(trace["best"])
        edge = False
        for m, layer in enumerate(model.hard_layers(chosen["enum_layer"])):
            term = trace["terms"][m]
            est = model.hard_estimate(term, symbol)
            for offset in (8, -8):
                mantissa, shift = offset_factor(term["gain"], entries[layer], chosen["llr_scale"], offset)
                for axis in range(2):
                    sign_delta, magnitude_delta = model.axis_deltas(est[axis], term["gain"])
                    if (model.scale_product(sign_delta, mantissa, shift) != llrs[layer][axis]
                            or model.scale_product(magnitude_delta, mantissa, shift) != llrs[layer][axis + 2]):
                        edge = True
        if edge:
            found.append((channel, samples))
    return found


def confident_priors(bits):
    """Prior LLRs at full strength for the sent bits."""
    return [[7 if bit else -8 for bit in row] for row in bits]


def w1_clips_on_sum(entries, mf, priors, chosen):
    """The imaginary part of w1 = rhs1 - l10 w0 in the mean solve leaves 20 bits only after the
    subtraction, with the rounded product itself in range."""
    hard = model.hard_layers(chosen["enum_layer"])
    mapped = model.prior_map(priors, True, chosen["enum_layer"], chosen["noise_var"])
    _, debug = model.inversion(entries, mf, mapped, chosen["enum_layer"])
    rhs = []
    for m in (0, 1):
        (mean_re, mean_im), rho = mapped[m]
        z_re, z_im = mf[hard[m]]
        rhs.append((model.sat(z_re + model.rnd(rho * mean_re, model.MEAN_FRAC), model.RHS_W),
                    model.sat(z_im + model.rnd(rho * mean_im, model.MEAN_FRAC), model.RHS_W)))
    product = model.rnd(model.cmul(debug["factors"][0], rhs[0])[1], model.FACTOR_FRAC)
    difference = rhs[1][1] - product
    return model.sat(product, model.RHS_W) == product and model.sat(difference, model.RHS_W) != difference


def symbol_bits(rng):
    return [[rng.randrange(2) for _ in range(4)] for _ in range(4)]


def receive(rng, channel, bits, noise_sigma):
    """y = H x + n for the 16-QAM symbols given by bits[layer][j]."""
    symbols = [model.candidate_symbol(sum(bits[l][j] << j for j in range(4))) for l in range(4)]
    samples = []
    for r in range(4):
        acc_re = rng.gauss(0, noise_sigma)
        acc_im = rng.gauss(0, noise_sigma)
        for l in range(4):
            h_re, h_im = channel[r][l]
            x_re, x_im = symbols[l]
            acc_re += h_re * x_re - h_im * x_im
            acc_im += h_re * x_im + h_im * x_re
        samples.append((saturate(acc_re, 12), saturate(acc_im, 12)))
    return samples


def decoder_priors(rng, bits, strength=5, error_rate=0.1):
    """Four-bit prior LLRs leaning towards the sent bits, positive favouring a 1."""
    priors = []
    for l in range(4):
        row = []
        for j in range(4):
            magnitude = rng.randint(0, strength + 2)
            sign = 1 if bits[l][j] else -1
            if rng.random() < error_rate:
                sign = -sign
            row.append(max(-8, min(7, sign * magnitude)))
        priors.append(row)
    return priors


def settings(enum_layer, noise_var, llr_scale):
    return {"enum_layer": enum_layer, "noise_var": noise_var, "llr_scale": llr_scale}


# CASE BUILDER


class Case:
    """Emits the per-stream commands of one run and mirrors the block's state in their logical order.

    Every ordering the expected words depend on is pinned by a wait that the bench enforces, so the
    logical order here is the only one the block can show."""

    def __init__(self, name, seed, limit):
        self.name = name
        self.rng = random.Random(seed)
        self.lines = [f"limit {limit}"]
        self.position = {stream: 0 for stream in STREAMS}
        self.waited = {}
        self.gram = [None] * SUBCARRIERS
        self.gram_position = [None] * SUBCARRIERS
        self.gaps = {}
        self.ready_percent = 100
        self.prior_memory = [None] * PRIOR_ENTRIES
        self.registers = {name: 0 for name in SETTING_MASK}
        self.copies = [0, 0, 0]
        self.last_sample = {}
        self.last_prior = {}
        self.last_commit = 0
        self.barrier = 0
        self.last_bad_beat = 0
        self.commit_pending = False
        self.commit_bank = None
        self.last_prior_bank = 0
        self.window_waits_commit = True
        self.unsettled = None
        self.replay = {}
        self.figures = {"llrs": [], "stale": 0, "used": 0}
        self.core_reset_state()

    def core_reset_state(self):
        self.loads = []
        self.load_start = []
        self.beats = 0
        self.pending = [None, None]   # settings held in the core for the next window of each bank
        self.assigned = 0             # windows since the core reset that have a commit
        self.window = None
        self.windows = 0
        self.expected = 0
        self.counters = [0, 0, 0]

    # EMISSION

    def emit(self, stream, *fields, item=True):
        self.lines.append(" ".join([stream] + [str(field) for field in fields]))
        if item:
            self.position[stream] += 1

    def wait(self, stream, other, count):
        key = (stream, other)
        if count > self.waited.get(key, 0):
            self.emit(stream, "wait", other, count, item=False)
            self.waited[key] = count

    def idle(self, stream, cycles):
        self.emit(stream, "idle", cycles, item=False)

    def gap(self, stream, low, high):
        self.gaps[stream] = (low, high)
        self.emit(stream, "gap", low, high, item=False)

    def llr_ready(self, percent):
        self.ready_percent = percent
        self.emit("llr", "ready", percent, item=False)

    def note(self, index, fact):
        if self.unsettled is not None:
            self.unsettled.append((index, fact))

    # CHANNEL PORT

    def load(self, channels, bad_beats=None):
        """Queues the next bank load; bad_beats maps a beat number to the wrong tag it carries."""
        bad_beats = bad_beats or {}
        index = len(self.loads)
        bank = index % 2
        self.loads.append(channels)
        self.load_start.append(self.position["chn"])
        for sc in range(SUBCARRIERS):
            word = model.pack_channel(channels[sc])
            for beat in range(3):
                number = 3 * sc + beat
                tag = (bank << 15) | (beat << 7) | sc
                if number in bad_beats:
                    tag = bad_beats[number]
                    assert tag != (bank << 15) | (beat << 7) | sc
                    self.wait("chn", "cfg", self.barrier)
                    self.counters[2] = min(self.counters[2] + 1, 0xFFFF)
                    self.last_bad_beat = self.position["chn"] + 1
                data = (word >> (128 * beat)) & ((1 << 128) - 1)
                self.emit("chn", f"{tag:04x}", f"{data:032x}")
        self.beats += BEATS_PER_LOAD

    # SAMPLE PORT

    def stimulus(self, load, re, noise_sigma=80.0):
        key = (id(self.loads[load]), re)
        if key not in self.replay:
            channel = self.loads[load][re % SUBCARRIERS]
            bits = symbol_bits(self.rng)
            self.replay[key] = (receive(self.rng, channel, bits, noise_sigma), bits)
        return self.replay[key]

    def sample(self, re, pass_number, bank, samples=None, noise_sigma=80.0, paired=False):
        """Queues a sample. The block holds one that follows its subcarrier's Gram write too closely, so it reads the new Gram."""
        assert 0 <= re < 1792 and 0 <= pass_number < 16
        tag = (bank << 15) | (pass_number << 11) | re
        sc = re % SUBCARRIERS
        position = self.position["smp"]

        # window start
        if self.window is None or bank != self.window["bank"]:
            assert self.pending[bank] is not None, "window starts without its own applied settings"
            index = self.windows
            assert index % 2 == bank and index < len(self.loads), "bank outside the load order"
            if self.window_waits_commit:
                self.wait("smp", "cfg", self.last_commit)
            if index >= 2:
                # The bank is in use by an older window until it retires, so the sample waits for the
                # first beat of its own load to make the bank state unambiguous.
                self.wait("smp", "chn", self.load_start[index] + 1)
            self.window = {"bank": bank, "settings": self.pending[bank], "load": index, "first": position}
            self.pending[bank] = None
            self.windows += 1
            self.expected = 0
        self.wait("smp", "cfg", self.barrier)
        channel = self.loads[self.window["load"]][sc]
        if samples is None:
            samples = self.stimulus(self.window["load"], re, noise_sigma)[0]

        # Gram memory
        if pass_number == 0:
            compute = re == self.expected and re < SUBCARRIERS
            if re != self.expected:
                self.counters[1] = min(self.counters[1] + 1, 0xFFFF)
            self.expected = re + 1
        else:
            compute = False
        if compute:
            self.gram[sc] = model.gram(channel)
            self.gram_position[sc] = position
            self.note(("gram", sc), None)
        else:
            assert self.gram[sc] is not None, f"RE {re} reads a Gram that was never written"
        entries = self.gram[sc]

        # prior memory
        priors = [[0] * 4 for _ in range(4)]
        use_priors = False
        if pass_number == 0:
            self.prior_memory[re] = (0, 0, 0)
            self.note(("prior", re), None)
        else:
            entry = self.prior_memory[re]
            assert entry is not None, f"RE {re} reads a prior entry that is not known"
            if paired:
                self.wait("smp", "pri", self.last_prior[re])
            elif re in self.last_prior:
                self.wait("smp", "pri", self.last_prior[re] + 1)
            use_priors = entry[0] == pass_number and entry[2] == bank
            if use_priors:
                priors = model.unpack_priors(entry[1])
                self.figures["used"] += 1
            else:
                self.counters[0] = min(self.counters[0] + 1, 0xFFFF)
                self.figures["stale"] += 1

        mf = model.matched_filter(channel, samples)
        llrs, _ = model.detect(entries, mf, priors, use_priors, self.window["settings"])
        self.figures["llrs"].extend(value for row in llrs for value in row)
        word = model.pack_samples(samples)
        self.emit("smp", f"{tag:04x}", f"{word:024x}", f"{model.pack_llrs(llrs):024x}")
        self.last_sample[re] = position
        return position

    # PRIOR PORT

    def prior(self, re, pass_number, priors, paired=False, late=False, bank=None):
        """Queues a prior; paired sends it in the same cycle as the next sample, late after it."""
        assert 1 <= pass_number < 16
        if bank is None:
            bank = self.window["bank"] if self.window is not None else 0
        if re in self.last_sample:
            self.wait("pri", "smp", self.last_sample[re] + 1)
        pair = -1
        if paired:
            self.idle("pri", PRIOR_DRAIN)
            pair = self.position["smp"]
        word = model.pack_priors(priors)
        tag = (bank << 15) | (pass_number << 11) | re
        if not late:
            self.prior_memory[re] = (pass_number, word, bank)
            self.note(("prior", re), None)
        self.last_prior[re] = self.position["pri"]
        self.last_prior_bank = bank
        self.emit("pri", f"{tag:04x}", f"{word:016x}", pair)
        return word

    def late_prior(self, re, pass_number, priors, bank=None):
        """A prior sent after its sample: it lands in the memory for no one."""
        self.prior(re, pass_number, priors, late=True, bank=bank)
        self.prior_memory[re] = (pass_number, model.pack_priors(priors), self.last_prior_bank)
        self.note(("prior", re), None)

    # REGISTER PORT

    def read(self, name, expected=None, alternative=None):
        """Reads a register; alternative is a second value that the read may return instead."""
        address = ADDRESS[name] if isinstance(name, str) else name
        if expected is None:
            if name in self.registers:
                expected = self.registers[name]
            elif name in COUNTER_NAMES:
                expected = self.copies[COUNTER_NAMES.index(name)]
                assert expected is not None, "counter copy taken while counted events were in flight"
            else:
                raise ValueError(name)
        if alternative is None:
            self.emit("cfg", "rd", f"{address:04x}", f"{expected:08x}")
        else:
            self.emit("cfg", "rd", f"{address:04x}", f"{expected:08x}", f"{alternative:08x}")

    def write(self, name, value):
        address = ADDRESS[name] if isinstance(name, str) else name
        if name in self.registers:
            self.registers[name] = value & SETTING_MASK[name]
        self.emit("cfg", "wr", f"{address:04x}", f"{value:08x}")

    def capability(self):
        self.emit("cfg", "cap")

    def commit(self, new=None, quiet=False, poll=True, bank=None, clear=False):
        """Writes the settings (if any) and COMMIT for the next window without settings, or for the bank given.

        clear sets bit 2 of a commit with settings, which clears the core reset flag."""
        if self.window is not None:
            self.wait("cfg", "smp", self.window["first"] + 1)
        if quiet:
            self.wait("cfg", "llr", self.position["smp"])
            self.wait("cfg", "chn", self.last_bad_beat)
        if new is not None:
            for name in ("enum_layer", "noise_var", "llr_scale"):
                self.write(name, new[name])
        if new is not None and bank is None:
            bank = self.assigned % 2
            self.assigned += 1
        self.write("commit", 1 | bank << 1 | clear << 2 if new is not None else 0)
        if new is not None:
            self.pending[bank] = dict(self.registers)
        self.commit_bank = bank
        self.copies = list(self.counters) if quiet else [None, None, None]
        self.commit_pending = True
        if poll:
            self.poll()

    def poll(self):
        self.emit("cfg", "poll")
        self.commit_pending = False
        self.last_commit = self.position["cfg"]

    def snapshot(self):
        """Takes a quiet counter copy and reads it; later samples wait for it."""
        self.commit(quiet=True)
        for name in COUNTER_NAMES:
            self.read(name)
        self.barrier = self.position["cfg"]

    # RESETS

    def mark_stable(self, drain=True):
        """Everything queued so far settles before the next reset; what follows may be cut off."""
        self.wait("ctl", "llr", self.position["smp"])
        self.wait("ctl", "pri", self.position["pri"])
        self.wait("ctl", "chn", self.last_bad_beat)
        if drain:
            self.idle("ctl", PRIOR_DRAIN)
        self.unsettled = []

    def core_reset(self, at_sample, hold=12, during=None):
        """Pulls core_rst_n low once the sample stream reaches at_sample; during() adds register traffic."""
        self.wait("ctl", "smp", at_sample)
        self.emit("ctl", "core", 0)
        if during is not None:
            self.wait("cfg", "ctl", self.position["ctl"])
            during()
            self.wait("ctl", "cfg", self.position["cfg"])
        self.idle("ctl", hold)
        self.emit("ctl", "core", 1)
        for stream in CORE_STREAMS:
            self.emit(stream, "section", item=False)
        for (kind, index), _ in self.unsettled or []:
            if kind == "gram":
                self.gram[index] = None
                self.gram_position[index] = None
            else:
                self.prior_memory[index] = None
        self.unsettled = None
        self.core_reset_state()

    def cfg_reset(self, after, hold=24, delay=0):
        """Pulls cfg_rst_n low delay core cycles after the register stream has finished `after` commands."""
        self.wait("ctl", "cfg", after)
        if delay:
            self.idle("ctl", delay)
        self.emit("ctl", "cfg", 0)
        self.idle("ctl", hold)
        self.emit("ctl", "cfg", 1)
        self.emit("cfg", "section", item=False)
        for name in self.registers:
            self.registers[name] = 0
        self.copies = [0, 0, 0]
        if self.commit_pending:
            # The core may or may not have applied the cut commit, so the bank needs a new one.
            if self.commit_bank is not None:
                self.pending[self.commit_bank] = None
                self.assigned -= 1
            self.commit_pending = False

    # OUTPUT

    def write_file(self):
        CASES.mkdir(parents=True, exist_ok=True)
        path = CASES / f"{self.name}.vec"
        header = f"# generated by {COMMAND}; edit the generator, not this file"
        path.write_text("\n".join([header] + self.lines) + "\n")
        return path

    def summary(self):
        llrs = self.figures["llrs"]
        saturated = sum(1 for value in llrs if value in (31, -32))
        zero = sum(1 for value in llrs if value == 0)
        return (f"{self.name}: {self.position['smp']} samples, {self.position['chn']} beats, "
                f"{self.position['pri']} priors, {len(llrs)} LLRs, {100 * saturated // max(1, len(llrs))}% saturated, "
                f"{100 * zero // max(1, len(llrs))}% zero, {self.figures['used']} with priors, "
                f"{self.figures['stale']} stale")


# SCENARIO PIECES


def start(case, first):
    case.capability()
    case.commit(first)


def pass_zero(case, bank, count, first=0):
    for re in range(first, first + count):
        case.sample(re, 0, bank)


def settled_order(case, res):
    """Reorders an iterated pass so that no RE reads a Gram its subcarrier is still writing."""
    remaining = list(res)
    order = []
    position = case.position["smp"]
    while remaining:
        for index, re in enumerate(remaining):
            written = case.gram_position[re % SUBCARRIERS]
            if written is None or position + len(order) - written >= GRAM_SETTLE:
                break
        else:
            index = 0
        order.append(remaining.pop(index))
    return order


def iterated_pass(case, bank, pass_number, res, lead=4, paired_every=0, late=(), doubled=(), missing=(), cut_in=None):
    """Streams the priors lead REs ahead of their samples, with the exceptions named.

    cut_in = (count, send) calls send() to queue another prior right after the pass's first count priors."""
    order = settled_order(case, res)
    load = case.window["load"]
    first_prior = case.position["pri"]

    def is_paired(index):
        re = order[index]
        return paired_every and index % paired_every == paired_every - 1 and re not in late and re not in missing

    def send_prior(re, paired=False):
        bits = case.stimulus(load, re)[1]
        if re in doubled:
            case.prior(re, pass_number, decoder_priors(case.rng, bits, error_rate=0.5))
        case.prior(re, pass_number, decoder_priors(case.rng, bits), paired=paired)
        if cut_in is not None and case.position["pri"] - first_prior == cut_in[0]:
            cut_in[1]()

    sent = 0
    for index, re in enumerate(order):
        while sent < min(index + lead, len(order)):
            ahead = order[sent]
            if ahead not in late and ahead not in missing and not is_paired(sent):
                send_prior(ahead)
            sent += 1
        if is_paired(index):
            send_prior(re, paired=True)
        case.sample(re, pass_number, bank, paired=bool(is_paired(index)))
        if re in late:
            case.late_prior(re, pass_number, decoder_priors(case.rng, case.stimulus(load, re)[1]))


def fill_output(case, percent, count):
    """Fills the LLR FIFO once every FILL_EVERY of the next count samples, then drains it at percent.

    Each filling waits for the words of every earlier sample, holds llr_ready low until the next
    OUTPUT_CREDITS samples have their words in the FIFO, and sets percent again. None of those
    samples may wait for a commit, since a commit waits for the LLR words."""
    start = case.position["smp"]
    for first in range(start, start + count - OUTPUT_CREDITS + 1, FILL_EVERY):
        case.wait("llr", "llr", first)
        case.llr_ready(0)
        case.wait("llr", "smp", first + OUTPUT_CREDITS)
        case.idle("llr", LATENCY_LIMIT)
        case.llr_ready(percent)


def finish(case):
    case.snapshot()
    for name in ("enum_layer", "noise_var", "llr_scale"):
        case.read(name)
    case.read("commit", 0)


# RUNS

NOISE = 50
# LLR_SCALE divides by 2^16, so 224 is about 2^16 / N at N = 292, which leaves most LLRs below
# saturation at the bench's noise variance of 50.
SCALE = 0xE0
# The register reset that cuts a waiting commit lasts three cfg_clk cycles, in core cycles. The shift
# and the delay make it clear the register side after the core has taken the commit but before the
# core sees the request fall, where a reset of the transfer register would show.
CUT_HOLD = 13
CUT_SHIFT = 8
CUT_DELAY = 19
# The core reset that cuts a Gram write follows the sample of the cut RE by this many core cycles.
# It then falls after the Gram unit's output and before the write in the next slot, a window of 7 to
# 14 cycles at two lanes, so a change of the pipeline's latency moves it.
GRAM_CUT = 11


def workload():
    case = Case("workload", 1, 40000)
    rng = case.rng
    first = settings(1, NOISE, SCALE)
    start(case, first)
    case.llr_ready(100)

    # the first four subcarriers put a rounding of the second pivot's cross term next to its half step
    channels = channel_set(rng)
    channels[:4] = rounding_corners(first, 4, 11)
    case.load(channels)
    case.load(channel_set(rng))
    case.wait("smp", "chn", BEATS_PER_LOAD)
    case.emit("smp", "fig", 1, item=False)

    # window 0: pass 0 over two symbols, then two iterated passes
    for re in range(192):
        case.sample(re, 0, 0)
        if re >= 2:
            bits = case.stimulus(0, re - 2)[1]
            case.prior(re - 2, 1, decoder_priors(rng, bits))
    for re in (190, 191):
        case.prior(re, 1, decoder_priors(rng, case.stimulus(0, re)[1]))
    order = rng.sample(range(192), 192)
    second = rng.sample(range(192), 96)
    for index, re in enumerate(order):
        case.sample(re, 1, 0)
        if re in second:
            case.prior(re, 2, decoder_priors(rng, case.stimulus(0, re)[1], strength=7))
    case.commit(settings(3, NOISE + 4, SCALE + 0x8))
    for re in second:
        case.sample(re, 2, 0)

    # window 1 shares the pipeline with the end of window 0
    for re in range(128):
        case.sample(re, 0, 1)
        if re >= 2:
            case.prior(re - 2, 1, decoder_priors(rng, case.stimulus(1, re - 2)[1]))
    for re in rng.sample(range(126), 64):
        case.sample(re, 1, 1)
    case.emit("smp", "fig", 0, item=False)
    finish(case)
    return case


def passes():
    case = Case("passes", 2, 40000)
    rng = case.rng
    start(case, settings(2, NOISE, SCALE))
    case.llr_ready(100)
    case.load(channel_set(rng))
    case.load(channel_set(rng))

    # window 0: passes 0, 1 and 2 with priors streamed beside the samples
    pass_zero(case, 0, 64)
    order = rng.sample(range(64), 64)
    iterated_pass(case, 0, 1, order, paired_every=5, late=(order[10], order[33]), doubled=(order[4], order[20], order[21]))
    iterated_pass(case, 0, 2, rng.sample(range(64), 40), lead=1, paired_every=3, late=(order[3],))
    case.snapshot()

    # Window 1 repeats the pass count, so only the pass-0 writes keep window 0's priors out. Its
    # scale has bit 9 as its top bit, the one length of the scale normalizer no other run reaches.
    case.commit(settings(0, NOISE + 20, 0x0260))
    pass_zero(case, 1, 64)
    order = rng.sample(range(64), 64)
    iterated_pass(case, 1, 1, order, lead=2, paired_every=4, missing=(order[5], order[6], order[40]), late=(order[50],))
    finish(case)
    return case


def gaps():
    case = Case("gaps", 3, 60000)
    rng = case.rng
    start(case, settings(3, NOISE, SCALE))
    case.gap("chn", 0, 3)
    case.gap("smp", 0, 14)
    case.gap("pri", 0, 6)
    case.llr_ready(55)
    for _ in range(3):
        case.load(channel_set(rng))

    # Under a random llr_ready alone the FIFO store rarely holds more than a word, so the port is
    # stopped often enough to fill every entry and read it back with about twenty words.
    pass_zero(case, 0, 80)
    fill_output(case, 55, 60)
    iterated_pass(case, 0, 1, rng.sample(range(80), 60), lead=6)

    # the output stops long enough to fill the FIFO and stall the sample port
    case.wait("llr", "smp", case.position["smp"] + 4)
    case.llr_ready(0)
    case.emit("llr", "idle", 400, item=False)
    case.llr_ready(30)
    case.commit(settings(1, NOISE + 8, SCALE + 0x10))
    fill_output(case, 30, 72)
    pass_zero(case, 1, 72)
    fill_output(case, 30, 40)
    iterated_pass(case, 1, 1, rng.sample(range(72), 40), lead=3, paired_every=6)

    case.llr_ready(80)
    case.commit(settings(0, NOISE, SCALE))
    fill_output(case, 80, 48)
    pass_zero(case, 0, 48)
    fill_output(case, 80, 30)
    iterated_pass(case, 0, 3, rng.sample(range(48), 30), lead=5)
    finish(case)
    return case


def core_reset():
    case = Case("core_reset", 4, 60000)
    rng = case.rng
    start(case, settings(1, NOISE, SCALE))
    case.llr_ready(100)
    case.load(channel_set(rng))

    # settled part: pass 0 past symbol 0, priors for REs 128..143, one stale RE
    pass_zero(case, 0, 160)
    for re in range(128, 144):
        case.prior(re, 1, decoder_priors(rng, case.stimulus(0, re)[1]))
    iterated_pass(case, 0, 1, range(6, 12), lead=1, missing=(8,))
    kept = {re: case.stimulus(0, re)[0] for re in range(128, 150)}
    case.snapshot()
    before = list(case.copies)
    case.mark_stable()

    # cut off: more pass 0, priors, a bank-1 load and LLR backpressure
    case.llr_ready(60)
    case.gap("chn", 0, 2)
    case.wait("chn", "smp", case.position["smp"] + 2)
    case.load(channel_set(rng))
    for re in range(160, 230):
        case.sample(re, 0, 0)
        if re % 4 == 0:
            case.prior(144 + (re - 160) // 4, 1, decoder_priors(rng, [[0] * 4] * 4))
    applied = settings(2, NOISE + 6, SCALE + 0x6)
    ignored = settings(3, 100, 0x00FF)

    # The core is held in reset while these run, so the handshake is still open when the second
    # COMMIT write arrives and that write must be dropped. The commit itself ends after the reset
    # without applying, and software commits bank 0 again before the windows run.
    def during():
        case.read("stale_priors", before[0])
        case.commit(applied, poll=False, bank=0)
        case.write("enum_layer", ignored["enum_layer"])
        case.write("llr_scale", ignored["llr_scale"])
        case.write("commit", 1)
        case.read("commit", 1)

    case.core_reset(case.position["smp"] - 40, hold=60, during=during)
    case.poll()
    case.copies = [0, 0, 0]
    case.read(STATUS, status_word((0, 0), 1, 0))
    for name in COUNTER_NAMES:
        case.read(name)
    case.read("enum_layer", ignored["enum_layer"])
    status_request(case, status_word((0, 0), 1, 0), clear=True)
    case.commit(settings(0, NOISE + 2, SCALE + 0x4))
    case.read(STATUS, status_word((1, 0), 0, 1))

    # the channel and prior ports are offered a transfer in the first cycle after the reset; bank 0 reloads
    case.llr_ready(100)
    case.gap("chn", 0, 0)
    case.load(channel_set(rng))
    for re in range(144, 150):
        case.prior(re, 1, decoder_priors(rng, [[1] * 4] * 4))
    for re in range(128, 150):
        case.sample(re, 1, 0, samples=kept[re])
    pass_zero(case, 0, 48)
    iterated_pass(case, 0, 1, rng.sample(range(48), 48), lead=3, paired_every=7)
    finish(case)
    return case


def cfg_reset():
    case = Case("cfg_reset", 5, 60000)
    rng = case.rng
    start(case, settings(0, NOISE, SCALE))
    case.llr_ready(70)
    case.gap("smp", 0, 3)
    case.load(channel_set(rng))
    case.load(channel_set(rng))
    pass_zero(case, 0, 40)
    iterated_pass(case, 0, 1, rng.sample(range(40), 40), lead=2, late=(7, 30))
    case.snapshot()
    for re in range(40, 100):
        case.sample(re, 0, 0)

    # register reset while a commit handshake and its poll are under way and samples flow
    case.wait("cfg", "smp", case.position["smp"] - 30)
    case.commit(settings(3, NOISE, SCALE), poll=False)
    written = case.position["cfg"]
    case.emit("cfg", "poll")
    case.cfg_reset(after=written)
    case.read("commit", 0)
    case.read("enum_layer")
    case.read("stale_priors")
    case.read("channel_errors")
    case.read("noise_var")
    case.write(0x0020, 0xFFFFFFFF)
    case.read(0x0020, 0)

    # the core took the cut commit before the request fell, so software does not send it again
    status_request(case, status_word((1, 1), 1, 2))
    case.pending[1] = settings(3, NOISE, SCALE)
    case.assigned += 1
    case.snapshot()
    pass_zero(case, 1, 48)
    iterated_pass(case, 1, 1, rng.sample(range(48), 24), lead=2)
    finish(case)
    return case


def settings_switch():
    case = Case("settings", 6, 60000)
    rng = case.rng
    start(case, settings(0, NOISE, SCALE))
    case.llr_ready(100)
    plan = [
        settings(0, NOISE, SCALE),
        settings(1, 20, 0x6000),
        settings(2, 0, 0x0400),
        settings(3, 900, 0xFFFF),
        settings(2, NOISE, 0x0001),
    ]
    for index, chosen in enumerate(plan):
        case.load(channel_set(rng, sigma=[100, 80, 150, 100, 60][index]))
        if index > 0:
            # the next settings are committed while the previous window runs
            if index == 2:
                case.commit(chosen, poll=False)
                case.write("enum_layer", 1)
                case.write("noise_var", 0x1234)
                case.poll()
                case.read("enum_layer", 1)
                case.read("noise_var", 0x1234)
            else:
                case.commit(chosen)
        bank = index % 2
        pass_zero(case, bank, 56)
        iterated_pass(case, bank, 1, rng.sample(range(56), 16), lead=3)

    # register port corners
    for address in (0x0002, 0x0024, 0x0028, 0x0100, 0x8000, 0xFFFC):
        case.write(address, 0xFFFFFFFF)
        case.read(address, 0)
    case.write("enum_layer", 0xFFFFFFFF)
    case.write("noise_var", 0xFFFFFFFF)
    case.write("llr_scale", 0xFFFFFFFF)
    case.write("capability", 0)
    case.write("stale_priors", 0xFFFF)
    case.capability()
    finish(case)
    return case


def review():
    case = Case("review", 7, 60000)
    rng = case.rng
    start(case, settings(1, NOISE, SCALE))
    case.llr_ready(100)

    # estimates arrive after the first samples are waiting, with three mistagged beats
    case.idle("chn", 300)
    bad = {7: (1 << 15) | (1 << 7) | 2, 50: (2 << 7) | 17, 100: (0 << 7) | 33, 383: (1 << 7) | 127}
    case.load(channel_set(rng), bad_beats=bad)
    big = channel_set(rng)
    for sc in range(60, 64):
        big[sc] = [[(2047 if (r + l) % 2 else -2048, -2048) for l in range(4)] for r in range(4)]
    case.load(big)
    pass_zero(case, 0, 128)

    # the next bank 0 load is offered while window 0 still runs and must wait for it to retire
    zero = channel_set(rng)
    for sc in range(0, 24):
        for r in range(4):
            zero[sc][r][3] = (0, 0)
    for sc in range(24, 28):
        zero[sc] = [[(0, 0)] * 4 for _ in range(4)]
    case.load(zero)
    iterated_pass(case, 0, 1, rng.sample(range(128), 48), lead=4)
    case.snapshot()

    # window 1: pass-0 REs out of order read the Gram that window 0 left behind
    case.commit(settings(2, NOISE, SCALE))
    sequence = list(range(0, 40)) + [42] + list(range(43, 51)) + [40, 41] + list(range(51, 64)) + [130, 131, 132] + list(range(64, 70))
    for re in sequence:
        case.sample(re, 0, 1)
    iterated_pass(case, 1, 1, [41, 42, 40, 5, 130], lead=2)

    # window 2: a zero hard-layer column and zero noise variance
    case.commit(settings(0, 0, SCALE))
    pass_zero(case, 0, 40)

    # Symbol 1 of subcarrier 39 follows its symbol 0 in the next slot and is held until the new Gram
    # has landed. The later pass-1 RE of that subcarrier finds the same Gram.
    case.sample(167, 0, 0)
    iterated_pass(case, 0, 1, rng.sample(range(39), 19) + [39], lead=2)

    # window 3: high SNR, noise variance 20 and the scale near 2^16 / 20, strong and weak layers
    graded = [[[(saturate(rng.gauss(0, sigma), 12), saturate(rng.gauss(0, sigma), 12)) for sigma in (160, 60, 24, 10)]
               for _ in range(4)] for _ in range(SUBCARRIERS)]
    case.load(graded)
    case.commit(settings(3, 20, 3277))
    for re in range(64):
        case.sample(re, 0, 1, noise_sigma=12.0)
    iterated_pass(case, 1, 1, rng.sample(range(64), 32), lead=2)

    # window 4: confident priors at the largest noise variance saturate the mean right-hand sides, and
    # the REs of pass 1 are those whose w1 clips only after the product is subtracted
    case.load(channel_set(rng))
    chosen = settings(1, 0xFFFF, SCALE)
    case.commit(chosen)
    pass_zero(case, 0, 64)
    load = case.window["load"]
    clipped = []
    for re in range(64):
        samples, bits = case.stimulus(load, re)
        mf = model.matched_filter(case.loads[load][re], samples)
        if w1_clips_on_sum(case.gram[re], mf, confident_priors(bits), chosen):
            clipped.append(re)
    assert len(clipped) >= 8, "too few REs clip w1 after the subtraction"
    for re in settled_order(case, clipped):
        case.prior(re, 1, confident_priors(case.stimulus(load, re)[1]))
        case.sample(re, 1, 0)

    # window 5: hard layers of unequal strength, each RE with a factor product next to the half step
    # of its rounding, so an error in the product's low bits shows in an LLR. The scale has low bits
    # set, since a scale mantissa that ends in zeros leaves those bits of the product zero.
    chosen = settings(3, NOISE // 2, 0x2B7)
    edges = factor_edges(chosen, 64, 17)
    channels = [graded_channel(rng) for _ in range(SUBCARRIERS)]
    channels[:64] = [channel for channel, _ in edges]
    case.load(channels)
    case.commit(chosen)
    for re, (_, samples) in enumerate(edges):
        case.sample(re, 0, 1, samples=samples)
    finish(case)
    return case


def banks():
    case = Case("banks", 8, 60000)
    rng = case.rng
    plan = [
        settings(2, NOISE, SCALE),
        settings(0, NOISE + 10, SCALE - 0x8),
        settings(3, 30, 0x9000),
        settings(1, NOISE, 0x7000),
        settings(2, 70, 0xB000),
    ]
    start(case, plan[0])
    case.llr_ready(100)
    for index in range(5):
        case.load(channel_set(rng, sigma=[100, 80, 120, 90, 110][index]))

    # Both banks are loaded before the first sample, and the third load is offered for bank 0 while
    # window 0 has not issued yet. Bank 0 must stay closed until window 0 retires.
    case.wait("smp", "chn", 2 * BEATS_PER_LOAD)
    case.idle("smp", 300)
    pass_zero(case, 0, 128)
    iterated_pass(case, 0, 1, rng.sample(range(1, 64), 31) + [0], lead=3, missing=(0,))

    # Window 1: window 0's prior for RE 0 arrives after window 1 rewrote the entry with pass 0. Window
    # 1's priors wait until its pass 0 has issued, so they enter back to back. The write buffer does
    # not drain at phase 0 and gains an entry in every slot, so from the 17th prior on each one enters
    # at position 2 or 3 behind priors of bank 1. The late prior cuts in after 20, and its bank must
    # shift down with it through positions 1 and 0. RE 0 comes last in the pass and reads the memory.
    case.commit(plan[1])
    pass_zero(case, 1, 64)
    late = decoder_priors(rng, case.stimulus(0, 0)[1])
    case.wait("pri", "smp", case.position["smp"])
    iterated_pass(case, 1, 1, rng.sample(range(1, 64), 23) + [0], lead=2, missing=(0,),
                  cut_in=(20, lambda: case.late_prior(0, 1, late, bank=0)))

    # window 2 on bank 0, a one-RE window 3 on bank 1, and window 4 on bank 0 right behind it
    case.commit(plan[2])
    pass_zero(case, 0, 40)
    iterated_pass(case, 0, 1, rng.sample(range(40), 16), lead=3)
    case.commit(plan[3])
    case.sample(0, 0, 1)
    case.commit(plan[4])
    pass_zero(case, 0, 40)
    iterated_pass(case, 0, 2, rng.sample(range(40), 16), lead=3)
    finish(case)
    return case


def commits():
    case = Case("commits", 9, 60000)
    rng = case.rng
    plan = [
        settings(0, NOISE, SCALE),
        settings(2, NOISE + 30, SCALE - 0x10),
        settings(1, 40, 0xA000),
        settings(3, NOISE, 0x6000),
        settings(0, 90, 0xC000),
    ]
    start(case, plan[0])
    case.llr_ready(100)
    for index in range(4):
        case.load(channel_set(rng))
    pass_zero(case, 0, 48)
    iterated_pass(case, 0, 1, rng.sample(range(48), 24), lead=3)
    case.window_waits_commit = False

    # Window 1's commit starts only after window 0's last sample, and window 1's first sample is offered
    # at once, so it must wait at the port for its own settings.
    case.wait("cfg", "smp", case.position["smp"])
    case.commit(plan[1])
    pass_zero(case, 1, 48)

    # windows 2 and 3 are committed back to back before window 2's first sample
    case.commit(plan[2])
    case.commit(plan[3], poll=False)
    case.wait("smp", "cfg", case.position["cfg"])
    case.poll()
    pass_zero(case, 0, 48)
    iterated_pass(case, 0, 1, rng.sample(range(48), 16), lead=3)
    pass_zero(case, 1, 48)

    # a core reset alone after a completed commit empties both sets, so the next window waits for a new one
    case.commit(plan[4])
    case.mark_stable()
    case.core_reset(case.position["smp"], hold=3)
    case.wait("cfg", "ctl", case.position["ctl"])
    case.load(channel_set(rng))
    case.load(channel_set(rng))
    case.load(channel_set(rng))
    case.commit(plan[2])
    pass_zero(case, 0, 48)
    iterated_pass(case, 0, 1, rng.sample(range(48), 16), lead=3)
    case.commit(plan[0])
    case.wait("smp", "chn", case.load_start[1] + BEATS_PER_LOAD)
    case.idle("smp", CUT_SHIFT)
    pass_zero(case, 1, 8)

    # A register reset cuts the commit for window 2, which waits for window 0 to retire. The core has
    # taken it, so the status shows a third set since the core reset and software sends it no more.
    case.commit(plan[3], poll=False)
    case.cfg_reset(after=case.position["cfg"], hold=CUT_HOLD, delay=CUT_DELAY)
    case.pending[0] = dict(plan[3])
    status_request(case, status_word((1, 1), 1, 3))
    case.wait("smp", "cfg", case.position["cfg"])
    pass_zero(case, 0, 48)
    for name in ("enum_layer", "noise_var", "llr_scale"):
        case.read(name)
    return case


STATUS = 0x0020


def status_word(full, reset_seen, sets):
    return full[0] | full[1] << 1 | reset_seen << 2 | (sets & 0xFF) << 8


def status_request(case, expected, clear=False, meanwhile=None):
    """A COMMIT write with bit 0 clear, optionally clearing the core reset flag, then the status it returned.

    A register write given as meanwhile lands while the handshake is open and must not reach it."""
    case.write("commit", 4 if clear else 0)
    if meanwhile is not None:
        case.write(*meanwhile)
    case.copies = [None, None, None]
    case.poll()
    case.read(STATUS, expected)


def held_commit(case, chosen, bank, clear=False):
    """Sends a commit that waits for its bank's window to retire; the caller hands the set over later."""
    kept = case.pending[bank]
    case.commit(chosen, poll=False, bank=bank, clear=clear)
    case.pending[bank] = kept
    return dict(case.registers)


def status():
    case = Case("status", 10, 40000)
    rng = case.rng
    plan = [
        settings(1, NOISE, SCALE),
        settings(3, NOISE + 12, SCALE + 0x20),
        settings(0, 60, 0x9000),
        settings(2, 35, 0xB000),
    ]
    case.capability()
    case.read(STATUS, 0)
    status_request(case, status_word((0, 0), 1, 0), clear=True)
    status_request(case, status_word((0, 0), 0, 0))
    case.llr_ready(100)
    for index in range(4):
        case.load(channel_set(rng))

    # Windows 0, 1 and 2 are committed before window 0's first sample. The commit for window 2 finds
    # bank 0 full and waits for window 0 to retire instead of replacing its set.
    case.commit(plan[0], bank=0)
    case.commit(plan[1], bank=1)
    status_request(case, status_word((1, 1), 0, 2))
    third = held_commit(case, plan[2], 0)
    case.wait("smp", "cfg", case.position["cfg"])
    case.idle("smp", 40)

    # window 0 ends its pass 0 at RE 99, and window 1's RE 0 is in order
    pass_zero(case, 0, 100)
    iterated_pass(case, 0, 1, rng.sample(range(100), 20), lead=3)
    pass_zero(case, 1, 24)
    case.poll()
    case.pending[0] = third
    status_request(case, status_word((1, 1), 0, 3))

    # window 3's commit waits for window 1, which retires only after window 2 has started
    fourth = held_commit(case, plan[3], 1)
    pass_zero(case, 0, 24)
    case.poll()
    case.pending[1] = fourth
    pass_zero(case, 1, 16)
    case.snapshot()

    # a core reset alone empties both sets and raises the flag until software clears it
    case.mark_stable()
    case.core_reset(case.position["smp"], hold=3)
    case.wait("cfg", "ctl", case.position["ctl"])
    status_request(case, status_word((0, 0), 1, 0), clear=True)
    status_request(case, status_word((0, 0), 0, 0))
    case.load(channel_set(rng))
    case.commit(plan[1], bank=0)
    pass_zero(case, 0, 16)
    finish(case)
    return case


def resend():
    case = Case("resend", 11, 40000)
    rng = case.rng
    plan = [
        settings(2, NOISE, SCALE),
        settings(0, NOISE + 8, SCALE + 0x10),
        settings(3, 45, 0xA000),
        settings(1, NOISE, 0x8000),
        settings(2, 80, 0xC000),
    ]
    case.capability()
    case.llr_ready(100)
    for index in range(5):
        case.load(channel_set(rng))
    case.commit(plan[0], bank=0)
    case.commit(plan[1], bank=1)
    pass_zero(case, 0, 40)
    pass_zero(case, 1, 8)

    # A register reset cuts window 2's commit after the core has written the set. Window 2 starts
    # before software asks, and the status shows three sets taken, so the commit is not sent again.
    case.wait("cfg", "smp", case.position["smp"])
    case.idle("cfg", 20)
    case.commit(plan[2], poll=False, bank=0)
    case.cfg_reset(after=case.position["cfg"], hold=CUT_HOLD, delay=CUT_SHIFT)
    case.window_waits_commit = False
    case.pending[0] = dict(plan[2])
    pass_zero(case, 0, 24)
    case.wait("cfg", "smp", case.position["smp"])
    status_request(case, status_word((1, 0), 1, 3), meanwhile=("noise_var", 0x0004))
    case.window_waits_commit = True
    case.commit(plan[3], bank=1)

    # Window 4's commit waits for window 2 and is cut before the core could take it. The status
    # still shows four sets, so software sends it again.
    case.commit(plan[4], poll=False, bank=0)
    case.cfg_reset(after=case.position["cfg"], hold=CUT_HOLD)
    status_request(case, status_word((1, 1), 1, 4))
    fifth = held_commit(case, plan[4], 0)
    case.write("noise_var", 0x0004)
    case.wait("smp", "cfg", case.position["cfg"])
    pass_zero(case, 1, 24)

    # The waiting commit is taken while the bus still carries the last write, whose bit 2 is set,
    # and must keep its own bit 2 clear, so the reset flag survives.
    case.wait("cfg", "smp", case.position["smp"])
    case.read("commit", 0)
    case.commit_pending = False
    case.pending[0] = fifth
    status_request(case, status_word((1, 1), 1, 5))
    pass_zero(case, 0, 24)
    finish(case)
    return case


def gram_wait():
    case = Case("gram_wait", 12, 40000)
    rng = case.rng
    start(case, settings(2, NOISE, SCALE))
    case.llr_ready(100)
    for index in range(3):
        case.load(channel_set(rng))
    pass_zero(case, 0, 128)

    # Pass 1 runs in descending order right behind a pass 0 of symbol 0 only, so its first REs would
    # read the Gram of the window before unless the block holds them until the write lands.
    for bank, count in ((1, 128), (0, 40)):
        case.commit(settings(bank * 3, NOISE + 4 * bank, SCALE + 0x8))
        pass_zero(case, bank, count)
        for re in range(count - 1, -1, -1):
            if re % 3:
                case.prior(re, 1, decoder_priors(rng, case.stimulus(case.window["load"], re)[1]))
            case.sample(re, 1, bank)

    # A core reset falls between the Gram unit's output for RE 0 of the next window and the memory
    # write, so the write goes with the discarded pass and symbol 1 of subcarrier 0 after the reset
    # still reads the Gram of the window before. The cut sample waits for an empty pipeline, so the
    # reset's delay counts from a fixed cycle.
    case.load(channel_set(rng))
    case.commit(settings(1, NOISE, SCALE))
    kept = (case.gram[0], case.gram_position[0])
    case.mark_stable(drain=False)
    case.wait("smp", "llr", case.position["smp"])
    cut = case.sample(0, 0, 1)
    case.wait("ctl", "smp", cut + 1)
    case.idle("ctl", GRAM_CUT)
    case.core_reset(cut + 1, hold=3)
    case.gram[0], case.gram_position[0] = kept
    case.wait("cfg", "ctl", case.position["ctl"])
    case.load(channel_set(rng))
    case.commit(settings(2, NOISE, SCALE))
    case.sample(128, 0, 0)
    finish(case)
    return case


def reset_waiting():
    case = Case("reset_waiting", 13, 30000)
    rng = case.rng
    plan = [
        settings(1, NOISE, SCALE),
        settings(2, NOISE + 10, SCALE + 0x18),
        settings(3, 40, 0x9000),
        settings(0, NOISE + 4, 0xA000),
        settings(2, 70, SCALE - 0x8),
    ]
    case.capability()
    case.llr_ready(100)
    case.load(channel_set(rng))
    case.load(channel_set(rng))
    case.commit(plan[0], bank=0)
    case.commit(plan[1], bank=1)
    pass_zero(case, 0, 41)

    # Window 2's commit finds bank 0 full while window 0 runs. Window 1 never starts, so window 0
    # never retires and the commit still waits when the core reset follows window 0's last LLR word.
    # It also asks to clear the reset flag, which must stay set since the commit is not applied.
    held_commit(case, plan[2], 0, clear=True)
    case.read("commit", 1)
    case.wait("ctl", "cfg", case.position["cfg"])
    case.wait("ctl", "chn", case.position["chn"])
    case.wait("ctl", "llr", case.position["smp"])
    case.core_reset(case.position["smp"], hold=3)

    # the waiting commit ends without applying its settings or its flag clear
    case.poll()
    case.copies = [0, 0, 0]
    case.read(STATUS, status_word((0, 0), 1, 0))
    for name in COUNTER_NAMES:
        case.read(name)
    status_request(case, status_word((0, 0), 1, 0), clear=True)

    # Recovery. A window is queued on each bank before software commits bank 0 and then bank 1, so
    # the first sample of each window waits at the port for its new set.
    case.load(channel_set(rng))
    case.load(channel_set(rng))
    case.wait("cfg", "chn", case.position["chn"])
    case.window_waits_commit = False
    case.commit(plan[3], bank=0)
    case.read(STATUS, status_word((1, 0), 0, 1))
    case.commit(plan[4], bank=1)
    case.read(STATUS, status_word((1, 1), 0, 2))
    pass_zero(case, 0, 40)
    iterated_pass(case, 0, 1, rng.sample(range(40), 16), lead=3)
    pass_zero(case, 1, 40)
    case.window_waits_commit = True
    finish(case)
    return case


def reset_sweep():
    case = Case("reset_sweep", 14, 40000)
    rng = case.rng
    chosen = settings(2, NOISE + 6, SCALE + 0x10)
    empty = status_word((0, 0), 1, 0)
    case.capability()
    for name in ("enum_layer", "noise_var", "llr_scale"):
        case.write(name, chosen[name])

    # Every pair of reset delay and length. The delay counts core cycles from the acknowledge of the
    # COMMIT write at the port, and is exact because no sample has been ready since the last reset.
    # The commit either completed before the reset (flag clear in its snapshot) or ends after it
    # without applying, and the next status request shows both sets empty in either case.
    pairs = [(delay, length) for delay in range(16) for length in range(3, 9)]
    for index, (delay, length) in enumerate(pairs):
        status_request(case, empty, clear=True)
        case.write("commit", 1)
        case.wait("ctl", "cfg", case.position["cfg"])
        if delay:
            case.idle("ctl", delay)
        case.core_reset(case.position["smp"], hold=length - 1)
        case.poll()
        case.read(STATUS, status_word((1, 0), 0, 1), alternative=empty)
        case.wait("cfg", "ctl", case.position["ctl"])
        status_request(case, empty, clear=True)

        # recovery of bank 0, whose set reads empty
        case.write("commit", 1)
        case.poll()
        case.read(STATUS, status_word((1, 0), 0, 1))

        # a plain core reset empties bank 0 again for the next pair
        if index < len(pairs) - 1:
            case.wait("ctl", "cfg", case.position["cfg"])
            case.core_reset(case.position["smp"], hold=2)
            case.wait("cfg", "ctl", case.position["ctl"])

    # the last recovery's set carries window 0, and bank 1 is committed behind it
    case.pending[0] = dict(case.registers)
    case.assigned = 1
    case.llr_ready(100)
    case.load(channel_set(rng))
    case.load(channel_set(rng))
    case.commit(settings(1, NOISE + 12, SCALE - 0x10), bank=1)
    case.read(STATUS, status_word((1, 1), 0, 2))
    pass_zero(case, 0, 24)
    pass_zero(case, 1, 24)
    finish(case)
    return case


RUNS = {
    "workload": workload,
    "passes": passes,
    "gaps": gaps,
    "core_reset": core_reset,
    "cfg_reset": cfg_reset,
    "settings": settings_switch,
    "review": review,
    "banks": banks,
    "commits": commits,
    "status": status,
    "resend": resend,
    "gram_wait": gram_wait,
    "reset_waiting": reset_waiting,
    "reset_sweep": reset_sweep,
}


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench cases in tests/cases.")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()
    for name in args.runs:
        case = RUNS[name]()
        case.write_file()
        print(case.summary())


if __name__ == "__main__":
    main()
