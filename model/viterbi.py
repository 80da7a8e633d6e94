# ============================================================================
# viterbi.py : convolutional encoder, frame order and Viterbi decoder
# ============================================================================

import numpy as np

from model.arith import arithmetic, note_spread, tree_argmax

BLOCK_BITS = 1024
TAIL_STEPS = 4
STEPS = BLOCK_BITS + TAIL_STEPS
STATES = 16
DEPTH = 32
START = np.array([0] + [-128] * (STATES - 1), dtype=np.int64)
DEPTH_MASK = (1 << DEPTH) - 1

# ----------------------------------------------------------------------------
# Code
# ----------------------------------------------------------------------------


def conv_step(state, u):
    u1 = (state >> 3) & 1
    u2 = (state >> 2) & 1
    u3 = (state >> 1) & 1
    u4 = state & 1
    c0 = u ^ u3 ^ u4
    c1 = u ^ u1 ^ u2 ^ u4
    return 8 * u + (state >> 1), c0, c1


OUT0 = np.zeros((STATES, 2), dtype=np.int64)
OUT1 = np.zeros((STATES, 2), dtype=np.int64)
for _state in range(STATES):
    for _u in range(2):
        _, OUT0[_state, _u], OUT1[_state, _u] = conv_step(_state, _u)

NEXT_STATES = np.arange(STATES)
PRED0 = 2 * (NEXT_STATES % 8)
PRED1 = PRED0 + 1
INPUT = NEXT_STATES >> 3


def conv_encode(bits):
    state = 0
    rows = np.zeros((2, STEPS), dtype=np.int64)
    for k, u in enumerate(list(np.asarray(bits, dtype=np.int64)) + [0] * TAIL_STEPS):
        state, rows[0, k], rows[1, k] = conv_step(state, int(u))
    return rows, state


def kept(punct, k):
    if punct == 1:
        return True, k % 2 == 0
    if punct == 2:
        return k % 3 in (0, 1), k % 3 in (0, 2)
    return True, True


def frame_positions(punct):
    rows = []
    steps = []
    for k in range(STEPS):
        keep0, keep1 = kept(punct, k)
        if keep0:
            rows.append(0)
            steps.append(k)
        if keep1:
            rows.append(1)
            steps.append(k)
    return np.array(rows), np.array(steps)


def frame_bits(rows, punct):
    row_index, steps = frame_positions(punct)
    return rows[row_index, steps]


def depuncture(stream, punct):
    row_index, steps = frame_positions(punct)
    llr = np.zeros((2, STEPS), dtype=np.int64)
    llr[row_index, steps] = np.asarray(stream, dtype=np.int64)[: len(row_index)]
    return llr


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------


def branch_metrics(llr, pred):
    zero0 = (OUT0[pred, INPUT] == 0).astype(np.int64)
    zero1 = (OUT1[pred, INPUT] == 0).astype(np.int64)
    return llr[0][:, None] * zero0 + llr[1][:, None] * zero1


def decode(llr, modulo_bits=None, spreads=None):
    arith = arithmetic(modulo_bits)
    into0 = branch_metrics(llr, PRED0)
    into1 = branch_metrics(llr, PRED1)
    metrics = START.copy()
    survivors = np.zeros(STATES, dtype=np.int64)
    best = 0
    bits = np.zeros(STEPS, dtype=np.int64)
    for k in range(STEPS):
        candidate0 = arith.norm(metrics[PRED0] + into0[k])
        candidate1 = arith.norm(metrics[PRED1] + into1[k])
        take1 = arith.greater(candidate1, candidate0)
        metrics = np.where(take1, candidate1, candidate0)
        survivors = ((np.where(take1, survivors[PRED1], survivors[PRED0]) << 1) | INPUT) & DEPTH_MASK
        if DEPTH - 1 <= k < STEPS - 1:
            bits[k - DEPTH + 1] = (survivors[best] >> (DEPTH - 1)) & 1
        best = tree_argmax(arith, metrics)
        if spreads is not None:
            note_spread(spreads, "path_metrics", metrics.max() - metrics.min())
            note_spread(spreads, "path_compare", np.abs(candidate1 - candidate0).max())

    # flush from state 0, oldest bit first
    for i in range(DEPTH):
        bits[STEPS - DEPTH + i] = (survivors[0] >> (DEPTH - 1 - i)) & 1
    return bits[:BLOCK_BITS]
