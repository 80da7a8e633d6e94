# ============================================================================
# frames.py : bank words, span groups, beats and carrier registers
# ============================================================================

from model import turbo, viterbi

LLRS_PER_WORD = 10
LLRS_PER_BEAT = 4
TURBO = 0
CONV = 1

# ----------------------------------------------------------------------------
# Frame sizes
# ----------------------------------------------------------------------------


def frame_llrs(code, punct):
    punct = 0 if punct == 3 else punct
    module = turbo if code == TURBO else viterbi
    return len(module.frame_positions(punct)[0])


def frame_words(code, punct):
    return -(-frame_llrs(code, punct) // LLRS_PER_WORD)


# ----------------------------------------------------------------------------
# Bank words
# ----------------------------------------------------------------------------


def pack_words(llrs, filler=None):
    # filler(word_index, slot) gives the value of an unused slot (default 0),
    # slot 10 standing for bits 63:60
    words = []
    for index in range(-(-len(llrs) // LLRS_PER_WORD)):
        word = 0
        for slot in range(LLRS_PER_WORD):
            n = index * LLRS_PER_WORD + slot
            value = int(llrs[n]) if n < len(llrs) else (filler(index, slot) if filler else 0)
            word |= (value & 0x3F) << (6 * slot)
        if filler:
            word |= (filler(index, LLRS_PER_WORD) & 0xF) << 60
        words.append(word)
    return words


def signed6(value):
    value &= 0x3F
    return value - 64 if value & 0x20 else value


def unpack_words(words, count):
    llrs = []
    for word in words:
        for slot in range(LLRS_PER_WORD):
            llrs.append(signed6(word >> (6 * slot)))
    return llrs[:count]


# ----------------------------------------------------------------------------
# Cross-frame permutation
# ----------------------------------------------------------------------------


def group_frames(block_words):
    span = len(block_words)
    length = len(block_words[0])
    return [[block_words[(f - j) % span][j] for j in range(length)] for f in range(span)]


def group_blocks(frame_word_lists):
    span = len(frame_word_lists)
    length = len(frame_word_lists[0])
    return [[frame_word_lists[(b + j) % span][j] for j in range(length)] for b in range(span)]


# ----------------------------------------------------------------------------
# Demodulator beats
# ----------------------------------------------------------------------------


def beat_word(llrs, carrier, sof, sos):
    word = (int(sos) << 29) | (int(sof) << 28) | (carrier << 24)
    for slot, value in enumerate(llrs):
        word |= (int(value) & 0x3F) << (6 * slot)
    return word


def frame_beats(llrs, carrier, first_of_group):
    beats = []
    for start in range(0, len(llrs), LLRS_PER_BEAT):
        chunk = list(llrs[start:start + LLRS_PER_BEAT])
        chunk += [0] * (LLRS_PER_BEAT - len(chunk))
        beats.append(beat_word(chunk, carrier, start == 0, start == 0 and first_of_group))
    return beats


def round_robin(streams):
    beats = []
    positions = [0] * len(streams)
    while any(p < len(s) for p, s in zip(positions, streams)):
        for index, stream in enumerate(streams):
            if positions[index] < len(stream):
                beats.append(stream[positions[index]])
                positions[index] += 1
    return beats


# ----------------------------------------------------------------------------
# Carrier registers
# ----------------------------------------------------------------------------

RESET_CFG = 5 << 12


def carrier_cfg(enable, code, punct, span, iterations, ext_scale):
    return (int(enable)
            | (code << 1)
            | (punct << 4)
            | ((span - 1) << 8)
            | ((iterations - 1) << 12)
            | (ext_scale << 16))


def region_words(code, punct, span):
    return 2 * span * frame_words(code, punct)
