#!/usr/bin/env python3
import argparse
import collections
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "model"))

import spmv_model as model  # noqa: E402

# register stages from in_valid to out_valid
FMUL_LATENCY = 5
ACC_LATENCY = 2
RETIRE_LATENCY = 3
MATH_CLOSE_LATENCY = 10
CSUM_LATENCY = 6

MASK160 = (1 << 160) - 1

RTL_COMMON = [ROOT / "rtl/common/spmv_pkg.sv"]
RTL_ARITH = [ROOT / "rtl/lane" / name for name in
             ("spmv_fmul.sv", "spmv_acc.sv", "spmv_retire.sv", "spmv_lane_math.sv")]
RTL_CSUM = [ROOT / "rtl/top/spmv_csum.sv"]


def word(sign, exponent, fraction):
    return (sign << 63) | (exponent << 52) | fraction


def negate(value):
    return value ^ (1 << 63)


# operands

def random_fraction(rng):
    pick = rng.random()
    if pick < 0.45:
        return rng.getrandbits(52)
    if pick < 0.65:
        # few bits set, so that products often land on ties
        fraction = 0
        for _ in range(rng.randint(0, 3)):
            fraction |= 1 << rng.randint(0, 51)
        return fraction
    if pick < 0.75:
        return ((1 << 52) - 1) ^ rng.getrandbits(rng.randint(0, 3))
    if pick < 0.85:
        return 0
    return rng.getrandbits(52) & ~((1 << rng.randint(1, 51)) - 1)


def special_value(rng):
    pick = rng.randint(0, 5)
    sign = rng.getrandbits(1)
    if pick == 0:
        return word(sign, 0, 0)
    if pick == 1:
        return word(sign, 0, rng.getrandbits(52) | 1)
    if pick == 2:
        return word(sign, 0x7FF, 0)
    if pick == 3:
        return word(sign, 0x7FF, rng.getrandbits(52) | 1)
    if pick == 4:
        return word(sign, 0x7FF, 1 << 51)
    return word(sign, 0x7FF, 1)


def operand_pair(rng):
    """Two normal operands whose product exponent lies in a band picked at random."""
    band = rng.random()
    if band < 0.5:
        target = rng.randint(-60, 2100)
    elif band < 0.7:
        target = rng.randint(2043, 2049)
    elif band < 0.9:
        target = rng.randint(-3, 3)
    else:
        target = rng.randint(1000, 1050)
    total = target + 1023
    low = max(1, total - 2046)
    high = min(2046, total - 1)
    if low > high:
        low, high = 1, 2046
    first = rng.randint(low, high)
    second = min(2046, max(1, total - first))
    return (word(rng.getrandbits(1), first, random_fraction(rng)),
            word(rng.getrandbits(1), second, random_fraction(rng)))


def carry_pair(rng):
    """Significands whose product rounds up across a power of two, at a random or a boundary exponent."""
    while True:
        first = rng.randint(1 << 52, (1 << 53) - 1)
        second = ((1 << 105) - 1) // first
        if second >= 1 << 52 and first * second >= (1 << 105) - (1 << 51):
            break
    target = rng.choice([0, 2046, rng.randint(1, 2045)])
    total = target + 1023
    exponent = rng.randint(max(1, total - 2046), min(2046, total - 1))
    return (word(rng.getrandbits(1), exponent, first - (1 << 52)),
            word(rng.getrandbits(1), total - exponent, second - (1 << 52)))


def operands(rng):
    if rng.random() < 0.03:
        return carry_pair(rng)
    if rng.random() < 0.12:
        if rng.random() < 0.5:
            return special_value(rng), operand_pair(rng)[1]
        return operand_pair(rng)[0], special_value(rng)
    if rng.random() < 0.02:
        return special_value(rng), special_value(rng)
    return operand_pair(rng)


