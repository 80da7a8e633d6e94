# ============================================================================
# channel.py : BPSK over AWGN and 6-bit LLR quantization
# ============================================================================

import numpy as np

# The received sample is scaled so that a noiseless symbol gives +-8, which is
# the channel LLR 2y/sigma^2 times 4*sigma^2. The full 6-bit range is used, so
# -32 appears and +31 is the largest positive value.
LLR_GAIN = 8
LLR_MIN = -32
LLR_MAX = 31


def noise_sigma(ebn0_db, rate):
    return np.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0)))


def transmit(bits, ebn0_db, rate, rng):
    symbols = 1.0 - 2.0 * np.asarray(bits, dtype=np.float64)
    if ebn0_db is not None:
        symbols = symbols + noise_sigma(ebn0_db, rate) * rng.standard_normal(len(symbols))
    return np.clip(np.rint(LLR_GAIN * symbols), LLR_MIN, LLR_MAX).astype(np.int64)
