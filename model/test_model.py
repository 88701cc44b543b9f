import math
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import gen_sine_table
import pcf_model as model
from pcf_model import LineSetting
from pcf_reference import reference_point, reference_points

# Weight error allowed against the reference, per unit of gain, at any channel amplitude.
# Phasor length rounding (up to 0.63 LSB of 2047) and the truncated square roots set it.
WEIGHT_BUDGET = 0.0225
ROUNDING = 1.0 / 4096


def within_budget(w15, gain, reference_w):
    return abs(w15 / 32768.0 - reference_w) <= WEIGHT_BUDGET * gain / 256.0 + ROUNDING


def coherent(phase_degrees, amplitude=30000.0, count=model.CHANNELS):
    theta = math.radians(phase_degrees)
    sample = (round(amplitude * math.cos(theta)), round(amplitude * math.sin(theta)))
    return [sample] * count + [(0, 0)] * (model.CHANNELS - count)


# TABLES

def test_alpha_table():
    assert model.ALPHA == [2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5]


def test_sine_table():
    assert len(model.SINE) == 257
    assert model.SINE[0] == 0 and model.SINE[256] == 2047 and model.SINE[128] == 1447
    for phase in range(1024):
        angle = 2.0 * math.pi * phase / 1024
        cosine, sine = model.phase_phasor(phase)
        assert cosine == model.round_half_away(2047 * math.cos(angle))
        assert sine == model.round_half_away(2047 * math.sin(angle))

    assert model.SINE == gen_sine_table.table()

    # no entry sits near a rounding tie, so the table does not depend on the libm
    for entry in range(257):
        value = 2047 * math.sin(2.0 * math.pi * entry / 1024)
        assert abs(value - math.floor(value) - 0.5) > 1e-6


# PER-SAMPLE STAGES

def test_cordic_axes():
    assert model.cordic_phase(1000, 0) == 0
    assert model.cordic_phase(0, 1000) == 256
    assert model.cordic_phase(-1000, 0) == 512
    assert model.cordic_phase(0, -1000) == 768
    assert model.cordic_phase(-32768, -32768) == 640
    assert model.cordic_phase(32767, -32768) == 896


def test_cordic_accuracy():
    rng = random.Random(11)
    for _ in range(2000):
        theta = rng.uniform(-math.pi, math.pi)
        amplitude = rng.uniform(4096.0, 32767.0)
        i, q = round(amplitude * math.cos(theta)), round(amplitude * math.sin(theta))
        exact = math.atan2(q, i) / (2.0 * math.pi) * 1024
        error = (model.cordic_phase(i, q) - exact + 512) % 1024 - 512
        assert abs(error) < 1.0


def test_phasor():
    assert model.phasor(0, 0) == (0, 0)
    assert model.phasor(30000, 0) == (2047, 0)
    assert model.phasor(0, -5000) == (0, -2047)
    assert model.phasor(-32768, 0) == (-2047, 0)


def test_partition_sums():
    samples = [(1000, -1000)] * model.GROUP_CHANNELS
    sums = model.partition_sums(samples)
    assert sums == (32000, -32000, 32 * 1447, -32 * 1447)
    word = model.ps_data(sums)
    assert word & 0x1FFFFF == 32000
    assert word >> 21 & 0x1FFFFF == (-32000) & 0x1FFFFF
    assert word >> 42 & 0x1FFFF == 32 * 1447
    assert word >> 59 == (-32 * 1447) & 0x1FFFF


# KNOWN POINTS

def test_opposed_quadrature_halves():
    samples = [(20000, 0)] * 64 + [(0, 20000)] * 64
    reference = reference_point(samples, 128, 256)
    assert abs(reference.r - 0.70711) < 1e-5
    assert abs(reference.v - 0.29289) < 1e-5
    result = model.point_detail(samples, 128, 256)
    assert abs(result.v16 / 65536.0 - reference.v) < 1e-4
    assert within_budget(result.w15, 256, reference.w)


