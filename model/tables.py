# ----------------------------------------------------------------
# tables.py  Folded DA tables and the test FIR
# ----------------------------------------------------------------
import numpy as np

FIR_TAPS = 48
BRANCHES = 4
GROUPS   = 4
WORDS    = 256


# ----------------------------------------------------------------
# Levels and fields
# ----------------------------------------------------------------
def level(code):
    return 2 * code - 7


def signed16(value):
    return ((value & 0xFFFF) ^ 0x8000) - 0x8000


def group_taps(taps, branch, group):
    return [taps[4 * (3 * group + i) + branch] for i in range(3)]


def partial_sum(taps, branch, group, codes):
    """codes holds the newest sample first (address bits 8:6, 5:3, 2:0)."""
    return sum(tap * level(code) for tap, code in zip(group_taps(taps, branch, group), codes))


def address_codes(address):
    return ((address >> 6) & 7, (address >> 3) & 7, address & 7)


# ----------------------------------------------------------------
# Table build
# ----------------------------------------------------------------
def unfolded_table(taps, branch):
    """All 512 addresses of one branch, four fields each, before the fold."""
    return [tuple(partial_sum(taps, branch, group, address_codes(address)) for group in range(GROUPS))
            for address in range(2 * WORDS)]


def build_tables(taps):
    """Four branches of 256 words (A[8] = 0 half), fields as signed 16-bit integers."""
    taps = [int(tap) for tap in taps]
    if len(taps) != FIR_TAPS:
        raise ValueError(f"expected {FIR_TAPS} taps, got {len(taps)}")

    tables = []
    for branch in range(BRANCHES):
        words = unfolded_table(taps, branch)[:WORDS]
        for address, word in enumerate(words):
            for group, value in enumerate(word):
                if not -32768 <= value <= 32767:
                    raise ValueError(f"branch {branch} word {address} field {group} = {value} "
                                     "does not fit 16 bits")
        tables.append(words)
    return tables


def folded_lookup(table, address):
    """Partial sums of a 9-bit address through the fold, as the partition applies it."""
    if address >> 8:
        return tuple(-signed16(value) for value in table[~address & 0xFF])
    return tuple(signed16(value) for value in table[address & 0xFF])


# ----------------------------------------------------------------
# Test FIR
# ----------------------------------------------------------------
def design_test_fir(peak_field=30000):
    """Asymmetric 48-tap lowpass (sinc centred off the window centre), scaled so that
    the largest partial sum reaches peak_field."""
    index = np.arange(FIR_TAPS)
    centre = 20.3
    cutoff = 0.09
    ideal = 2 * cutoff * np.sinc(2 * cutoff * (index - centre))
    window = np.kaiser(FIR_TAPS, 5.0)
    taper = 1.0 + 0.15 * (index - centre) / FIR_TAPS
    shape = ideal * window * taper

    largest = max(7 * sum(abs(shape[4 * (3 * group + i) + branch]) for i in range(3))
                  for branch in range(BRANCHES) for group in range(GROUPS))
    taps = [int(round(value)) for value in shape * peak_field / largest]

    if taps == taps[::-1]:
        raise ValueError("test FIR came out symmetric")
    return taps


# ----------------------------------------------------------------
# Load format
# ----------------------------------------------------------------
def pack_word(fields):
    """Two data words of a TBL_LOAD: fields 0 and 1, then fields 2 and 3."""
    f0, f1, f2, f3 = (field & 0xFFFF for field in fields)
    return [f0 | (f1 << 16), f2 | (f3 << 16)]


def unpack_word(first, second):
    return (signed16(first), signed16(first >> 16), signed16(second), signed16(second >> 16))
