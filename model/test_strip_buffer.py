import random
import unittest

from model import rate_control as rc
from model import strip_buffer as sb
from model import tile_codec as tc
from model import zionsville_model as zm
from model.receiver import Receiver
from model.test_zionsville_model import deliver, desktop, expected_picture

PIXEL_CYCLES = 100 / 65
BLANKING = 320                  # pixel clocks between two lines at 1024x768, 60 Hz
CODING_CYCLES = 5100            # a fully changed strip at two lanes
FINISH_CYCLES = 200             # tile in flight and marks after an overrun


class Video:
    """Drives a strip writer and the coder's holds line by line, on the core clock."""

    def __init__(self, coding_cycles=CODING_CYCLES):
        self.writer = sb.StripWriter()
        self.holds = sb.BankHolds(coding_cycles, FINISH_CYCLES)
        self.cycle = 0.0
        self.handovers = []
        self.written = {}           # (frame, line) -> colours as sent
        self.frame = -1
        self.line = 0
        self.checked = 0

    def send_line(self, length, frame_start=False, blanking=BLANKING):
        if frame_start:
            self.frame += 1
            self.line = 0
        else:
            self.line += 1
        colours = [(self.frame, self.line, pixel) for pixel in range(length)]
        self.written[(self.frame, self.line)] = colours
        for pixel, colour in enumerate(colours):
            cycle = int(self.cycle)
            held = self.holds.held(cycle)
            for handover in self.writer.take(colour, frame_start and pixel == 0, pixel == 0, held):
                self.holds.hand_over(handover, cycle)
                self.handovers.append(handover)
            self.cycle += PIXEL_CYCLES
        self.cycle += blanking * PIXEL_CYCLES
        self.check_finished()

    def send_frame(self, lines, length=sb.PIXELS):
        for line in range(lines):
            self.send_line(length, frame_start=line == 0)

    def settle(self):
        self.cycle += 10 * CODING_CYCLES
        self.holds.advance(int(self.cycle))
        self.check_finished()

    def check_finished(self):
        """The coder must find each strip's bank as it was at the hand-over until it has finished."""
        self.holds.advance(int(self.cycle))
        for strip in self.holds.finished[self.checked:]:
            handover = strip.handover
            now = tuple(tuple(line) for line in self.writer.banks[handover.bank])
            if now != handover.lines:
                raise AssertionError("bank %d written while strip %d of frame %d was coded from it"
                                     % (handover.bank, handover.strip, handover.frame))
        self.checked = len(self.holds.finished)

    def banks(self, frame):
        return [(h.strip, h.bank) for h in self.handovers if h.frame == frame]

    def check_contents(self):
        """Every handed-over line holds the pixels sent for it."""
        for handover in self.handovers:
            for offset, line in enumerate(handover.lines):
                sent = self.written.get((handover.frame, handover.strip * sb.STRIP_LINES + offset), [])
                if list(line[:len(sent)]) != sent[:sb.PIXELS]:
                    raise AssertionError("strip %d of frame %d line %d differs from its input"
                                         % (handover.strip, handover.frame, offset))


def alternating(strips, first_bank):
    return [(strip, (first_bank + n) % 2) for n, strip in enumerate(strips)]


class EarlyFrameEndTest(unittest.TestCase):
    def test_end_after_even_strip_then_full_frame(self):
        video = Video()
        video.send_frame(8)
        video.send_frame(768)
        video.settle()
        self.assertEqual(video.banks(0), [(0, sb.BANK_A)])
        # strip 0 of frame 1 goes to bank B while the coder still holds bank A
        self.assertEqual(video.banks(1), alternating(range(96), sb.BANK_B))
        self.assertEqual(video.writer.drops, 0)
        self.assertEqual(video.holds.overruns, 0)
        video.check_contents()

    def test_end_after_odd_strip_then_full_frame(self):
        video = Video()
        video.send_frame(16)
        video.send_frame(768)
        video.settle()
        self.assertEqual(video.banks(0), [(0, sb.BANK_A), (1, sb.BANK_B)])
        self.assertEqual(video.banks(1), alternating(range(96), sb.BANK_A))
        self.assertEqual(video.writer.drops, 0)
        video.check_contents()

    def test_dropped_partial_strip_keeps_its_bank(self):
        video = Video()
        video.send_frame(8 + 5)
        video.send_frame(768)
        video.settle()
        # the partial strip 1 of frame 0 was in bank B, and frame 1 starts over it
        self.assertEqual(video.banks(0), [(0, sb.BANK_A)])
        self.assertEqual(video.banks(1), alternating(range(96), sb.BANK_B))
        self.assertEqual(video.writer.drops, 0)
        video.check_contents()

    def test_frames_of_one_strip(self):
        video = Video()
        for _ in range(6):
            video.send_frame(8)
        video.settle()
        banks = [handover.bank for handover in video.handovers]
        self.assertEqual(banks, [sb.BANK_A, sb.BANK_B] * 3)
        self.assertEqual(video.writer.drops, 0)
        video.check_contents()


