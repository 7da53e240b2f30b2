"""The four 64-entry precoder codebooks, as the 256 words of the codebook memory."""

import math

BOOKS = 4
ENTRIES = 64
THETA_STEP = math.pi / 14
PHI_STEP = math.pi / 4


def to_code(value):
    return max(-128, min(127, int(math.floor(value * 64.0 + 0.5))))


def pack(elements):
    """Eight signed codes in matrix layout (m11 re, m11 im, m12 re, ..., m22 im)."""
    word = 0
    for position, code in enumerate(elements):
        word |= (code & 0xFF) << (8 * position)
    return word


def precoder(theta, phi):
    """V = [[cos t, -sin t e^(j p)], [sin t e^(-j p), cos t]] as complex values."""
    cos_theta = math.cos(theta)
    sin_theta = math.sin(theta)
    rotation = complex(math.cos(phi), math.sin(phi))
    return [[complex(cos_theta, 0.0), -sin_theta * rotation],
            [sin_theta * rotation.conjugate(), complex(cos_theta, 0.0)]]


def quantize(matrix):
    codes = []
    for row in matrix:
        for value in row:
            codes.append(to_code(value.real))
            codes.append(to_code(value.imag))
    return pack(codes)


def grid_angles(index):
    return (index >> 3) * THETA_STEP, (index & 7) * PHI_STEP


def entry(book, index):
    theta, phi = grid_angles(index)

    # book 0: the quantizer's own grid
    if book == 0:
        return quantize(precoder(theta, phi))

    # book 1: same subspaces, phase moved to the second row so the first row is real
    if book == 1:
        matrix = precoder(theta, phi)
        turn = complex(math.cos(phi), -math.sin(phi))
        matrix[0][1] *= turn
        matrix[1][1] *= turn
        return quantize(matrix)

    # book 2: coarse 4 x 4 grid for two-bit angles
    if book == 2:
        coarse_theta = ((index >> 3) >> 1) * math.pi / 6
        coarse_phi = ((((index & 7) + 1) >> 1) & 3) * math.pi / 2
        return quantize(precoder(coarse_theta, coarse_phi))

    # book 3: book 0 with the two streams exchanged
    matrix = precoder(theta, phi)
    swapped = [[matrix[0][1], matrix[0][0]], [matrix[1][1], matrix[1][0]]]
    return quantize(swapped)


def books():
    """Codebook memory contents, address {book, index}."""
    return [entry(address >> 6, address & 63) for address in range(BOOKS * ENTRIES)]


if __name__ == "__main__":
    for address, word in enumerate(books()):
        print("%02x %016x" % (address, word))
