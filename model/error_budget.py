import argparse
import math
from dataclasses import dataclass

import numpy as np

import pcf_model as model
from pcf_reference import reference_points

SEED = 1
FULL_SCALE = 32767


# DATAPATH VARIANTS

@dataclass(frozen=True)
class Variant:
    iterations: int = model.ITERATIONS
    phase_bits: int = model.PHASE_BITS
    phasor_bits: int = 12
    guard_bits: int = model.GUARD_BITS
    fraction_bits: int = 0
    normalize: bool = True

    @property
    def unit(self):
        return (1 << (self.phasor_bits - 1)) - 1

    @property
    def angle_bits(self):
        return self.phase_bits + self.guard_bits


DECIDED = Variant()


def bit_length(values):
    _, exponent = np.frexp(values.astype(np.float64))
    return np.where(values > 0, exponent, 0).astype(np.int64)


def floor_sqrt(values):
    root = np.floor(np.sqrt(values.astype(np.float64))).astype(np.int64)
    root -= (root * root > values)
    root += ((root + 1) * (root + 1) <= values)
    return root


def variant_phase(i, q, variant):
    x = np.where(i < 0, -i, i).astype(np.int64)
    y = np.where(i < 0, -q, q).astype(np.int64)
    angle = np.where(i < 0, 1 << (variant.angle_bits - 1), 0).astype(np.int64)

    # scale small samples up, which leaves the angle unchanged
    if variant.normalize:
        shift = np.maximum(15 - bit_length(np.maximum(x, np.abs(y))), 0)
    else:
        shift = np.full(x.shape, variant.fraction_bits, dtype=np.int64)
    x <<= shift
    y <<= shift

    alpha = model.alpha_table(variant.iterations, variant.angle_bits)
    for k in range(variant.iterations):
        up = y >= 0
        x, y = np.where(up, x + (y >> k), x - (y >> k)), np.where(up, y - (x >> k), y + (x >> k))
        angle = np.where(up, angle + alpha[k], angle - alpha[k])
    angle &= (1 << variant.angle_bits) - 1

    half_lsb = 1 << (variant.guard_bits - 1)
    return ((angle + half_lsb) >> variant.guard_bits) & ((1 << variant.phase_bits) - 1)


def variant_phasors(i, q, variant):
    steps = 1 << variant.phase_bits
    angles = 2.0 * np.pi * np.arange(steps) / steps
    cosine_table = np.array([model.round_half_away(variant.unit * math.cos(a)) for a in angles], dtype=np.int64)
    sine_table = np.array([model.round_half_away(variant.unit * math.sin(a)) for a in angles], dtype=np.int64)

    phase = variant_phase(i, q, variant)
    present = (i != 0) | (q != 0)
    return np.where(present, cosine_table[phase], 0), np.where(present, sine_table[phase], 0)


