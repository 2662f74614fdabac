import random
import struct
import unittest
from fractions import Fraction

import spmv_model as m


def bits(number):
    return struct.unpack("<Q", struct.pack("<d", number))[0]


def number(word):
    return struct.unpack("<d", struct.pack("<Q", word))[0]


def nearest(exact):
    """fp64 nearest to a nonzero rational, ties to even, flushed below 2**-1022."""
    sign = 1 if exact < 0 else 0
    exact = abs(exact)
    scale = exact.numerator.bit_length() - exact.denominator.bit_length() - 60
    while Fraction(2) ** (scale + 60) > exact:
        scale -= 1
    while Fraction(2) ** (scale + 61) <= exact:
        scale += 1
    scaled = exact / Fraction(2) ** (scale - 200)
    whole = scaled.numerator // scaled.denominator
    sticky = 1 if whole * scaled.denominator != scaled.numerator else 0
    return m.round_fp64(sign, (whole << 1) | sticky, scale - 201)


def value_of(word):
    exponent = m.exponent_of(word)
    magnitude = Fraction(m.significand_of(word)) * Fraction(2) ** (exponent - 1075)
    return -magnitude if m.sign_of(word) else magnitude


class Rounding(unittest.TestCase):

    def test_exact_small(self):
        self.assertEqual(m.round_fp64(0, 3, 0), bits(3.0))
        self.assertEqual(m.round_fp64(1, 1, -1), bits(-0.5))

    def test_ties_to_even(self):
        self.assertEqual(m.round_fp64(0, (1 << 53) + 1, -53), bits(1.0))
        self.assertEqual(m.round_fp64(0, (1 << 53) + 3, -53), bits(1.0 + 2 ** -51))

    def test_carry_out(self):
        self.assertEqual(m.round_fp64(0, (1 << 54) - 1, -54), bits(1.0))

    def test_overflow_and_flush(self):
        self.assertEqual(m.round_fp64(1, 1, 1024), m.NEGATIVE_INFINITY)
        self.assertEqual(m.round_fp64(0, 1, -1023), 0)
        self.assertEqual(m.round_fp64(1, 1, -1023), 1 << 63)
        self.assertEqual(m.round_fp64(0, 1, -1022), 0x0010_0000_0000_0000)

    def test_flush_after_rounding(self):
        self.assertEqual(m.round_fp64(0, (1 << 54) - 1, -1076), 0x0010_0000_0000_0000)
        self.assertEqual(m.round_fp64(0, (1 << 53) - 1, -1075), 0)


class Products(unittest.TestCase):

    def test_plain(self):
        self.assertEqual(m.fmul(bits(1.5), bits(2.0)), bits(3.0))
        self.assertEqual(m.fmul(bits(-1.5), bits(2.0)), bits(-3.0))

    def test_special_operands(self):
        nan = 0x7FF0_0000_0000_0001
        subnormal = 0x0000_0000_0000_0001
        self.assertEqual(m.fmul(nan, bits(1.0)), m.CANONICAL_NAN)
        self.assertEqual(m.fmul(m.POSITIVE_INFINITY, 0), m.CANONICAL_NAN)
        self.assertEqual(m.fmul(m.NEGATIVE_INFINITY, subnormal), m.CANONICAL_NAN)
        self.assertEqual(m.fmul(m.NEGATIVE_INFINITY, bits(-2.0)), m.POSITIVE_INFINITY)
        self.assertEqual(m.fmul(m.NEGATIVE_INFINITY, m.POSITIVE_INFINITY), m.NEGATIVE_INFINITY)
        self.assertEqual(m.fmul(subnormal, bits(-3.0)), 1 << 63)
        self.assertEqual(m.fmul(1 << 63, bits(3.0)), 1 << 63)

    def test_limits(self):
        largest = 0x7FEF_FFFF_FFFF_FFFF
        smallest = 0x0010_0000_0000_0000
        self.assertEqual(m.fmul(largest, bits(2.0)), m.POSITIVE_INFINITY)
        self.assertEqual(m.fmul(smallest, bits(0.5)), 0)
        self.assertEqual(m.fmul(0x3FEF_FFFF_FFFF_FFFF, smallest), 0)
        self.assertEqual(m.fmul(0x3FEF_FFFF_FFFF_FFFF, 0x0010_0000_0000_0001), smallest)

    def test_against_host_floats(self):
        generator = random.Random(7)
        for _ in range(20000):
            a = generator.getrandbits(64) & ~(0x7FF << 52) | (generator.randrange(600, 1450) << 52)
            b = generator.getrandbits(64) & ~(0x7FF << 52) | (generator.randrange(600, 1450) << 52)
            self.assertEqual(m.fmul(a, b), bits(number(a) * number(b)))


