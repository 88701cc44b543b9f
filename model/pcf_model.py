import functools
import math
import numbers
from collections import namedtuple

# CHANNEL GROUPING
CHANNELS = 128
GROUPS = 4
LANES = 4
BEATS = 8
GROUP_CHANNELS = CHANNELS // GROUPS
LANE_CHANNELS = GROUP_CHANNELS // LANES

# CORDIC AND PHASOR
ITERATIONS = 10            # K
GUARD_BITS = 4             # F, angle bits below the phase LSB
PHASE_BITS = 10
ANGLE_BITS = PHASE_BITS + GUARD_BITS
CORDIC_WIDTH = 19          # signed x and y
UNIT = 2047                # phasor length U, 12-bit signed cos and sin

# TOP ARITHMETIC
P_WIDTH = 38
RECIP_SHIFT = 32
ONE_R16 = 1 << 16
ONE_W15 = 1 << 15

# LINE SETTINGS
LINE_MIN = 8
LINE_MAX = 256

# DEAD-ELEMENT MASK
MASK_RESET = 0
MASK_BITS = GROUP_CHANNELS


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return -magnitude if value < 0 else magnitude


def alpha_table(iterations=ITERATIONS, angle_bits=ANGLE_BITS):
    scale = (1 << angle_bits) / (2.0 * math.pi)
    return [round_half_away(math.atan(2.0 ** -i) * scale) for i in range(iterations)]


ALPHA = alpha_table()


def sine_table():
    quarter = 1 << (PHASE_BITS - 2)
    full = 1 << PHASE_BITS
    return [round_half_away(UNIT * math.sin(2.0 * math.pi * f / full)) for f in range(quarter + 1)]


SINE = sine_table()


def signed_fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def check_signed(value, width, name):
    if not signed_fits(value, width):
        raise OverflowError(f"{name} = {value} does not fit {width} signed bits")
    return value


def check_sample(i, q):
    for value in (i, q):
        if not isinstance(value, numbers.Integral) or not signed_fits(int(value), 16):
            raise ValueError(f"sample ({i}, {q}) is not a pair of 16-bit signed integers")
    return int(i), int(q)


# PER-SAMPLE STAGES

def cordic_phase(i, q):
    i, q = check_sample(i, q)
    full_angle = 1 << ANGLE_BITS

    # Weak samples are shifted up until the larger magnitude reaches bit 14. The angle is unchanged,
    # and the integer iterations then lose no more phase on a weak sample than on a full-scale one.
    shift = max(15 - (abs(i) | abs(q)).bit_length(), 0)
    i <<= shift
    q <<= shift

    # pre-rotation into the right half-plane
    if i < 0:
        x, y, angle = -i, -q, (1 << (ANGLE_BITS - 1))
    else:
        x, y, angle = i, q, 0

    for k in range(ITERATIONS):
        if y >= 0:
            x, y, angle = x + (y >> k), y - (x >> k), angle + ALPHA[k]
        else:
            x, y, angle = x - (y >> k), y + (x >> k), angle - ALPHA[k]
        check_signed(x, CORDIC_WIDTH, "cordic x")
        check_signed(y, CORDIC_WIDTH, "cordic y")
        angle %= full_angle

    half_lsb = 1 << (GUARD_BITS - 1)
    return ((angle + half_lsb) >> GUARD_BITS) % (1 << PHASE_BITS)


def phase_sine(phase):
    quarter = 1 << (PHASE_BITS - 2)
    quadrant = (phase >> (PHASE_BITS - 2)) & 3
    offset = phase & (quarter - 1)
    if quadrant == 0:
        return SINE[offset]
    if quadrant == 1:
        return SINE[quarter - offset]
    if quadrant == 2:
        return -SINE[offset]
    return -SINE[quarter - offset]


def phase_phasor(phase):
    quarter = 1 << (PHASE_BITS - 2)
    cosine = phase_sine((phase + quarter) % (1 << PHASE_BITS))
    return cosine, phase_sine(phase)


@functools.lru_cache(maxsize=None)
def phasor(i, q):
    i, q = check_sample(i, q)
    if i == 0 and q == 0:
        return 0, 0
    return phase_phasor(cordic_phase(i, q))


# LANE AND PARTITION SUMS

PartialSums = namedtuple("PartialSums", "sum_i sum_q sum_cos sum_sin")


