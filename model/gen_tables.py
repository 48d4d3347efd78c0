#!/usr/bin/env python3
# ============================================================================
# gen_tables.py  NCO and filter tables, with their ROM files
# ============================================================================
import argparse
import math
import os

# Pin the linear algebra threads
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy


# ============================================================================
# Rates and bands
# ============================================================================

INPUT_RATE_HZ    = 122.88e6
CIC_RATE         = 8
CIC_ORDER        = 2
HB_RATE_HZ       = INPUT_RATE_HZ / CIC_RATE
CF_RATE_HZ       = HB_RATE_HZ / 2
OUTPUT_RATE_HZ   = CF_RATE_HZ / 2
PASS_EDGE_HZ     = 1.2e6
HB_STOP_EDGE_HZ  = HB_RATE_HZ / 2 - PASS_EDGE_HZ
CF_STOP_EDGE_HZ  = CF_RATE_HZ / 2 - PASS_EDGE_HZ
CF_STOP_WEIGHT   = 200.0
DC_WEIGHT        = 1000.0
GRID_POINTS      = 600

COEF_W           = 18
COEF_ONE         = 1 << 17
HB_LEN           = 15
HB_CENTRE        = 7
HB_TAP_INDEX     = (0, 2, 4, 6, 7, 8, 10, 12, 14)
CF_LEN           = 24

NCO_AMPLITUDE    = 32760
NCO_POINTS       = 256
NCO_SLOPE_SCALE  = 64

RULE = "=" * 76


# ============================================================================
# NCO tables
# ============================================================================

def round_half_away(x):
    if x >= 0:
        return int(math.floor(x + 0.5))
    return -int(math.floor(-x + 0.5))


def nco_tables():
    step = math.pi / 512
    sin_table = []
    cos_table = []
    sin_slope = []
    cos_slope = []
    for k in range(NCO_POINTS):
        angle = k * step
        sin_table.append(round_half_away(NCO_AMPLITUDE * math.sin(angle)))
        cos_table.append(round_half_away(NCO_AMPLITUDE * math.cos(angle)))
        sin_slope.append(round_half_away(NCO_SLOPE_SCALE * NCO_AMPLITUDE * step * math.sin(angle)))
        cos_slope.append(round_half_away(NCO_SLOPE_SCALE * NCO_AMPLITUDE * step * math.cos(angle)))
    return sin_table, cos_table, sin_slope, cos_slope


# ============================================================================
# Responses
# ============================================================================

def cic_response(frequency_hz):
    """Magnitude of the CIC at its input rate, normalized to 1 at DC."""
    x = numpy.asarray(frequency_hz, dtype=float) / INPUT_RATE_HZ
    numerator = numpy.sin(numpy.pi * CIC_RATE * x)
    denominator = CIC_RATE * numpy.sin(numpy.pi * x)
    ratio = numpy.ones_like(x)
    nonzero = denominator != 0
    ratio[nonzero] = numerator[nonzero] / denominator[nonzero]
    return numpy.abs(ratio) ** CIC_ORDER


def fir_response(taps, frequency_hz, rate_hz):
    """Magnitude of an FIR with taps in units of 1.0."""
    taps = numpy.asarray(taps, dtype=float)
    n = numpy.arange(len(taps))
    frequency = numpy.asarray(frequency_hz, dtype=float) / rate_hz
    kernel = numpy.exp(-2j * numpy.pi * numpy.outer(frequency, n))
    return numpy.abs(kernel @ taps)


# ============================================================================
# Quantization
# ============================================================================

def quantize(taps):
    return [int(round_half_away(value * COEF_ONE)) for value in taps]


def force_dc_gain(taps, pair):
    """Moves the residue of the sum onto one symmetric pair, so the sum is 2^17."""
    taps = list(taps)
    residue = COEF_ONE - sum(taps)
    if residue % 2:
        raise ValueError("odd DC residue cannot be split over a pair")
    low, high = pair
    taps[low] += residue // 2
    taps[high] += residue // 2
    return taps


# ============================================================================
# Halfband design
# ============================================================================