class ShortLineBurstTest(unittest.TestCase):
    def test_burst_of_short_lines(self):
        video = Video()
        video.send_line(sb.PIXELS, frame_start=True)
        for _ in range(7):
            video.send_line(sb.PIXELS)
        # strips 1 to 4 as lines of 16 pixels, close together
        for _ in range(32):
            video.send_line(16, blanking=4)
        for _ in range(40, 768):
            video.send_line(sb.PIXELS)
        video.send_frame(768)
        video.settle()

        # Strip 1 overruns strip 0 and waits, so strip 2 finds bank A held and is dropped.
        # Strip 3 takes bank A once strip 0 has finished, overruns strip 1, and strip 4 is
        # dropped the same way. Strip 5 onwards alternate again.
        expected = [(0, sb.BANK_A), (1, sb.BANK_B), (3, sb.BANK_A)]
        expected += alternating(range(5, 96), sb.BANK_B)
        self.assertEqual(video.banks(0), expected)
        self.assertEqual(video.writer.drops, 2)
        self.assertEqual(video.holds.overruns, 2)
        self.assertEqual(video.banks(1), alternating(range(96), sb.BANK_A))
        video.check_contents()


def settle(chip, tiles):
    """Codes the frame until every tile has been sent exact."""
    for _ in range(4):
        chip.code_frame(tiles)
        if all(state == zm.SENT_EXACT for state in chip.table.state):
            return
    raise AssertionError("tiles still not sent exact")


class DroppedStripCodingTest(unittest.TestCase):
    def test_dropped_strip_sent_next_frame(self):
        rng = random.Random(5)
        chip = zm.Chip(sessions=False)
        chip.registers.access(True, 0x04, 0x10000 - 1)
        chip.registers.access(True, 0x07, 0)
        receiver = Receiver(sessions=False)
        first = desktop(rng, noisy=0)
        settle(chip, first)
        start = deliver(chip, receiver)

        # strip 3 changes, but its strip is dropped: nothing is sent or marked
        second = list(first)
        changed = range(3 * tc.TILE_COLUMNS, 4 * tc.TILE_COLUMNS)
        for index in changed:
            second[index] = tc.random_tile(rng, 3)
        outcomes = chip.code_frame(second, dropped={3})
        self.assertEqual(len(chip.sent), start)
        self.assertTrue(all(index not in outcomes for index in changed))
        for index in changed:
            self.assertEqual(chip.table.signature[index], zm.analyse(first[index])[0])

        # the next frame sends the strip as it now is
        outcomes = chip.code_frame(second)
        deliver(chip, receiver, start)
        for index in changed:
            self.assertNotEqual(outcomes[index], zm.SKIPPED)
            self.assertEqual(receiver.tile(index), expected_picture(second[index], outcomes[index]))
        self.assertEqual(sum(outcome != zm.SKIPPED for outcome in outcomes.values()), len(changed))

    def test_dropped_strip_0_keeps_the_slice(self):
        rng = random.Random(6)
        chip = zm.Chip()
        chip.registers.access(True, 0x04, 0x10000 - 1)
        tiles = desktop(rng, noisy=0)
        settle(chip, tiles)
        first_slice = set(chip.in_slice)
        outcomes = chip.code_frame(tiles, dropped={0})
        self.assertEqual(chip.in_slice, first_slice)
        sent = {index for index, outcome in outcomes.items() if outcome != zm.SKIPPED}
        self.assertEqual(sent, {index for index in first_slice if index >= tc.TILE_COLUMNS})
        outcomes = chip.code_frame(tiles)
        self.assertNotEqual(chip.in_slice, first_slice)
        self.assertNotIn(rc.DEFERRED, outcomes.values())


if __name__ == "__main__":
    unittest.main()