DIRECTED_OPERANDS = [
    (0x3FF0000000000000, 0x3FF0000000000000),
    (0x3FF0000000000001, 0x3FF8000000000000),
    (0x3FF0000000000001, 0x3FF0000000000001),
    (0x3FFFFFFFFFFFFFFF, 0x3FFFFFFFFFFFFFFF),
    (0x7FEFFFFFFFFFFFFF, 0x3FF0000000000001),
    (0x7FEFFFFFFFFFFFFF, 0x7FEFFFFFFFFFFFFF),
    (0x7FE0000000000000, 0x4000000000000000),
    (0x7FEFFFFFFFFFFFFF, 0x3FEFFFFFFFFFFFFF),
    (0x0010000000000000, 0x3FE0000000000000),
    (0x0010000000000000, 0x3FF0000000000000),
    (0x001FFFFFFFFFFFFF, 0x3FEFFFFFFFFFFFFF),
    (0x0010000000000001, 0x3FEFFFFFFFFFFFFF),
    (0x000FFFFFFFFFFFFF, 0x4340000000000000),
    (0x8000000000000000, 0x4014000000000000),
    (0x0000000000000000, 0xC014000000000000),
    (0x7FF0000000000000, 0x0000000000000000),
    (0x7FF0000000000000, 0x8000000000000001),
    (0xFFF0000000000000, 0x7FF0000000000000),
    (0xFFF0000000000000, 0xBFF0000000000000),
    (0x7FF8000000000000, 0x3FF0000000000000),
    (0x7FF0000000000001, 0x7FF0000000000000),
    (0x3FF0000000000000, 0xFFF4000000000000),
]


# stimulus and expected files, one line per cycle

class Trace:

    def __init__(self, latency, idle_expected):
        self.latency = latency
        self.stimulus = []
        self.expected = [idle_expected] * latency
        self.idle_expected = idle_expected
        self.cases = collections.Counter()

    def cycle(self, stimulus, expected=None):
        self.stimulus.append(stimulus)
        self.expected.append(expected if expected is not None else self.idle_expected)

    def write(self, directory, name):
        (directory / f"{name}_stimulus.txt").write_text("\n".join(self.stimulus) + "\n")
        (directory / f"{name}_expected.txt").write_text("\n".join(self.expected) + "\n")


def fmul_trace(rng, cycles):
    trace = Trace(FMUL_LATENCY, "0 0 0")
    pending = [pair for pair in DIRECTED_OPERANDS] + [(b, a) for a, b in DIRECTED_OPERANDS]
    while len(trace.stimulus) < cycles:
        if not pending and rng.random() < 0.15:
            trace.cycle(f"0 {rng.getrandbits(1)} {rng.getrandbits(1)} {rng.getrandbits(64):x} {rng.getrandbits(64):x}")
            continue
        value, x = pending.pop() if pending else operands(rng)
        has_rec = 1 if rng.random() < 0.92 else 0
        close = rng.getrandbits(1)
        if has_rec:
            product = model.fmul(value, x)
            trace.cases[product_case(value, x, product)] += 1
        else:
            product = (model.sign_of(value) ^ model.sign_of(x)) << 63
        trace.cycle(f"1 {has_rec} {close} {value:x} {x:x}", f"1 {close} {product:x}")
    return trace


def product_case(value, x, product):
    if model.is_nan(product):
        return "nan"
    if model.is_zero(value) or model.is_zero(x) or model.is_infinity(value) or model.is_infinity(x):
        return "special operand"
    exact = model.significand_of(value) * model.significand_of(x)
    lead = exact.bit_length() - 1
    scale = model.exponent_of(value) + model.exponent_of(x) - 2150
    if model.is_infinity(product):
        return "overflow"
    if model.is_zero(product):
        return "underflow"
    if lead + scale + 1023 < 1:
        return "rounded up to normal"
    if lead + scale + 1023 != model.exponent_of(product):
        return "rounding carry"
    drop = lead - 52
    if exact & ((1 << drop) - 1) == 1 << (drop - 1):
        return "tie"
    return "normal"


# accumulator entries, as the multiplier hands them over

def product_fields(product):
    if model.is_nan(product):
        return "1 0 0 0 0 0"
    sign = model.sign_of(product)
    if model.is_infinity(product):
        return f"0 1 0 {sign} 0 0"
    if model.is_zero(product):
        return f"0 0 0 {sign} 0 0"
    step = model.exponent_of(product) - 1
    return f"0 0 1 {sign} {step >> 5:x} {step & 31:x}"


def normal_product(rng, exponent):
    return word(rng.getrandbits(1), min(2046, max(1, exponent)), random_fraction(rng))