def test_worked_examples():
    result = model.point_detail([(20000, 0)] * 64 + [(0, 20000)] * 64, 128, 256)
    assert (result.p, result.z, result.r, result.r16, result.v16) == (34326192128, 1, 11579, 46339, 19197)
    assert (result.s16, result.w15, result.wi, result.wq) == (35456, 15040, 587500, 587500)
    assert result.record == 0x3AC008F6EC08F6EC

    result = model.point_detail([(21213, 21213)] * 128, 128, 256)
    assert (result.p, result.z, result.r, result.r16, result.v16) == (68609933312, 1, 16370, 65512, 24)
    assert (result.s16, result.w15, result.record) == (1254, 32141, 0x7D8D28A38D28A38D)


def test_coherent_points():
    # rounded phasors at 0.5 degrees are longer than 2047, so V is floored
    result = model.point_detail(coherent(0.5), 128, 256)
    assert (result.r16, result.v16, result.w15) == (65536, 0, 32768)

    # at 45 degrees they are shorter, the worst case of the table
    result = model.point_detail(coherent(45.0), 128, 256)
    assert result.w15 < 32768 and within_budget(result.w15, 256, 1.0)

    # N below the contributing count
    for n in (1, 100):
        assert model.point_detail(coherent(10.0), n, 256).w15 == 32768


def test_zero_count_and_zero_samples():
    result = model.point_detail(coherent(30.0), 0, 256)
    assert (result.w15, result.wi, result.wq) == (0, 0, 0)
    result = model.point_detail([(0, 0)] * model.CHANNELS, 128, 256)
    assert (result.r16, result.wi, result.wq) == (0, 0, 0)


def test_full_scale():
    result = model.point_detail([(-32768, -32768)] * model.CHANNELS, 1, 256)
    assert (result.w15, result.wi, result.wq) == (32768, -(1 << 22), -(1 << 22))
    assert model.unpack_record(result.record) == (32768, -(1 << 22), -(1 << 22))


def test_rejects_bad_input():
    for bad in [(40000, 0), (0, -32769), (1.5, 0)]:
        try:
            model.phasor(*bad)
        except ValueError:
            continue
        raise AssertionError(f"sample {bad} was accepted")
    try:
        model.point_record([(1, 1)] * 127, 128, 256)
    except ValueError:
        pass
    else:
        raise AssertionError("a point of 127 channels was accepted")


def test_budget_rejects_wrong_weight():
    samples = [(20000, 0)] * 64 + [(0, 20000)] * 64
    reference = reference_point(samples, 128, 256)
    result = model.point_detail(samples, 128, 256)
    assert within_budget(result.w15, 256, reference.w)
    assert not within_budget(result.w15 + 1024, 256, reference.w)


# AGAINST THE REFERENCE

def test_against_reference():
    rng = random.Random(7)
    for index in range(300):
        centre = rng.uniform(-math.pi, math.pi)
        concentration = 10.0 ** rng.uniform(-1.0, 5.0)
        level = 10.0 ** rng.uniform(math.log10(8.0), math.log10(30000.0))
        samples = []
        for _ in range(model.CHANNELS):
            theta = rng.vonmisesvariate(centre, concentration)
            amplitude = level * rng.uniform(0.5, 1.0)
            samples.append((round(amplitude * math.cos(theta)), round(amplitude * math.sin(theta))))
        n = rng.choice([128, 128, 128, 100, 64, 255])
        gain = rng.choice([64, 256, 256, 512, 1024, 4095])

        result = model.point_detail(samples, n, gain)
        reference = reference_point(samples, n, gain)
        assert within_budget(result.w15, gain, reference.w), (index, result.w15, reference.w)

        # the weighted sums add only their own rounding to the weight error
        weight = result.w15 / 32768.0
        assert abs(result.wi - weight * result.sums.sum_i) <= 0.5
        assert abs(result.wq - weight * result.sums.sum_q) <= 0.5


