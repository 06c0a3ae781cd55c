import numpy as np

from tables import COEFFICIENTS, ROTATION, SUBCHANNEL_OF_BIN, TWIDDLE

BRANCHES = 16
BIT_REVERSED = [0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15]
SUBCHANNEL_OF_SLOT = [SUBCHANNEL_OF_BIN[k] for k in BIT_REVERSED]

FILTER_SHIFT = 9
ROTATION_SHIFT = 14
TWIDDLE_SHIFT = 14
FFT_SHIFT = 4
Z_BITS = 16
LAG = 16
WINDOW = 32
PRODUCT_SHIFT = 14
ENERGY_TERM_SHIFT = 12
ENERGY_FRAMES = 80
ENERGY_MAX = (1 << 23) - 1
CORR_SHIFT = 4
POWER_SHIFT = 3
ENERGY_SHIFT = 3
SUM_BITS = 22
IDLE_MAX = 4095


# ARITHMETIC
def rnd(x, s):
    return (x + (1 << (s - 1))) >> s


def sat(x, w):
    limit = (1 << (w - 1)) - 1
    return np.clip(x, -limit, limit)


def complex_multiply(a_re, a_im, b_re, b_im):
    return a_re * b_re - a_im * b_im, a_re * b_im + a_im * b_re


def times_minus_j(re, im, power):
    power %= 4
    if power == 0:
        return re, im
    if power == 1:
        return im, -re
    if power == 2:
        return -re, -im
    return -im, re


# POLYPHASE FILTER
def polyphase(sample_i, sample_q, taps):
    frames = len(sample_i) // BRANCHES
    x_re = np.asarray(sample_i[:frames * BRANCHES], dtype=np.int64).reshape(frames, BRANCHES)
    x_im = np.asarray(sample_q[:frames * BRANCHES], dtype=np.int64).reshape(frames, BRANCHES)
    table = np.array(COEFFICIENTS[taps], dtype=np.int64)

    acc_re = np.zeros((frames, BRANCHES), dtype=np.int64)
    acc_im = np.zeros((frames, BRANCHES), dtype=np.int64)
    for t in range(taps):
        if t >= frames:
            break
        acc_re[t:] += table[:, t] * x_re[:frames - t]
        acc_im[t:] += table[:, t] * x_im[:frames - t]
    return acc_re, acc_im


# HALF-BIN ROTATION
def rotate(f_re, f_im):
    rot_re = np.array([re for re, _ in ROTATION], dtype=np.int64)
    rot_im = np.array([im for _, im in ROTATION], dtype=np.int64)
    p_re, p_im = complex_multiply(f_re, f_im, rot_re, rot_im)
    return sat(rnd(p_re, ROTATION_SHIFT), Z_BITS), sat(rnd(p_im, ROTATION_SHIFT), Z_BITS)


# FFT
# Radix-2^2 decimation in frequency, exact butterflies, one rounded twiddle stage.
def fft(r_re, r_im):
    frames = r_re.shape[0]
    v_re = {}
    v_im = {}
    for k1 in range(2):
        for k2 in range(2):
            for n3 in range(4):
                u_re = np.zeros(frames, dtype=np.int64)
                u_im = np.zeros(frames, dtype=np.int64)
                for n1 in range(2):
                    for n2 in range(2):
                        n = 8 * n1 + 4 * n2 + n3
                        sign = (-1) ** (n1 * k1 + n2 * k2)
                        a_re, a_im = times_minus_j(r_re[:, n], r_im[:, n], n2 * k1)
                        u_re += sign * a_re
                        u_im += sign * a_im
                tw_re, tw_im = TWIDDLE[n3 * (k1 + 2 * k2)]
                p_re, p_im = complex_multiply(u_re, u_im, tw_re, tw_im)
                v_re[k1, k2, n3] = rnd(p_re, TWIDDLE_SHIFT)
                v_im[k1, k2, n3] = rnd(p_im, TWIDDLE_SHIFT)

    x_re = np.zeros((frames, BRANCHES), dtype=np.int64)
    x_im = np.zeros((frames, BRANCHES), dtype=np.int64)
    for k1 in range(2):
        for k2 in range(2):
            for k3 in range(2):
                for k4 in range(2):
                    k = k1 + 2 * k2 + 4 * k3 + 8 * k4
                    for n3a in range(2):
                        for n3b in range(2):
                            sign = (-1) ** (n3a * k3 + n3b * k4)
                            a_re, a_im = times_minus_j(v_re[k1, k2, 2 * n3a + n3b], v_im[k1, k2, 2 * n3a + n3b], n3b * k3)
                            x_re[:, k] += sign * a_re
                            x_im[:, k] += sign * a_im
    v_parts = np.stack([v_re[key] for key in v_re] + [v_im[key] for key in v_im], axis=1)
    return x_re, x_im, v_parts


