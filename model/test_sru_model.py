# ==========================================================================
# test_sru_model.py : self-test of the reference model
# ==========================================================================

import os
import random
import sys
import unittest

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sru_model as sru  # noqa: E402


# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

def identity_set(ch):
    """Every output channel copies input channel 0 through its center tap."""
    coef = sru.CoefficientSet(ch)
    for n in range(sru.LAYERS):
        for o in range(len(coef.weights[n])):
            coef.weights[n][o][0][1][1] = 1
            coef.mult[n][o] = 1
    return coef


def frame_stream(image, first=True):
    width = len(image[0])
    return [(int(first and r == 0 and c == 0), int(c == width - 1), value)
            for r, row in enumerate(image) for c, value in enumerate(row)]


def random_set(rng, ch):
    coef = sru.CoefficientSet(ch)
    for n in range(sru.LAYERS):
        for o, taps in enumerate(coef.weights[n]):
            for plane in taps:
                for row in plane:
                    row[:] = [rng.randint(-128, 127) for _ in range(3)]
            coef.bias[n][o] = rng.randint(-32768, 32767)
            coef.mult[n][o] = rng.randint(0, 65535)
            coef.slope[n][o] = rng.randint(-128, 127)
            coef.shift[n][o] = rng.choice([0, 1, 31, rng.randint(16, 30)])
    return coef


# Second formulation with padded sliding windows and floor division

def numpy_layer(coef, n, planes):
    dilation = sru.DILATION[n]
    x = np.asarray(planes, dtype=np.int64)
    height, width = x.shape[1:]
    padded = np.pad(x, ((0, 0), (dilation, dilation), (dilation, dilation)))
    span = 2 * dilation + 1
    windows = sliding_window_view(padded, (span, span), axis=(1, 2))
    windows = windows[:, :height, :width, ::dilation, ::dilation]
    weights = np.asarray(coef.weights[n], dtype=np.int64)
    acc = np.einsum("oiyx,ihwyx->ohw", weights, windows)
    acc += np.asarray(coef.bias[n], dtype=np.int64)[:, None, None]

    slope = np.asarray(coef.slope[n], dtype=np.int64)[:, None, None]
    mult = np.asarray(coef.mult[n], dtype=np.int64)[:, None, None]
    shift = np.asarray(coef.shift[n], dtype=np.int64)[:, None, None]
    p = np.where(acc < 0, np.floor_divide(acc * slope, 128), acc)
    half = np.where(shift > 0, 2 ** np.maximum(shift - 1, 0), 0)
    u = np.floor_divide(p * mult + half, 2 ** shift)
    low, high = sru.layer_range(n)
    return acc, np.clip(u, low, high)


# --------------------------------------------------------------------------
# Activation corners
# --------------------------------------------------------------------------

