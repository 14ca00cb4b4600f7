import random

from .constants import BLOCK_BITS

PAYLOAD_MASK = (1 << 64) - 1
STATE_MASK = (1 << 58) - 1
MASK39 = (1 << 39) - 1
MASK25 = (1 << 25) - 1

# client blocks use the bus numbering: bit 0 is the first bit on the line
IDLE_BLOCK = 0b01 | (0x1E << 2)
DATA_HEADER = 0b10
CONTROL_HEADER = 0b01


def is_idle(block):
    return block == IDLE_BLOCK


def data_block(payload):
    return DATA_HEADER | (payload & PAYLOAD_MASK) << 2


def control_block(block_type, characters):
    return CONTROL_HEADER | (block_type & 0xFF) << 2 | (characters & ((1 << 56) - 1)) << 10


def reverse_bits(value, width):
    return int(format(value, f"0{width}b")[::-1], 2)


def to_line(block):
    """Bus numbering to a line-order integer (first bit on the line as MSB)."""
    return reverse_bits(block, BLOCK_BITS)


def from_line(value):
    return reverse_bits(value, BLOCK_BITS)


def random_client_blocks(count, seed, control_share=0.05, idle_share=0.0):
    """Client blocks: mostly data, some control blocks that are not idle, some client idles."""
    generator = random.Random(seed)
    blocks = []
    for _ in range(count):
        draw = generator.random()
        if draw < idle_share:
            blocks.append(IDLE_BLOCK)
        elif draw < idle_share + control_share:
            block_type = generator.choice([0x1E, 0x78, 0x87, 0x99, 0xFF, 0x4B])
            characters = generator.getrandbits(56)
            if block_type == 0x1E and characters == 0:
                characters = 1
            blocks.append(control_block(block_type, characters))
        else:
            blocks.append(data_block(generator.getrandbits(64)))
    return blocks


class Scrambler:
    """Self-synchronizing 1 + x^39 + x^58 scrambler over 64 payload bits at a time.

    Payloads are line-order integers (first bit as MSB). The state holds the last
    58 scrambled bits, oldest as MSB.
    """

    def __init__(self, state=0):
        self.state = state & STATE_MASK

    def scramble(self, payload):
        state = self.state
        high = (payload >> 25) ^ (state & MASK39) ^ (state >> 19)
        state = ((state << 39) | high) & STATE_MASK
        low = (payload & MASK25) ^ ((state >> 14) & MASK25) ^ (state >> 33)
        self.state = ((state << 25) | low) & STATE_MASK
        return high << 25 | low


class Descrambler:
    def __init__(self, state=0):
        self.state = state & STATE_MASK

    def load(self, scrambled):
        self.state = scrambled & STATE_MASK

    def descramble(self, scrambled):
        state = self.state
        high_in = scrambled >> 25
        high = high_in ^ (state & MASK39) ^ (state >> 19)
        state = ((state << 39) | high_in) & STATE_MASK
        low_in = scrambled & MASK25
        low = low_in ^ ((state >> 14) & MASK25) ^ (state >> 33)
        self.state = ((state << 25) | low_in) & STATE_MASK
        return high << 25 | low


def scramble_bits(bits, history):
    """Reference bit by bit: s(n) = d(n) xor s(n - 39) xor s(n - 58); history oldest first."""
    line = list(history)
    out = []
    for bit in bits:
        s = bit ^ line[-39] ^ line[-58]
        line.append(s)
        out.append(s)
    return out
