"""Bit-exact reference model of the Pechora-OFDM symbol path."""
from dataclasses import dataclass, field
import math

import numpy as np

SIZE = 1024
REGION_WORDS = 512
FRAME_SYMBOLS = 32
PREFIX_SAMPLES = 56
PERIOD_SAMPLES = 1080
MAX_ITERATIONS = 32

QAM16_UNIT = 6760
QAM64_UNIT = 3300
REFERENCE_LEVEL = 21400
SYNC_PATTERN = 0x3A5CE127

REFERENCE_SUBCARRIERS = (12, 37, 62, 87, 112, 137, 162, 187)
RESERVED_SUBCARRIERS = (3, 10, 19, 27, 33, 45, 51, 58, 70, 76, 84, 95,
                        104, 116, 121, 129, 141, 148, 155, 166, 174, 180, 192, 197)
DATA_SUBCARRIERS = tuple(c for c in range(200)
                         if c not in REFERENCE_SUBCARRIERS and c not in RESERVED_SUBCARRIERS)

GRAY16 = {0b00: -3, 0b01: -1, 0b11: 1, 0b10: 3}
GRAY64 = {0b000: -7, 0b001: -5, 0b011: -3, 0b010: -1,
          0b110: 1, 0b111: 3, 0b101: 5, 0b100: 7}

REGISTER_DEFAULTS = {"THRESHOLD": 0x0C00, "ITERATIONS": 8, "LEVELS": 0x00}


# scalar helpers

def round_half_away(value):
    """Round to the nearest integer with halves away from zero."""
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def bitrev10(value):
    """Reverse the ten low bits of value."""
    result = 0
    for bit in range(10):
        result |= ((value >> bit) & 1) << (9 - bit)
    return result


def parity(value):
    """XOR of all bits of value."""
    return bin(value).count("1") & 1


def subcarrier_bin(c):
    """Bin index (0 to 1023) of occupied subcarrier c."""
    k = c - 100 if c < 100 else c - 99
    return k % SIZE


def bank_location(region, word):
    """Bank and local address of word (0 to 511) of region code 0 to 3."""
    is_partner = 1 if region == 1 else 0
    bank = 2 * (parity(word) ^ is_partner) + (word & 1)
    return bank, (region << 7) | (word >> 2)


# constant tables

def twiddle_rom():
    """Quarter-wave cosine ROM, C(t) for t = 0 to 256."""
    return [round_half_away(16384 * math.cos(2 * math.pi * t / SIZE)) for t in range(257)]


def twiddle(t):
    """Twiddle pair (C(t), S(t)) for t = 0 to 511, derived from the ROM."""
    rom = TWIDDLE_ROM
    cos_value = rom[t] if t <= 256 else -rom[512 - t]
    sin_value = rom[abs(t - 256)]
    return cos_value, sin_value


def rsqrt_table():
    """RS[idx] = round(65536 / sqrt((idx + 0.5) / 16)) for idx = 16 to 63, zero below 16."""
    table = [0] * 64
    for idx in range(16, 64):
        table[idx] = round_half_away(65536 / math.sqrt((idx + 0.5) / 16))
    return table


def ramp_table():
    """Taper ramp[k] = floor(16384 (1 - cos(pi (k + 0.5) / 56)) + 0.5) for k = 0 to 55."""
    return [math.floor(16384 * (1 - math.cos(math.pi * (k + 0.5) / PREFIX_SAMPLES)) + 0.5)
            for k in range(PREFIX_SAMPLES)]


TWIDDLE_ROM = twiddle_rom()
TWIDDLE_COS = np.array([twiddle(t)[0] for t in range(512)], dtype=np.int64)
TWIDDLE_SIN = np.array([twiddle(t)[1] for t in range(512)], dtype=np.int64)
RSQRT = np.array(rsqrt_table(), dtype=np.int64)
RAMP = np.array(ramp_table(), dtype=np.int64)
BITREV = np.array([bitrev10(q) for q in range(SIZE)], dtype=np.int64)

RESERVED_BINS = frozenset(subcarrier_bin(c) for c in RESERVED_SUBCARRIERS)
PROJECTION_MASK = np.array([BITREV[q] in RESERVED_BINS for q in range(SIZE)])


# vector arithmetic