class Activation(unittest.TestCase):

    def test_negative_slope_floors(self):
        self.assertEqual(sru.activate(-100, 32, 1, 0, -128, 127), -25)
        self.assertEqual(sru.activate(-101, 32, 1, 0, -128, 127), -26)
        self.assertEqual(sru.activate(-1, 32, 1, 0, -128, 127), -1)
        self.assertEqual(sru.activate(-5, 0, 1000, 0, -128, 127), 0)
        self.assertEqual(sru.activate(-128, -128, 1, 0, -128, 127), 127)
        self.assertEqual(sru.activate(-100, -128, 1, 0, -1000, 1000), 100)
        self.assertEqual(sru.activate(-3, -43, 1, 0, -128, 127), 1)

    def test_rounding_half_up(self):
        self.assertEqual(sru.activate(5, 0, 1, 1, -128, 127), 3)
        self.assertEqual(sru.activate(3, 0, 1, 1, -128, 127), 2)
        self.assertEqual(sru.activate(2, 0, 3, 2, -128, 127), 2)
        self.assertEqual(sru.activate(-12, 128 - 256, 1, 0, -128, 127), 12)
        # acc -20 and slope 64 give p = -10, halved to -2.5 and quartered to -1.25
        self.assertEqual(sru.activate(-20, 64, 1, 2, -128, 127), -2)
        self.assertEqual(sru.activate(-20, 64, 1, 3, -128, 127), -1)
        self.assertEqual(sru.activate(-4, 64, 3, 2, -128, 127), -1)
        self.assertEqual(sru.activate(-4, 32, 3, 1, -128, 127), -1)

    def test_shift_zero_and_31(self):
        self.assertEqual(sru.activate(7, 0, 9, 0, -128, 127), 63)
        self.assertEqual(sru.activate(1 << 14, 0, 1 << 16, 31, -128, 127), 1)
        self.assertEqual(sru.activate((1 << 14) - 1, 0, 1 << 16, 31, -128, 127), 0)
        self.assertEqual(sru.activate(-(1 << 15), 64, 1 << 16, 31, -128, 127), 0)
        self.assertEqual(sru.activate(-(1 << 15) - 2, 64, 1 << 16, 31, -128, 127), -1)
        self.assertEqual(sru.activate(-(1 << 16), 64, 1 << 16, 31, -128, 127), -1)
        self.assertEqual(sru.activate((1 << 21) - 1, 0, 65535, 31, 0, 1023), 64)

    def test_clamps(self):
        self.assertEqual(sru.activate(128, 0, 1, 0, -128, 127), 127)
        self.assertEqual(sru.activate(127, 0, 1, 0, -128, 127), 127)
        self.assertEqual(sru.activate(-128, 127, 1, 0, -128, 127), -127)
        self.assertEqual(sru.activate(-129, 127, 1, 0, -128, 127), -128)
        self.assertEqual(sru.activate(-130, 127, 1, 0, -128, 127), -128)
        self.assertEqual(sru.activate(-1, 127, 200, 0, -128, 127), -128)
        self.assertEqual(sru.activate(-1, 127, 1, 0, 0, 1023), 0)
        self.assertEqual(sru.activate(1024, 0, 1, 0, 0, 1023), 1023)
        self.assertEqual(sru.activate(1023, 0, 1, 0, 0, 1023), 1023)
        self.assertEqual(sru.activate(-200, -64, 1, 0, 0, 1023), 100)


# --------------------------------------------------------------------------
# Hand-worked pictures
# --------------------------------------------------------------------------

class Pictures(unittest.TestCase):

    def test_single_pixel(self):
        for ch in (3, 4):
            coef = identity_set(ch)
            for n in range(sru.LAYERS):
                for o, taps in enumerate(coef.weights[n]):
                    for i, plane in enumerate(taps):
                        for ky in range(3):
                            for kx in range(3):
                                if (ky, kx) != (1, 1):
                                    plane[ky][kx] = 77 - 30 * i + 5 * o
            for k in range(4):
                coef.mult[3][k] = 2 + k
            coef.bias[3][2] = 1000
            entries, quads = sru.run_stream([(1, 1, 100)],
                                            [sru.FrameSettings(1, 1)],
                                            {0: coef})
            self.assertEqual(entries, [sru.Entry(1, 1, False, False, 0, 1, 1)])
            self.assertEqual(quads, [sru.Quad(1, 1, 200 | 300 << 10 | 1023 << 20
                                              | 500 << 30)])

    def test_feature_clamp_in_chain(self):
        coef = identity_set(4)
        layers = sru.run_network(coef, [[1000]])
        self.assertEqual([layers[n][0][0][0] for n in range(4)], [127] * 4)

    def test_padding_per_layer(self):
        coef = identity_set(4)
        coef.weights[0][0][0][1] = [1, 1, 1]
        coef.bias[0][0] = 5
        coef.weights[1][0][0][1] = [1, 1, 1]
        layers = sru.run_network(coef, [[10, 20, 30]])
        self.assertEqual(layers[0][0], [[35, 65, 55]])
        self.assertEqual(layers[1][0], [[90, 65, 90]])
        self.assertEqual([layers[3][k][0] for k in range(4)], [[90, 65, 90]] * 4)

    def test_vertical_dilation(self):
        coef = identity_set(3)
        coef.weights[2][1][0] = [[0, 1, 0], [0, 0, 0], [0, 2, 0]]
        coef.weights[3][3][1] = [[0, 0, 0], [0, 1, 0], [0, 0, 0]]
        image = [[r] for r in range(10)]
        layers = sru.run_network(coef, image)
        # L3 channel 1 at row r = L2(r-4) + 2 * L2(r+4)
        expected = [2 * (r + 4) if r < 4 else r - 4 + (2 * (r + 4) if r < 6 else 0)
                    for r in range(10)]
        self.assertEqual([row[0] for row in layers[2][1]], expected)
        self.assertEqual([row[0] for row in layers[3][3]],
                         [min(r + e, 1023) for r, e in zip(range(10), expected)])


