#!/usr/bin/env python3
"""Check the reference model's arithmetic against exact rational arithmetic.

The model (bdc_model_pkg) is run in the simulator through arith_harness.sv on
the directed cases of tests/cases/arith_directed.txt and on random operands.
Every result is recomputed here with fractions.Fraction, and the directed
cases are also compared with the values written in the case file.
"""

import argparse
import os
import random
import subprocess
import sys
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FP32_NAN = 0x7FC00000
BF16_NAN = 0x7FC0


# exact values

def bf16_value(bits):
    sign = bits >> 15
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    if exponent == 0xFF:
        return ("nan", sign) if fraction else ("inf", sign)
    if exponent == 0:
        return ("zero", sign)
    return ("num", (-1) ** sign * Fraction(128 + fraction) * Fraction(2) ** (exponent - 134))


def fp32_value(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan", sign) if fraction else ("inf", sign)
    if exponent == 0:
        return ("zero", sign)
    return ("num", (-1) ** sign * Fraction(2 ** 23 + fraction) * Fraction(2) ** (exponent - 150))


def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    while Fraction(2) ** exponent > value:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    return exponent


def round_even(value):
    whole = value.numerator // value.denominator
    rest = value - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    return whole


def fp32_from_exact(value):
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    scale = floor_log2(magnitude) - 23
    significand = round_even(magnitude / Fraction(2) ** scale)
    if significand == 2 ** 24:
        significand //= 2
        scale += 1
    rounded = Fraction(significand) * Fraction(2) ** scale
    if rounded < Fraction(2) ** -126:
        return 0
    if rounded >= Fraction(2) ** 128:
        return (sign << 31) | 0x7F800000
    biased = scale + 150
    return (sign << 31) | (biased << 23) | (significand - 2 ** 23)


def reference_sum(delta, weight, accumulator):
    kind_a, a = bf16_value(delta)
    kind_b, b = bf16_value(weight)
    kind_c, c = fp32_value(accumulator)
    product_sign = (delta >> 15) ^ (weight >> 15)

    if kind_a == "nan" or kind_b == "nan":
        product = ("nan", None)
    elif (kind_a == "inf" and kind_b == "zero") or (kind_a == "zero" and kind_b == "inf"):
        product = ("nan", None)
    elif kind_a == "inf" or kind_b == "inf":
        product = ("inf", product_sign)
    elif kind_a == "zero" or kind_b == "zero":
        product = ("num", Fraction(0))
    else:
        product = ("num", a * b)

    if kind_c == "nan" or product[0] == "nan":
        return FP32_NAN
    if kind_c == "inf" and product[0] == "inf":
        return accumulator if c == product[1] else FP32_NAN
    if kind_c == "inf":
        return accumulator
    if product[0] == "inf":
        return (product[1] << 31) | 0x7F800000
    start = Fraction(0) if kind_c == "zero" else c
    return fp32_from_exact(start + product[1])


def reference_bf16(bits):
    kind, value = fp32_value(bits)
    if kind == "nan":
        return BF16_NAN
    if kind == "inf":
        return ((bits >> 31) << 15) | 0x7F80
    if kind == "zero":
        return (bits >> 31) << 15
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    scale = floor_log2(magnitude) - 7
    significand = round_even(magnitude / Fraction(2) ** scale)
    if significand == 256:
        significand //= 2
        scale += 1
    biased = scale + 134
    if biased > 254:
        return (sign << 15) | 0x7F80
    return (sign << 15) | (biased << 7) | (significand - 128)


# operands

def random_bf16(rng):
    choice = rng.random()
    if choice < 0.6:
        return rng.getrandbits(16)
    if choice < 0.8:
        return (rng.getrandbits(1) << 15) | (rng.randint(100, 154) << 7) | rng.getrandbits(7)
    return rng.choice([0x0000, 0x8000, 0x7F80, 0xFF80, 0x7FC0, 0x0001, 0x807F, 0x0080, 0x7F7F, 0xFF7F])


def legal_accumulator(bits):
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return 0
    if exponent == 0xFF and bits & 0x7FFFFF:
        return FP32_NAN
    return bits


def random_case(rng):
    delta = random_bf16(rng)
    weight = random_bf16(rng)
    choice = rng.random()
    if choice < 0.5:
        accumulator = legal_accumulator(rng.getrandbits(32))
    elif choice < 0.6:
        accumulator = 0
    else:
        exact = reference_sum(delta, weight, 0)
        if (exact >> 23) & 0xFF in (0, 0xFF):
            accumulator = legal_accumulator(rng.getrandbits(32))
        else:
            # near cancellation and near the range limits
            accumulator = (exact ^ 0x80000000) + rng.randint(-3, 3)
            accumulator = legal_accumulator(accumulator & 0xFFFFFFFF)
    return delta, weight, accumulator


def run_model(vectors, work):
    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, "vectors.txt")
    with open(path, "w") as handle:
        for delta, weight, accumulator in vectors:
            handle.write(f"{delta:04x} {weight:04x} {accumulator:08x}\n")
    binary = os.path.join(work, "obj", "Varith_harness")
    sources = [os.path.join(ROOT, name) for name in
               ("rtl/bdc_pkg.sv", "model/bdc_model_pkg.sv", "model/arith_harness.sv")]
    newest = max(os.path.getmtime(name) for name in sources)
    if not os.path.exists(binary) or os.path.getmtime(binary) < newest:
        subprocess.run(["verilator", "--binary", "-Wno-fatal", "-Wno-lint", "-j", "4",
                        "--top-module", "arith_harness", "--Mdir", os.path.join(work, "obj")] + sources,
                       check=True, stdout=subprocess.DEVNULL)
    output = subprocess.run([binary, f"+vectors={path}"], check=True, capture_output=True, text=True).stdout
    results = []
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 6:
            results.append(tuple(int(field, 16) for field in fields))
    if len(results) != len(vectors):
        sys.exit(f"model printed {len(results)} results for {len(vectors)} vectors")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--count", type=int, default=100000, help="random cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "verif", "arith"))
    parser.add_argument("--corrupt", type=int, default=None, metavar="N",
                        help="flip the lowest bit of directed case N's expected sum (the check must then fail)")
    args = parser.parse_args()

    directed = []
    with open(os.path.join(ROOT, "tests", "cases", "arith_directed.txt")) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                directed.append(tuple(int(field, 16) for field in line.split()))
    if args.corrupt is not None:
        delta, weight, accumulator, total, drain = directed[args.corrupt]
        directed[args.corrupt] = (delta, weight, accumulator, total ^ 1, drain)

    rng = random.Random(args.seed)
    vectors = [case[:3] for case in directed] + [random_case(rng) for _ in range(args.count)]
    results = run_model(vectors, args.work)

    failures = 0
    for index, (delta, weight, accumulator, total, drain, drain_acc) in enumerate(results):
        expected_total = reference_sum(delta, weight, accumulator)
        expected_drain = reference_bf16(expected_total)
        expected_drain_acc = reference_bf16(accumulator)
        if index < len(directed):
            written = directed[index]
            if (written[3], written[4]) != (expected_total, expected_drain):
                failures += 1
                print(f"case file line {index}: {delta:04x} x {weight:04x} + {accumulator:08x} "
                      f"written {written[3]:08x}/{written[4]:04x}, exact {expected_total:08x}/{expected_drain:04x}")
        if (total, drain, drain_acc) != (expected_total, expected_drain, expected_drain_acc):
            failures += 1
            if failures <= 20:
                print(f"model {delta:04x} x {weight:04x} + {accumulator:08x} = {total:08x} drain {drain:04x} "
                      f"(accumulator drain {drain_acc:04x}), exact {expected_total:08x} drain {expected_drain:04x} "
                      f"(accumulator drain {expected_drain_acc:04x})")

    print(f"{len(directed)} directed and {args.count} random cases, {failures} failures")
    print("ARITH PASS" if failures == 0 else "ARITH FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
