import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", ".."))

from model import tile_codec as codec  # noqa: E402

CASES = os.path.join(HERE, "..", "..", "cases", "tile_coder", "tiles.txt")


def tile_lines(number, tile):
    result = codec.analyse(tile)
    exact, bits = codec.encode(tile, result["mode"])
    fallback, fallback_bits = codec.fallback_stream(tile)
    lines = ["tile %d %08x %d %d %d %d" % (number, result["signature"], result["mode"], bits,
                                            codec.byte_count(bits), fallback_bits)]
    lines += ["word %048x" % word for word in codec.tile_words(tile)]
    lines.append("data " + " ".join("%016x" % w for w in codec.data_words(exact)))
    lines.append("fallback " + " ".join("%016x" % w for w in codec.data_words(fallback)))
    return lines


class Scenario:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.tiles = []
        self.handovers = []

    def add_tile(self, tile):
        self.tiles.append(tile)
        return len(self.tiles) - 1

    def random_tiles(self, count):
        ids = []
        for _ in range(count):
            limit = self.rng.choice((None, None, None, 1, 2, 3, 4, 5, 6, 7, 8, 9, 12))
            ids.append(self.add_tile(codec.random_tile(self.rng, limit)))
        return ids

    def handover(self, strip, bank, frame, columns, when="idle", cycles=20, enable=1, slice_columns=(),
                 outcomes=None, hold=None):
        # enable: 1 taken, 0 offered with coding off, 2 offered before the change table is ready
        # when: "idle" after the coder is idle, "after" cycles after the last hand-over, "free" once
        # the coder has released the bank as well
        # outcomes: 0 exact, 1 fallback or 2 deferred for each column, in place of the bench's grants
        # hold: (column, cycles) for which the packetizer stops taking that tile's words
        self.handovers.append((strip, bank, frame, when, cycles, enable, list(columns), sorted(slice_columns),
                               outcomes, hold))

    def write(self, path):
        with open(path, "w") as out:
            for number, tile in enumerate(self.tiles):
                out.write("\n".join(tile_lines(number, tile)) + "\n")
            for strip, bank, frame, when, cycles, enable, columns, slices, outcomes, hold in self.handovers:
                out.write("handover %d %d %d %s %d %d\n" % (strip, bank, frame, when, cycles, enable))
                out.write("columns " + " ".join(str(c) for c in columns) + "\n")
                out.write("slice " + " ".join(str(c) for c in slices) + "\n")
                if outcomes is not None:
                    out.write("outcomes " + " ".join(str(o) for o in outcomes) + "\n")
                if hold is not None:
                    out.write("hold %d %d\n" % hold)
            out.write("end\n")


def case_tiles(scenario):
    with open(CASES) as handle:
        return [scenario.add_tile(tile) for _, tile in codec.read_cases(handle)]


def main_scenario(seed):
    """Two strips in two frames: every tile new, then a few changed, a slice and a fallback state."""
    s = Scenario(seed)
    cases = case_tiles(s)
    first = (cases + s.random_tiles(64))[:64]
    second = s.random_tiles(64)
    s.handover(5, 1, 0, first)
    s.handover(6, 0, 0, second)
    changed = list(first)
    for column in s.rng.sample(range(64), 12):
        changed[column] = s.random_tiles(1)[0]
    s.handover(5, 1, 1, changed, slice_columns=s.rng.sample(range(64), 6))
    s.handover(6, 0, 1, second, slice_columns=range(20, 30))
    s.handover(6, 0, 2, second)
    return s


def overrun_scenario(seed, lanes):
    """A strip overrun by the next, hand-overs while coding is off and while the table is not ready,
    then ordinary strips."""
    s = Scenario(seed)
    cases = case_tiles(s)
    tiles_a = (cases + s.random_tiles(64))[:64]
    tiles_b = s.random_tiles(64)
    tiles_c = s.random_tiles(64)
    gap = 1200 if lanes == 2 else 700
    s.handover(10, 0, 3, tiles_a)
    s.handover(11, 1, 3, tiles_b, when="after", cycles=gap)
    s.handover(12, 0, 3, tiles_c, enable=0)
    s.handover(12, 0, 3, tiles_c, enable=2)
    s.handover(12, 0, 3, tiles_c)
    s.handover(10, 0, 4, tiles_a)
    return s


def throughput_scenario(seed):
    """Fully changed strips of random tiles, of noise and of few colours, then unchanged strips."""
    s = Scenario(seed)
    strips = [s.random_tiles(64) for _ in range(2)]
    strips.append([s.add_tile(codec.random_tile(s.rng)) for _ in range(64)])
    strips.append([s.add_tile(codec.random_tile(s.rng, s.rng.choice((1, 2, 3, 4)))) for _ in range(64)])
    for number, tiles in enumerate(strips):
        s.handover(20 + number, number % 2, 7, tiles)
    for number, tiles in enumerate(strips):
        s.handover(20 + number, number % 2, 8, tiles)
    return s


def release_scenario(seed):
    """Strips whose last tile in coding order is deferred, or skipped while the tile before it is still
    held by the packetizer. The next strip in the same bank is handed over as soon as the bank is free."""
    s = Scenario(seed)

    # last tile deferred, frame 3 codes from column 48
    order = codec.coding_order(3)
    outcomes = [2] * 64
    outcomes[order[0]] = 1
    outcomes[order[40]] = 1
    s.handover(30, 0, 3, s.random_tiles(64), outcomes=outcomes)
    s.handover(31, 0, 3, s.random_tiles(64), when="free", cycles=2, outcomes=[2] * 64)

    # last tile skipped, frame 16 codes columns 2 to 63, then 0 and 1
    # The strip is sent first with its last three tiles deferred, so that its own release does not
    # depend on the emitter.
    base = s.random_tiles(64)
    outcomes = [0] * 64
    for column in codec.coding_order(15)[61:]:
        outcomes[column] = 2
    s.handover(40, 1, 15, base, outcomes=outcomes)
    changed = list(base)
    changed[0] = s.add_tile(codec.random_tile(s.rng))
    s.handover(40, 1, 16, changed, outcomes=[0] * 64, hold=(0, 1500))
    s.handover(41, 1, 16, s.random_tiles(64), when="free", cycles=2, outcomes=[0] * 64)
    return s


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Strips and expected tile results for the tile coder testbench, from the reference model.")
    parser.add_argument("scenario", choices=("main", "overrun", "throughput", "release"))
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=2)
    arguments = parser.parse_args(argv)
    if arguments.scenario == "main":
        scenario = main_scenario(arguments.seed)
    elif arguments.scenario == "overrun":
        scenario = overrun_scenario(arguments.seed, arguments.lanes)
    elif arguments.scenario == "release":
        scenario = release_scenario(arguments.seed)
    else:
        scenario = throughput_scenario(arguments.seed)
    scenario.write(arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