# --------------------------------------------------------------------------
# Register image
# --------------------------------------------------------------------------

class Words(unittest.TestCase):

    def test_counts_and_layout(self):
        coef = identity_set(4)
        coef.weights[0][1][0][0][2] = -2
        coef.bias[1][3] = -3
        coef.mult[1][3] = 0x1234
        coef.slope[1][3] = -32
        coef.shift[1][3] = 21
        words = dict(coef.words())
        self.assertEqual(len(words), 9 + 36 * 3 + 2 * (3 * 4 + 4))
        self.assertEqual(words[0x108], 0xFE000000)
        self.assertEqual(words[0x104], 0x00000001)
        self.assertEqual(words[0x10C], 0x00000100)
        self.assertEqual(words[0x558], 0x1234FFFD)
        self.assertEqual(words[0x55C], 0x15E0)
        self.assertEqual(len(identity_set(3).words()), 7 + 21 + 21 + 27 + 2 * 13)
        self.assertEqual(max(a for a, _ in identity_set(3).words()), 0x5DC)

    def test_last_word_padding(self):
        coef = identity_set(3)
        for o in range(3):
            coef.weights[0][o][0] = [[-1] * 3 for _ in range(3)]
        words = dict(coef.words())
        self.assertEqual(words[0x118], 0x00FFFFFF)

    def test_round_trip(self):
        rng = random.Random(5)
        for ch in (3, 4):
            coef = random_set(rng, ch)
            self.assertEqual(sru.CoefficientSet.from_words(ch, coef.words()), coef)
        with self.assertRaises(ValueError):
            sru.CoefficientSet.from_words(4, [(0x018, 0)])


# --------------------------------------------------------------------------
# Framing
# --------------------------------------------------------------------------

