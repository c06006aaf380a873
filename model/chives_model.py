# ----------------------------------------------------------------------------
# chives_model.py - bit-exact reference model of the datapath
# ----------------------------------------------------------------------------
import math

import numpy as np

ELEMENTS = 8
BEAMS = 4
PAIRS = ELEMENTS * BEAMS
POINTS = 64
RELOAD_SPACING = 64
K_MAX = 4095
LOAD_WORDS = 1056
CKPT_WORDS = 1024
SHIFT_RESET = 10

CKPT_FRAC = 13
STEP_FRAC = 16
WEIGHT_FRAC = 17


# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------
def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack_iq(i, q, bits):
    return (to_unsigned(q, bits) << bits) | to_unsigned(i, bits)


def unpack_iq(word, bits):
    return to_signed(word, bits), to_signed(word >> bits, bits)


# ----------------------------------------------------------------------------
# Pair numbering
# ----------------------------------------------------------------------------
def pair_of(element, beam):
    return 4 * element + (beam - element) % 4


def element_beam(pair):
    element = pair // 4
    return element, (pair % 4 + element) % 4


def lane_slot(pair, lanes):
    return pair % lanes, pair // lanes


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------
def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def rotate(weight, step):
    w_i, w_q = weight
    d_i, d_q = step
    real = w_i * d_i - w_q * d_q
    imag = w_i * d_q + w_q * d_i
    return (saturate(w_i + round_shift(real, STEP_FRAC), 18),
            saturate(w_q + round_shift(imag, STEP_FRAC), 18))


def operand(weight):
    return (saturate(round_shift(weight[0], 4), 14),
            saturate(round_shift(weight[1], 4), 14))


def complex_product(sample, weight13):
    x_i, x_q = sample
    c_i, c_q = weight13
    return x_i * c_i - x_q * c_q, x_i * c_q + x_q * c_i


def output_round(acc, shift):
    return (saturate(round_shift(acc[0], shift), 16),
            saturate(round_shift(acc[1], shift), 16))


def reload_weight(checkpoint):
    return checkpoint[0] << 4, checkpoint[1] << 4