def accumulate(samples, iq_width, phasor_width):
    sum_i = sum_q = sum_cos = sum_sin = 0
    for sample in samples:
        i, q = check_sample(*sample)
        cosine, sine = phasor(i, q)
        sum_i += i
        sum_q += q
        sum_cos += cosine
        sum_sin += sine
    return PartialSums(
        check_signed(sum_i, iq_width, "sum I"),
        check_signed(sum_q, iq_width, "sum Q"),
        check_signed(sum_cos, phasor_width, "sum cos"),
        check_signed(sum_sin, phasor_width, "sum sin"),
    )


def lane_sums(samples):
    if len(samples) != LANE_CHANNELS:
        raise ValueError(f"a lane takes {LANE_CHANNELS} channels, got {len(samples)}")
    return accumulate(samples, 19, 15)


def add_sums(parts, iq_width, phasor_width):
    return PartialSums(
        check_signed(sum(p.sum_i for p in parts), iq_width, "sum I"),
        check_signed(sum(p.sum_q for p in parts), iq_width, "sum Q"),
        check_signed(sum(p.sum_cos for p in parts), phasor_width, "sum cos"),
        check_signed(sum(p.sum_sin for p in parts), phasor_width, "sum sin"),
    )


def partition_sums(samples):
    if len(samples) != GROUP_CHANNELS:
        raise ValueError(f"a partition takes {GROUP_CHANNELS} channels, got {len(samples)}")
    lanes = [lane_sums(samples[LANE_CHANNELS * j:LANE_CHANNELS * (j + 1)]) for j in range(LANES)]
    return add_sums(lanes, 21, 17)


def ps_data(sums):
    return ((sums.sum_i & 0x1FFFFF)
            | (sums.sum_q & 0x1FFFFF) << 21
            | (sums.sum_cos & 0x1FFFF) << 42
            | (sums.sum_sin & 0x1FFFF) << 59)


def top_sums(samples):
    if len(samples) != CHANNELS:
        raise ValueError(f"a focal point has {CHANNELS} channels, got {len(samples)}")
    groups = [partition_sums(samples[GROUP_CHANNELS * g:GROUP_CHANNELS * (g + 1)]) for g in range(GROUPS)]
    return add_sums(groups, 23, 19)


# TOP COHERENCE AND WEIGHT

def reciprocal(n):
    if n == 0:
        return 0
    return (1 << RECIP_SHIFT) // (n * UNIT)


def leading_zero_pairs(value, width):
    pairs = width // 2
    count = 0
    while count < pairs and value >> (width - 2 * (count + 1)) == 0:
        count += 1
    return count


PointResult = namedtuple("PointResult", "sums p z r r16 v16 s16 w15 wi wq record")


def weigh(sums, n, gain, recip=None):
    if recip is None:
        recip = reciprocal(n)

    # resultant length
    p = sums.sum_cos * sums.sum_cos + sums.sum_sin * sums.sum_sin
    assert p < 1 << P_WIDTH
    z = leading_zero_pairs(p, P_WIDTH)
    t = (p << 2 * z) >> 10
    r = math.isqrt(t)
    assert r < 1 << 14

    # R, then V floored at zero
    x = r * recip
    assert x < 1 << 36
    r16 = min((x + (1 << (10 + z))) >> (11 + z), ONE_R16)
    v16 = ONE_R16 - r16
    vc = min(v16, ONE_R16 - 1)

    # square root of V
    z2 = leading_zero_pairs(vc, 16)
    vn = vc << 2 * z2
    assert vn < 1 << 16
    r2 = math.isqrt(vn * 256)
    s16 = (r2 << 4) >> z2

    # weight
    gs = gain * s16
    w15 = min(max(ONE_W15 - ((gs + 256) >> 9), 0), ONE_W15)
    if n == 0:
        w15 = 0

    # weighted sums
    wi = check_signed((sums.sum_i * w15 + (1 << 14)) >> 15, 23, "WI")
    wq = check_signed((sums.sum_q * w15 + (1 << 14)) >> 15, 23, "WQ")
    record = pack_record(w15, wi, wq)
    return PointResult(sums, p, z, r, r16, v16, s16, w15, wi, wq, record)


def pack_record(w15, wi, wq):
    return (w15 & 0xFFFF) << 48 | (wq & 0xFFFFFF) << 24 | (wi & 0xFFFFFF)


