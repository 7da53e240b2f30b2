"""Bit-accurate model of the Jacobi engine: pass 1 on H and pass 2 on H V."""

import math

# CORDIC: angles in units of pi / 2^14, twelve iterations
ANGLE_PI = 1 << 14
ITERATIONS = 12
CORDIC_BITS = 22
GUARD = 2
ARCTANGENT = [int(math.floor(math.atan(2.0 ** -i) * ANGLE_PI / math.pi + 0.5)) for i in range(ITERATIONS)]
GAIN = 1.0
for _i in range(ITERATIONS):
    GAIN *= math.sqrt(1.0 + 2.0 ** (-2 * _i))
# 2/K in Q1.10: turns the vectoring magnitude of b into 2|b|
TWICE_INVERSE_GAIN = int(math.floor(2.0 / GAIN * 1024 + 0.5))

G_LIMIT = 2047
RECIPROCAL_NUMERATOR = (1 << 22) - 1
RECIPROCAL_MAX = 2047


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def unpack(word):
    """((m11, m12), (m21, m22)) with each element an (re, im) pair of codes."""
    codes = [signed(word >> (8 * position), 8) for position in range(8)]
    pairs = [(codes[2 * k], codes[2 * k + 1]) for k in range(4)]
    return ((pairs[0], pairs[1]), (pairs[2], pairs[3]))


