"""Bit-accurate model of the precoder quantizer: angles to feedback index, memory accesses."""

ANGLE_PI = 1 << 14


def theta_index(two_theta):
    """round(theta / (pi/14)) clamped to 0..7, from 2 theta in pi/2^14 units."""
    return max(0, min(7, (7 * two_theta + (ANGLE_PI >> 1)) >> 14))


def phi_index(phi):
    """round(phi / (pi/4)) modulo 8."""
    return ((phi + (1 << 11)) >> 12) & 7


def feedback_index(phi, two_theta):
    return (theta_index(two_theta) << 3) | phi_index(phi)


def codebook_address(book, index):
    return (book << 6) | index


def feedback_write(word, slot, index):
    """The feedback word of a group after the index of one slot is written into its byte lane."""
    mask = 0xFF << (8 * slot)
    return (word & ~mask & 0xFFFFFFFF) | (index << (8 * slot))
