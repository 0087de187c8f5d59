#!/usr/bin/env python3
"""Widths of the lane arithmetic and the largest legal GAIN code."""

import itertools
import math
from fractions import Fraction

import numpy as np

SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
SUM_BITS = 22
USERS = 12
ATAN = [int(math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 24 + 0.5)) for i in range(12)]


def signed_bits(low, high):
    return max(int(high).bit_length(), int(-low - 1).bit_length()) + 1


def interpolate(a, b, c, e, mu):
    v1 = -a + 3 * b - c - e
    v2 = a - b - c + e
    p1 = v2 * mu
    a1 = (v1 << 3) + (p1 >> 9)
    p2 = a1 * mu
    y = (c << 16) + p2
    f = (y + (1 << 14)) >> 15
    return {"V1": v1, "V2": v2, "P1": p1, "P1>>>9": p1 >> 9, "A1": a1, "P2": p2, "Y": y, "F": f}


def rotate(f_i, f_q, phase):
    quadrant = (((phase >> 30) & 3) + ((phase >> 29) & 1)) & 3
    residual = phase & (2 ** 30 - 1)
    residual = np.where(residual >= 2 ** 29, residual - 2 ** 30, residual)
    z = residual >> 8
    x = np.full_like(phase, f_i) << 3
    y = np.full_like(phase, f_q) << 3
    for i in range(12):
        d = np.where(z >= 0, 1, -1)
        x, y = x - d * (y >> i), y + d * (x >> i)
        z = z - d * ATAN[i]
    out_x = np.select([quadrant == 0, quadrant == 1, quadrant == 2, quadrant == 3], [x, -y, -x, y])
    out_y = np.select([quadrant == 0, quadrant == 1, quadrant == 2, quadrant == 3], [y, x, -y, -x])
    return (out_x + 4) >> 3, (out_y + 4) >> 3


def matrix_product(left, right):
    return [[left[r][0] * right[0][c] + left[r][1] * right[1][c] for c in range(2)] for r in range(2)]


def iteration_matrix(i, d):
    s = Fraction(d, 2 ** i)
    return [[Fraction(1), -s], [s, Fraction(1)]]


# interpolator, every tap sign and every mu
# Each stage is monotonic in every tap, so the extremes lie at full-scale taps.
mu = np.arange(4096, dtype=np.int64)
ranges = {}
f_extremes = {}
for taps in itertools.product([SAMPLE_MIN, SAMPLE_MAX], repeat=4):
    values = interpolate(*[np.int64(t) for t in taps], mu)
    for name, value in values.items():
        value = np.broadcast_to(value, mu.shape)
        low, high = ranges.get(name, (0, 0))
        ranges[name] = (min(low, int(value.min())), max(high, int(value.max())))
    f = values["F"]
    for index in (int(f.argmax()), int(f.argmin())):
        f_extremes[int(f[index])] = (taps, index)

print("interpolator ranges")
for name, (low, high) in ranges.items():
    print(f"  {name:8s} {low:12d} {high:12d}  {signed_bits(low, high)} bits")
f_low, f_high = ranges["F"]
for value in (f_high, f_low):
    taps, mu_at = f_extremes[value]
    print(f"  F = {value} at taps {taps}, mu = {mu_at}")

# reachable decision patterns, over every z0
z = np.arange(-2 ** 21, 2 ** 21, dtype=np.int64)
pattern = np.zeros_like(z)
print("angle path ranges")
for i in range(12):
    d = np.where(z >= 0, 1, -1)
    pattern |= (d > 0).astype(np.int64) << i
    z = z - d * ATAN[i]
    print(f"  z{i + 1:<2d} {int(z.min()):9d} {int(z.max()):9d}")
patterns = np.unique(pattern)
print(f"  {len(patterns)} decision patterns")

# rotator bound: exact rotation of the input box plus every truncation error
# A floor shift by i loses between 0 and 1 - 2^-i, carried to the output by the later iterations.
x_low, x_high = f_low << 3, f_high << 3
identity = [[Fraction(1), Fraction(0)], [Fraction(0), Fraction(1)]]
stage_low = [Fraction(0)] * 13
stage_high = [Fraction(0)] * 13
for code in patterns:
    signs = [1 if (int(code) >> i) & 1 else -1 for i in range(12)]
    steps = [iteration_matrix(i, signs[i]) for i in range(12)]
    for count in range(1, 13):
        total = identity
        for i in range(count):
            total = matrix_product(steps[i], total)
        for row in range(2):
            high = sum(max(k * x_low, k * x_high) for k in total[row])
            low = sum(min(k * x_low, k * x_high) for k in total[row])
            for i in range(1, count):
                after = identity
                for j in range(i + 1, count):
                    after = matrix_product(steps[j], after)
                loss = 1 - Fraction(1, 2 ** i)
                for k in (after[row][0] * signs[i], -after[row][1] * signs[i]):
                    high += max(k, 0) * loss
                    low += min(k, 0) * loss
            stage_low[count] = min(stage_low[count], low, -high)
            stage_high[count] = max(stage_high[count], high, -low)

print("rotator x and y bounds, either sign")
for count in range(1, 13):
    print(f"  after {count:2d} {float(stage_low[count]):14.3f} {float(stage_high[count]):14.3f}")
v_bound = math.floor(stage_high[12])
r_bound = (v_bound + 4) >> 3
print(f"  R bound {-r_bound} to {r_bound}, {signed_bits(-r_bound, r_bound)} bits")

# worst case reached, at the interpolator's negative extreme on I and Q
phase = np.arange(0, 2 ** 32, 2 ** 10, dtype=np.int64)
r_i, r_q = rotate(np.int64(f_low), np.int64(f_low), phase)
r_reached = int(max(r_i.max(), r_q.max(), -r_i.min(), -r_q.min()))
print(f"  |R| reached {r_reached}, for example at phase 0x60000000:",
      [int(v[0]) for v in rotate(np.int64(f_low), np.int64(f_low), np.array([0x60000000], dtype=np.int64))])


# gain limit
def fits(r_high, gain):
    high = (r_high * gain + 2048) >> 12
    low = (-r_high * gain + 2048) >> 12
    return USERS * high <= 2 ** (SUM_BITS - 1) - 1 and USERS * low >= -2 ** (SUM_BITS - 1)


gain_max = 0
while gain_max < 4095 and fits(r_bound, gain_max + 1):
    gain_max += 1

# the bound is safe, and the reached value shows that one code more overflows
assert not fits(r_reached, gain_max + 1)
c_high = (r_bound * gain_max + 2048) >> 12
print("gain")
print(f"  unity 1/K = {round(4096 / math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(12)))}")
print(f"  GAIN_MAX = {gain_max}, |C| <= {c_high} ({signed_bits(-c_high, c_high)} bits),"
      f" 12 |C| <= {USERS * c_high}")
c_over = (r_reached * (gain_max + 1) + 2048) >> 12
print(f"  at {gain_max + 1}: C = {c_over}, 12 C = {USERS * c_over} overflows {SUM_BITS} bits")