def share_products(rng):
    """Products of one share, built to reach every alignment case of the accumulator."""
    style = rng.randint(0, 6)
    length = rng.randint(1, 12) if rng.random() < 0.8 else rng.randint(13, 80)
    base = rng.randint(1, 2046)
    products = []
    for _ in range(length):
        if style == 0:
            products.append(normal_product(rng, rng.randint(1, 2046)))
        elif style == 1:
            products.append(normal_product(rng, base + rng.randint(-100, 100)))
        elif style == 2:
            # steps of whole blocks in both directions
            products.append(normal_product(rng, base + 32 * rng.randint(-7, 7) + rng.randint(-1, 1)))
        elif style == 3 and products:
            # cancellation, exact or nearly so
            previous = products[-1]
            if model.is_zero(previous) or model.exponent_of(previous) == 0x7FF:
                products.append(normal_product(rng, base))
            elif rng.random() < 0.6:
                products.append(negate(previous))
            else:
                products.append(negate(previous) ^ rng.getrandbits(2))
        elif style == 4:
            products.append(normal_product(rng, base + rng.choice([-1, 0, 1]) * rng.randint(150, 400)))
        elif style == 5:
            products.append(normal_product(rng, rng.choice([1, 2, 31, 32, 33, 2014, 2015, 2016, 2046])))
        else:
            products.append(normal_product(rng, base))
        if rng.random() < 0.04:
            products[-1] = special_value(rng)
    return products


def long_shares():
    """Shares that grow A past 2**128, so that a rise of four blocks keeps its top bits."""
    shares = []
    for sign, rise in ((0, 4), (0, 5), (1, 4), (0, 3)):
        top = word(sign, 32 * 20 + 32, (1 << 52) - 1)
        shares.append([top] * 4500 + [word(0, 32 * (20 + rise) + 6, 12345)])
    return shares


def alignment_case(accumulator, product):
    if model.is_nan(product) or model.is_infinity(product) or model.is_zero(product):
        return "special"
    if accumulator.empty:
        return "first"
    distance = ((model.exponent_of(product) - 1) >> 5) - accumulator.block
    if distance > 0:
        return f"rise {min(distance, 5)}"
    if distance < 0:
        return f"fall {min(-distance, 4)}"
    return "same block"


def acc_trace(rng, cycles):
    trace = Trace(ACC_LATENCY, f"0 0 {0:040x} 0")
    accumulator = model.Accumulator()
    pending = long_shares()
    while len(trace.stimulus) < cycles:
        products = pending.pop() if pending else share_products(rng)
        if rng.random() < 0.05:
            products.append(None)
        for index, product in enumerate(products):
            while rng.random() < 0.2:
                trace.cycle("0 0 0 0 0 0 0 0 0 0")
            close = int(index == len(products) - 1)
            if product is None:
                fields = f"0 0 0 {rng.getrandbits(1)} 0 0"
            else:
                trace.cases[alignment_case(accumulator, product)] += 1
                accumulator.add(product)
                fields = product_fields(product)
            fraction = model.fraction_of(product) if product is not None else 0
            # the multiplier may hand over a fraction one below, with the rounding increment still to add
            round_up = 0
            if fraction and rng.random() < 0.5:
                fraction -= 1
                round_up = 1
            expected = None
            if close:
                if not accumulator.empty and accumulator.total == 0:
                    trace.cases["cancelled to zero"] += 1
                flags = (int(accumulator.nan) << 3) | (int(accumulator.positive_infinity) << 2) \
                    | (int(accumulator.negative_infinity) << 1) | int(accumulator.empty)
                scale = (32 * accumulator.block - 83) & 0x1FFF
                expected = f"1 {flags:x} {accumulator.total & MASK160:040x} {scale:x}"
                accumulator.clear()
            trace.cycle(f"1 {close} {fields} {fraction:x} {round_up}", expected)
    return trace


# rounding of wide sums

def retire_expected(nan, positive, negative, zero, total, scale):
    if nan or (positive and negative):
        return model.CANONICAL_NAN
    if positive:
        return model.POSITIVE_INFINITY
    if negative:
        return model.NEGATIVE_INFINITY
    if zero or total == 0:
        return 0
    return model.round_fp64(1 if total < 0 else 0, abs(total), scale - 1023)


def wide_magnitude(rng):
    length = rng.randint(1, 159)
    pick = rng.random()
    if pick < 0.4:
        return (1 << (length - 1)) | rng.getrandbits(length - 1) if length > 1 else 1
    if pick < 0.55:
        return (1 << length) - 1
    if pick < 0.7:
        return 1 << (length - 1)
    # a tie or a near tie below the 53 kept bits
    kept = rng.getrandbits(53) | (1 << 52)
    below = rng.randint(1, 100)
    tail = 1 << (below - 1)
    if rng.random() < 0.5:
        tail |= rng.getrandbits(below - 1) if below > 1 and rng.random() < 0.5 else 0
    return (kept << below) | tail


