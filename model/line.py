from collections import namedtuple

from .constants import FAS, FRAME_WORDS, LAST_PAYLOAD_WORD, MULTIFRAME, ROW_WORDS

FRAME_LOSS_FAILURES = 5
MULTIFRAME_LOSS_MISSES = 5

# kind is "overhead", "payload" or "half"; row 1 to 4, word 0 to 238
Entry = namedtuple("Entry", "kind row word data omfi")


class Framer:
    """Frame lock over valid words; gives (row, word) of each valid word in frame, rows from 0."""

    def __init__(self):
        self.in_frame = False
        self.candidate = False
        self.count = 0
        self.failures = 0

    @staticmethod
    def start_ok(data, frame):
        return frame and data[:6] == FAS

    def word(self, data, frame, valid):
        if not valid:
            return None
        if not self.in_frame:
            if not self.candidate:
                if self.start_ok(data, frame):
                    self.candidate = True
                    self.count = 0
                return None
            self.count += 1
            if self.count < FRAME_WORDS:
                return None
            self.candidate = False
            if not self.start_ok(data, frame):
                return None
            self.in_frame = True
            self.count = 0
            self.failures = 0
            return 0, 0

        self.count = (self.count + 1) % FRAME_WORDS
        if self.count == 0:
            if self.start_ok(data, frame):
                self.failures = 0
            else:
                self.failures += 1
                if self.failures == FRAME_LOSS_FAILURES:
                    self.in_frame = False
                    return None
        return divmod(self.count, ROW_WORDS)


class MultiframeLock:
    """Multiframe lock from the OMFI of each frame in frame; `expected` is the OMFI of the last frame."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.locked = False
        self.previous = None
        self.expected = None
        self.misses = 0

    def frame(self, omfi):
        if not self.locked:
            if self.previous is not None and self.previous < MULTIFRAME and omfi == (self.previous + 1) % MULTIFRAME:
                self.locked = True
                self.expected = omfi
                self.misses = 0
            self.previous = omfi
            return self.locked
        self.expected = (self.expected + 1) % MULTIFRAME
        if omfi == self.expected:
            self.misses = 0
        else:
            self.misses += 1
            if self.misses == MULTIFRAME_LOSS_MISSES:
                self.locked = False
                self.previous = omfi
        return self.locked


class LineSide:
    """Framer and multiframe lock; forwards the overhead and payload words of each frame that
    starts while the multiframe is locked, each tagged with the frame's expected OMFI."""

    def __init__(self):
        self.framer = Framer()
        self.multiframe = MultiframeLock()
        self.forwarding = False
        self.frame_omfi = None

    @property
    def locked(self):
        return self.framer.in_frame and self.multiframe.locked

    def word(self, data, frame, valid):
        """Returns the entry for this word, or None."""
        position = self.framer.word(data, frame, valid)
        if position is None:
            if valid and not self.framer.in_frame:
                self.multiframe.reset()
                self.forwarding = False
            return None
        row, column = position

        if row == 0 and column == 0:
            self.forwarding = self.multiframe.locked
            if self.forwarding:
                self.frame_omfi = (self.multiframe.expected + 1) % MULTIFRAME
        if row == 3 and column == 0:
            self.multiframe.frame(data[15])
            if not self.multiframe.locked:
                self.forwarding = False

        if not self.forwarding or column > LAST_PAYLOAD_WORD:
            return None
        if column == 0:
            kind = "overhead"
        elif column == LAST_PAYLOAD_WORD:
            kind = "half"
        else:
            kind = "payload"
        return Entry(kind, row + 1, column, data, self.frame_omfi)