def window_sum(terms):
    frames = terms.shape[0]
    running = np.cumsum(terms, axis=0)
    leaving = np.zeros_like(running)
    leaving[WINDOW:] = running[:max(frames - WINDOW, 0)]
    return running - leaving


def energy_sum(terms):
    frames = terms.shape[0]
    energy = np.zeros_like(terms)
    current = np.zeros(terms.shape[1], dtype=np.int64)
    for m in range(frames):
        if m % ENERGY_FRAMES == 0:
            current = terms[m].copy()
        else:
            current = np.minimum(current + terms[m], ENERGY_MAX)
        energy[m] = current
    return energy


# CHANNELIZER
def channelizer_stages(sample_i, sample_q, taps):
    """All intermediate values of one chain, indexed [frame, bin] (f and r by [frame, branch])."""
    acc_re, acc_im = polyphase(sample_i, sample_q, taps)
    f_re = sat(rnd(acc_re, FILTER_SHIFT), Z_BITS)
    f_im = sat(rnd(acc_im, FILTER_SHIFT), Z_BITS)
    r_re, r_im = rotate(f_re, f_im)
    x_re, x_im, v_parts = fft(r_re, r_im)
    z_re = sat(rnd(x_re, FFT_SHIFT), Z_BITS)
    z_im = sat(rnd(x_im, FFT_SHIFT), Z_BITS)

    frames = z_re.shape[0]
    d_re = np.zeros_like(z_re)
    d_im = np.zeros_like(z_im)
    d_re[LAG:] = z_re[:max(frames - LAG, 0)]
    d_im[LAG:] = z_im[:max(frames - LAG, 0)]

    prod_re = z_re * d_re + z_im * d_im
    prod_im = z_im * d_re - z_re * d_im
    tc_re = rnd(prod_re, PRODUCT_SHIFT)
    tc_im = rnd(prod_im, PRODUCT_SHIFT)
    z_power = z_re * z_re + z_im * z_im
    d_power = d_re * d_re + d_im * d_im
    tp = rnd((z_power + d_power) >> 1, PRODUCT_SHIFT)
    te = rnd(z_power, ENERGY_TERM_SHIFT)

    return {
        "acc_re": acc_re, "acc_im": acc_im,
        "f_re": f_re, "f_im": f_im,
        "r_re": r_re, "r_im": r_im,
        "v_parts": v_parts,
        "x_re": x_re, "x_im": x_im,
        "z_re": z_re, "z_im": z_im,
        "tc_re": tc_re, "tc_im": tc_im, "tp": tp, "te": te,
        "c_re": window_sum(tc_re), "c_im": window_sum(tc_im),
        "p": window_sum(tp), "e": energy_sum(te),
    }


# METRIC STREAM
# Record arrays of one chain, shape [frame, slot], slot in emission order.
METRIC_FIELDS = ("subchannel", "corr_re", "corr_im", "power", "energy")


def channelizer(sample_i, sample_q, taps):
    """Metrics of every complete frame, as arrays [frame, slot] in emission order.

    Slot j of frame m is bin BIT_REVERSED[j]. It leaves the FFT with sample
    16 m + 15 + j, so n samples give n - 15 metrics; this function returns
    complete frames only.
    """
    stages = channelizer_stages(sample_i, sample_q, taps)
    frames = stages["p"].shape[0]
    metrics = {
        "subchannel": np.tile(np.array(SUBCHANNEL_OF_SLOT, dtype=np.int64), (frames, 1)),
        "corr_re": stages["c_re"][:, BIT_REVERSED] >> CORR_SHIFT,
        "corr_im": stages["c_im"][:, BIT_REVERSED] >> CORR_SHIFT,
        "power": stages["p"][:, BIT_REVERSED] >> POWER_SHIFT,
        "energy": stages["e"][:, BIT_REVERSED] >> ENERGY_SHIFT,
    }
    return metrics


def metric_records(metrics):
    """The same metrics as a flat list of tuples (frame, subchannel, corr_re, corr_im, power, energy)."""
    frames = metrics["power"].shape[0]
    records = []
    for m in range(frames):
        for slot in range(BRANCHES):
            records.append((m,) + tuple(int(metrics[name][m, slot]) for name in METRIC_FIELDS))
    return records


def by_subchannel(metrics):
    """Reorders [frame, slot] arrays to [frame, subchannel]."""
    order = np.argsort(np.array(SUBCHANNEL_OF_SLOT))
    return {name: values[:, order] for name, values in metrics.items()}


