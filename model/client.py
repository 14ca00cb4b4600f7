from collections import deque

from .blocks import PAYLOAD_MASK, Descrambler, from_line, is_idle
from .constants import BLOCK_BITS, TRIBUTARIES, WORD_BYTES

LOCK_HEADERS = 64
WINDOW = 64
LOSS_INVALID = 16
WORD_BITS = 8 * WORD_BYTES


class Buffer:
    """T1: a region of `size` words for each tributary; marks for restart and after a drop."""

    def __init__(self, sizes=(32,) * TRIBUTARIES):
        self.sizes = list(sizes)
        self.words = [deque() for _ in range(TRIBUTARIES)]
        self.overflow = [0] * TRIBUTARIES
        self.drop_pending = [False] * TRIBUTARIES

    def write(self, t, data, restart):
        if len(self.words[t]) >= self.sizes[t]:
            self.overflow[t] += 1
            self.drop_pending[t] = True
            return False
        self.words[t].append((data, restart or self.drop_pending[t]))
        self.drop_pending[t] = False
        return True

    def read(self, t):
        return self.words[t].popleft() if self.words[t] else None


class BlockSync:
    """T2 for one tributary: 66-bit block lock after clause 49 over its word stream.

    word() returns the blocks passed in lock as (line-order value, first after lock).
    """

    def __init__(self):
        self.clear()

    def clear(self):
        self.bits = 0
        self.count_bits = 0
        self.locked = False
        self.count = 0
        self.window = 0
        self.invalid = 0
        self.fresh = False
        self.locks = 0

    def word(self, data, mark=False):
        if mark:
            locks = self.locks
            self.clear()
            self.locks = locks
        self.bits = self.bits << WORD_BITS | int.from_bytes(data, "big")
        self.count_bits += WORD_BITS
        out = []
        while self.count_bits >= BLOCK_BITS:
            shift = self.count_bits - BLOCK_BITS
            block = self.bits >> shift
            header = block >> 64
            valid = header in (1, 2)
            if not self.locked:
                if not valid:
                    self._slip()
                    continue
                self.count += 1
                if self.count == LOCK_HEADERS:
                    self.locked = True
                    self.locks += 1
                    self.fresh = True
                    self.window = 0
                    self.invalid = 0
            else:
                self.window += 1
                if not valid:
                    self.invalid += 1
                    if self.invalid == LOSS_INVALID:
                        self.locked = False
                        self._slip()
                        continue
                if self.window == WINDOW:
                    self.window = 0
                    self.invalid = 0
                out.append((block, self.fresh))
                self.fresh = False
            self.count_bits = shift
            self.bits &= (1 << shift) - 1
        return out

    def _slip(self):
        self.count = 0
        self.count_bits -= 1
        self.bits &= (1 << self.count_bits) - 1


class BlockDescrambler:
    """T2b for one tributary: the first block after each lock only loads the state."""

    def __init__(self):
        self.descrambler = Descrambler()

    def block(self, line_block, first):
        payload = line_block & PAYLOAD_MASK
        if first:
            self.descrambler.load(payload)
            return None
        return from_line((line_block >> 64) << 64 | self.descrambler.descramble(payload))


class FillRemove:
    """T3: idle blocks removed and the rest paired into beats (tag, lower, upper or None)."""

    def __init__(self):
        self.held = [None] * TRIBUTARIES

    def block(self, t, block):
        if is_idle(block):
            return None
        if self.held[t] is None:
            self.held[t] = block
            return None
        beat = (t, self.held[t], block)
        self.held[t] = None
        return beat

    def flush(self, t):
        if self.held[t] is None:
            return None
        beat = (t, self.held[t], None)
        self.held[t] = None
        return beat


def beat_data(beat):
    """cli_data, cli_tag and cli_empty of a beat."""
    t, lower, upper = beat
    if upper is None:
        return lower, t, 1
    return upper << BLOCK_BITS | lower, t, 0
