#!/usr/bin/env python3
"""Bit-accurate model of one group's tracking: both Jacobi passes, quantizer and codebook read."""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import codebook  # noqa: E402
import jacobi  # noqa: E402
import quantizer  # noqa: E402


def channel_word(h):
    """H as the 64-bit word, from eight codes or from the word itself."""
    if isinstance(h, int):
        return h & ((1 << 64) - 1)
    return jacobi.pack(list(h))


def group_result(h, book, contents, trace=None):
    """Returns (feedback index, W word, scales word) of one group.

    h is the tracked channel (64-bit word or eight codes), book the slot's codebook
    and contents the 256 words of the codebook memory.
    """
    channel = jacobi.unpack(channel_word(h))
    phi, two_theta = jacobi.pass_one(channel, trace)
    index = quantizer.feedback_index(phi, two_theta)
    precoder_word = contents[quantizer.codebook_address(book, index)]
    precoder = jacobi.unpack(precoder_word)
    codes, scale0, scale1 = jacobi.pass_two(channel, precoder, trace)
    if trace is not None:
        trace.update(index=index, precoder=precoder_word)
    return index, jacobi.pack(codes), scale0 | (scale1 << 8)


# floating-point checks

def complex_matrix(word, scale):
    (m11, m12), (m21, m22) = jacobi.unpack(word)
    return [[complex(*m11) / scale, complex(*m12) / scale],
            [complex(*m21) / scale, complex(*m22) / scale]]


def product(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(2)) for j in range(2)] for i in range(2)]


def channel_codes(matrix):
    codes = []
    for row in matrix:
        for value in row:
            codes.append(max(-128, min(127, int(round(value.real * 64)))))
            codes.append(max(-128, min(127, int(round(value.imag * 64)))))
    return codes


def random_unitary(rng):
    theta = rng.uniform(0, math.pi / 2)
    phi = rng.uniform(-math.pi, math.pi)
    alpha = rng.uniform(-math.pi, math.pi)
    beta = rng.uniform(-math.pi, math.pi)
    c, s = math.cos(theta), math.sin(theta)
    base = [[c, -s * cmath.exp(1j * phi)], [s * cmath.exp(-1j * phi), c]]
    return [[base[0][0] * cmath.exp(1j * alpha), base[0][1] * cmath.exp(1j * beta)],
            [base[1][0] * cmath.exp(1j * alpha), base[1][1] * cmath.exp(1j * beta)]]


def hermitian(a):
    return [[a[j][i].conjugate() for j in range(2)] for i in range(2)]


def channel_of(rng, sigma1, sigma2):
    u = random_unitary(rng)
    v = random_unitary(rng)
    s = [[sigma1, 0], [0, sigma2]]
    return product(product(u, s), hermitian(v))


def singular_values(h):
    a = product(hermitian(h), h)
    trace = (a[0][0] + a[1][1]).real
    det = (a[0][0] * a[1][1] - a[0][1] * a[1][0]).real
    root = math.sqrt(max(0.0, trace * trace / 4 - det))
    return math.sqrt(max(0.0, trace / 2 + root)), math.sqrt(max(0.0, trace / 2 - root))


def evaluate(codes, book, contents):
    index, w_word, scales = group_result(codes, book, contents)
    h = complex_matrix(jacobi.pack(codes), 64.0)
    v = complex_matrix(contents[(book << 6) | index], 64.0)
    w = complex_matrix(w_word, 32.0)
    return index, product(w, product(h, v)), scales, h


