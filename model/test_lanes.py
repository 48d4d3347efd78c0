# ============================================================================
# test_lanes.py  Lane count, IM9 lane and its spacing plan
# ============================================================================

import math
import os
import unittest

# Pin the linear algebra threads
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import im_plan
import imd_model
from imd_model import (check_lanes, freq_word, id_word, im_products, lane_mask, lane_order, run_lane,
                       status_mask)


def tone(amplitude, frequency_hz, count):
    step = 2 * math.pi * frequency_hz / imd_model.SAMPLE_RATE_HZ
    return [(int(round(amplitude * math.cos(step * n))), int(round(amplitude * math.sin(step * n))))
            for n in range(count)]


def settled_level(outputs, skip=50):
    return max(math.hypot(fi, fq) for fi, fq in outputs[skip:])


# ============================================================================
# Lane count
# ============================================================================

class LaneCountTest(unittest.TestCase):

    def test_orders(self):
        self.assertEqual([lane_order(lane) for lane in range(4)], [3, 5, 7, 9])
        self.assertEqual(im_products(10e6, 14e6, 3), (6e6, 18e6))
        self.assertEqual(im_products(10e6, 14e6, 9), (-6e6, 30e6))

    def test_registers(self):
        self.assertEqual(id_word(3), 0x494D4403)
        self.assertEqual(id_word(4), 0x494D4404)
        self.assertEqual(lane_mask(4), 0xF)
        self.assertEqual(status_mask(3), 0x0007070F)
        self.assertEqual(status_mask(4), 0x000F0F0F)

    def test_only_three_or_four(self):
        self.assertEqual(check_lanes(4), 4)
        for count in (2, 5):
            with self.assertRaises(ValueError):
                check_lanes(count)


# ============================================================================
# IM9 lane
# ============================================================================

class Im9LaneTest(unittest.TestCase):

    SPACING = 3.2e6
    AMPLITUDE = 4000
    COUNT = 32 * 300

    def test_products_at_dc(self):
        f1 = -self.SPACING / 2
        f2 = self.SPACING / 2
        lower, upper = im_products(f1, f2, lane_order(3))
        self.assertAlmostEqual(lower, -14.4e6)
        self.assertAlmostEqual(upper, 14.4e6)
        samples = [tone(self.AMPLITUDE, lower, self.COUNT), tone(self.AMPLITUDE, upper, self.COUNT), [], []]
        lane, outputs = run_lane(samples, [freq_word(lower), freq_word(upper), 0, 0], shift=8)
        level = 2 * self.AMPLITUDE * 32760 / 32768
        for band in (0, 1):
            self.assertEqual(len(outputs[band]), self.COUNT // 32)
            for fi, fq in outputs[band][50:]:
                self.assertLessEqual(abs(math.hypot(fi, fq) - level), 4)

    def test_neighbours_follow_the_chain(self):
        # The IM7 product one spacing from the tuned IM9 product, at a spacing
        # inside the plan and at one in the halfband's first sidelobe
        amplitude = 6000
        level = 2 * amplitude
        lower = -4.5 * self.SPACING
        for spacing, inside in ((4.0e6, True), (5.7e6, False)):
            neighbour = lower + spacing
            samples = [tone(amplitude, neighbour, self.COUNT), [], [], []]
            lane, outputs = run_lane(samples, [freq_word(lower), 0, 0, 0])
            measured = 20 * math.log10(max(settled_level(outputs[0]), 0.5) / level)
            predicted = float(im_plan.chain_gain_db(spacing)[0])
            if inside:
                self.assertLess(measured, -im_plan.REJECTION_DB)
            else:
                self.assertGreater(measured, -im_plan.REJECTION_DB)
                self.assertLess(abs(measured - predicted), 3.0)


# ============================================================================
# Spacing plan
# ============================================================================

class SpacingPlanTest(unittest.TestCase):

    def test_passband_edge(self):
        self.assertLess(abs(im_plan.chain_gain_db(im_plan.PASS_EDGE_HZ)[0]), 0.1)

    def test_im9_plan(self):
        limit, spans = im_plan.spacing_plan(9)
        self.assertAlmostEqual(limit, (61.44e6 - 1.2e6) / 4.5, delta=1.0)
        self.assertGreater(spans[0][0], im_plan.PASS_EDGE_HZ)
        self.assertLess(spans[0][0], 2.64e6)
        self.assertLessEqual(spans[-1][1], limit)

        def planned(spacing):
            return any(low <= spacing <= high for low, high in spans)

        self.assertTrue(planned(4.0e6))
        self.assertTrue(planned(8.0e6))
        self.assertFalse(planned(5.7e6))
        self.assertFalse(planned(1.9e6))
        self.assertFalse(planned(13.5e6))

    def test_higher_order_narrower(self):
        limits = [im_plan.spacing_plan(lane_order(lane), step_hz=1e5)[0] for lane in range(4)]
        self.assertEqual(limits, sorted(limits, reverse=True))


if __name__ == "__main__":
    unittest.main()
