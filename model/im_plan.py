#!/usr/bin/env python3
# ============================================================================
# im_plan.py  Tone spacings at which a lane's order is measurable
# ============================================================================
"""Prints, for each order, the spacings of a tone pair centred on the band
at which both products and the chain's passband around them lie inside the
band, and at which the neighbouring products (one spacing away) fall where
the CIC and both FIR stages reject them by at least the given figure.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

# Pin the linear algebra threads
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy  # noqa: E402

import gen_tables  # noqa: E402
import imd_model  # noqa: E402

# ============================================================================
# Band and chain
# ============================================================================

BAND_EDGE_HZ   = imd_model.SAMPLE_RATE_HZ / 2
PASS_EDGE_HZ   = gen_tables.PASS_EDGE_HZ
REJECTION_DB   = 80.0
STEP_HZ        = 1.0e3
FLOOR          = 1.0e-15

HB_FLOAT = [value / gen_tables.COEF_ONE for value in imd_model.HB_TAPS]
CF_FLOAT = [value / gen_tables.COEF_ONE for value in imd_model.CF_TAPS]


def chain_gain(offset_hz):
    """Magnitude from the mixer output to the detector input, 1 at DC.

    Each filter's response is periodic in its own rate, so a tone at any
    offset from the NCO frequency is weighed by all three at that offset,
    wherever it folds at the decimations.
    """
    offset = numpy.atleast_1d(numpy.asarray(offset_hz, dtype=float))
    return (gen_tables.cic_response(offset)
            * gen_tables.fir_response(HB_FLOAT, offset, gen_tables.HB_RATE_HZ)
            * gen_tables.fir_response(CF_FLOAT, offset, gen_tables.CF_RATE_HZ))


def chain_gain_db(offset_hz):
    return 20.0 * numpy.log10(numpy.maximum(chain_gain(offset_hz), FLOOR))


# ============================================================================
# Spacings
# ============================================================================

def band_limit_hz(order, centre_hz=0.0):
    """Largest spacing at which both products keep the passband inside the band."""
    steps = (order - 1) // 2
    return (BAND_EDGE_HZ - PASS_EDGE_HZ - abs(centre_hz)) / (steps + 0.5)


def intervals(mask, values):
    spans = []
    start = None
    previous = None
    for value, good in zip(values, mask):
        if good and start is None:
            start = value
        elif not good and start is not None:
            spans.append((start, previous))
            start = None
        previous = value
    if start is not None:
        spans.append((start, previous))
    return spans


def spacing_plan(order, rejection_db=REJECTION_DB, step_hz=STEP_HZ):
    """Spacing intervals (Hz) at which the order is measurable.

    The products of orders order - 2 and order + 2 stand one spacing from
    each product of the order, on either side, and the pair is symmetric,
    so one offset test covers all four.
    """
    limit = band_limit_hz(order)
    spacings = numpy.arange(step_hz, limit + step_hz / 2, step_hz)
    rejected = chain_gain_db(spacings) <= -rejection_db
    return limit, intervals(rejected, spacings)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--orders", type=int, nargs="+", default=[9])
    parser.add_argument("--rejection-db", type=float, default=REJECTION_DB)
    args = parser.parse_args()

    print(f"chain gain at the passband edge {PASS_EDGE_HZ / 1e6:.2f} MHz: {chain_gain_db(PASS_EDGE_HZ)[0]:.3f} dB")
    for order in args.orders:
        limit, spans = spacing_plan(order, args.rejection_db)
        steps = (order - 1) // 2
        print(f"IM{order}: products at f1 - {steps}D and f2 + {steps}D, both inside the band for D <= "
              f"{limit / 1e6:.3f} MHz (pair centred on the band)")
        print(f"IM{order}: neighbours rejected by {args.rejection_db:g} dB or more for D in")
        for low, high in spans:
            print(f"  {low / 1e6:7.3f} to {high / 1e6:7.3f} MHz")
        print(f"FIGURE im{order}_spacing_max_mhz {limit / 1e6:.3f}")
        print(f"FIGURE im{order}_spacing_min_mhz {spans[0][0] / 1e6:.3f}")


if __name__ == "__main__":
    main()
