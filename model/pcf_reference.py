from collections import namedtuple

import numpy as np

GAIN_ONE = 256

ReferencePoint = namedtuple("ReferencePoint", "r v s w wi wq")


def unit_phasors(i, q):
    i = np.asarray(i, dtype=np.float64)
    q = np.asarray(q, dtype=np.float64)
    theta = np.arctan2(q, i)
    present = (i != 0) | (q != 0)
    return np.where(present, np.cos(theta), 0.0), np.where(present, np.sin(theta), 0.0)


def reference_points(i, q, n, gain):
    """Coherence and weighted sums of focal points, channels along the last axis."""
    i = np.asarray(i, dtype=np.float64)
    q = np.asarray(q, dtype=np.float64)
    n = np.asarray(n, dtype=np.float64)
    gain = np.asarray(gain, dtype=np.float64) / GAIN_ONE

    cosine, sine = unit_phasors(i, q)
    resultant = np.hypot(cosine.sum(axis=-1), sine.sum(axis=-1))

    # N = 0 gives no weight
    active = n > 0
    r = np.where(active, resultant / np.where(active, n, 1.0), 0.0)
    v = np.maximum(0.0, 1.0 - r)
    s = np.sqrt(v)
    w = np.where(active, np.clip(1.0 - gain * s, 0.0, 1.0), 0.0)

    return ReferencePoint(r, v, s, w, w * i.sum(axis=-1), w * q.sum(axis=-1))


def reference_point(samples, n, gain, masks=None):
    if masks is not None:
        samples = [(0, 0) if masks[channel // 32] >> (channel % 32) & 1 else sample
                   for channel, sample in enumerate(samples)]
    i = [sample[0] for sample in samples]
    q = [sample[1] for sample in samples]
    point = reference_points(i, q, n, gain)
    return ReferencePoint(*(float(value) for value in point))
