# ============================================================================
# arith.py : exact and modulo metric arithmetic
# ============================================================================

import numpy as np


def wrap(values, bits):
    half = 1 << (bits - 1)
    return ((values + half) & ((1 << bits) - 1)) - half


class Exact:
    bits = None

    def norm(self, values):
        return values

    def greater(self, a, b):
        return a > b


class Modulo:
    def __init__(self, bits):
        self.bits = bits

    def norm(self, values):
        return wrap(values, self.bits)

    def greater(self, a, b):
        return wrap(a - b, self.bits) > 0


def arithmetic(modulo_bits):
    return Exact() if modulo_bits is None else Modulo(modulo_bits)


def tree_max(arith, values):
    # pairwise over the last axis, lower index kept on a tie
    while values.shape[-1] > 1:
        left = values[..., 0::2]
        right = values[..., 1::2]
        values = np.where(arith.greater(right, left), right, left)
    return values[..., 0]


def tree_argmax(arith, values):
    index = np.arange(values.shape[-1])
    while values.shape[-1] > 1:
        left = values[0::2]
        right = values[1::2]
        take = arith.greater(right, left)
        values = np.where(take, right, left)
        index = np.where(take, index[1::2], index[0::2])
    return int(index[0])


def note_spread(spreads, name, value):
    if spreads is not None:
        spreads[name] = max(spreads.get(name, 0), int(value))