def design_halfband():
    """15-tap halfband by least squares, passband and mirrored stopband."""
    passband = numpy.linspace(0.0, PASS_EDGE_HZ, GRID_POINTS)
    stopband = numpy.linspace(HB_STOP_EDGE_HZ, HB_RATE_HZ / 2, GRID_POINTS)
    omega = 2 * numpy.pi * numpy.concatenate([passband, stopband]) / HB_RATE_HZ
    wanted = numpy.concatenate([numpy.ones(GRID_POINTS), numpy.zeros(GRID_POINTS)])

    # H = 0.5 + 2 * sum of c_m cos(m w) over the odd distances m
    distances = (1, 3, 5, 7)
    basis = numpy.stack([2 * numpy.cos(m * omega) for m in distances], axis=1)
    solution = numpy.linalg.lstsq(basis, wanted - 0.5, rcond=None)[0]

    taps = [0.0] * HB_LEN
    taps[HB_CENTRE] = 0.5
    for m, value in zip(distances, solution):
        taps[HB_CENTRE - m] = float(value)
        taps[HB_CENTRE + m] = float(value)

    quantized = quantize(taps)
    quantized[HB_CENTRE] = COEF_ONE // 2
    for index in range(1, HB_LEN, 2):
        if index != HB_CENTRE:
            quantized[index] = 0
    return force_dc_gain(quantized, (HB_CENTRE - 1, HB_CENTRE + 1))


# ============================================================================
# Compensation FIR design
# ============================================================================

def design_compensation(halfband):
    """24-tap linear-phase FIR that flattens CIC and halfband over the passband.

    Weighted least squares on a dense grid: the inverse of the CIC droop and
    the quantized halfband response in the passband, zero in the band that
    folds onto the passband at the final 2:1 decimation, and a heavily
    weighted row for unit gain at DC.
    """
    passband = numpy.linspace(0.0, PASS_EDGE_HZ, GRID_POINTS)
    stopband = numpy.linspace(CF_STOP_EDGE_HZ, CF_RATE_HZ / 2, GRID_POINTS)
    halfband_float = [value / COEF_ONE for value in halfband]
    droop = cic_response(passband) * fir_response(halfband_float, passband, HB_RATE_HZ)

    half = CF_LEN // 2

    def basis(frequency_hz):
        omega = 2 * numpy.pi * frequency_hz / CF_RATE_HZ
        return numpy.stack([2 * numpy.cos(omega * (n + 0.5)) for n in range(half)], axis=1)

    matrix = numpy.vstack([basis(passband),
                           CF_STOP_WEIGHT * basis(stopband),
                           DC_WEIGHT * basis(numpy.zeros(1))])
    wanted = numpy.concatenate([1.0 / droop,
                                numpy.zeros(GRID_POINTS),
                                [DC_WEIGHT]])
    solution = numpy.linalg.lstsq(matrix, wanted, rcond=None)[0]
    taps = [float(value) for value in solution[::-1]] + [float(value) for value in solution]

    quantized = quantize(taps)
    return force_dc_gain(quantized, (half - 1, half))


# ============================================================================
# Measured figures
# ============================================================================

def figures(halfband, compensation):
    """Ripple and stopband figures of the quantized taps, in dB."""
    hb_float = [value / COEF_ONE for value in halfband]
    cf_float = [value / COEF_ONE for value in compensation]
    passband = numpy.linspace(0.0, PASS_EDGE_HZ, 2001)
    hb_stop = numpy.linspace(HB_STOP_EDGE_HZ, HB_RATE_HZ / 2, 2001)
    cf_stop = numpy.linspace(CF_STOP_EDGE_HZ, CF_RATE_HZ / 2, 2001)

    hb_pass = fir_response(hb_float, passband, HB_RATE_HZ)
    cf_pass = fir_response(cf_float, passband, CF_RATE_HZ)
    chain = cic_response(passband) * hb_pass * cf_pass
    return {
        "hb_ripple_db":      20 * math.log10(hb_pass.max() / hb_pass.min()),
        "hb_stopband_db":    -20 * math.log10(fir_response(hb_float, hb_stop, HB_RATE_HZ).max()),
        "cf_stopband_db":    -20 * math.log10(fir_response(cf_float, cf_stop, CF_RATE_HZ).max()),
        "chain_ripple_db":   20 * math.log10(chain.max() / chain.min()),
        "cic_droop_db":      -20 * math.log10(cic_response(numpy.array([PASS_EDGE_HZ]))[0]),
    }


# ============================================================================
# Writers
# ============================================================================

def banner(comment, name, description):
    return [comment + " " + RULE,
            comment + " " + name + "  " + description,
            comment + " " + RULE]


def python_list(name, values):
    lines = [name + " = ("]
    for start in range(0, len(values), 8):
        chunk = values[start:start + 8]
        lines.append("    " + " ".join("{:7d},".format(value) for value in chunk))
    lines.append(")")
    return lines