def retire_trace(rng, cycles):
    trace = Trace(RETIRE_LATENCY, "0 0")
    while len(trace.stimulus) < cycles:
        if rng.random() < 0.15:
            trace.cycle(f"0 0 0 0 0 {rng.getrandbits(160):x} 0")
            continue
        magnitude = wide_magnitude(rng)
        if rng.random() < 0.002:
            magnitude = 1 << 159
        total = -magnitude if rng.getrandbits(1) else magnitude
        if total == 1 << 159:
            total = -total
        if rng.random() < 0.02:
            total = 0
        lead = magnitude.bit_length() - 1
        band = rng.random()
        if band < 0.4:
            target = rng.randint(-60, 2100)
        elif band < 0.7:
            target = rng.randint(-2, 2)
        else:
            target = rng.randint(2044, 2049)
        scale = target - lead
        flags = [0, 0, 0, 0]
        if rng.random() < 0.1:
            flags = [rng.getrandbits(1) for _ in range(4)]
        value = retire_expected(*flags, total, scale)
        trace.cases[word_case(value)] += 1
        trace.cycle(f"1 {flags[0]} {flags[1]} {flags[2]} {flags[3]} {total & MASK160:x} {scale & 0x1FFF:x}",
                    f"1 {value:x}")
    return trace


def word_case(value):
    if model.is_nan(value):
        return "nan"
    if model.is_infinity(value):
        return "infinity"
    if model.is_zero(value):
        return "zero"
    return "normal"


# multiplier, accumulator and retire together

def math_trace(rng, cycles):
    trace = Trace(MATH_CLOSE_LATENCY, "0 0")
    pending = list(DIRECTED_OPERANDS)
    while len(trace.stimulus) < cycles:
        if pending:
            entries = [pending.pop()]
        else:
            entries = []
            base = rng.randint(1, 2046)
            style = rng.randint(0, 3)
            length = rng.randint(1, 10) if rng.random() < 0.85 else rng.randint(11, 200)
            for _ in range(length):
                if style == 0:
                    entries.append(operands(rng))
                    continue
                value, x = operand_pair(rng)
                if style == 1:
                    value = word(model.sign_of(value), max(1, min(2046, base + rng.randint(-40, 40))),
                                 model.fraction_of(value))
                    x = word(model.sign_of(x), 1023 + rng.randint(-5, 5), model.fraction_of(x))
                entries.append((value, x))
                if style == 2 and rng.random() < 0.5:
                    entries.append((negate(value), x))
        products = []
        for index, (value, x) in enumerate(entries):
            while rng.random() < 0.15:
                trace.cycle(f"0 0 0 {rng.getrandbits(64):x} {rng.getrandbits(64):x}")
            has_rec = 1 if rng.random() < 0.9 else 0
            close = int(index == len(entries) - 1)
            if has_rec:
                products.append(model.fmul(value, x))
            expected = None
            if close:
                share = model.share(products)
                trace.cases[word_case(share)] += 1
                expected = f"1 {share:x}"
            trace.cycle(f"1 {has_rec} {close} {value:x} {x:x}", expected)
    return trace


# row sum

def share_value(rng, base):
    pick = rng.random()
    if pick < 0.06:
        return special_value(rng)
    if pick < 0.4:
        return normal_product(rng, rng.randint(1, 2046))
    if pick < 0.7:
        return normal_product(rng, base + rng.randint(-3, 3))
    gap = rng.choice([0, 1, 52, 53, 54, 55, 71, 72, 73, 74, 123, 124, 125, 126, 127, 128, 129, 200])
    return normal_product(rng, base - gap)


def sum_case(present, total):
    if model.is_nan(total):
        return "nan"
    if model.is_infinity(total):
        if any(model.is_infinity(value) for value in present):
            return "infinite share"
        return "overflow"
    terms = [value for value in present if not model.is_zero(value)]
    if not terms:
        return "all zero"
    if model.is_zero(total):
        return "cancelled or flushed"
    exponents = [model.exponent_of(value) for value in terms]
    if max(exponents) - min(exponents) > 72:
        return "spread beyond 72 bits"
    return "normal"