class Shares(unittest.TestCase):

    def test_plain(self):
        self.assertEqual(m.share([bits(1.0), bits(2.0)]), bits(3.0))
        self.assertEqual(m.share([bits(1.0), bits(-1.0)]), 0)
        self.assertEqual(m.share([]), 0)
        self.assertEqual(m.share([1 << 63]), 0)
        self.assertEqual(m.share([bits(-2.5)]), bits(-2.5))

    def test_flags(self):
        self.assertEqual(m.share([m.POSITIVE_INFINITY, m.NEGATIVE_INFINITY]), m.CANONICAL_NAN)
        self.assertEqual(m.share([m.CANONICAL_NAN, bits(1.0)]), m.CANONICAL_NAN)
        self.assertEqual(m.share([bits(1.0), m.NEGATIVE_INFINITY]), m.NEGATIVE_INFINITY)

    def test_overflow_of_share(self):
        self.assertEqual(m.share([bits(1e308), bits(1e308)]), m.POSITIVE_INFINITY)
        self.assertEqual(m.share([bits(1e308), bits(1e308), bits(-1e308)]), bits(1e308))

    def test_far_terms(self):
        self.assertEqual(m.share([bits(1.0), bits(2.0 ** -200)]), bits(1.0))
        self.assertEqual(m.share([bits(2.0 ** -200), bits(1.0)]), bits(1.0))
        self.assertEqual(m.share([bits(1.0), bits(2.0 ** -60)]), bits(1.0 + 2.0 ** -52) - 1)

    def test_negative_alignment(self):
        terms = [bits(1.0), bits(1.5 * 2.0 ** -52), bits(-(2.0 ** -300))]
        self.assertEqual(m.share(terms), bits(1.0 + 2.0 ** -52))
        self.assertEqual(m.share(terms[::-1]), bits(1.0 + 2.0 ** -52))
        self.assertEqual(m.share(terms[:2]), bits(1.0 + 2.0 ** -51))

    def test_exact_within_width(self):
        generator = random.Random(11)
        for _ in range(3000):
            terms = []
            for _ in range(generator.randrange(1, 9)):
                exponent = generator.randrange(1000, 1040)
                terms.append(generator.getrandbits(53) | (exponent << 52) | (generator.getrandbits(1) << 63))
            exact = sum(value_of(word) for word in terms)
            expected = 0 if exact == 0 else nearest(exact)
            self.assertEqual(m.share(terms), expected)


class RowSums(unittest.TestCase):

    def test_single_share_is_kept(self):
        for word in (bits(3.0), bits(-1e-300), 0x7FEF_FFFF_FFFF_FFFF):
            self.assertEqual(m.row_sum([word]), word)

    def test_flags(self):
        self.assertEqual(m.row_sum([m.POSITIVE_INFINITY, bits(-1e308)]), m.POSITIVE_INFINITY)
        self.assertEqual(m.row_sum([m.POSITIVE_INFINITY, m.NEGATIVE_INFINITY]), m.CANONICAL_NAN)
        self.assertEqual(m.row_sum([0, 1 << 63]), 0)
        self.assertEqual(m.row_sum([bits(1.0), bits(-1.0)]), 0)

    def test_truncation(self):
        self.assertEqual(m.row_sum([bits(1.0), bits(2.0 ** -53)]), bits(1.0))
        self.assertEqual(m.row_sum([bits(1.0), bits(2.0 ** -53 * (1 + 2.0 ** -52))]), bits(1.0 + 2.0 ** -52))
        self.assertEqual(m.row_sum([bits(1.0), bits(2.0 ** -125)]), bits(1.0))
        self.assertEqual(m.row_sum([bits(-1.0), bits(2.0 ** -125)]), bits(-1.0))

    def test_lane_share_overflow(self):
        lanes = [m.share([bits(1e308), bits(1e308)]), m.share([bits(-1e308)])]
        self.assertEqual(m.row_sum(lanes), m.POSITIVE_INFINITY)


