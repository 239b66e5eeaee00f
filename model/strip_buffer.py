import collections

LINES = 768
PIXELS = 1024
STRIP_LINES = 8
RELEASE_CYCLES = 3          # a release reaches the writer three core cycles after the strip is finished

BANK_A = 0
BANK_B = 1

Handover = collections.namedtuple("Handover", "strip bank frame lines")


class StripWriter:
    """Strip writer of the specification's "Strip buffer", one pixel at a time as taken from the FIFO.

    A bank is eight lines of 1,024 pixels, None where nothing has been written since the bench started.
    """

    def __init__(self):
        self.banks = [[[None] * PIXELS for _ in range(STRIP_LINES)] for _ in range(2)]
        self.drops = 0
        self.reset()

    def reset(self):
        """Core or video reset: the strip being written is dropped and the writer starts in bank A."""
        self.in_frame = False
        self.line = 0
        self.pixel = 0
        self.frame = 0
        self.bank = BANK_A
        self.dropping = False

    def take(self, colour, frame_start=False, line_start=False, held=()):
        """One pixel. `held` holds the banks that the coder holds in this cycle. Returns the hand-overs."""
        handovers = []
        starts_line = frame_start or line_start

        # line 7 that ended short
        if starts_line and self.in_frame and not self.dropping:
            if self.line < LINES and self.line % STRIP_LINES == STRIP_LINES - 1 and self.pixel < PIXELS:
                handovers.append(self._hand_over())

        # position
        if frame_start:
            if self.in_frame:
                self.frame = (self.frame + 1) & 0xFFFF
            self.in_frame = True
            self.line = 0
            self.pixel = 0
        elif starts_line:
            self.line = min(self.line + 1, LINES)
            self.pixel = 0

        if self.in_frame and self.line < LINES and self.pixel < PIXELS:
            if starts_line and self.line % STRIP_LINES == 0:
                self.dropping = self.bank in held
                if self.dropping:
                    self.drops += 1
            if not self.dropping:
                self.banks[self.bank][self.line % STRIP_LINES][self.pixel] = colour
                if self.pixel == PIXELS - 1 and self.line % STRIP_LINES == STRIP_LINES - 1:
                    handovers.append(self._hand_over())
        self.pixel = min(self.pixel + 1, PIXELS + 1)
        return handovers

    def _hand_over(self):
        lines = tuple(tuple(line) for line in self.banks[self.bank])
        handover = Handover(self.line // STRIP_LINES, self.bank, self.frame, lines)
        self.bank ^= 1
        return handover


class Strip:
    def __init__(self, handover, start, end):
        self.handover = handover
        self.start = start
        self.end = end


class BankHolds:
    """Which banks the coder holds, with strips that take `coding_cycles` each.

    A strip handed over while another is coded overruns it: that strip is finished `finish_cycles`
    after the hand-over (its tile in flight and its marks) unless it would finish sooner anyway.
    """

    def __init__(self, coding_cycles, finish_cycles):
        self.coding_cycles = coding_cycles
        self.finish_cycles = finish_cycles
        self.current = None
        self.waiting = None
        self.finished = []          # (Strip, overrun) in the order they finished
        self.overruns = 0

    def advance(self, cycle):
        while self.current is not None and self.current.end <= cycle:
            self.finished.append(self.current)
            self.current = None
            if self.waiting is not None:
                start = self.finished[-1].end
                self.current = Strip(self.waiting, start, start + self.coding_cycles)
                self.waiting = None

    def hand_over(self, handover, cycle):
        self.advance(cycle)
        if self.waiting is not None:
            raise AssertionError("strip %d handed over while strip %d waits" % (handover.strip,
                                                                                 self.waiting.strip))
        if self.current is None:
            self.current = Strip(handover, cycle, cycle + self.coding_cycles)
            return
        self.overruns += 1
        self.current.end = min(self.current.end, cycle + self.finish_cycles)
        self.waiting = handover

    def held(self, cycle):
        """Banks held as the writer sees them in `cycle`."""
        self.advance(cycle)
        banks = set()
        if self.current is not None:
            banks.add(self.current.handover.bank)
        if self.waiting is not None:
            banks.add(self.waiting.bank)
        for strip in reversed(self.finished):
            if strip.end + RELEASE_CYCLES <= cycle:
                break
            banks.add(strip.handover.bank)
        return banks