def csum_trace(rng, cycles):
    trace = Trace(CSUM_LATENCY, "0 0 0")
    while len(trace.stimulus) < cycles:
        if rng.random() < 0.15:
            trace.cycle(f"0 {rng.getrandbits(4):x} 0 0 0 0 {rng.getrandbits(12):x}")
            continue
        mask = rng.randint(1, 15)
        style = rng.random()
        if style < 0.1:
            base = rng.choice([1, 2, 3, 2045, 2046])
        else:
            base = rng.randint(1, 2046)
        shares = [share_value(rng, base) for _ in range(4)]
        if style > 0.8:
            # cancellation between two lanes, exact or to a few bits
            first, second = rng.sample(range(4), 2)
            shares[second] = negate(shares[first]) ^ (rng.getrandbits(3) if rng.random() < 0.5 else 0)
            mask |= (1 << first) | (1 << second)
        elif 0.7 < style <= 0.8:
            shares = [word(rng.getrandbits(1) if rng.random() < 0.2 else 0, base, random_fraction(rng))
                      for _ in range(4)]
        present = [shares[lane] for lane in range(4) if mask >> lane & 1]
        total = model.row_sum(present)
        trace.cases[f"{len(present)} lanes"] += 1
        trace.cases[sum_case(present, total)] += 1
        side = rng.getrandbits(12)
        trace.cycle(f"1 {mask:x} {shares[0]:x} {shares[1]:x} {shares[2]:x} {shares[3]:x} {side:x}",
                    f"1 {total:x} {side:x}")
    return trace


# build and run

TESTS = {
    "fmul": ("tb_arith_fmul", fmul_trace, RTL_ARITH),
    "acc": ("tb_arith_acc", acc_trace, RTL_ARITH),
    "retire": ("tb_arith_retire", retire_trace, RTL_ARITH),
    "math": ("tb_arith_math", math_trace, RTL_ARITH),
    "csum": ("tb_arith_csum", csum_trace, RTL_ARITH + RTL_CSUM),
}


def package_latency(name):
    text = (ROOT / "rtl/common/spmv_pkg.sv").read_text()
    found = re.search(rf"{name}\s*=\s*(\d+)", text)
    return int(found.group(1)) if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=str(ROOT / "build/arith/unit"))
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator",
                        help="icarus runs four-state, so an unknown out_valid fails")
    parser.add_argument("tests", nargs="*", default=list(TESTS))
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = 0

    for constant, latency in (("MATH_CLOSE_LATENCY", MATH_CLOSE_LATENCY), ("CSUM_LATENCY", CSUM_LATENCY)):
        exported = package_latency(constant)
        if exported is None:
            print(f"note: spmv_pkg does not define {constant} yet, the RTL gives {latency}")
        elif exported != latency:
            print(f"FAIL: spmv_pkg gives {constant} = {exported}, the RTL gives {latency}")
            failures += 1

    for name in options.tests:
        bench, generate, sources = TESTS[name]
        rng = random.Random(f"{options.seed}-{name}")
        trace = generate(rng, options.cycles)
        trace.write(out, name)
        print(f"cases {name}: " + ", ".join(f"{case} {count}" for case, count in sorted(trace.cases.items())))
        files = [*map(str, RTL_COMMON + sources), str(HERE / f"{bench}.sv")]
        if options.simulator == "icarus":
            image = out / f"{bench}.vvp"
            subprocess.run(["iverilog", "-g2012", "-s", bench, "-o", str(image), *files], check=True)
            command = ["vvp", "-n", str(image), f"+dir={out}"]
        else:
            build = out / f"obj_{name}"
            subprocess.run(["verilator", "--binary", "-j", "4", "-Wno-fatal", "-Wno-lint", "--top-module", bench,
                            "-Mdir", str(build), "-o", bench, *files],
                           check=True, stdout=subprocess.DEVNULL)
            command = [str(build / bench), f"+dir={out}"]
        run = subprocess.run(command, capture_output=True, text=True)
        result = [line for line in run.stdout.splitlines() if line.startswith("RESULT")]
        print("\n".join(line for line in run.stdout.splitlines() if not line.startswith("- ") and "$finish" not in line))
        if not result or not result[0].endswith("errors 0") or result[0].split()[3] == "0":
            failures += 1

    print("PASS" if failures == 0 else f"FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