class Framing(unittest.TestCase):

    def setUp(self):
        self.coef = {0: identity_set(4)}

    def test_stray_drop_and_normal(self):
        image = [[3, 4], [5, 6]]
        stream = [(0, 1, 9), (0, 0, 8)] + frame_stream(image) + [(0, 0, 1)] \
            + frame_stream(image) + [(0, 0, 2)] + frame_stream(image)
        settings = [sru.FrameSettings(2, 2), sru.FrameSettings(2, 2, 0, True),
                    sru.FrameSettings(2, 2)]
        entries, quads = sru.run_stream(stream, settings, self.coef)
        self.assertEqual([(e.pixels, e.quads, e.drop, e.error, e.width)
                          for e in entries],
                         [(2, 0, False, False, 0), (4, 4, False, False, 2),
                          (1, 0, False, False, 0), (5, 0, True, False, 2),
                          (4, 4, False, False, 2)])
        self.assertEqual([(q.tuser, q.tlast) for q in quads[:4]],
                         [(1, 0), (0, 1), (0, 0), (0, 1)])
        self.assertEqual(quads[3].data, 6 * 0x40100401)

    def test_early_tlast_counted_by_hand(self):
        # Slot of (9, 1) is 9 * 11 + 1 = 100, so only quads (0, 0) to (0, 2) leave
        image = [[r * 3 + c for c in range(3)] for r in range(10)]
        stream = frame_stream(image)
        stream[28] = (0, 1, stream[28][2])
        entries, quads = sru.run_stream(stream, [sru.FrameSettings(3, 10)],
                                        self.coef)
        self.assertEqual(entries, [sru.Entry(30, 3, False, True, 0, 10, 3)])
        self.assertEqual([q.data for q in quads], [0, 0x40100401, 2 * 0x40100401])

    def test_misplaced_tuser_counted_by_hand(self):
        # Slot of (11, 0) is 110, so the quads of rows 0 to 2 leave
        image = [[100 + r * 2 + c for c in range(2)] for r in range(12)]
        stream = frame_stream(image)[:22] + [(1, 1, 55)]
        settings = [sru.FrameSettings(2, 12), sru.FrameSettings(1, 1)]
        entries, quads = sru.run_stream(stream, settings, self.coef)
        self.assertEqual(entries, [sru.Entry(22, 6, False, True, 0, 12, 2),
                                   sru.Entry(1, 1, False, False, 0, 1, 1)])
        self.assertEqual([q.data // 0x40100401 for q in quads],
                         [100, 101, 102, 103, 104, 105, 55])
        self.assertEqual([(q.tuser, q.tlast) for q in quads],
                         [(1, 0), (0, 1), (0, 0), (0, 1), (0, 0), (0, 1), (1, 1)])

    def test_missing_tlast_discards_to_next_frame(self):
        image = [[7] * 4 for _ in range(12)]
        stream = frame_stream(image)
        stream[43] = (0, 0, 7)
        stream += [(0, 1, 1)] + frame_stream([[9]])
        settings = [sru.FrameSettings(4, 12), sru.FrameSettings(1, 1)]
        entries, quads = sru.run_stream(stream, settings, self.coef)
        # Slot of (10, 3) is 123, after the quad slots 104 to 119 of rows 0 and 1
        self.assertEqual([(e.pixels, e.quads, e.error) for e in entries],
                         [(49, 8, True), (1, 1, False)])
        self.assertEqual(len(quads), 9)

    def test_error_on_first_pixel(self):
        stream = [(1, 1, 5), (0, 0, 6), (0, 1, 7)]
        entries, quads = sru.run_stream(stream, [sru.FrameSettings(3, 1)], self.coef)
        self.assertEqual(entries, [sru.Entry(3, 0, False, True, 0, 1, 3)])
        self.assertEqual(quads, [])


# --------------------------------------------------------------------------
# Loop model against the second formulation
# --------------------------------------------------------------------------

class Formulations(unittest.TestCase):

    def test_random_layers(self):
        rng = random.Random(2024)
        for trial in range(12):
            ch = (3, 4)[trial % 2]
            height, width = rng.randint(1, 14), rng.randint(1, 21)
            coef = random_set(rng, ch)
            planes = [[[rng.randint(0, 1023) for _ in range(width)]
                       for _ in range(height)]]
            for n in range(sru.LAYERS):
                accs = sru.convolve(planes, coef.weights[n], coef.bias[n],
                                    sru.DILATION[n])
                outputs = sru.run_layer(coef, n, planes)
                acc_np, out_np = numpy_layer(coef, n, planes)
                self.assertEqual(accs, acc_np.tolist(), f"trial {trial} L{n + 1}")
                self.assertEqual(outputs, out_np.tolist(), f"trial {trial} L{n + 1}")
                self.assertLess(np.abs(acc_np).max(), 1 << 21)
                planes = outputs

    def test_unsaturated_network(self):
        # Small mult and shift make exact halves frequent, so a rounding
        # error shows even where values stay clear of the clamps.
        rng = random.Random(77)
        shifts = (10, 8, 8, 5)
        for ch in (3, 4):
            coef = random_set(rng, ch)
            for n in range(sru.LAYERS):
                for o in range(len(coef.shift[n])):
                    coef.shift[n][o] = shifts[n]
                    coef.slope[n][o] = rng.choice([0, 32, -20, 64, 127, -128])
                    coef.mult[n][o] = rng.randint(1, 3)
                    coef.bias[n][o] = rng.randint(-300, 300)
            image = [[rng.randint(0, 1023) for _ in range(19)] for _ in range(13)]
            layers = sru.run_network(coef, image)
            planes = [image]
            unclamped = halves = 0
            for n in range(sru.LAYERS):
                acc, out_np = numpy_layer(coef, n, planes)
                self.assertEqual(layers[n], out_np.tolist())
                low, high = sru.layer_range(n)
                inside = (out_np > low) & (out_np < high)
                unclamped += int(inside.sum())
                slope = np.asarray(coef.slope[n])[:, None, None]
                mult = np.asarray(coef.mult[n])[:, None, None]
                t = np.where(acc < 0, (acc * slope) >> 7, acc) * mult
                remainder = t % (1 << shifts[n])
                halves += int((inside & (remainder == 1 << (shifts[n] - 1))).sum())
                planes = layers[n]
            self.assertGreater(unclamped, 1500)
            self.assertGreater(halves, 4)

if __name__ == "__main__":
    unittest.main()
