"""Half-band interpolator coefficients for Baldachin-SFB."""

import numpy as np

COEF_FRAC = 17
COEF_BITS = 18
LENGTHS = (11, 15, 19)
KAISER_BETA = 6.0


def side_taps(taps):
    """Quantised side taps c[0..K], c[K] nearest the centre tap.

    The interpolator runs with a gain of two, so the centre tap is exactly one
    and the side taps of one polyphase branch sum to one.
    """
    if taps not in LENGTHS:
        raise ValueError(f"HB_TAPS must be one of {LENGTHS}, not {taps}")
    k = (taps - 3) // 4
    centre = 2 * k + 1
    offsets = np.arange(taps) - centre
    ideal = np.sinc(offsets / 2.0) * np.kaiser(taps, KAISER_BETA)
    # c[i] weighs the pair (s[i], s[2K+1-i]); its tap sits 2K+1-2i from the centre
    real = np.array([ideal[2 * i] for i in range(k + 1)])
    real = real / (2.0 * real.sum())
    scale = 1 << COEF_FRAC
    quant = [int(round(v * scale)) for v in real]
    # Put the rounding residue on the largest tap so DC gain is exactly one
    quant[k] += (scale - 2 * sum(quant)) // 2
    assert 2 * sum(quant) == scale
    limit = 1 << (COEF_BITS - 1)
    assert all(-limit <= q < limit for q in quant)
    return quant


if __name__ == "__main__":
    for n in LENGTHS:
        print(n, side_taps(n))