def accuracy(count=4000, seed=1):
    rng = random.Random(seed)
    contents = codebook.books()
    print("sigma1 0.5 to 1.6, sigma2 0.3 to sigma1 (W within Q2.5); book 3 carries the weaker mode first")
    print("book  channels  mean|diag-1|  max|diag-1|  mean|w21-term|  mean|w12-term|  scale0 err  scale1 err")
    for book in range(4):
        diag_errors = []
        lower = []
        upper = []
        scale_errors = [[], []]
        for _ in range(count):
            sigma1 = rng.uniform(0.5, 1.6)
            sigma2 = rng.uniform(0.3, sigma1)
            codes = channel_codes(channel_of(rng, sigma1, sigma2))
            _, combined, scales, h = evaluate(codes, book, contents)
            diag_errors.append(abs(combined[0][0] - 1))
            diag_errors.append(abs(combined[1][1] - 1))
            lower.append(abs(combined[1][0]))
            upper.append(abs(combined[0][1]))
            s1, s2 = singular_values(h)
            if book == 3:
                s1, s2 = s2, s1
            scale_errors[0].append(abs((scales & 255) - min(255, 32 * s1 * s1)))
            scale_errors[1].append(abs((scales >> 8) - min(255, 32 * s2 * s2)))
        print("%4d  %8d  %12.4f  %11.4f  %14.4f  %14.4f  %10.2f  %10.2f" % (
            book, count, sum(diag_errors) / len(diag_errors), max(diag_errors),
            sum(lower) / len(lower), sum(upper) / len(upper),
            sum(scale_errors[0]) / count, sum(scale_errors[1]) / count))

    # unequal singular values on the grid: streams at unit gain
    worst = 0.0
    for index in range(64):
        theta, phi = codebook.grid_angles(index)
        v = codebook.precoder(theta, phi)
        h = product([[1.0, 0], [0, 0.5]], hermitian(v))
        codes = channel_codes(h)
        _, combined, scales, _ = evaluate(codes, 0, contents)
        error = max(abs(combined[0][0] - 1), abs(combined[1][1] - 1), abs(combined[0][1]), abs(combined[1][0]))
        worst = max(worst, error)
    print("sigma 1 and 0.5 on the book-0 grid: worst |W H V - I| element %.4f, scales %d and %d"
          % (worst, scales & 255, scales >> 8))

    # pass 1 index against the floating-point angles
    mismatches = 0
    for _ in range(count):
        h = channel_of(rng, rng.uniform(0.5, 1.6), rng.uniform(0.1, 0.5))
        codes = channel_codes(h)
        hq = complex_matrix(jacobi.pack(codes), 64.0)
        a = product(hermitian(hq), hq)
        b = a[0][1]
        phi = cmath.phase(b)
        two_theta = math.atan2(2 * abs(b), (a[0][0] - a[1][1]).real)
        expected = (min(7, max(0, int(math.floor(two_theta / 2 / (math.pi / 14) + 0.5)))) << 3) | \
            (int(math.floor(phi / (math.pi / 4) + 0.5)) & 7)
        index, _, _ = group_result(codes, 0, contents)
        if index != expected:
            mismatches += 1
    print("feedback index against floating-point angles: %d of %d differ (angles on a rounding edge)"
          % (mismatches, count))


def vectors(count, seed=7):
    rng = random.Random(seed)
    contents = codebook.books()
    for number in range(count):
        kind = number % 8
        if kind == 0:
            codes = [rng.randint(-128, 127) for _ in range(8)]
        elif kind == 1:
            codes = [rng.choice((-128, 127, 0, -127)) for _ in range(8)]
        elif kind == 2:
            codes = [0] * 8 if number % 16 == 2 else [rng.randint(-2, 2) for _ in range(8)]
        elif kind == 3:
            row = [rng.randint(-128, 127) for _ in range(4)]
            scale = rng.choice((1, -1))
            codes = row + [scale * value for value in row]
        else:
            sigma1 = rng.uniform(0.05, 1.9)
            sigma2 = rng.uniform(0.0, 1.0) * sigma1
            codes = channel_codes(channel_of(rng, sigma1, sigma2))
        book = rng.randint(0, 3)
        index, w_word, scales = group_result(codes, book, contents)
        print("%016x %d %02x %016x %04x" % (channel_word(codes), book, index, w_word, scales))


if __name__ == "__main__":
    # 'vectors N' prints N lines of H, book, index, W and scales in hex; anything else
    # prints the floating-point accuracy figures
    if len(sys.argv) > 1 and sys.argv[1] == "vectors":
        vectors(int(sys.argv[2]) if len(sys.argv) > 2 else 400)
    else:
        accuracy()
