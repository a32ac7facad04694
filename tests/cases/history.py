# Stale history after a freeze and after a clk reset

from dcg_model import ACC_MAX, ACC_MIN, PHASES
from stimulus import CONTROL, ClkInputs, c4_of_start, control

SEED = 9
DELAY = 31
STEP = 2


def lit(sc):
    """Positive samples that light segment 0 in every phase, with every error valid and negative.

    Every tile's regressor is then +1 on segment 0 of every tap for every sample that it pairs, so a stale pair
    in any tile shows at that tile's output.
    """
    def source(cycle):
        return ClkInputs(1, 1, [sc.rng.randint(2048, 32767) for _ in range(PHASES)], 1, 0xFFFF)
    return source


def start_acting_by(sc, edge):
    """Latest pclk setup cycle whose transfer acts on the clk side at or before edge."""
    start = sc.sim.next_pclk_cycle() + 1
    sc.require(c4_of_start(start) <= edge, f"no transfer can act by edge {edge}")
    while c4_of_start(start + 1) <= edge:
        start += 1
    return start


def history_full(sc):
    return all(entry is not None and entry[0] and entry[1] & 1
               for tile in sc.model.tiles for entry in tile.history)


def held_until(sc, since, first):
    """The accumulators keep their value from edge since to edge first - 1 and move at edge first."""
    kept = sc.sim.accumulators[since]
    sc.require(all(sc.sim.accumulators[edge] == kept for edge in range(since, first)),
               f"an accumulator moved between edges {since} and {first - 1}")
    sc.require(sc.sim.accumulators[first] != kept, f"no accumulator moved at edge {first}")
    return kept


def read_segment_0(sc, first):
    """Read acc[t][0] of every tap, the first read acting as close before edge first as the handshake allows."""
    start = start_acting_by(sc, first)
    reads = [sc.read_acc(0, at=start)]
    reads += [sc.read_acc(16 * t) for t in range(1, sc.taps)]
    return reads


def freeze_briefly(sc):
    """Adaptation off for one transfer; no error may pair with a sample presented before it is back on."""
    sc.require(history_full(sc), "a tile's history is not full before the freeze")
    start = sc.sim.next_pclk_cycle() + 1
    off = c4_of_start(start)
    on = c4_of_start(start + 4)
    first = on + DELAY + 9
    sc.write(CONTROL, control(0, STEP, DELAY), at=start)
    sc.write(CONTROL, control(1, STEP, DELAY), at=start + 4)
    reads = read_segment_0(sc, first)
    sc.wait()
    sc.run(20)

    # The last vector with A = 1, presented in cycle off - 1, lands at edge off + 8
    frozen = held_until(sc, off + 8, first)
    sc.require(reads[0].rdata == frozen[0], "the read at the first update did not return the frozen value")
    sc.log(f"vectors of cycles {off} to {on - 1} carry A = 0; first update at edge {first}, "
           f"acc[0][0] read {reads[0].rdata} before it")


def reset_briefly(sc, low):
    """rst_n low for low edges with adaptation on; the cleared accumulators stay 0 until a new sample pairs."""
    sc.require(history_full(sc), "a tile's history is not full before the reset")
    sc.rst_n = 0
    sc.run(low)
    sc.rst_n = 1

    # rst_n is high again at edge release, and the first vector taken is presented in cycle release + 1
    release = sc.cycle + 1
    first = release + 1 + DELAY + 9
    reads = read_segment_0(sc, first)
    sc.wait()
    sc.run(20)

    # Check the quiet window and the read at its end
    cleared = held_until(sc, release + 1, first)
    sc.require(not any(cleared), "the accumulators were not cleared by the reset")
    sc.require(reads[0].rdata == 0 and reads[0].slverr == 0, "the read before the first update did not return 0")
    sc.log(f"rst_n low at edges {release - low} to {release - 1}; first update at edge {first}")


def build(sc):
    sc.start()
    sc.configure(adapt=1, step=STEP, delay=DELAY, mix=0, rtz=0)
    sc.wait()
    sc.source = lit(sc)
    sc.run(100)

    # Adaptation off for one transfer
    freeze_briefly(sc)
    sc.run(60)

    # Short clk resets while errors pair with samples 31 cycles old
    for low in (1, 3):
        reset_briefly(sc, low)
        sc.run(60)

    # Freeze, let the refresh land, and read a spread of accumulators
    sc.write(CONTROL, control(0, STEP, DELAY))
    sc.wait()
    sc.run(sc.entries + 10)
    sc.require(sc.tables_match_accumulators(), "tables differ from the accumulators after the freeze")
    sc.require(all(ACC_MIN < value < ACC_MAX for value in sc.model.acc), "an accumulator saturated")
    for index in range(0, sc.entries, 5):
        sc.read_acc(index)
    sc.wait()