def write_python_tables(tables, halfband, compensation):
    sin_table, cos_table, sin_slope, cos_slope = tables
    lines = banner("#", "imd_tables.py", "NCO and filter coefficient tables")
    lines.append("# Generated by model/gen_tables.py. Do not edit.")
    lines.append("")
    lines += python_list("NCO_SIN", sin_table)
    lines.append("")
    lines += python_list("NCO_COS", cos_table)
    lines.append("")
    lines += python_list("NCO_SIN_SLOPE", sin_slope)
    lines.append("")
    lines += python_list("NCO_COS_SLOPE", cos_slope)
    lines.append("")
    lines += python_list("HB_TAPS", halfband)
    lines.append("")
    lines += python_list("HB_NONZERO", [halfband[k] for k in HB_TAP_INDEX])
    lines.append("")
    lines += python_list("CF_TAPS", compensation)
    return "\n".join(lines) + "\n"


def sv_signed(value, width):
    if value < 0:
        return "-{}'sd{}".format(width, -value)
    return "{}'sd{}".format(width, value)


def write_nco_rom(tables):
    sin_table, cos_table, sin_slope, cos_slope = tables
    lines = banner("//", "imd_nco_rom.sv", "Sine and cosine table of the NCO")
    lines += [
        "// Generated by model/gen_tables.py. Do not edit.",
        "module imd_nco_rom (",
        "  input  logic        [7:0]  k,",
        "  output logic signed [15:0] S,",
        "  output logic signed [15:0] C,",
        "  output logic        [13:0] DS,",
        "  output logic        [13:0] DC",
        ");",
        "",
    ]
    outputs = [("S", sin_table, "Sine", True, 16),
               ("C", cos_table, "Cosine", True, 16),
               ("DS", sin_slope, "Sine slope", False, 14),
               ("DC", cos_slope, "Cosine slope", False, 14)]
    for name, values, label, signed, width in outputs:
        lines.append("  // " + label)
        lines.append("  always_comb begin")
        lines.append("    case (k)")
        for k, value in enumerate(values):
            if signed:
                literal = sv_signed(value, width)
            else:
                literal = "{}'d{}".format(width, value)
            lines.append("      8'd{:<3d}: {:<2s} = {};".format(k, name, literal))
        lines.append("      default: {:<2s} = '0;".format(name))
        lines.append("    endcase")
        lines.append("  end")
        lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_coef_rom(halfband, compensation):
    lines = banner("//", "imd_coef_rom.sv", "Halfband and compensation FIR coefficients")
    lines += [
        "// Generated by model/gen_tables.py. Do not edit.",
        "module imd_coef_rom (",
        "  input  logic        [4:0]  index,",
        "  input  logic               sel,",
        "  output logic signed [17:0] coef",
        ");",
        "",
        "  // Halfband taps k = 0, 2, 4, 6, 7, 8, 10, 12, 14, then compensation taps",
        "  always_comb begin",
        "    case ({sel, index})",
    ]
    for number, k in enumerate(HB_TAP_INDEX):
        literal = sv_signed(halfband[k], COEF_W)
        lines.append("      {{1'b0, 5'd{:<2d}}}: coef = {};".format(number, literal))
    for number, value in enumerate(compensation):
        literal = sv_signed(value, COEF_W)
        lines.append("      {{1'b1, 5'd{:<2d}}}: coef = {};".format(number, literal))
    lines += [
        "      default: coef = '0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# ============================================================================
# Checks and main
# ============================================================================

def check(tables, halfband, compensation):
    sin_table, cos_table, sin_slope, cos_slope = tables
    assert max(sin_slope + cos_slope) < 1 << 14
    assert min(sin_slope + cos_slope) >= 0
    assert sum(halfband) == COEF_ONE
    assert sum(compensation) == COEF_ONE
    assert halfband == halfband[::-1]
    assert compensation == compensation[::-1]
    limit = 1 << (COEF_W - 1)
    assert all(-limit <= value < limit for value in halfband + compensation)


def generate():
    tables = nco_tables()
    halfband = design_halfband()
    compensation = design_compensation(halfband)
    check(tables, halfband, compensation)
    return {
        os.path.join("model", "imd_tables.py"): write_python_tables(tables, halfband, compensation),
        os.path.join("rtl", "imd_nco_rom.sv"): write_nco_rom(tables),
        os.path.join("rtl", "imd_coef_rom.sv"): write_coef_rom(halfband, compensation),
    }


def main():
    parser = argparse.ArgumentParser(description="Writes the NCO and coefficient tables.")
    parser.add_argument("--out", help="write model/ and rtl/ files under this directory instead of the repository, to compare")
    arguments = parser.parse_args()
    root = arguments.out
    if root is None:
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    for relative, text in generate().items():
        path = os.path.join(root, relative)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w", newline="\n") as handle:
            handle.write(text)
        print("wrote " + path)


if __name__ == "__main__":
    main()
