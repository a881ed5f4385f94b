# ==============================================================================
# channel.py
# PAM4 channel, ADC and equalizer settings
# ==============================================================================

from dataclasses import dataclass

import numpy as np

from lane import FFE_TAPS, LaneConfig, SYMBOLS, make_thresh, pack

ADC_LOW      = -32
ADC_HIGH     = 31
TARGET_DLEV  = 32
FFE_SCALE    = 16
TRAINING     = 24000


# ------------------------------------------------------------------------------
# Channel and ADC
# ------------------------------------------------------------------------------

@dataclass
class Channel:
    pre:   float
    main:  float
    post:  tuple
    noise: float
    scale: float

    def response(self):
        return np.array([self.pre, self.main] + list(self.post))

    def run(self, symbols, rng):
        """ADC samples of a symbol stream that starts with five history symbols.

        Sample n carries the cursor of symbols[n + 5] and the pre-cursor of symbols[n + 6],
        so the stream must hold six symbols more than the samples wanted.
        """
        levels = 2.0 * np.asarray(symbols) - 3.0
        count = len(levels) - 6
        analog = np.zeros(count)
        for k, gain in enumerate(self.response()):
            offset = 6 - k
            analog += gain * levels[offset:offset + count]
        analog = self.scale * analog + rng.normal(0.0, self.noise, count)
        return np.clip(np.round(analog), ADC_LOW, ADC_HIGH).astype(int)


def random_channel(rng, strength=1.0):
    post = (rng.uniform(0.25, 0.45), rng.uniform(0.08, 0.18), rng.uniform(0.03, 0.08),
            rng.uniform(0.0, 0.04), rng.uniform(-0.03, 0.02))
    post = tuple(strength * value for value in post)
    return Channel(pre=-strength * rng.uniform(0.06, 0.14), main=1.0, post=post,
                   noise=rng.uniform(1.2, 1.6), scale=rng.uniform(5.8, 6.6))


def source(rng, count):
    """PAM4 indices for count samples plus the history and look-ahead symbols."""
    return rng.integers(0, 4, count + 6)


def words_of(samples):
    return [pack([int(value) for value in samples[SYMBOLS * w:SYMBOLS * (w + 1)]], 6)
            for w in range(len(samples) // SYMBOLS)]


# ------------------------------------------------------------------------------
# Equalizer settings
# ------------------------------------------------------------------------------

def design(channel, rng, ffe_taps=FFE_TAPS, kp=2, ki=1):
    """Least-squares FFE and DFE for the channel, quantized to the register formats."""
    symbols = source(rng, TRAINING)
    x = channel.run(symbols, rng).astype(float)
    levels = 2.0 * symbols - 3.0

    # Symbol m has its cursor at x[m], so a[m] = levels[m + 5]
    m = np.arange(8, TRAINING - 2)
    columns = [x[m + 1 - k] for k in range(ffe_taps)]
    columns += [-levels[m + 5 - k] for k in range(1, 6)]
    matrix = np.stack(columns, axis=1)
    target = TARGET_DLEV * levels[m + 5]
    solution, *_ = np.linalg.lstsq(matrix, target, rcond=None)

    coefficients = [int(np.clip(np.round(value * FFE_SCALE), -128, 127))
                    for value in solution[:ffe_taps]]
    taps = [int(np.clip(np.round(value), -128, 127)) for value in solution[ffe_taps:]]

    # Gain after quantization sets dlev and the thresholds
    y = sum(c * x[m + 1 - k] for k, c in enumerate(coefficients)) / FFE_SCALE
    v = y - sum(h * levels[m + 5 - k] for k, h in zip(range(1, 6), taps))
    gain = float(np.dot(v, levels[m + 5]) / np.dot(levels[m + 5], levels[m + 5]))
    dlev = int(np.clip(np.round(gain), 1, 511))
    thresh = make_thresh(-2 * dlev, 0, 2 * dlev)

    return LaneConfig(ffe_coef=pack(coefficients + [0] * (4 - ffe_taps), 8),
                      tap_h1=taps[0] & 0xFF,
                      tap_tail=pack(taps[1:], 8),
                      thresh=thresh, dlev=dlev, cdr_kp=kp, cdr_ki=ki, cdr_hold=0,
                      ffe_taps=ffe_taps)