def rnd(x, n):
    """rnd(x, n) = (x + 2^(n-1)) >> n with an arithmetic shift, x for n = 0."""
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def sat16(x):
    """Saturate to -32768 to 32767."""
    return np.clip(x, -32768, 32767)


def bit_length(values):
    """Elementwise bit length of non-negative int64 values below 2^63."""
    values = np.asarray(values, dtype=np.int64)
    length = np.zeros_like(values)
    for bit in range(63):
        length += (values >> bit) > 0
    return length


# sample and word formats

def pack_sample(re, im):
    """32-bit sample with I in bits 31:16 and Q in bits 15:0."""
    return ((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF)


def unpack_sample(word):
    """(I, Q) of a 32-bit sample."""
    re = (word >> 16) & 0xFFFF
    im = word & 0xFFFF
    return re - 0x10000 if re & 0x8000 else re, im - 0x10000 if im & 0x8000 else im


def samples_to_words(re, im):
    """512 region words from 1024 samples in storage order."""
    samples = [pack_sample(re[n], im[n]) for n in range(SIZE)]
    return [samples[2 * w] | (samples[2 * w + 1] << 32) for w in range(REGION_WORDS)]


def words_to_samples(words):
    """1024 samples (re, im arrays) in storage order from 512 region words."""
    re = np.zeros(SIZE, dtype=np.int64)
    im = np.zeros(SIZE, dtype=np.int64)
    for w, word in enumerate(words):
        for half in range(2):
            re[2 * w + half], im[2 * w + half] = unpack_sample((word >> (32 * half)) & 0xFFFFFFFF)
    return re, im


# transforms

def _pairs(h):
    index = np.arange(SIZE)
    return index[(index & h) == 0]


def fft_dif(re, im):
    """Forward FFT by decimation in frequency, natural in, bit-reversed out, 2^-4 scaling."""
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    for stage in range(1, 11):
        h = 512 >> (stage - 1)
        sc = 1 if stage <= 4 else 0
        s = _pairs(h)
        t = (s % h) << (stage - 1)
        c = TWIDDLE_COS[t]
        si = TWIDDLE_SIN[t]
        a_re, a_im = re[s], im[s]
        b_re, b_im = re[s + h], im[s + h]
        d_re = a_re - b_re
        d_im = a_im - b_im
        re[s] = sat16(rnd(a_re + b_re, sc))
        im[s] = sat16(rnd(a_im + b_im, sc))
        re[s + h] = sat16(rnd(d_re * c + d_im * si, 14 + sc))
        im[s + h] = sat16(rnd(d_im * c - d_re * si, 14 + sc))
    return re, im


def projection(re, im):
    """Keep the reserved tones of a bit-reversed spectrum, times 4 with saturation."""
    re = np.where(PROJECTION_MASK, sat16(np.asarray(re, dtype=np.int64) * 4), 0)
    im = np.where(PROJECTION_MASK, sat16(np.asarray(im, dtype=np.int64) * 4), 0)
    return re.astype(np.int64), im.astype(np.int64)


def ifft_dit(re, im, project=False):
    """Inverse FFT by decimation in time, bit-reversed in, natural out, 2^-8 scaling."""
    if project:
        re, im = projection(re, im)
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    for stage in range(1, 11):
        h = 1 << (stage - 1)
        sc = 0 if stage <= 2 else 1
        s = _pairs(h)
        t = (s % h) << (10 - stage)
        c = TWIDDLE_COS[t]
        si = TWIDDLE_SIN[t]
        a_re, a_im = re[s], im[s]
        b_re, b_im = re[s + h], im[s + h]
        p_re = b_re * c - b_im * si
        p_im = b_re * si + b_im * c
        re[s] = sat16(rnd(16384 * a_re + p_re, 14 + sc))
        im[s] = sat16(rnd(16384 * a_im + p_im, 14 + sc))
        re[s + h] = sat16(rnd(16384 * a_re - p_re, 14 + sc))
        im[s + h] = sat16(rnd(16384 * a_im - p_im, 14 + sc))
    return re, im


# peak unit

def clip_residue(e_re, e_im, threshold):
    """Clipping residue of e against threshold T, zero where |e| <= T."""
    e_re = np.asarray(e_re, dtype=np.int64)
    e_im = np.asarray(e_im, dtype=np.int64)
    magnitude = e_re * e_re + e_im * e_im
    clipped = magnitude > threshold * threshold
    q = (np.maximum(bit_length(magnitude) - 1, 0)) >> 1
    down = np.maximum(2 * q - 4, 0)
    up = np.maximum(4 - 2 * q, 0)
    idx = np.where(q >= 2, magnitude >> down, magnitude << up)
    idx = np.where(clipped, idx, 16)
    g = (threshold * RSQRT[idx]) >> (q + 1)
    scale = np.where(g >= 32768, 0, 32768 - g)
    res_re = np.where(clipped, (e_re * scale + 16384) >> 15, 0)
    res_im = np.where(clipped, (e_im * scale + 16384) >> 15, 0)
    return res_re.astype(np.int64), res_im.astype(np.int64)


def clip_pass(w_re, w_im, p_re, p_im, threshold, first=False):
    """Clip pass: returns (W, P) = (sat16(x - r), residue); r is taken as 0 when first."""
    w_re = np.asarray(w_re, dtype=np.int64)
    w_im = np.asarray(w_im, dtype=np.int64)
    if first:
        e_re, e_im = sat16(w_re), sat16(w_im)
    else:
        e_re = sat16(w_re - np.asarray(p_re, dtype=np.int64))
        e_im = sat16(w_im - np.asarray(p_im, dtype=np.int64))
    res_re, res_im = clip_residue(e_re, e_im, threshold)
    return e_re, e_im, res_re, res_im


def final_pass(w_re, w_im, p_re, p_im, first=False):
    """Final pass: y = sat16(x - r); r is taken as 0 when first."""
    w_re = np.asarray(w_re, dtype=np.int64)
    w_im = np.asarray(w_im, dtype=np.int64)
    if first:
        return sat16(w_re), sat16(w_im)
    return (sat16(w_re - np.asarray(p_re, dtype=np.int64)),
            sat16(w_im - np.asarray(p_im, dtype=np.int64)))


def run_symbol(d_words, threshold, iterations):
    """Final-pass result y (re, im in natural order) of one symbol from its 512 D-region words."""
    if not 0 <= iterations <= MAX_ITERATIONS:
        raise ValueError("iteration count out of range")
    d_re, d_im = words_to_samples(d_words)
    w_re, w_im = ifft_dit(d_re, d_im)
    p_re = p_im = None

    for iteration in range(iterations):
        w_re, w_im, p_re, p_im = clip_pass(w_re, w_im, p_re, p_im, threshold, first=iteration == 0)
        p_re, p_im = fft_dif(p_re, p_im)
        p_re, p_im = ifft_dit(p_re, p_im, project=True)

    return final_pass(w_re, w_im, p_re, p_im, first=iterations == 0)


# output stage

def taper(value, weight):
    """taper(v, w) = (v w + 16384) >> 15 with an arithmetic shift."""
    return (value * weight + 16384) >> 15


def output_period(y):
    """1,080 iq_data words (prefix, symbol, tapered tail) from y = (re, im)."""
    y_re = np.asarray(y[0], dtype=np.int64)
    y_im = np.asarray(y[1], dtype=np.int64)
    words = []
    for i in range(PERIOD_SAMPLES):
        if i < PREFIX_SAMPLES:
            n = SIZE - PREFIX_SAMPLES + i
            weight = int(RAMP[i])
            words.append(pack_sample(taper(int(y_re[n]), weight), taper(int(y_im[n]), weight)))
        elif i < SIZE:
            n = i - PREFIX_SAMPLES
            words.append(pack_sample(y_re[n], y_im[n]))
        else:
            n = i - PREFIX_SAMPLES
            weight = int(RAMP[PERIOD_SAMPLES - 1 - i])
            words.append(pack_sample(taper(int(y_re[n]), weight), taper(int(y_im[n]), weight)))
    return words


def zero_period():
    """A period of 1,080 zero samples."""
    return [0] * PERIOD_SAMPLES


# interleaver

def bits_per_subcarrier(levels, partition):
    """4 for 16-QAM or 6 for 64-QAM, by the partition's level bit."""
    return 6 if (levels >> partition) & 1 else 4


def layer_positions(levels, layer):
    """K_L, the bits a symbol takes from layer L."""
    return 21 * sum(bits_per_subcarrier(levels, p) for p in range(4 * layer, 4 * layer + 4))


def layer_beats(levels, layer):
    """Beats in layer L's block of a frame (672 to 1,008)."""
    return FRAME_SYMBOLS * layer_positions(levels, layer) // 16


@dataclass
class Frame:
    """One interleaver half as the mapper sees it."""
    levels: int
    bits: list = field(default_factory=lambda: [[], []])
    padded: bool = False

    @property
    def beats(self):
        """Beats per layer block, (layer 0, layer 1)."""
        return (layer_beats(self.levels, 0), layer_beats(self.levels, 1))

    def block_bit(self, layer, j):
        """Block bit j of a layer; bits past the written ones read as zero."""
        block = self.bits[layer]
        return block[j] if j < len(block) else 0

    def full(self, layer):
        """True when the layer's block holds all its bits."""
        return len(self.bits[layer]) >= 16 * self.beats[layer]

    def complete(self):
        """True when both layer blocks are full."""
        return self.full(0) and self.full(1)


class Interleaver:
    """Frame rules applied to the stream of accepted encoder beats."""

    def __init__(self):
        self.frames = []
        self.drops = 0
        self.pads = 0
        self.current = None

    def reset(self):
        """Core reset: the frame being written is lost."""
        self.current = None

    def beat(self, data, layer, first, levels):
        """Apply one accepted beat; levels is the core snapshot at its acceptance."""
        if first:
            if self.current is not None:
                self.current.padded = True
                self.pads += 1
                self.frames.append(self.current)
            self.current = Frame(levels=levels & 0xFF)
        elif self.current is None or self.current.full(layer):
            self.drops += 1
            return

        self.current.bits[layer].extend((data >> i) & 1 for i in range(16))
        if self.current.complete():
            self.frames.append(self.current)
            self.current = None

    def run(self, beats):
        """Apply (data, layer, first, levels) tuples and return the closed frames."""
        for data, layer, first, levels in beats:
            self.beat(data, layer, first, levels)
        return self.frames


# mapper

def qam_point(bits, levels_bit):
    """(I, Q) of a data subcarrier from its 4 or 6 bits, b0 first."""
    if levels_bit:
        i_code = (bits[0] << 2) | (bits[1] << 1) | bits[2]
        q_code = (bits[3] << 2) | (bits[4] << 1) | bits[5]
        return GRAY64[i_code] * QAM64_UNIT, GRAY64[q_code] * QAM64_UNIT
    i_code = (bits[0] << 1) | bits[1]
    q_code = (bits[2] << 1) | bits[3]
    return GRAY16[i_code] * QAM16_UNIT, GRAY16[q_code] * QAM16_UNIT


def reference_word(levels, s):
    """8-bit reference word for symbol s of a frame with the given levels."""
    word = (SYNC_PATTERN >> s) & 1
    for i in range(5):
        word |= ((s >> (4 - i)) & 1) << (1 + i)
    word |= ((levels >> (s % 8)) & 1) << 6
    word |= parity(word) << 7
    return word


def symbol_spectrum(frame, s):
    """Bins (re, im arrays, natural bin order) of symbol s of a frame."""
    re = np.zeros(SIZE, dtype=np.int64)
    im = np.zeros(SIZE, dtype=np.int64)
    for layer in range(2):
        position = 0
        for local in range(84):
            d = 84 * layer + local
            partition = d // 21
            count = bits_per_subcarrier(frame.levels, partition)
            bits = [frame.block_bit(layer, 32 * (position + i) + s) for i in range(count)]
            position += count
            b = subcarrier_bin(DATA_SUBCARRIERS[d])
            re[b], im[b] = qam_point(bits, (frame.levels >> partition) & 1)

    word = reference_word(frame.levels, s)
    for r, c in enumerate(REFERENCE_SUBCARRIERS):
        re[subcarrier_bin(c)] = -REFERENCE_LEVEL if (word >> r) & 1 else REFERENCE_LEVEL
    return re, im


def map_symbol(frame, s):
    """The 512 N-region words the mapper writes for symbol s (bit-reversed storage order)."""
    re, im = symbol_spectrum(frame, s)
    return samples_to_words(re[BITREV], im[BITREV])


def frame_symbol(frame, s, threshold, iterations):
    """Output period of symbol s of a frame at threshold T and iteration count I."""
    return output_period(run_symbol(map_symbol(frame, s), threshold, iterations))