def variant_points(i, q, n, gain, variant=DECIDED):
    """Weight and weighted sums of the fixed-point datapath, vectorized over focal points."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    n = np.asarray(n, dtype=np.int64)
    gain = np.asarray(gain, dtype=np.int64)

    cosine, sine = variant_phasors(i, q, variant)
    sum_i = i.sum(axis=-1)
    sum_q = q.sum(axis=-1)
    sum_cos = cosine.sum(axis=-1)
    sum_sin = sine.sum(axis=-1)

    # the top is widened with the phasor so that it never limits a variant
    p_width = 2 * variant.phasor_bits + 14
    recip = np.where(n > 0, (1 << (20 + variant.phasor_bits)) // np.maximum(n * variant.unit, 1), 0)

    p = sum_cos * sum_cos + sum_sin * sum_sin
    z = (p_width - bit_length(p)) // 2
    t = (p << (2 * z)) >> (p_width - 28)
    r = floor_sqrt(t)
    r16 = np.minimum((r * recip + (np.int64(1) << (10 + z))) >> (11 + z), 1 << 16)

    vc = np.minimum((1 << 16) - r16, (1 << 16) - 1)
    z2 = (16 - bit_length(vc)) // 2
    r2 = floor_sqrt((vc << (2 * z2)) * 256)
    s16 = (r2 << 4) >> z2

    w15 = np.clip((1 << 15) - ((gain * s16 + 256) >> 9), 0, 1 << 15)
    w15 = np.where(n > 0, w15, 0)
    wi = (sum_i * w15 + (1 << 14)) >> 15
    wq = (sum_q * w15 + (1 << 14)) >> 15
    return r16, w15, wi, wq


# FOCAL POINTS

def random_phases(rng, count, concentration):
    centre = rng.uniform(-np.pi, np.pi, size=(count, 1))
    spread = rng.vonmises(0.0, concentration[:, None], size=(count, model.CHANNELS))
    return centre + spread


def to_samples(amplitude, theta):
    i = np.clip(np.rint(amplitude * np.cos(theta)), -32768, 32767).astype(np.int64)
    q = np.clip(np.rint(amplitude * np.sin(theta)), -32768, 32767).astype(np.int64)
    return i, q


def random_points(rng, count, level_range):
    concentration = np.exp(rng.uniform(np.log(0.05), np.log(2e4), size=count))
    theta = random_phases(rng, count, concentration)
    low, high = level_range
    level = np.exp(rng.uniform(np.log(low), np.log(high), size=(count, 1)))
    amplitude = level * rng.uniform(0.5, 1.0, size=(count, model.CHANNELS))
    return to_samples(amplitude, theta)


def structured_points(rng):
    groups = []

    # all channels in one phase, swept finely over the circle
    theta = np.linspace(-np.pi, np.pi, 4096, endpoint=False)[:, None] * np.ones(model.CHANNELS)
    groups.append(to_samples(30000.0, theta))

    # two clusters of 64 channels
    offset = np.linspace(0.0, np.pi, 1024)[:, None]
    start = rng.uniform(-np.pi, np.pi, size=(1024, 1))
    theta = np.concatenate([np.repeat(start, 64, axis=1), np.repeat(start + offset, 64, axis=1)], axis=1)
    groups.append(to_samples(20000.0, theta))

    # equal spacing over an arc, up to the full circle
    arc = np.linspace(0.0, 2.0 * np.pi, 1024)[:, None]
    theta = rng.uniform(-np.pi, np.pi, size=(1024, 1)) + arc * np.arange(model.CHANNELS) / model.CHANNELS
    groups.append(to_samples(25000.0, theta))

    i = np.concatenate([group[0] for group in groups])
    q = np.concatenate([group[1] for group in groups])
    return i, q


def coherent_level_points(rng, level, count):
    concentration = np.full(count, 1e9)
    theta = random_phases(rng, count, concentration)
    amplitude = level * rng.uniform(0.7, 1.0, size=(count, model.CHANNELS))
    return to_samples(amplitude, theta)


# STATISTICS

def error_stats(error):
    if error.size == 0:
        return float("nan"), float("nan")
    return float(np.max(np.abs(error))), float(np.sqrt(np.mean(error * error)))


def weight_error(i, q, n, gain, variant=DECIDED):
    _, w15, _, _ = variant_points(i, q, n, gain, variant)
    reference = reference_points(i, q, n, gain)
    return w15 / 32768.0 - reference.w, reference


def print_table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header, ["-" * width for width in widths], *rows]:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))


def fmt(value):
    return f"{value:.5f}"


# TABLES

def band_table(i, q):
    bands = [(0.0, 0.2), (0.2, 0.5), (0.5, 0.8), (0.8, 0.95), (0.95, 0.99), (0.99, 1.01)]
    count = i.shape[0]
    n = np.full(count, 128)
    r16, _, _, _ = variant_points(i, q, n, np.full(count, 256))
    errors = {}
    for gain in (64, 256, 1024, 4095):
        errors[gain], reference = weight_error(i, q, n, np.full(count, gain))
    r_error = r16 / 65536.0 - np.minimum(reference.r, 1.0)

    rows = []
    for low, high in bands:
        chosen = (reference.r >= low) & (reference.r < high)
        w_max, w_rms = error_stats(errors[256][chosen])
        row = [f"{low:.2f} to {min(high, 1.0):.2f}", int(chosen.sum()), fmt(error_stats(r_error[chosen])[0])]
        row += [fmt(w_max), fmt(w_rms)]
        row += [fmt(error_stats(errors[gain][chosen])[0]) for gain in (64, 1024, 4095)]
        rows.append(row)
    print_table("Error by coherence band (N = 128)",
                ["R (reference)", "points", "R max", "w max G=256", "w rms G=256",
                 "w max G=64", "w max G=1024", "w max G=4095"], rows)


def gain_table(i, q):
    count = i.shape[0]
    n = np.full(count, 128)
    rows = []
    for gain in (0, 64, 256, 512, 1024, 2048, 4095):
        error, reference = weight_error(i, q, n, np.full(count, gain))
        w_max, w_rms = error_stats(error)
        near_max, _ = error_stats(error[reference.r >= 0.95])
        far_max, _ = error_stats(error[reference.r < 0.95])
        rows.append([gain, f"{gain / 256:.2f}", fmt(w_max), fmt(w_rms), fmt(near_max), fmt(far_max)])
    print_table("Weight error by gain (N = 128)",
                ["G", "gain", "w max", "w rms", "w max R>=0.95", "w max R<0.95"], rows)


def sweep_table(i, q):
    count = i.shape[0]
    n = np.full(count, 128)
    gain = np.full(count, 256)
    reference = reference_points(i, q, n, gain)
    near = reference.r >= 0.95

    def row(variant):
        r16, w15, _, _ = variant_points(i, q, n, gain, variant)
        r_max, _ = error_stats(r16 / 65536.0 - np.minimum(reference.r, 1.0))
        error = w15 / 32768.0 - reference.w
        w_max, w_rms = error_stats(error)
        _, near_rms = error_stats(error[near])
        _, far_rms = error_stats(error[~near])
        return [variant.iterations, variant.phase_bits, variant.phasor_bits,
                fmt(r_max), fmt(w_max), fmt(w_rms), fmt(near_rms), fmt(far_rms)]

    header = ["K", "phase", "phasor", "R max", "w max", "w rms", "w rms R>=0.95", "w rms R<0.95"]
    rows = [row(Variant(iterations=k, phase_bits=k)) for k in range(8, 15)]
    print_table("Iterations with phase bits = K, 12-bit phasors (G = 256)", header, rows)
    rows = [row(Variant(iterations=k)) for k in range(8, 15)]
    print_table("Iterations with a 10-bit phase, 12-bit phasors (G = 256)", header, rows)
    rows = [row(Variant(phasor_bits=b)) for b in range(10, 15)]
    print_table("Phasor width, K = 10, 10-bit phase (G = 256)", header, rows)
    rows = [row(Variant(iterations=k, phase_bits=k, phasor_bits=14)) for k in range(8, 15)]
    print_table("Iterations with phase bits = K, 14-bit phasors (G = 256)", header, rows)


def level_table(rng):
    def columns(i, q, variant):
        n = np.full(i.shape[0], 128)
        error, _ = weight_error(i, q, n, np.full(i.shape[0], 256), variant)
        phase = variant_phase(i, q, variant)
        steps = 1 << variant.phase_bits
        phase_error = (phase - np.arctan2(q, i) / (2.0 * np.pi) * steps + steps / 2) % steps - steps / 2
        _, phase_rms = error_stats(phase_error * 360.0 / steps)
        w_max, w_rms = error_stats(error)
        return [f"{phase_rms:.2f}", fmt(w_max), fmt(w_rms)]

    rows = []
    for level in (4, 8, 16, 32, 64, 128, 256, 1024, 30000):
        i, q = coherent_level_points(rng, level, 400)
        row = [level] + columns(i, q, Variant(normalize=False))
        row += columns(i, q, Variant(normalize=False, fraction_bits=3))
        row += columns(i, q, DECIDED)
        rows.append(row)
    print_table("Coherent points by sample amplitude (G = 256): integer x and y, x and y with 3 fraction bits, "
                "normalized input (as built)",
                ["amplitude", "phase rms (deg)", "w max", "w rms",
                 "phase rms", "w max", "w rms", "phase rms", "w max", "w rms"], rows)


def worst_case_table():
    phase = np.arange(1 << model.PHASE_BITS)
    theta = 2.0 * np.pi * phase / phase.size
    rows = []
    for gain in (256, 1024):
        worst = (0.0, 0, 0)
        for count in range(1, model.CHANNELS + 1):
            i = np.zeros((phase.size, model.CHANNELS), dtype=np.int64)
            q = np.zeros_like(i)
            i[:, :count] = np.rint(30000.0 * np.cos(theta))[:, None]
            q[:, :count] = np.rint(30000.0 * np.sin(theta))[:, None]
            error, _ = weight_error(i, q, np.full(phase.size, count), np.full(phase.size, gain))
            index = int(np.argmax(np.abs(error)))
            if abs(error[index]) > worst[0]:
                worst = (abs(float(error[index])), count, index)
        rows.append([gain, fmt(worst[0]), worst[1], worst[2]])
    print_table("Worst coherent point, every phase, 1 to 128 channels with N = channel count",
                ["G", "w max", "channels", "phase (LSB)"], rows)


def check_against_model(i, q, count):
    # the vectorized datapath must match the bit-exact model before its numbers mean anything
    n = np.arange(count) % 256
    gain = (np.arange(count) * 37) % 4096
    _, w15, wi, wq = variant_points(i[:count], q[:count], n, gain)
    for index in range(count):
        samples = list(zip(i[index].tolist(), q[index].tolist()))
        result = model.point_detail(samples, int(n[index]), int(gain[index]))
        if (result.w15, result.wi, result.wq) != (w15[index], wi[index], wq[index]):
            raise AssertionError(f"vectorized datapath differs from pcf_model at point {index}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", type=int, default=20000)
    arguments = parser.parse_args()

    rng = np.random.default_rng(SEED)
    random_i, random_q = random_points(rng, arguments.points, (512, FULL_SCALE))
    structured_i, structured_q = structured_points(rng)
    i = np.concatenate([random_i, structured_i])
    q = np.concatenate([random_q, structured_q])
    print(f"{i.shape[0]} focal points ({arguments.points} random, {structured_i.shape[0]} structured)")

    check_against_model(i, q, 200)
    print("vectorized datapath matches pcf_model on 200 points")

    band_table(i, q)
    gain_table(i, q)
    sweep_table(i, q)
    level_table(rng)
    worst_case_table()


if __name__ == "__main__":
    main()