# DETECTOR
class Configuration:
    """Detector settings, with the register file's reset values as defaults."""

    def __init__(self, chain_mask=0xF, pd_threshold=0x4000, power_floor=0x40,
                 ed_threshold=0x10000, pifs_frames=500, primary=0):
        self.chain_mask = chain_mask
        self.pd_threshold = pd_threshold
        self.power_floor = power_floor
        self.ed_threshold = ed_threshold
        self.pifs_frames = pifs_frames
        self.primary = primary

    def __repr__(self):
        return (f"Configuration(chain_mask={self.chain_mask:#x}, pd_threshold={self.pd_threshold:#x}, "
                f"power_floor={self.power_floor:#x}, ed_threshold={self.ed_threshold:#x}, "
                f"pifs_frames={self.pifs_frames}, primary={self.primary})")


def cca_word(pd, ed, puncture, primary_busy):
    """Packs 16-bit pd, ed and puncture masks and the 4 primary bits (20, 40, 80, 160)."""
    return (pd & 0xFFFF) | (ed & 0xFFFF) << 16 | (puncture & 0xFFFF) << 32 | (primary_busy & 0xF) << 48


def word_fields(word):
    return {
        "pd": word & 0xFFFF,
        "ed": word >> 16 & 0xFFFF,
        "puncture": word >> 32 & 0xFFFF,
        "primary20": word >> 48 & 1,
        "primary40": word >> 49 & 1,
        "primary80": word >> 50 & 1,
        "primary160": word >> 51 & 1,
    }


def mask_of(bits):
    return sum(1 << s for s in range(BRANCHES) if bits[s])