def test_reference_vectorized():
    samples = [(20000, 0)] * 64 + [(0, 20000)] * 64
    i = np.array([[s[0] for s in samples]] * 3)
    q = np.array([[s[1] for s in samples]] * 3)
    points = reference_points(i, q, [128, 0, 64], [256, 256, 256])
    assert np.allclose(points.w, [1.0 - math.sqrt(1.0 - math.sqrt(0.5)), 0.0, 1.0])


# LINES

def test_line_lengths():
    assert [model.clamp_line_length(raw) for raw in (0, 7, 8, 9, 256, 257, 511)] == [8, 8, 8, 9, 256, 256, 256]
    setting = LineSetting.from_words(0x1FF80, 0xFFFFF100, 0x205)
    assert setting == (0x80, 0x100, 0x005) and setting.length == 8
    assert LineSetting.from_packed(setting.packed()) == setting


def test_line_plan():
    lines = [LineSetting(128, 256, 0), LineSetting(64, 512, 9)]
    plan = model.line_plan(lines, 17)
    assert [entry[2] for entry in plan].count(True) == 2
    assert plan[7] == (0, 7, True) and plan[8] == (1, 0, False) and plan[16] == (1, 8, True)
    try:
        model.line_plan(lines, 18)
    except ValueError:
        pass
    else:
        raise AssertionError("points beyond the last line were accepted")


def test_run_case_uses_line_settings():
    samples = [(20000, 0)] * 64 + [(0, 20000)] * 64
    lines = [LineSetting(128, 256, 8), LineSetting(0, 256, 8)]
    outputs = model.run_case([samples] * 16, lines)
    assert all(record >> 48 == 15040 for record, _ in outputs[:8])
    assert all(record == 0 for record, _ in outputs[8:])
    assert [last for _, last in outputs] == [False] * 7 + [True] + [False] * 7 + [True]


# COMMITTED CASES

def test_cases_are_current():
    for name in gen_cases.CASES:
        files, _, _ = gen_cases.case_files(name)
        for file_name, content in files.items():
            path = gen_cases.CASE_DIRECTORY / file_name
            assert path.exists(), f"{file_name} is missing"
            assert path.read_text() == content, f"{file_name} differs from its generator"


def test_stimulus_layout():
    points, lines = gen_cases.case_coherence(random.Random(3))
    files, _, _ = gen_cases.case_files("coherence")
    words = [line for line in files["coherence.stim.hex"].splitlines() if not line.startswith("//")]
    assert len(words) == len(points) * 32 and all(len(word) == 32 for word in words)

    def signed16(value):
        return value - 0x10000 if value & 0x8000 else value

    for point, samples in enumerate(points):
        for group in range(4):
            for beat in range(8):
                word = int(words[(point * 4 + group) * 8 + beat], 16)
                for slot in range(4):
                    field = word >> (32 * slot) & 0xFFFFFFFF
                    channel = 32 * group + 8 * slot + beat
                    assert (signed16(field >> 16), signed16(field & 0xFFFF)) == samples[channel]

    expected = [line for line in files["coherence.expect.hex"].splitlines() if not line.startswith("//")]
    assert all(len(word) == 17 for word in expected)
    assert [int(word, 16) >> 64 for word in expected] == [1 if k % 8 == 7 else 0 for k in range(len(points))]


# DEAD-ELEMENT MASK

