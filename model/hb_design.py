#!/usr/bin/env python3
# ----------------------------------------------------------------
# hb_design.py  Halfband coefficient sets and their CSD digits
# ----------------------------------------------------------------
import json
import math
import pathlib
import sys

import numpy as np

LENGTHS      = (35, 39, 43, 47, 51)
UNIT_BITS    = 17
CENTRE       = 1 << (UNIT_BITS - 1)
MAX_TERMS    = 4
PASS_EDGE    = 0.2
STOP_EDGE    = 0.3
GRID_POINTS  = 4096
SEARCH_SPAN  = 3
BETA_STEPS   = np.linspace(-1.0, 1.0, 21)
Y1_BITS      = 21
Y2_BITS      = 39

ROOT         = pathlib.Path(__file__).resolve().parent.parent
PACKAGE_PATH = ROOT / "rtl" / "dec_hb_coeffs_pkg.sv"
JSON_PATH    = ROOT / "model" / "hb_coeffs.json"


# ----------------------------------------------------------------
# Signed-digit arithmetic
# ----------------------------------------------------------------
def csd_digits(value):
    """Non-adjacent form of an integer as (shift, sign) pairs, largest first."""
    digits = []
    shift = 0
    rest = int(value)
    while rest != 0:
        if rest & 1:
            sign = 2 - (rest % 4)
            digits.append((shift, sign))
            rest -= sign
        rest //= 2
        shift += 1
    return digits[::-1]


def allowed_values(limit):
    """Every integer in [-limit, limit] with at most MAX_TERMS CSD digits."""
    values = np.arange(-limit, limit + 1, dtype=np.int64)
    rest = values.copy()
    weight = np.zeros_like(values)
    while np.any(rest != 0):
        odd = (rest & 1) == 1
        sign = np.where(odd, 2 - np.mod(rest, 4), 0)
        weight += odd
        rest = (rest - sign) // 2
    return values[weight <= MAX_TERMS]


def nearest_allowed(allowed, value):
    index = np.searchsorted(allowed, value)
    below = allowed[max(index - 1, 0)]
    above = allowed[min(index, len(allowed) - 1)]
    return int(below if value - below <= above - value else above)


# ----------------------------------------------------------------
# Response
# ----------------------------------------------------------------
STOP_GRID = np.linspace(STOP_EDGE, 0.5, GRID_POINTS)


def side_taps(length):
    """Distances from the centre of the non-zero side taps."""
    middle = (length - 1) // 2
    return np.arange(1, middle + 1, 2)


BASIS = {}


def stop_peak(side, distances):
    """Largest stopband magnitude of the zero-phase response, unit gain."""
    key = len(distances)
    if key not in BASIS:
        BASIS[key] = 2.0 * np.cos(2.0 * np.pi * np.outer(STOP_GRID, distances))
    amplitude = (CENTRE + BASIS[key] @ side) / float(1 << UNIT_BITS)
    return float(np.max(np.abs(amplitude)))


PASS_GRID = np.linspace(0.0, PASS_EDGE, GRID_POINTS)


def pass_range(coefficients):
    """Smallest and largest passband gain of the zero-phase response."""
    middle = (len(coefficients) - 1) // 2
    distances = np.arange(-middle, middle + 1)
    basis = np.cos(2.0 * np.pi * np.outer(PASS_GRID, distances))
    amplitude = basis @ np.array(coefficients, dtype=np.float64) / float(1 << UNIT_BITS)
    return float(np.min(amplitude)), float(np.max(amplitude))


def attenuation_db(peak):
    return -20.0 * math.log10(peak)


# ----------------------------------------------------------------
# Design of one length
# ----------------------------------------------------------------
def kaiser_beta(length):
    width = STOP_EDGE - PASS_EDGE
    ripple_db = 2.285 * (length - 1) * 2.0 * np.pi * width + 7.95
    if ripple_db > 50.0:
        return 0.1102 * (ripple_db - 8.7)
    return 0.5842 * (ripple_db - 21.0) ** 0.4 + 0.07886 * (ripple_db - 21.0)


def window_side(length, beta):
    """Kaiser-window halfband side taps in units of 2^-17."""
    middle = (length - 1) // 2
    distances = side_taps(length)
    window = np.kaiser(length, beta)[middle + distances]
    ideal = 0.5 * np.sinc(0.5 * distances)
    return ideal * window * float(1 << UNIT_BITS)


def refine(side, distances, allowed):
    """Coordinate descent over neighbouring CSD values, in tap order."""
    best = stop_peak(side, distances)
    improved = True
    while improved:
        improved = False
        for tap in range(len(side)):
            index = int(np.searchsorted(allowed, side[tap]))
            low = max(index - SEARCH_SPAN, 0)
            high = min(index + SEARCH_SPAN + 1, len(allowed))
            for candidate in allowed[low:high]:
                if candidate == side[tap]:
                    continue
                trial = side.copy()
                trial[tap] = candidate
                peak = stop_peak(trial, distances)
                if peak < best - 1e-12:
                    best = peak
                    side = trial
                    improved = True
    return side, best


def design(length, allowed):
    distances = side_taps(length)
    nominal = kaiser_beta(length)
    result = None
    for step in BETA_STEPS:
        beta = nominal + float(step)
        start = np.array([nearest_allowed(allowed, v) for v in window_side(length, beta)], dtype=np.int64)
        side, peak = refine(start, distances, allowed)
        if result is None or peak < result[1] - 1e-12:
            result = (side, peak, beta)
    return result