def pack(codes):
    word = 0
    for position, code in enumerate(codes):
        word |= (code & 0xFF) << (8 * position)
    return word


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def cordic_vector(x, y):
    """Vectoring: returns (x, z) after pre-rotation and twelve iterations."""
    if x < 0:
        x, y, z = -x, -y, ANGLE_PI
    else:
        z = 0
    for i in range(ITERATIONS):
        assert fits(x, CORDIC_BITS) and fits(y, CORDIC_BITS)
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ARCTANGENT[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ARCTANGENT[i]
    assert fits(x, CORDIC_BITS) and fits(z, 16)
    return x, z


def gram(h):
    """A = H^H H: a11, a22 and b = a12 (re, im)."""
    (h11, h12), (h21, h22) = h
    a11 = h11[0] * h11[0] + h11[1] * h11[1] + h21[0] * h21[0] + h21[1] * h21[1]
    a22 = h12[0] * h12[0] + h12[1] * h12[1] + h22[0] * h22[0] + h22[1] * h22[1]
    b_re = h11[0] * h12[0] + h11[1] * h12[1] + h21[0] * h22[0] + h21[1] * h22[1]
    b_im = h11[0] * h12[1] - h11[1] * h12[0] + h21[0] * h22[1] - h21[1] * h22[0]
    return a11, a22, b_re, b_im


def pass_one(h, trace=None):
    """Angles of the right singular vectors: returns (phi, two_theta) in pi/2^14 units."""
    a11, a22, b_re, b_im = gram(h)
    magnitude, phi = cordic_vector(b_re << GUARD, b_im << GUARD)
    twice_b = (magnitude * TWICE_INVERSE_GAIN + 512) >> 10
    difference = (a11 - a22) << GUARD
    _, two_theta = cordic_vector(difference, twice_b)
    if trace is not None:
        trace.update(a11=a11, a22=a22, b_re=b_re, b_im=b_im, magnitude=magnitude,
                     phi=phi, twice_b=twice_b, two_theta=two_theta)
    return phi, two_theta


def clamp(value, low, high):
    return max(low, min(high, value))


def round_shift(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def saturate_w(value, shift):
    return clamp(round_shift(value, shift), -128, 127)


def saturate_scale(value, shift):
    return clamp(round_shift(value, shift), 0, 255)


def normalize(value, width):
    """Exponent e = bitlen - width and the top 'width' bits of a non-negative value."""
    exponent = value.bit_length() - width
    return (value >> exponent if exponent >= 0 else value << -exponent), exponent


def reciprocal(mantissa):
    if mantissa == 0:
        return RECIPROCAL_MAX
    return min(RECIPROCAL_MAX, RECIPROCAL_NUMERATOR // mantissa)


def effective_channel(h, v):
    """G = H V in Q3.8 with symmetric saturation, as ((g11, g12), (g21, g22))."""
    result = []
    for row in range(2):
        out_row = []
        for column in range(2):
            real = 0
            imaginary = 0
            for k in range(2):
                hr, hi = h[row][k]
                vr, vi = v[k][column]
                real += hr * vr - hi * vi
                imaginary += hr * vi + hi * vr
            out_row.append((clamp((real + 8) >> 4, -G_LIMIT, G_LIMIT),
                            clamp((imaginary + 8) >> 4, -G_LIMIT, G_LIMIT)))
        result.append(tuple(out_row))
    return tuple(result)


def magnitude_shift(value, exponent):
    """sign(value) * (|value| shifted right by exponent, left if negative)."""
    size = abs(value)
    size = size >> exponent if exponent >= 0 else size << -exponent
    return -size if value < 0 else size


def pass_two(h, v, trace=None):
    """W = S^-1 U^H and the two LLR scales: returns (w codes in matrix order, scale0, scale1)."""
    g = effective_channel(h, v)
    (g11, g12), (g21, g22) = g

    # column norm and determinant
    norm = g11[0] * g11[0] + g11[1] * g11[1] + g21[0] * g21[0] + g21[1] * g21[1]
    det_re = g11[0] * g22[0] - g11[1] * g22[1] - g12[0] * g21[0] + g12[1] * g21[1]
    det_im = g11[0] * g22[1] + g11[1] * g22[0] - g12[0] * g21[1] - g12[1] * g21[0]

    # row 1: conj(g11, g21) / n^2
    norm_mantissa, norm_exponent = normalize(norm, 12)
    norm_inverse = reciprocal(norm_mantissa)
    row_one_shift = max(0, 9 + norm_exponent)
    w11 = (saturate_w(g11[0] * norm_inverse, row_one_shift), saturate_w(-(g11[1] * norm_inverse), row_one_shift))
    w12 = (saturate_w(g21[0] * norm_inverse, row_one_shift), saturate_w(-(g21[1] * norm_inverse), row_one_shift))

    # determinant to 12 bits, then 1/det
    det_exponent = (abs(det_re) | abs(det_im)).bit_length() - 11
    d_re = magnitude_shift(det_re, det_exponent)
    d_im = magnitude_shift(det_im, det_exponent)
    d_power = d_re * d_re + d_im * d_im
    power_exponent = max(9, d_power.bit_length() - 12)
    power_mantissa = d_power >> power_exponent
    det_inverse = reciprocal(power_mantissa)
    z_re = round_shift(d_re * det_inverse, 11)
    z_im = round_shift(-(d_im * det_inverse), 11)

    # row 2: [-g21, g11] / det
    row_two_shift = max(0, det_exponent + power_exponent - 2)
    w21 = (saturate_w(-g21[0] * z_re + g21[1] * z_im, row_two_shift),
           saturate_w(-g21[0] * z_im - g21[1] * z_re, row_two_shift))
    w22 = (saturate_w(g11[0] * z_re - g11[1] * z_im, row_two_shift),
           saturate_w(g11[0] * z_im + g11[1] * z_re, row_two_shift))

    # scales: 32 sigma^2
    scale0 = clamp((norm + 1024) >> 11, 0, 255)
    scale_shift = 32 + norm_exponent - power_exponent - 2 * det_exponent
    scale1 = saturate_scale((power_mantissa >> 1) * norm_inverse, scale_shift)

    if trace is not None:
        trace.update(g=g, norm=norm, det_re=det_re, det_im=det_im, norm_mantissa=norm_mantissa,
                     norm_exponent=norm_exponent, norm_inverse=norm_inverse, det_exponent=det_exponent,
                     d_re=d_re, d_im=d_im, d_power=d_power, power_exponent=power_exponent,
                     power_mantissa=power_mantissa, det_inverse=det_inverse, z_re=z_re, z_im=z_im,
                     row_one_shift=row_one_shift, row_two_shift=row_two_shift, scale_shift=scale_shift)
    codes = [w11[0], w11[1], w12[0], w12[1], w21[0], w21[1], w22[0], w22[1]]
    return codes, scale0, scale1