def unpack_record(record):
    def signed24(value):
        return value - (1 << 24) if value & (1 << 23) else value
    return record >> 48 & 0xFFFF, signed24(record & 0xFFFFFF), signed24(record >> 24 & 0xFFFFFF)


def point_detail(samples, n, gain, masks=None):
    return weigh(top_sums(apply_masks(samples, masks)), n, gain)


def point_record(samples, n, gain, masks=None):
    return point_detail(samples, n, gain, masks).record


# DEAD-ELEMENT MASK

def channel_masked(masks, channel):
    return masks[channel // GROUP_CHANNELS] >> (channel % GROUP_CHANNELS) & 1 == 1


def apply_masks(samples, masks):
    """Samples with every masked channel cleared, as the read-data registers clear them."""
    if masks is None:
        return samples
    if len(masks) != GROUPS or any(not 0 <= mask < 1 << MASK_BITS for mask in masks):
        raise ValueError(f"masks {masks} are not {GROUPS} words of {MASK_BITS} bits")
    if len(samples) != CHANNELS:
        raise ValueError(f"a focal point has {CHANNELS} channels, got {len(samples)}")
    return [(0, 0) if channel_masked(masks, channel) else sample for channel, sample in enumerate(samples)]


def masked_count(masks):
    return sum(bin(mask).count("1") for mask in masks)


class MaskRegister:
    """MASK of one partition, and the value that a focal point is cleared with.

    Edges are the partition's clock edges. A write counts at W, the edge at which
    the partition samples its strobe, and a reset at every edge with rst_n low.
    """

    def __init__(self):
        self.events = []

    def write(self, edge, value):
        self.events.append((edge, 0, value & ((1 << MASK_BITS) - 1)))

    def reset(self, edge):
        # the reset wins over a write strobe at the same edge
        self.events.append((edge, 1, MASK_RESET))

    def after(self, edge):
        value = MASK_RESET
        for _, _, event_value in sorted(event for event in self.events if event[0] <= edge):
            value = event_value
        return value

    def read(self, edge):
        """Value returned by a read strobe at this edge, which sees the register before the edge."""
        return self.after(edge - 1)

    def for_start(self, start):
        """Value that clears a focal point whose fp_start the partition takes at this edge.

        The lane copies load MASK at S+1, so a write at W <= S applies and one at W > S does not.
        """
        return self.after(start)


def point_masks(starts, registers):
    """The four masks of every focal point, from its start edge."""
    return [tuple(register.for_start(start) for register in registers) for start in starts]


# LINE SETTINGS AND STRUCTURE

class LineSetting(namedtuple("LineSetting", "n gain length_raw")):
    """Register values as written for one line (N, GAIN and LINE_LEN data words)."""

    @classmethod
    def from_words(cls, n_word, gain_word, length_word):
        return cls(n_word & 0xFF, gain_word & 0xFFF, length_word & 0x1FF)

    @classmethod
    def from_packed(cls, word):
        return cls(word & 0xFF, word >> 8 & 0xFFF, word >> 20 & 0x1FF)

    def packed(self):
        return (self.n & 0xFF) | (self.gain & 0xFFF) << 8 | (self.length_raw & 0x1FF) << 20

    @property
    def length(self):
        return clamp_line_length(self.length_raw)


def clamp_line_length(raw):
    return min(max(raw & 0x1FF, LINE_MIN), LINE_MAX)


def line_plan(lines, points):
    """Line index, index within the line and out_last of every record in output order."""
    plan = []
    line = 0
    index = 0
    for _ in range(points):
        if line >= len(lines):
            raise ValueError(f"{points} focal points need more than {len(lines)} lines")
        last = index == lines[line].length - 1
        plan.append((line, index, last))
        index += 1
        if last:
            line += 1
            index = 0
    return plan


def run_case(points, lines, masks=None):
    """Records and out_last flags for focal points streamed through lines with banked settings.

    masks gives the four MASK values of every point, none for the reset value.
    """
    if masks is None:
        masks = [None] * len(points)
    outputs = []
    for samples, point_mask, (line, _, last) in zip(points, masks, line_plan(lines, len(points))):
        setting = lines[line]
        outputs.append((point_record(samples, setting.n, setting.gain, point_mask), last))
    return outputs
