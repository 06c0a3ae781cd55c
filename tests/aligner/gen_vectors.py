#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import cca_model as model  # noqa: E402

CHAINS = model.CHAINS
ALL_CHAINS = (1 << CHAINS) - 1
POWER_UP_CYCLES = 3

# Traffic is made in bursts of one pace and one skew per chain, with pauses
# between them. 425/128 cycles a sample is 320 Msps at 1.0625 GHz.
BURST_SAMPLES = (8, 80)
PAUSE_CYCLES = (1, 40)
PACES = (3, 4, 5, 6, 320, 320, "random")
TOLERATED_SKEW = 2
DROP_SKEW = 5

# Chances per sample
MISSED = 0.004
JITTER = 0.005
EXTRA = 0.003
WIDE_SKEW = 0.1
SILENT_CHAIN = 0.1  # of the bursts

# Chances per cycle
MASK_FLIP = 1 / 70
MASK_RESTORE = 1 / 500
ACCEPT_DROP = 1 / 150
ACCEPT_RETURN = 1 / 25
CORE_RESET = 1 / 300
PAIRING_RESET = 0.35  # of the core resets
ENDS_BEFORE_SAMPLE = 0.7  # of the core resets
TEST_WINDOW = 1 / 300


def intervals(rng, pace, count):
    if pace == 320:
        return [((n + 1) * 425) // 128 - (n * 425) // 128 for n in range(count)]
    if pace == "random":
        return [rng.randint(3, 6) for _ in range(count)]
    return [pace] * count


def traffic(rng, cycles):
    """Per-cycle 4-bit arrivals."""
    arrivals = [0] * cycles

    def mark(chain, cycle):
        if 0 <= cycle < cycles:
            arrivals[cycle] |= 1 << chain

    launch = POWER_UP_CYCLES + rng.randint(0, 8)
    while launch < cycles:
        count = rng.randint(*BURST_SAMPLES)
        skew = [rng.randint(0, TOLERATED_SKEW) for _ in range(CHAINS)]
        if rng.random() < WIDE_SKEW:
            skew[rng.randrange(CHAINS)] = rng.randint(TOLERATED_SKEW + 1, DROP_SKEW)
        silent = rng.randrange(CHAINS) if rng.random() < SILENT_CHAIN else None
        for interval in intervals(rng, rng.choice(PACES), count):
            for c in range(CHAINS):
                chance = rng.random()
                if chance < MISSED or c == silent:
                    continue
                cycle = launch + skew[c]
                if chance < MISSED + JITTER:
                    cycle += rng.choice((-1, 1))
                mark(c, cycle)
                if rng.random() < EXTRA:
                    mark(c, cycle + rng.randint(1, 2))
            launch += interval
        if rng.random() < 0.7:
            launch += rng.randint(*PAUSE_CYCLES)
    return arrivals


def controls(rng, arrivals):
    """Per-cycle resets, test enable, accepting, configured and the driven chain mask."""
    cycles = len(arrivals)
    core = [1] * cycles
    pairing = [1] * cycles
    configured = [1] * cycles
    accepting = [1] * cycles
    test_enable = [0] * cycles
    chain_mask = [0] * cycles

    # power-up
    for t in range(POWER_UP_CYCLES):
        core[t] = pairing[t] = 0
    for t in range(POWER_UP_CYCLES + rng.randint(0, 20)):
        configured[t] = 0

    # core resets, some with the pairing reset
    resets = 0
    joint = 0
    for start in range(POWER_UP_CYCLES, cycles):
        if rng.random() >= CORE_RESET:
            continue
        length = rng.randint(1, 4)
        t = start
        if rng.random() < ENDS_BEFORE_SAMPLE:
            after = next((u for u in range(start + length, cycles) if arrivals[u]), cycles)
            t = after - length
        resets += 1
        for u in range(t, min(t + length, cycles)):
            core[u] = 0
        if rng.random() < PAIRING_RESET:
            joint += 1
            first = rng.randrange(length)
            for u in range(t + first, min(t + rng.randint(first + 1, length), cycles)):
                pairing[u] = 0
        for u in range(t, min(t + length + rng.randint(0, 40), cycles)):
            configured[u] = 0

    # mask, accepting and test windows
    mask = ALL_CHAINS
    accept = 1
    window = 0
    for t in range(cycles):
        if configured[t]:
            if t > 0 and not configured[t - 1] and rng.random() < 0.5:
                mask = rng.randint(0, ALL_CHAINS)
            if rng.random() < MASK_FLIP:
                mask ^= 1 << rng.randrange(CHAINS)
            if rng.random() < MASK_RESTORE:
                mask = ALL_CHAINS
            chain_mask[t] = mask
        else:
            # ignored while unconfigured
            chain_mask[t] = rng.randint(0, ALL_CHAINS)
        if rng.random() < (ACCEPT_DROP if accept else ACCEPT_RETURN):
            accept ^= 1
        accepting[t] = accept
        if window == 0 and rng.random() < TEST_WINDOW:
            window = rng.randint(1, 8)
        if window:
            test_enable[t] = 1
            window -= 1
    return core, pairing, configured, accepting, test_enable, chain_mask, resets, joint


def aligner_masks(pairing, configured, chain_mask):
    """The aligner's mask: the core's chain mask, or the one it kept while unconfigured."""
    masks = []
    kept = 0
    for t in range(len(pairing)):
        mask = chain_mask[t] if configured[t] else kept
        masks.append(mask)
        kept = mask if pairing[t] else 0
    return masks


def segments(pairing):
    """Runs of cycles between pairing resets, each of which starts the aligner afresh."""
    runs = []
    start = None
    for t, level in enumerate(pairing + [0]):
        if level and start is None:
            start = t
        elif not level and start is not None:
            runs.append((start, t))
            start = None
    return runs


def main():
    parser = argparse.ArgumentParser(description="Write the input aligner's unit vectors from the model.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=20000)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    cycles = arguments.cycles
    arrivals = traffic(rng, cycles)
    core, pairing, configured, accepting, test_enable, chain_mask, resets, joint = controls(rng, arrivals)
    masks = aligner_masks(pairing, configured, chain_mask)
    sample_i = [[rng.randrange(1 << 10) for _ in range(cycles)] for _ in range(CHAINS)]
    sample_q = [[rng.randrange(1 << 10) for _ in range(cycles)] for _ in range(CHAINS)]
    # The top holds the pairing reset only while the core reset acts, so the
    # outputs in a pairing reset cycle are those of the core reset.
    if any(core[t] and not pairing[t] for t in range(cycles)):
        sys.exit("gen_vectors: a pairing reset outside a core reset")

    # model, afresh after each pairing reset
    released = [None] * cycles
    dropped = [False] * cycles
    data = [None] * cycles
    for start, end in segments(pairing):
        arrived = [[t for t in range(start, end) if arrivals[t] >> c & 1] for c in range(CHAINS)]
        steps = model.aligner_cycles(arrivals[start:end], masks[start:end])
        for t, (numbers, drop) in enumerate(steps, start):
            released[t] = numbers
            dropped[t] = drop
            if numbers is not None:
                data[t] = [(0, 0) if n is None else (sample_i[c][arrived[c][n]], sample_q[c][arrived[c][n]])
                           for c, n in enumerate(numbers)]

    # port expectations after each cycle's edge
    error = 0
    taken = 0
    error_cycles = 0
    folder = arguments.folder
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "stimulus.hex", "w") as stimulus, open(folder / "expected.hex", "w") as expected:
        for t in range(cycles):
            valid = 0
            if not core[t]:
                error = 0
            else:
                valid = int(bool(accepting[t]) and released[t] is not None)
                if accepting[t] and dropped[t]:
                    error = 1
            taken += valid
            error_cycles += error

            word = pairing[t]
            for bit in (core[t], test_enable[t], accepting[t], configured[t]):
                word = word << 1 | bit
            word = word << 4 | chain_mask[t]
            word = word << 4 | arrivals[t]
            for values in (sample_i, sample_q):
                for c in reversed(range(CHAINS)):
                    word = word << 10 | values[c][t]
            stimulus.write(f"{word:024x}\n")

            word = (ALL_CHAINS if valid else 0) << 1 | error
            for part in (0, 1):
                for c in reversed(range(CHAINS)):
                    word = word << 10 | (data[t][c][part] if valid else 0)
            expected.write(f"{word:022x}\n")

    joins = sum(bin(masks[t] & ~masks[t - 1]).count("1") for t in range(1, cycles) if pairing[t - 1])
    sets = sum(numbers is not None for numbers in released)
    drops = sum(dropped)
    print(f"aligner vectors: seed {arguments.seed}, {cycles} cycles, {sets} sets released, {taken} taken, "
          f"{joins} mask bits set, {drops} drop cycles, {error_cycles} cycles with the error, "
          f"{resets} core resets, {joint} with the pairing reset")


if __name__ == "__main__":
    main()