def primary_busy(busy, primary):
    result = 0
    for position, width in enumerate((1, 2, 4, 8)):
        first = width * (primary // width)
        if any(busy[first:first + width]):
            result |= 1 << position
    return result


def detector(chain_metrics, configurations):
    """CCA words [(frame, word)] from four chains' metrics.

    chain_metrics holds one channelizer() result per chain, all with the same
    frame count. configurations is a list of (frame, Configuration): each one
    applies from the boundary before that frame on, and words start at the
    first of them. Every entry is a new configuration, even with the values
    of the one before, so its first frame takes no packet-detect hangover.
    The aligner never lets the channelizers' strobes differ, so no cycle is
    dropped here; detector_cycles() takes the detector's own ports.
    """
    frames = min(metrics["power"].shape[0] for metrics in chain_metrics)
    chains = [by_subchannel(metrics) for metrics in chain_metrics]
    schedule = sorted(configurations, key=lambda item: item[0])

    completed_energy = np.zeros(BRANCHES, dtype=np.int64)
    idle = np.zeros(BRANCHES, dtype=np.int64)
    hangover = np.zeros(BRANCHES, dtype=bool)
    configuration = None
    next_configuration = 0
    words = []

    for m in range(frames):
        fresh = False
        while next_configuration < len(schedule) and schedule[next_configuration][0] <= m:
            configuration = schedule[next_configuration][1]
            next_configuration += 1
            fresh = True
        if configuration is None:
            continue

        # sums over enabled chains
        corr_re = np.zeros(BRANCHES, dtype=np.int64)
        corr_im = np.zeros(BRANCHES, dtype=np.int64)
        power = np.zeros(BRANCHES, dtype=np.int64)
        energy = np.zeros(BRANCHES, dtype=np.int64)
        for c, chain in enumerate(chains):
            if configuration.chain_mask >> c & 1:
                corr_re += chain["corr_re"][m]
                corr_im += chain["corr_im"][m]
                power += chain["power"][m]
                energy += chain["energy"][m]

        # packet and energy detect
        magnitude = corr_re * corr_re + corr_im * corr_im
        assert magnitude.max() < 1 << 42 and power.max() < 1 << SUM_BITS
        detected = (power > configuration.power_floor) & (magnitude * (1 << 18) >= configuration.pd_threshold * power * power)
        ed = (energy >= configuration.ed_threshold) | (completed_energy >= configuration.ed_threshold)

        # hangover of one frame, none into a new configuration
        pd = detected | (hangover & (not fresh))
        hangover = detected
        busy = pd | ed

        # idle timers and completed energy
        idle = np.where(busy, 0, np.minimum(idle + 1, IDLE_MAX))
        if m % ENERGY_FRAMES == ENERGY_FRAMES - 1:
            completed_energy = energy.copy()

        # the primary is never punctured
        puncture = busy | (idle < configuration.pifs_frames)
        puncture[configuration.primary] = False
        words.append((m, cca_word(mask_of(pd), mask_of(ed), mask_of(puncture),
                                  primary_busy(list(busy), configuration.primary))))
    return words


# DETECTOR PORTS
def detector_cycles(cycles, configurations):
    """CCA words from the metric cycles at the detector's ports, dropped cycles included.

    cycles lists the cycles in which any chain strobes, in order, each as four
    entries, one a chain: None without a strobe, or (subchannel, corr_re,
    corr_im, power, energy). configurations is a list of (index,
    Configuration): the detector holds that configuration before cycle index
    and applies it at the first frame boundary at or after that cycle. Every
    entry is a new configuration, and of several at one boundary the last
    applies. Before the first configuration every chain must strobe in the
    same cycles with the same subchannel, because the mask is not yet known.

    Returns (words, dropped, applied): words as (frame, word, index of the
    frame's last cycle), dropped as the indices of the cycles dropped for
    alignment, and applied as the indices of the cycles that start a frame
    under a new configuration.
    """
    schedule = sorted(configurations, key=lambda item: item[0])
    completed_energy = [0] * BRANCHES
    idle = [0] * BRANCHES
    hangover = [False] * BRANCHES
    pd_bits = [False] * BRANCHES
    ed_bits = [False] * BRANCHES
    puncture_bits = [False] * BRANCHES
    configuration = None
    next_configuration = 0
    fresh = False
    position = 0
    frame = 0
    words = []
    dropped = []
    applied = []

    for index, chains in enumerate(cycles):
        if position == 0:
            while next_configuration < len(schedule) and schedule[next_configuration][0] <= index:
                configuration = schedule[next_configuration][1]
                next_configuration += 1
                fresh = True

        # strobe and alignment over the enabled chains
        if configuration is None:
            if any(entry is None for entry in chains) or len({entry[0] for entry in chains}) != 1:
                raise ValueError(f"cycle {index}: chains out of step before the first configuration")
            aligned = True
        else:
            enabled = [c for c in range(len(chains)) if configuration.chain_mask >> c & 1]
            if not enabled:
                if chains[0] is None:
                    continue
                aligned = True
                subchannel = chains[0][0]
            else:
                if all(chains[c] is None for c in enabled):
                    continue
                aligned = (all(chains[c] is not None for c in enabled)
                           and len({chains[c][0] for c in enabled}) == 1)
                if aligned:
                    subchannel = chains[enabled[0]][0]

        if fresh and position == 0:
            applied.append(index)

        # a dropped cycle counts towards its frame and changes no subchannel
        if not aligned:
            dropped.append(index)
        elif configuration is not None:
            corr_re = sum(chains[c][1] for c in enabled)
            corr_im = sum(chains[c][2] for c in enabled)
            power = sum(chains[c][3] for c in enabled)
            energy = sum(chains[c][4] for c in enabled)
            assert power < 1 << SUM_BITS and energy < 1 << SUM_BITS
            assert -(1 << SUM_BITS - 1) <= min(corr_re, corr_im) and max(corr_re, corr_im) < 1 << SUM_BITS - 1
            s = subchannel
            detected = (power > configuration.power_floor
                        and (corr_re * corr_re + corr_im * corr_im) * (1 << 18) >= configuration.pd_threshold * power * power)
            ed = energy >= configuration.ed_threshold or completed_energy[s] >= configuration.ed_threshold
            pd = detected or (hangover[s] and not fresh)
            busy = pd or ed
            hangover[s] = detected
            idle[s] = 0 if busy else min(idle[s] + 1, IDLE_MAX)
            if frame % ENERGY_FRAMES == ENERGY_FRAMES - 1:
                completed_energy[s] = energy
            pd_bits[s] = pd
            ed_bits[s] = ed
            puncture_bits[s] = busy or idle[s] < configuration.pifs_frames

        # the sixteenth cycle ends the frame, dropped or not
        position += 1
        if position == BRANCHES:
            if configuration is not None:
                busy_bits = [pd_bits[s] or ed_bits[s] for s in range(BRANCHES)]
                puncture = mask_of(puncture_bits) & ~(1 << configuration.primary)
                word = cca_word(mask_of(pd_bits), mask_of(ed_bits), puncture,
                                primary_busy(busy_bits, configuration.primary))
                words.append((frame, word, index))
            position = 0
            fresh = False
            frame += 1
    return words, dropped, applied


# INPUT ALIGNER
CHAINS = 4
BUFFER_DEPTH = 2
SET_SPACING = 3
SKEW_WAIT = 3
PAUSE_CYCLES = 4


def aligner_cycles(arrivals, masks, members=0, pause=PAUSE_CYCLES):
    """The input aligner cycle by cycle, whether or not the core takes sets.

    Cycle t holds arrivals[t], a 4-bit value of the chains whose samples
    reach the aligner from the top's input register, and masks[t], the
    aligner's mask. members gives the chains that take part in sets before
    cycle 0, with empty buffers, and pause the cycles of pause that end just
    before cycle 0, of which four or more count as four. The defaults are the
    aligner as both resets together leave it. Each chain's samples are
    numbered from 0 in order of arrival, dropped ones included.

    Yields (numbers, dropped) for each cycle: numbers is None, or for a set
    released in that cycle the sample number of each member and None for
    every other chain, and dropped is true when a skew or full-buffer drop
    happened in that cycle.
    """
    member = [bool(members >> c & 1) for c in range(CHAINS)]
    held = [[] for _ in range(CHAINS)]
    arrived = [0] * CHAINS
    last_release = None

    for t, (valid, mask) in enumerate(zip(arrivals, masks)):
        # a cleared bit takes the chain out at once
        for c in range(CHAINS):
            if not mask >> c & 1:
                member[c] = False
                held[c] = []
        current = [c for c in range(CHAINS) if member[c]]
        holding = [c for c in current if held[c]]
        oldest = min((held[c][0][1] for c in holding), default=None)
        release = (bool(current) and len(holding) == len(current)
                   and (last_release is None or t - last_release >= SET_SPACING))

        # joining at a set boundary
        joined = []
        for c in range(CHAINS):
            if member[c] or not (mask >> c & 1 and valid >> c & 1):
                continue
            if oldest is None:
                joined.append(c)
            elif oldest == t - 1:
                joined.append(c)
                release = False
            elif release:
                joined.append(c)

        # a pause is a cycle without an enabled chain's sample or a held one
        paused = pause >= PAUSE_CYCLES
        pause_cycle = (valid & mask) == 0 and not holding
        pause = min(pause + 1, PAUSE_CYCLES) if pause_cycle else 0

        # release, or drop beyond the tolerated skew
        stale = any(t - held[c][0][1] >= SKEW_WAIT for c in holding)
        skew_drop = not release and stale and len(holding) < len(current)
        numbers = None
        if release:
            numbers = tuple(held[c][0][0] if member[c] else None for c in range(CHAINS))
            last_release = t
        if release or skew_drop:
            for c in holding:
                held[c].pop(0)
        dropped = skew_drop

        # arrivals
        for c in joined:
            member[c] = True
        for c in range(CHAINS):
            if not valid >> c & 1:
                continue
            number = arrived[c]
            arrived[c] += 1
            if not member[c]:
                continue
            if len(held[c]) == BUFFER_DEPTH:
                dropped = True
                continue
            held[c].append((number, t))

        # after four cycles of pause every enabled chain is a member from the next cycle
        if paused:
            for c in range(CHAINS):
                if mask >> c & 1:
                    member[c] = True
        yield numbers, dropped


def aligner(arrivals, masks, taking, members=0, pause=PAUSE_CYCLES):
    """Sets that the core takes from the input aligner.

    The arguments are those of aligner_cycles, with taking[t] true while the
    core is ready and bist_mode is 0 in cycle t.

    Returns (sets, error): sets as (cycle, numbers) for each set released
    while the core takes samples, and error true when a skew or full-buffer
    drop happened while the core took samples.
    """
    sets = []
    error = False
    for t, ((numbers, dropped), take) in enumerate(zip(aligner_cycles(arrivals, masks, members, pause), taking)):
        if take and numbers is not None:
            sets.append((t, numbers))
        if take and dropped:
            error = True
    return sets, error


def arrival_cycles(intervals, delays):
    """Per-cycle arrivals of a stream whose sample n + 1 comes intervals[n]
    cycles after sample n, with each chain late by its own delay."""
    launches = np.concatenate([[0], np.cumsum(intervals)]).astype(np.int64)
    arrivals = [0] * (int(launches[-1]) + max(delays) + 1)
    for c, delay in enumerate(delays):
        for launch in launches:
            arrivals[int(launch) + delay] |= 1 << c
    return arrivals, launches


# WHOLE ENGINE
def engine(chain_samples, configurations, taps):
    """CCA words from the samples that the four channelizers receive.

    chain_samples is a list of four (sample_i, sample_q) pairs, as the aligner
    releases them (zero for a chain that its mask disables).
    """
    chain_metrics = [channelizer(sample_i, sample_q, taps) for sample_i, sample_q in chain_samples]
    return detector(chain_metrics, configurations)