# ----------------------------------------------------------------------------
# Array forms of the lane arithmetic
# ----------------------------------------------------------------------------
def saturate_array(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def round_shift_array(values, shift):
    return (values + (1 << (shift - 1))) >> shift


def rotate_array(w_i, w_q, d_i, d_q):
    real = w_i * d_i - w_q * d_q
    imag = w_i * d_q + w_q * d_i
    return (saturate_array(w_i + round_shift_array(real, STEP_FRAC), 18),
            saturate_array(w_q + round_shift_array(imag, STEP_FRAC), 18))


def operand_array(w_i, w_q, saturation=True):
    o_i = round_shift_array(w_i, 4)
    o_q = round_shift_array(w_q, 4)
    if saturation:
        return saturate_array(o_i, 14), saturate_array(o_q, 14)
    wrap = lambda values: ((values + 8192) & 0x3FFF) - 8192
    return wrap(o_i), wrap(o_q)


# ----------------------------------------------------------------------------
# Host-side quantization
# ----------------------------------------------------------------------------
def quantize_checkpoint(value):
    scale = 1 << CKPT_FRAC
    return (saturate(math.floor(value.real * scale + 0.5), 14),
            saturate(math.floor(value.imag * scale + 0.5), 14))


def quantize_step(angle):
    scale = 1 << STEP_FRAC
    return (saturate(math.floor((math.cos(angle) - 1.0) * scale + 0.5), 14),
            saturate(math.floor(math.sin(angle) * scale + 0.5), 14))


def step_angle(delay_ns, spacing_hz=30e3):
    return -2.0 * math.pi * spacing_hz * delay_ns * 1e-9


# ----------------------------------------------------------------------------
# Set load words
# ----------------------------------------------------------------------------
def ckpt_word_index(beam, point, element):
    return beam * 256 + point * 4 + element // 2


def build_load(checkpoints, steps, filler=None):
    """checkpoints[point][element][beam] and steps[pair] are (i, q) tuples.

    filler, if given, is a callable returning 64-bit junk for the unused bits.
    """
    words = [0] * LOAD_WORDS
    for beam in range(BEAMS):
        for point in range(POINTS):
            for couple in range(ELEMENTS // 2):
                low = pack_iq(*checkpoints[point][2 * couple][beam], 14)
                high = pack_iq(*checkpoints[point][2 * couple + 1][beam], 14)
                words[ckpt_word_index(beam, point, 2 * couple)] = (high << 32) | low
    for pair in range(PAIRS):
        words[CKPT_WORDS + pair] = pack_iq(*steps[pair], 14)

    if filler is not None:
        ckpt_unused = (0xF << 60) | (0xF << 28)
        step_unused = ((1 << 64) - 1) ^ ((1 << 28) - 1)
        for index in range(LOAD_WORDS):
            mask = ckpt_unused if index < CKPT_WORDS else step_unused
            words[index] |= filler() & mask
    return words


class CoefSet:
    def __init__(self):
        self.banks = [[0] * 256 for _ in range(BEAMS)]
        self.steps = [0] * PAIRS

    def write(self, index, word):
        if index < CKPT_WORDS:
            self.banks[index // 256][index % 256] = word
        else:
            self.steps[index - CKPT_WORDS] = word & ((1 << 28) - 1)

    def checkpoint(self, point, element, beam):
        word = self.banks[beam][point * 4 + element // 2]
        return unpack_iq(word >> (32 * (element % 2)), 14)

    def step(self, pair):
        return unpack_iq(self.steps[pair], 14)


# ----------------------------------------------------------------------------
# Slice model
# ----------------------------------------------------------------------------
class ChivesSlice:
    """Beat-level model of one slice.

    Calls are taken in the order in which the beats move. A load word and a
    sample beat that move on the same edge are given as load first, and the
    caller passes same_edge=True to the sample so that the set is not used.
    """

    def __init__(self, shift=SHIFT_RESET, operand_saturation=True):
        self.shift = shift
        self.operand_saturation = operand_saturation
        self.sets = [CoefSet(), CoefSet()]
        self.reset()

    def reset(self):
        self.load_error = False
        self.overflow = False
        self.active = 0
        self.clear_sets()

    def bist(self):
        if self.load_count:
            self.load_error = True
        self.clear_sets()

    # The active set index survives a BIST run; only its valid flag clears
    def clear_sets(self):
        self.set_valid = [False, False]
        self.load_count = 0
        self.k = 0
        self.weights = [(0, 0)] * PAIRS
        self.resync = True
        self.fresh_valid = None

    # Load stream
    def load_target(self):
        return 1 - self.active if self.set_valid[self.active] else self.active

    def ld_ready(self):
        target = self.load_target()
        return not self.set_valid[target]

    def load_word(self, word, last):
        if not self.ld_ready():
            raise RuntimeError("load word offered while ld_ready is low")
        target = self.load_target()
        index = self.load_count
        self.sets[target].write(index, word)

        if last != (index == LOAD_WORDS - 1):
            self.load_error = True
            self.load_count = 0
            return

        self.load_count = 0 if last else index + 1
        if not last:
            return
        self.set_valid[target] = True
        if target != self.active:
            self.fresh_valid = target

    # Sample stream
    def smp_ready(self):
        return self.set_valid[self.active]

    def sample(self, data, first, same_edge=False):
        """Returns (beam_data, first) or None when the beat is discarded."""
        if not self.smp_ready():
            raise RuntimeError("sample offered while no set is active")

        if self.resync and not first:
            return None
        if first:
            self.resync = False
            inactive = 1 - self.active
            fresh = same_edge and self.fresh_valid == inactive
            if self.set_valid[inactive] and not fresh:
                self.set_valid[self.active] = False
                self.active = inactive
            self.k = 0
        elif self.k == K_MAX:
            self.overflow = True
            self.k = 0
        else:
            self.k += 1
        self.fresh_valid = None

        coef = self.sets[self.active]
        samples = [unpack_iq(data >> (20 * element), 10) for element in range(ELEMENTS)]
        accumulators = [[0, 0] for _ in range(BEAMS)]
        reload = self.k % RELOAD_SPACING == 0
        point = self.k // RELOAD_SPACING
        for pair in range(PAIRS):
            element, beam = element_beam(pair)
            if reload:
                weight = reload_weight(coef.checkpoint(point, element, beam))
            else:
                weight = self.weights[pair]
            weight13 = operand(weight) if self.operand_saturation else self.operand_wrapped(weight)
            product = complex_product(samples[element], weight13)
            accumulators[beam][0] += product[0]
            accumulators[beam][1] += product[1]
            self.weights[pair] = rotate(weight, coef.step(pair))

        beam_data = 0
        for beam in range(BEAMS):
            y_i, y_q = output_round(accumulators[beam], self.shift)
            beam_data |= pack_iq(y_i, y_q, 16) << (32 * beam)
        return beam_data, first

    @staticmethod
    def operand_wrapped(weight):
        return (to_signed(round_shift(weight[0], 4), 14),
                to_signed(round_shift(weight[1], 4), 14))

    def status(self):
        return (int(self.load_error)
                | int(self.overflow) << 1
                | int(self.set_valid[0]) << 2
                | int(self.set_valid[1]) << 3
                | int(self.active == 1) << 4)
