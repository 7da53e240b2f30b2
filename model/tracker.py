"""Bit-accurate model of the channel tracker."""

SLOTS = 4
GROUPS = 256
SOUNDING_LENGTH = 256


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def correction(difference, shift):
    """Rounded step toward the estimate, at least one LSB while they differ."""
    if shift == 0:
        step = difference
    else:
        step = (difference + (1 << (shift - 1))) >> shift
    if step == 0 and difference != 0:
        step = 1 if difference > 0 else -1
    return step


def update_element(channel, estimate, shift):
    return channel + correction(estimate - channel, shift)


def update(channel_word, estimate_word, shift, initialized=True):
    """H' for one group: E before the first complete sounding, else the filter step."""
    if not initialized:
        return estimate_word
    word = 0
    for index in range(8):
        channel = signed(channel_word >> (8 * index), 8)
        estimate = signed(estimate_word >> (8 * index), 8)
        word |= (update_element(channel, estimate, shift) & 0xFF) << (8 * index)
    return word


class Tracker:
    """Tracked channel of every slot and group, with the per-slot sounding state."""

    def __init__(self):
        self.reset()

    def reset(self):
        # None stands for the undefined contents of a bank after power-up
        self.channel = [[None] * GROUPS for _ in range(SLOTS)]
        self.count = [0] * SLOTS
        self.initialized = [False] * SLOTS

    def estimate(self, slot, group, estimate_word, shift):
        """Apply one accepted estimate; return True if it completes a sounding."""
        initialized = self.initialized[slot]
        current = self.channel[slot][group]
        if initialized and current is None:
            raise ValueError("tracking from an undefined channel word")
        self.channel[slot][group] = update(current or 0, estimate_word, shift, initialized)
        self.count[slot] = (self.count[slot] + 1) % SOUNDING_LENGTH
        if self.count[slot] == 0:
            self.initialized[slot] = True
            return True
        return False


def _self_check():
    assert correction(10, 3) == 1
    assert correction(-10, 3) == -1
    assert correction(3, 3) == 1
    assert correction(-4, 3) == -1
    assert correction(-5, 3) == -1
    assert correction(-12, 3) == -1
    assert correction(-13, 3) == -2
    assert correction(100, 0) == 100
    assert correction(255, 7) == 2
    assert correction(-255, 7) == -2

    value = 20
    for _ in range(20):
        value = update_element(value, 30, 3)
    assert value == 30

    value = 30
    for _ in range(40):
        value = update_element(value, 20, 7)
    assert value == 20


if __name__ == "__main__":
    _self_check()
    print("tracker model self-check passed")