def test_mask_clears_channels():
    rng = random.Random(21)
    samples = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(model.CHANNELS)]
    masks = (1 << 0, 1 << 9, 1 << 22, 1 << 31)
    zeroed = list(samples)
    for channel in (0, 32 + 9, 64 + 22, 96 + 31):
        zeroed[channel] = (0, 0)
    assert model.apply_masks(samples, masks) == zeroed
    assert model.point_record(samples, 124, 256, masks) == model.point_record(zeroed, 124, 256)
    assert model.point_record(samples, 128, 256, (0, 0, 0, 0)) == model.point_record(samples, 128, 256)
    assert model.point_record(samples, 124, 256, masks) != model.point_record(samples, 124, 256)

    # bit c of partition g is slot c div 8 of beat c mod 8 on stream g
    for group, channel in enumerate((0, 9, 22, 31)):
        marked = [(0, 0)] * model.CHANNELS
        marked[32 * group + channel] = (-1, -1)
        word = gen_cases.stimulus_word(marked, group, channel % 8)
        assert word == 0xFFFFFFFF << (32 * (channel // 8))

    # a whole partition masked adds nothing to the partial sums
    sums = model.partition_sums(model.apply_masks(samples, (0, 0xFFFFFFFF, 0, 0))[32:64])
    assert sums == (0, 0, 0, 0)


def test_mask_full_scale():
    masks = gen_cases.full_scale_masks()
    assert model.masked_count(masks) == 64
    for lane in range(model.LANES):
        for word in range(4):
            halves = {(masks[group] >> (8 * lane + 2 * word)) & 3 for group in range(model.GROUPS)}
            assert halves == {1, 2}
    for extreme in [(-32768, 32767), (32767, -32768), (-32768, -32768), (32767, 32767)]:
        samples = coherent(30.0, 20000.0)
        zeroed = list(samples)
        for channel in range(model.CHANNELS):
            if model.channel_masked(masks, channel):
                samples[channel] = extreme
                zeroed[channel] = (0, 0)
        assert model.point_record(samples, 64, 256, masks) == model.point_record(zeroed, 64, 256)
        assert model.point_record(samples, 64, 256, masks) >> 48 == 32768


def test_mask_count_and_aperture():
    masks = (0x11, 0, 1 << 31, 0)
    samples = coherent(10.0)
    assert model.point_detail(samples, 125, 256, masks).w15 == 32768
    assert model.point_detail(samples, 128, 256, masks).w15 < 32768
    assert model.point_record(samples, 0, 256, (0xFFFFFFFF,) * 4) == 0
    assert model.point_record(samples, 128, 256, (0xFFFFFFFF,) * 4) & ((1 << 48) - 1) == 0

    # 64 channels in the aperture, one masked inside and one outside, N = 63
    aperture = range(32, 96)
    masks = (1 << 5, 1 << 8, 0, 0)
    for degrees, weight in ((0.5, 32768), (10.0, 32768), (0.0, 32640)):
        samples = gen_cases.coherent_point(20000.0, degrees, aperture)
        assert model.point_detail(samples, 63, 256, masks).w15 == weight
        assert model.point_detail(samples, 127, 256, masks).w15 < 10000


def test_mask_register_rules():
    register = model.MaskRegister()
    assert register.for_start(0) == model.MASK_RESET
    register.write(100, 0x5)
    assert register.for_start(99) == 0 and register.for_start(100) == 0x5
    assert register.read(100) == 0 and register.read(101) == 0x5

    # a write from S + 1 on, at a word read or a read-data load, leaves the point on the old value
    start = 200
    for write_edge in range(start - 1, start + 9):
        register = model.MaskRegister()
        register.write(write_edge, 0xF0)
        assert register.for_start(start) == (0xF0 if write_edge <= start else 0)
        assert register.for_start(start + 8) == 0xF0

    # a reset clears MASK and wins over a write strobe at the same edge
    register = model.MaskRegister()
    register.write(10, 0xFFFFFFFF)
    for edge in range(20, 24):
        register.reset(edge)
    register.write(23, 0x1)
    assert register.for_start(22) == 0 and register.for_start(23) == 0 and register.read(24) == 0
    register.write(30, 0x1 << 40 | 0x3)
    assert register.for_start(30) == 0x3

    registers = [model.MaskRegister() for _ in range(model.GROUPS)]
    registers[2].write(50, 0x80)
    assert model.point_masks([49, 50], registers) == [(0, 0, 0, 0), (0, 0, 0x80, 0)]


def test_mask_rejects_bad_words():
    for masks in [(1 << 32, 0, 0, 0), (0, 0, 0), (-1, 0, 0, 0)]:
        try:
            model.apply_masks([(1, 1)] * model.CHANNELS, masks)
        except ValueError:
            continue
        raise AssertionError(f"masks {masks} were accepted")


def test_mask_against_reference():
    rng = random.Random(23)
    for index in range(100):
        centre = rng.uniform(-math.pi, math.pi)
        samples = []
        for _ in range(model.CHANNELS):
            theta = rng.vonmisesvariate(centre, 10.0 ** rng.uniform(-1.0, 3.0))
            amplitude = rng.uniform(1000.0, 30000.0)
            samples.append((round(amplitude * math.cos(theta)), round(amplitude * math.sin(theta))))
        masks = tuple(rng.getrandbits(32) & rng.getrandbits(32) for _ in range(model.GROUPS))
        n = model.CHANNELS - model.masked_count(masks)
        result = model.point_detail(samples, n, 256, masks)
        reference = reference_point(samples, n, 256, masks)
        assert within_budget(result.w15, 256, reference.w), (index, result.w15, reference.w)
        kept = model.apply_masks(samples, masks)
        assert result.sums.sum_i == sum(sample[0] for sample in kept)
        assert result.sums.sum_q == sum(sample[1] for sample in kept)


def test_mask_case_files():
    for name in gen_cases.MASK_CASES:
        points, lines, writes = gen_cases.build_case(name)
        vectors, after = gen_cases.mask_vectors(writes)
        files, _, _ = gen_cases.case_files(name)

        def words(kind):
            return [line for line in files[f"{name}.{kind}.hex"].splitlines() if not line.startswith("//")]

        counts = [int(word, 16) for word in words("count")]
        assert counts == [len(points), len(lines), len(vectors), len(writes)]
        assert len(words("expect")) == len(points) * len(vectors)
        for word, vector in zip(words("masks"), vectors):
            assert [int(word[8 * (3 - group):8 * (4 - group)], 16) for group in range(4)] == list(vector)
        for word, write, index in zip(words("writes"), writes, after):
            value = int(word, 16)
            assert value >> 64 == write.point and (value >> 56 & 0xFF) == write.offset & 0xFF
            assert (value >> 52 & 0xF, value >> 48 & 0xF, value >> 40 & 0xFF) == (write.kind, write.group, index)
            assert value & 0xFFFFFFFF == write.value

        # cases whose writes all have a fixed place give the same records from the register rules
        if all(write.kind in (gen_cases.STOP, gen_cases.AFTER_RESET) for write in writes):
            nominal = gen_cases.nominal_masks(points, writes)
            outputs = model.run_case(points, lines, nominal)
            expected = words("expect")
            for point, (record, last) in enumerate(outputs):
                vector = vectors.index(nominal[point])
                assert int(expected[point * len(vectors) + vector], 16) == int(last) << 64 | record

    # the masked workload streams the workload's samples, with N less the masked channels
    points, lines = gen_cases.case_workload(random.Random(gen_cases.CASES["workload"][1]))
    masked_points, masked_lines, writes = gen_cases.build_case("mask_workload")
    masks = tuple(write.value for write in writes)
    assert masked_points == points and all(write.kind == gen_cases.STOP and write.point == 0 for write in writes)
    assert masked_lines == [line._replace(n=128 - model.masked_count(masks)) for line in lines]
    assert all(masks)


def test_mask_phase_case():
    points, lines, writes = gen_cases.build_case("mask_phase")
    assert [write.offset for write in writes[:18]] == list(gen_cases.PHASE_OFFSETS)
    assert [write.point for write in writes] == list(range(1, 2 * len(writes), 2))
    for first in range(0, len(writes), 2):
        masking, clearing = writes[first], writes[first + 1]
        assert masking.group == clearing.group and clearing.value == 0
        word = first // len(gen_cases.PHASE_OFFSETS)
        halves = [masking.value >> (8 * lane + 2 * word) & 3 for lane in range(4)]
        assert halves == [1 << (lane + word) % 2 for lane in range(4)]
        assert bin(masking.value).count("1") == 4
    assert {write.group for write in writes} == set(range(4))

def main():
    failed = 0
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_") and callable(test)]
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
