from .constants import FAS, ODUFLEX_FRAME, ODUFLEX_ROW_WORDS, TRIBUTARIES, WORD_BYTES

ALIGN_LOSS_FAILURES = 3


class FrameAligner:
    """One tributary context of P5: ODUflex frame alignment and packing into frame-aligned words.

    push() takes the data bytes of one input word and returns the (data, restart)
    words completed by them, word 0 of every row dropped.
    """

    def __init__(self):
        self.losses = 0
        self.clear()

    def clear(self):
        self.aligned = False
        self.history = b""
        self.position = 0
        self.failures = 0
        self.word = bytearray()
        self.check = bytearray()
        self.first = False

    def restart(self):
        if self.aligned:
            self.losses += 1
        self.clear()

    def push(self, data):
        out = []
        data = bytes(data)
        while data:
            if not self.aligned:
                window = self.history + data
                found = window.find(FAS)
                if found < 0:
                    self.history = window[-(len(FAS) - 1):]
                    return out
                self.aligned = True
                self.first = True
                self.failures = 0
                self.position = len(FAS)
                self.word = bytearray()
                data = window[found + len(FAS):]
                self.history = b""
                continue
            data = self._aligned(data, out)
        return out

    def _aligned(self, data, out):
        for i, byte in enumerate(data):
            p = self.position
            if p < len(FAS):
                self.check.append(byte)
                if p == len(FAS) - 1:
                    good = bytes(self.check) == FAS
                    self.check = bytearray()
                    if good:
                        self.failures = 0
                    else:
                        self.failures += 1
                        if self.failures == ALIGN_LOSS_FAILURES:
                            self.losses += 1
                            self.clear()
                            return data[i + 1:]
            if (p // WORD_BYTES) % ODUFLEX_ROW_WORDS:
                self.word.append(byte)
                if len(self.word) == WORD_BYTES:
                    out.append((bytes(self.word), self.first))
                    self.first = False
                    self.word = bytearray()
            self.position = p + 1 if p + 1 < ODUFLEX_FRAME else 0
        return b""


class Compactor:
    """P5 for every tributary: the data bytes of each tributary, in order, to its FrameAligner."""

    def __init__(self, enabled=(True,) * TRIBUTARIES):
        self.enabled = list(enabled)
        self.contexts = [FrameAligner() for _ in range(TRIBUTARIES)]

    def restart(self, t):
        self.contexts[t].restart()

    def aligned(self, t):
        return self.contexts[t].aligned

    def losses(self, t):
        return self.contexts[t].losses

    def word(self, data, owner, take):
        """Returns the (tributary, data, restart) words completed by this input word, lowest tributary first."""
        lanes = [bytearray() for _ in range(TRIBUTARIES)]
        for b in range(WORD_BYTES):
            if take[b] and self.enabled[owner[b]]:
                lanes[owner[b]].append(data[b])
        out = []
        for t in range(TRIBUTARIES):
            if lanes[t]:
                for word, restart in self.contexts[t].push(lanes[t]):
                    out.append((t, word, restart))
        return out