def full_set(length, side):
    middle = (length - 1) // 2
    coefficients = [0] * length
    coefficients[middle] = CENTRE
    for distance, value in zip(side_taps(length), side):
        coefficients[middle - distance] = int(value)
        coefficients[middle + distance] = int(value)
    return coefficients


# ----------------------------------------------------------------
# Output files
# ----------------------------------------------------------------
def write_package(sets):
    lines = []
    lines.append("// ----------------------------------------------------------------")
    lines.append("// dec_hb_coeffs_pkg.sv  Generated by model/hb_design.py, do not edit")
    lines.append("// ----------------------------------------------------------------")
    lines.append("package dec_hb_coeffs_pkg;")
    lines.append("")
    lines.append("  // Sizes")
    lines.append(f"  localparam int TERM_COUNT   = {MAX_TERMS};")
    lines.append(f"  localparam int CENTRE_SHIFT = {UNIT_BITS - 1};")
    lines.append("")
    lines.append("  // CSD term as {used, negative, shift}")
    lines.append("  typedef logic [6:0]              term_t;")
    lines.append("  typedef logic [7*TERM_COUNT-1:0] digits_t;")
    lines.append("")
    lines.append("  localparam term_t NONE = 7'd0;")
    lines.append("")
    lines.append("  /* verilator lint_off UNUSEDSIGNAL */")
    lines.append("  function automatic term_t plus(input int shift);")
    lines.append("    return {2'b10, 5'(shift)};")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic term_t minus(input int shift);")
    lines.append("    return {2'b11, 5'(shift)};")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // Terms of side tap t, at distance 2t+1 from the centre")
    lines.append("  function automatic digits_t side_tap(input int taps, input int tap);")
    lines.append("    digits_t digits;")
    lines.append("    digits = '0;")
    lines.append("    case (taps)")
    for length, side in sets.items():
        lines.append(f"      {length}:")
        lines.append("        case (tap)")
        for tap, value in enumerate(side):
            terms = []
            for shift, sign in csd_digits(value):
                name = "plus" if sign > 0 else "minus"
                terms.append(f"{name:<5}({shift:2d})")
            terms += ["NONE     "] * (MAX_TERMS - len(terms))
            label = f"{tap}:"
            lines.append(f"          {label:<8} digits = {{{', '.join(terms)}}};  // {int(value):6d}")
        lines.append("          default: digits = '0;")
        lines.append("        endcase")
    lines.append("      default: digits = '0;")
    lines.append("    endcase")
    lines.append("    return digits;")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // Shift and sign of one term, sign 0 for an unused term")
    lines.append("  function automatic int csd_shift(input int taps, input int tap, input int term);")
    lines.append("    digits_t digit;")
    lines.append("    digit = side_tap(taps, tap) >> (7 * (TERM_COUNT - 1 - term));")
    lines.append("    return int'(digit[4:0]);")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic int csd_sign(input int taps, input int tap, input int term);")
    lines.append("    digits_t digit;")
    lines.append("    digit = side_tap(taps, tap) >> (7 * (TERM_COUNT - 1 - term));")
    lines.append("    return !digit[6] ? 0 : digit[5] ? -1 : 1;")
    lines.append("  endfunction")
    lines.append("  /* verilator lint_on UNUSEDSIGNAL */")
    lines.append("")
    lines.append("endpackage")
    PACKAGE_PATH.write_text("\n".join(lines) + "\n")


def write_json(sets):
    content = {
        "generated": "Generated by model/hb_design.py, do not edit",
        "unit": "2^-17",
        "coefficients": {str(length): full_set(length, side) for length, side in sets.items()},
    }
    lines = ["{"]
    lines.append(f' "generated": {json.dumps(content["generated"])},')
    lines.append(f' "unit": {json.dumps(content["unit"])},')
    lines.append(' "coefficients": {')
    items = list(content["coefficients"].items())
    for number, (length, values) in enumerate(items):
        comma = "," if number < len(items) - 1 else ""
        lines.append(f'  "{length}": {json.dumps(values)}{comma}')
    lines.append(" }")
    lines.append("}")
    JSON_PATH.write_text("\n".join(lines) + "\n")


def main():
    allowed = allowed_values(CENTRE - 1)
    sets = {}
    print(f"{'taps':>5} {'beta':>7} {'stopband_db':>12} {'sum_abs':>9} {'dc_gain':>9} {'pass_min':>9} {'pass_max':>9}")
    for length in LENGTHS:
        side, peak, beta = design(length, allowed)
        coefficients = full_set(length, side)
        total = sum(abs(value) for value in coefficients)
        if (1 << (Y1_BITS - 1)) * total >= 1 << (Y2_BITS - 1):
            sys.exit(f"{length} taps: sum of magnitudes {total} overflows {Y2_BITS} bits")
        if any(len(csd_digits(value)) > MAX_TERMS for value in side):
            sys.exit(f"{length} taps: a tap needs more than {MAX_TERMS} terms")
        sets[length] = side
        low, high = pass_range(coefficients)
        gain = sum(coefficients) / float(1 << UNIT_BITS)
        print(f"{length:5d} {beta:7.3f} {attenuation_db(peak):12.2f} {total:9d} {gain:9.6f} {low:9.6f} {high:9.6f}")
    write_package(sets)
    write_json(sets)


if __name__ == "__main__":
    main()