class Streams(unittest.TestCase):

    def window(self):
        entries = [bits(float(entry)) for entry in range(512)]
        return m.vector_beats(entries)

    def test_rows_and_closing_beat(self):
        beats = [
            m.nz_beat([(bits(2.0), 3, 0), (bits(1.0), 4, 1), None, (bits(0.5), 10, 1)]),
            m.nz_beat([(bits(1.0), 1, 1)], window_end=True, matrix_end=True),
        ]
        results, registers = m.run_engine(beats, self.window())
        self.assertEqual(results[0]["data"], m.result_word(bits(10.0), 0, 2))
        self.assertEqual(results[1]["data"], m.result_word(bits(5.0), 1, 1))
        self.assertEqual(results[2]["data"], m.result_word(bits(1.0), 2, 1))
        self.assertEqual(results[3], {"data": m.result_word(0, 0xFFFF_FFFF, 0), "last": 1})
        self.assertEqual(registers["ERROR"], 0)
        self.assertEqual(registers["NNZ_COUNT"], 4)
        self.assertEqual(registers["ROW_COUNT"], 3)
        self.assertEqual(registers["WINDOW_COUNT"], 1)

    def test_index_records_and_forced_close(self):
        beats = [
            m.nz_beat([(1000, m.INDEX_COLUMN, 1), (bits(1.0), 2, 0), (bits(1.0), 3, 0), None]),
            m.nz_beat([(0x1234_5678, m.INDEX_COLUMN, 0), (bits(1.0), 5, 0)], window_end=True, matrix_end=True),
        ]
        results, registers = m.run_engine(beats, self.window())
        self.assertEqual(results[0]["data"], m.result_word(bits(5.0), 1000, 2))
        self.assertEqual(results[1]["data"], m.result_word(bits(5.0), 0x1234_5678, 1))
        self.assertEqual(registers["ERROR"], m.ERROR_ROW_OPEN)

    def test_window_number_check(self):
        beats = [
            m.nz_beat([(bits(1.0), 512 + 7, 1)], window_end=True),
            m.nz_beat([(bits(1.0), 512 + 7, 1), (bits(1.0), 7, 1)], window_end=True, matrix_end=True),
        ]
        results, registers = m.run_engine(beats, self.window() + self.window())
        self.assertEqual([result["data"] & m.MASK64 for result in results[:3]], [bits(7.0)] * 3)
        self.assertEqual(registers["ERROR"], m.ERROR_COL)
        self.assertEqual(registers["WINDOW_COUNT"], 2)

    def test_count_saturates(self):
        beats = [m.nz_beat([(0, 1, 0)] * 4) for _ in range(600)]
        beats.append(m.nz_beat([], window_end=True, matrix_end=True))
        results, _ = m.run_engine(beats, self.window())
        self.assertEqual(results[0]["data"] >> 96, 2047)


class NonFinite(unittest.TestCase):

    def window(self):
        entries = [bits(1.0)] * 512
        entries[1] = m.POSITIVE_INFINITY
        entries[2] = 0
        entries[3] = bits(-2.0)
        return m.vector_beats(entries)

    def error_after(self, records):
        beats = [m.nz_beat(records, window_end=True, matrix_end=True)]
        results, registers = m.run_engine(beats, self.window())
        return results, registers["ERROR"]

    def test_products(self):
        largest = 0x7FEF_FFFF_FFFF_FFFF
        for record in ((bits(1.0), 1, 1), (bits(-1.0), 1, 1), (m.POSITIVE_INFINITY, 2, 1), (largest, 3, 1),
                       (largest | 1 << 63, 3, 1), (0xFFF8_0000_0000_0001, 0, 1)):
            results, error = self.error_after([record])
            self.assertTrue(m.is_nonfinite(results[0]["data"] & m.MASK64))
            self.assertEqual(error, m.ERROR_NONFINITE)

    def test_row_sum_overflow(self):
        for value in (bits(1.5e308), bits(-1.5e308)):
            results, error = self.error_after([(value, 0, 0), (value, 4, 1)])
            self.assertEqual(results[0]["data"] & m.MASK64, m.signed_infinity(m.sign_of(value)))
            self.assertEqual(error, m.ERROR_NONFINITE)

    def test_finite_rows_and_closing_beat(self):
        largest = 0x7FEF_FFFF_FFFF_FFFF
        results, error = self.error_after([(largest, 0, 1), (largest | 1 << 63, 4, 1), (0xFFF0_0000_0000_0005, m.INDEX_COLUMN, 0),
                                           (bits(1.0), 5, 1)])
        self.assertEqual(results[2]["data"] >> 64 & m.MASK32, 5)
        self.assertEqual(results[-1]["last"], 1)
        self.assertEqual(error, 0)

    def test_clear(self):
        engine = m.Engine()
        engine.run([m.nz_beat([(bits(1.0), 1, 1)], window_end=True, matrix_end=True)], self.window())
        engine.register_write(m.REGISTER_ADDRESSES["ERROR"], m.ERROR_COL)
        self.assertEqual(engine.register_read(m.REGISTER_ADDRESSES["ERROR"]), m.ERROR_NONFINITE)
        engine.register_write(m.REGISTER_ADDRESSES["ERROR"], m.ERROR_NONFINITE)
        self.assertEqual(engine.register_read(m.REGISTER_ADDRESSES["ERROR"]), 0)


if __name__ == "__main__":
    unittest.main()
