from .client import BlockDescrambler, BlockSync, Buffer, FillRemove
from .compactor import Compactor
from .constants import TRIBUTARIES
from .gmp import GmpDecoder, SigmaDelta
from .line import LineSide


class Demapper:
    """One port from line words to client beats, each stage its own object.

    Words leave the buffer as soon as they are written, so no region overflows here.
    """

    def __init__(self, provisioning):
        self.provisioning = provisioning
        self.line = LineSide()
        self.decoder = GmpDecoder(provisioning)
        self.sigma_delta = SigmaDelta(provisioning)
        self.compactor = Compactor(provisioning.enabled)
        self.buffer = Buffer()
        self.block_sync = [BlockSync() for _ in range(TRIBUTARIES)]
        self.descrambler = [BlockDescrambler() for _ in range(TRIBUTARIES)]
        self.fill = FillRemove()
        self.beats = []
        self.blocks = [[] for _ in range(TRIBUTARIES)]
        self.lock_losses = 0
        self.locked = False
        self.packed = [0] * TRIBUTARIES
        for t in range(TRIBUTARIES):
            self.restart(t)

    def restart(self, t):
        self.decoder.restart(t)
        self.sigma_delta.restart(t)
        self.sigma_delta.present(t, False, 0)
        self.compactor.restart(t)

    def line_word(self, data, frame, valid):
        entry = self.line.word(data, frame, valid)
        locked = self.line.locked
        if self.locked and not locked:
            self.lock_losses += 1
            for t in range(TRIBUTARIES):
                self.restart(t)
        self.locked = locked
        if entry is None:
            return
        pay = self.decoder.entry(entry)
        if pay is None:
            for t in range(TRIBUTARIES):
                self.sigma_delta.present(t, self.decoder.valid[t], self.decoder.cm[t])
            return
        byte_word = self.sigma_delta.word(*pay)
        for t, word, restart in self.compactor.word(*byte_word):
            self.packed[t] += 1
            self.buffer.write(t, word, restart)
            self.client_word(t, *self.buffer.read(t))

    def client_word(self, t, data, mark):
        for line_block, first in self.block_sync[t].word(data, mark):
            block = self.descrambler[t].block(line_block, first)
            if block is None:
                continue
            self.blocks[t].append(block)
            beat = self.fill.block(t, block)
            if beat is not None:
                self.beats.append(beat)

    def run(self, line_words):
        for data, frame, valid in line_words:
            self.line_word(data, frame, valid)
        return self

    def finish(self):
        for t in range(TRIBUTARIES):
            beat = self.fill.flush(t)
            if beat is not None:
                self.beats.append(beat)
        return self.beats

    def client_blocks(self, t):
        """Blocks of tributary t after idle removal, in the order of the beats."""
        out = []
        for tag, lower, upper in self.beats:
            if tag == t:
                out.append(lower)
                if upper is not None:
                    out.append(upper)
        return out
