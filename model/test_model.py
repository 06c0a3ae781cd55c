import itertools
import sys
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cca_model as model  # noqa: E402
import signals  # noqa: E402
import tables  # noqa: E402

Z_LIMIT = (1 << 15) - 1
THRESHOLD_095 = round(0.95 * (1 << 16))


def subchannel_energy(sample_i, sample_q, taps, frame):
    metrics = model.by_subchannel(model.channelizer(sample_i, sample_q, taps))
    return metrics["energy"][frame]


def within(values, low, high):
    return int(np.min(values)) >= low and int(np.max(values)) <= high


# TABLES
def test_package_is_current():
    assert tables.PACKAGE_PATH.read_text() == tables.package_text()


def test_tables_fit_sixteen_bits():
    for taps in tables.TAPS_RANGE:
        table = np.array(tables.COEFFICIENTS[taps])
        assert within(table, -Z_LIMIT, Z_LIMIT)
        assert 512 * np.abs(table).sum(axis=1).max() < 1 << 25
    assert within(np.array(tables.ROTATION + tables.TWIDDLE), -Z_LIMIT, Z_LIMIT)


def test_fft_matches_a_dft():
    generator = np.random.default_rng(3)
    r_re = generator.integers(-20000, 20000, size=(64, 16))
    r_im = generator.integers(-20000, 20000, size=(64, 16))
    x_re, x_im, _ = model.fft(r_re, r_im)
    reference = np.fft.fft(r_re + 1j * r_im, axis=1)
    assert np.max(np.abs(reference - (x_re + 1j * x_im))) < 16


# SUBCHANNEL MAP
# A tone at each subchannel centre: the energy of every other subchannel over
# the second 4 us interval, clear of the start, is at least 30 dB below that
# of the tone's own.
def test_tone_lands_in_its_subchannel():
    worst = -np.inf
    for taps in tables.TAPS_RANGE:
        for subchannel in range(16):
            energy = subchannel_energy(*signals.subchannel_tone(subchannel, 16 * 160, amplitude=300), taps, 159)
            others = np.delete(energy, subchannel)
            assert energy[subchannel] > 0
            ratio = 10 * np.log10(max(int(others.max()), 1) / int(energy[subchannel]))
            assert ratio <= -30, (taps, subchannel, ratio)
            worst = max(worst, ratio)
    print(f"tone: worst other subchannel {worst:.1f} dB (limit -30)")


# LEVEL DROP
# Strong noise then weak noise: the window power averages both ends of the
# lag, so |C| stays within P and packet detect at 0.95 never fires.
def test_level_drop_never_detects():
    taps = 8
    strong_frames = 64
    weak_frames = 96
    chains = []
    for c in range(4):
        strong = signals.noise(16 * strong_frames, 300, seed=10 + c)
        weak = signals.noise(16 * weak_frames, 30, seed=20 + c)
        chains.append((np.concatenate([strong[0], weak[0]]), np.concatenate([strong[1], weak[1]])))

    stages = model.channelizer_stages(*chains[0], taps)
    magnitude = np.sqrt(stages["c_re"].astype(float) ** 2 + stages["c_im"].astype(float) ** 2)
    excess = np.max(magnitude - stages["p"])
    after = slice(strong_frames, None)
    ratio = np.max(magnitude[after] / np.maximum(stages["p"][after], 1))
    assert excess <= 32 * 1.25, excess
    assert np.all(np.abs(stages["tc_re"]) <= stages["tp"])
    assert np.all(np.abs(stages["tc_im"]) <= stages["tp"])

    configuration = model.Configuration(pd_threshold=THRESHOLD_095, power_floor=0, ed_threshold=(1 << 22) - 1)
    words = model.engine(chains, [(0, configuration)], taps)
    assert len(words) == strong_frames + weak_frames
    assert all(model.word_fields(word)["pd"] == 0 for _, word in words)
    print(f"level drop: largest |C| - P {excess:.1f} (allowed 40), largest |C| / P after the drop {ratio:.2f}, "
          f"no packet detect in {len(words)} words")


# FULL-SCALE TRAINING FIELD
def test_training_field_full_scale():
    peaks = {"f": 0, "r": 0, "z": 0, "acc": 0}
    for taps in tables.TAPS_RANGE:
        for subchannel in (0, 5, 10, 15):
            for phase in np.linspace(0, np.pi / 2, 4):
                stages = model.channelizer_stages(*signals.training_field(subchannel, 16 * 96, phase=phase), taps)
                for name in ("f", "r", "z", "acc"):
                    peaks[name] = max(peaks[name], int(np.abs(stages[name + "_re"]).max()), int(np.abs(stages[name + "_im"]).max()))
    for name in ("f", "r", "z"):
        assert peaks[name] < Z_LIMIT, (name, peaks[name])
    assert peaks["acc"] < 1 << 25
    print("training field peaks: " + ", ".join(f"{name} {peaks[name]} of {Z_LIMIT}" for name in ("f", "r", "z"))
          + f", acc {peaks['acc']} of {1 << 25}")

    taps = 8
    subchannel = 6
    chains = [signals.training_field(subchannel, 16 * 120, phase=c) for c in range(4)]
    words = model.engine(chains, [(0, model.Configuration(pd_threshold=THRESHOLD_095))], taps)
    detected = [model.word_fields(word)["pd"] for m, word in words if m >= 48 + taps]
    assert all(pd >> subchannel & 1 for pd in detected)


# ENERGY SATURATION
def test_energy_saturates():
    taps = 8
    subchannel = 2
    stages = model.channelizer_stages(*signals.subchannel_tone(subchannel, 16 * 170), taps)
    column = tables.SUBCHANNEL_OF_BIN.index(subchannel)
    energy = stages["e"][:, column]
    saturated = np.flatnonzero(energy == model.ENERGY_MAX)
    assert saturated.size > 0
    first = int(saturated[0])
    assert first < 80
    assert np.all(energy[first:80] == model.ENERGY_MAX)
    assert energy[80] == stages["te"][80, column]
    assert np.all(energy[first + 80:160] == model.ENERGY_MAX)
    assert energy.max() == model.ENERGY_MAX

    metrics = model.by_subchannel(model.channelizer(*signals.subchannel_tone(subchannel, 16 * 170), taps))
    assert metrics["energy"][79, subchannel] == (1 << 20) - 1
    print(f"energy: E reaches 2**23 - 1 at frame {first} of the interval")


# FIELD WIDTHS
def width_cases():
    count = 16 * 200
    # Both parts at full scale, a square-wave tone at the centre of subchannel 8.
    angle = 2 * np.pi * 10 / 320 * np.arange(count)
    corners = [signals.quantize(512 * (np.sign(np.cos(angle + phase)) + 1j * np.sign(np.sin(angle + phase))))
               for phase in (0.1, np.pi / 8, np.pi / 4)]
    drop = [np.concatenate(pair) for pair in zip(signals.noise(count // 2, 300, 5), signals.noise(count // 2, 30, 6))]
    return [
        signals.noise(count, 1000, seed=1),
        signals.subchannel_tone(4, count),
        signals.training_field(11, count),
        *corners,
        tuple(drop),
        (np.full(count, -512), np.full(count, -512)),
    ]


def test_fields_within_widths():
    for taps in (6, 8, 12):
        for sample_i, sample_q in width_cases():
            assert within(sample_i, -512, 511) and within(sample_q, -512, 511)
            stages = model.channelizer_stages(sample_i, sample_q, taps)
            assert within(stages["acc_re"], -(1 << 25), (1 << 25) - 1)
            assert within(stages["acc_im"], -(1 << 25), (1 << 25) - 1)
            assert within(stages["v_parts"], -(1 << 18), (1 << 18) - 1)
            assert within(stages["tc_re"], -(1 << 18), (1 << 18) - 1)
            assert within(stages["tc_im"], -(1 << 18), (1 << 18) - 1)
            assert within(stages["tp"], 0, (1 << 18) - 1)
            assert within(stages["te"], 0, (1 << 19) - 1)
            assert within(stages["c_re"], -(1 << 22), (1 << 22) - 1)
            assert within(stages["c_im"], -(1 << 22), (1 << 22) - 1)
            assert within(stages["p"], 0, (1 << 23) - 1)
            assert within(stages["e"], 0, model.ENERGY_MAX)

            metrics = model.channelizer(sample_i, sample_q, taps)
            assert within(metrics["corr_re"], -(1 << 19), (1 << 19) - 1)
            assert within(metrics["corr_im"], -(1 << 19), (1 << 19) - 1)
            assert within(metrics["power"], 0, (1 << 20) - 1)
            assert within(metrics["energy"], 0, (1 << 20) - 1)
            assert within(metrics["subchannel"], 0, 15)


# DETECTOR RULES
def flat_metrics(frames, corr=0, power=0, energy=0):
    shape = (frames, 16)
    return {
        "subchannel": np.tile(np.array(model.SUBCHANNEL_OF_SLOT), (frames, 1)),
        "corr_re": np.full(shape, corr, dtype=np.int64),
        "corr_im": np.zeros(shape, dtype=np.int64),
        "power": np.full(shape, power, dtype=np.int64),
        "energy": np.full(shape, energy, dtype=np.int64),
    }


def test_detector_rules():
    frames = 200
    busy_chain = flat_metrics(frames, corr=500, power=1000, energy=100)
    quiet_chain = flat_metrics(frames)

    # words start with the first configuration
    threshold = model.Configuration(pd_threshold=THRESHOLD_095, power_floor=100, ed_threshold=1000, pifs_frames=3, primary=5)
    words = model.detector([busy_chain] + [quiet_chain] * 3, [(10, threshold)])
    assert words[0][0] == 10 and len(words) == frames - 10

    # packet detect needs P above the floor and |C| / P >= sqrt(0.95)
    fields = model.word_fields(words[0][1])
    assert fields["pd"] == 0xFFFF and fields["primary20"] == 1 and fields["primary160"] == 1

    # energy detect from the running and then the completed interval
    fading_chain = flat_metrics(frames)
    fading_chain["energy"][:80] = 300
    energy_only = model.Configuration(pd_threshold=0xFFFF, ed_threshold=200, pifs_frames=3)
    words = dict(model.detector([fading_chain] + [quiet_chain] * 3, [(0, energy_only)]))
    assert all(model.word_fields(words[m])["ed"] == 0xFFFF for m in range(160))
    assert all(model.word_fields(words[m])["ed"] == 0 for m in range(160, frames))

    # chain mask applies at the configured frame and idle counts from there
    masked = model.Configuration(chain_mask=0b1110, pd_threshold=THRESHOLD_095, ed_threshold=1, pifs_frames=3)
    words = dict(model.detector([busy_chain] + [quiet_chain] * 3, [(0, threshold), (50, masked)]))
    assert model.word_fields(words[49])["pd"] == 0xFFFF
    assert model.word_fields(words[50])["pd"] == 0
    assert model.word_fields(words[50])["puncture"] == 0xFFFE
    assert model.word_fields(words[51])["puncture"] == 0xFFFE
    assert model.word_fields(words[52])["puncture"] == 0

    # primary groups
    busy = [False] * 16
    busy[9] = True
    assert model.primary_busy(busy, 8) == 0b1110
    assert model.primary_busy(busy, 9) == 0b1111
    assert model.primary_busy(busy, 3) == 0b0000
    assert model.primary_busy(busy, 12) == 0b1000


# PACKET-DETECT HANGOVER
# Subchannel 3 of chain 0 correlates in every frame but the dips. PIFS is 0
# and energy detect is out of reach, so busy and the bitmap follow pd alone.
DIP_SUBCHANNEL = 3


def dip_chains(frames, dips):
    chain = flat_metrics(frames)
    slot = model.SUBCHANNEL_OF_SLOT.index(DIP_SUBCHANNEL)
    chain["power"][:, slot] = 1000
    chain["corr_re"][:, slot] = 500
    for m in dips:
        chain["corr_re"][m, slot] = 100
    return [chain] + [flat_metrics(frames)] * 3


def dip_configuration(**fields):
    settings = dict(pd_threshold=THRESHOLD_095, power_floor=100, ed_threshold=(1 << 22) - 1, pifs_frames=0, primary=0)
    settings.update(fields)
    return model.Configuration(**settings)


def subchannel_bits(words, name, subchannel=DIP_SUBCHANNEL):
    return [model.word_fields(word)[name] >> subchannel & 1 for _, word in words]


def test_one_frame_dip_reads_busy():
    words = model.detector(dip_chains(40, [20]), [(0, dip_configuration(primary=DIP_SUBCHANNEL))])
    assert subchannel_bits(words, "pd") == [1] * 40
    assert all(model.word_fields(word)["primary20"] == 1 for _, word in words)

    # the bitmap bit of another primary follows the same busy
    words = model.detector(dip_chains(40, [20]), [(0, dip_configuration())])
    assert subchannel_bits(words, "puncture") == [1] * 40
    assert all(model.word_fields(word)["primary40"] == 0 and model.word_fields(word)["primary80"] == 1
               for _, word in words)


def test_two_frame_dip_reads_idle_in_the_second():
    words = model.detector(dip_chains(40, [20, 21]), [(0, dip_configuration())])
    expected = [1] * 40
    expected[21] = 0
    assert subchannel_bits(words, "pd") == expected
    assert subchannel_bits(words, "puncture") == expected


def test_idle_timer_starts_after_the_hangover_frame():
    chains = dip_chains(40, range(20, 40))
    words = model.detector(chains, [(0, dip_configuration(pifs_frames=3))])
    assert subchannel_bits(words, "pd")[18:23] == [1, 1, 1, 0, 0]
    assert subchannel_bits(words, "puncture")[18:26] == [1, 1, 1, 1, 1, 0, 0, 0]


# The first frame of a configuration takes no hangover, even when the
# configuration repeats the values before it.
def test_new_configuration_drops_the_hangover():
    settings = dip_configuration()
    chains = dip_chains(40, [20])
    words = model.detector(chains, [(0, settings), (20, dip_configuration())])
    assert subchannel_bits(words, "pd")[19:22] == [1, 0, 1]
    words = model.detector(chains, [(0, settings), (20, settings)])
    assert subchannel_bits(words, "pd")[19:22] == [1, 0, 1]
    words = model.detector(chains, [(0, settings), (21, settings)])
    assert subchannel_bits(words, "pd")[19:22] == [1, 1, 1]

    # no chain enabled: zero sums and no hangover from the frame before
    words = dict(model.detector(chains, [(0, settings), (10, dip_configuration(chain_mask=0)),
                                         (12, settings)]))
    assert [model.word_fields(words[m])["pd"] for m in range(9, 14)] == [8, 0, 0, 8, 8]


# A word from before the first configuration is not issued, and a run of
# the model starts from the reset state, so its first frame has no hangover.
def test_first_frame_after_reset_has_no_hangover():
    words = model.detector(dip_chains(40, [10]), [(10, dip_configuration())])
    assert words[0][0] == 10
    assert subchannel_bits(words, "pd")[:2] == [0, 1]


# PRIMARY NEVER PUNCTURED
def test_primary_is_never_punctured():
    busy_chain = flat_metrics(20, corr=500, power=1000)
    chains = [busy_chain] + [flat_metrics(20)] * 3
    words = model.detector(chains, [(0, dip_configuration(primary=6)), (10, dip_configuration(primary=9))])
    for m, word in words:
        fields = model.word_fields(word)
        primary = 6 if m < 10 else 9
        assert fields["pd"] == 0xFFFF and fields["primary20"] == 1
        assert fields["puncture"] == 0xFFFF & ~(1 << primary)
    assert model.cca_word(0, 0, 0xFFFF & ~(1 << 6), 0) >> 32 + 6 & 1 == 0


# DETECTOR PORTS
def port_cycles(chains):
    """Cycles at the detector's ports, one for each slot, with every chain in step."""
    frames = chains[0]["power"].shape[0]
    cycles = []
    for m in range(frames):
        for slot in range(16):
            cycles.append([tuple(int(chain[name][m, slot]) for name in model.METRIC_FIELDS) for chain in chains])
    return cycles


def cycle_of(frame, subchannel):
    return 16 * frame + model.SUBCHANNEL_OF_SLOT.index(subchannel)


def drop(cycles, index, chain=1):
    cycles[index] = list(cycles[index])
    cycles[index][chain] = None


def port_bits(words, name, subchannel=DIP_SUBCHANNEL):
    return [model.word_fields(word)[name] >> subchannel & 1 for _, word, _ in words]


def test_cycles_match_frames():
    chains = dip_chains(40, [12, 20, 21])
    chains[2] = flat_metrics(40, corr=-300, power=700, energy=90)
    schedule = [(0, dip_configuration()), (12, dip_configuration(chain_mask=0b0101, pifs_frames=3)),
                (20, dip_configuration(primary=3))]
    words, dropped, applied = model.detector_cycles(port_cycles(chains), [(16 * m, config) for m, config in schedule])
    assert dropped == [] and applied == [0, 16 * 12, 16 * 20]
    assert [(m, word) for m, word, _ in words] == model.detector(chains, schedule)
    assert [last for _, _, last in words] == [16 * m + 15 for m in range(40)]


def test_dropped_cycle_keeps_its_subchannel():
    chains = dip_chains(30, range(10, 30))
    cycles = port_cycles(chains)
    configurations = [(0, dip_configuration(pifs_frames=3))]
    words, _, _ = model.detector_cycles(cycles, configurations)
    assert port_bits(words, "pd")[8:12] == [1, 1, 1, 0]
    assert port_bits(words, "puncture")[10:15] == [1, 1, 1, 0, 0]

    # the idle counter and the bits stand still for a frame
    drop(cycles, cycle_of(12, DIP_SUBCHANNEL))
    words, dropped, _ = model.detector_cycles(cycles, configurations)
    assert dropped == [cycle_of(12, DIP_SUBCHANNEL)]
    assert port_bits(words, "puncture")[10:15] == [1, 1, 1, 1, 0]
    assert [last for _, _, last in words] == [16 * m + 15 for m in range(30)]

    # the hangover bit too: a frame dropped after a detection reads busy
    cycles = port_cycles(chains)
    drop(cycles, cycle_of(10, DIP_SUBCHANNEL))
    words, _, _ = model.detector_cycles(cycles, configurations)
    assert port_bits(words, "pd")[8:13] == [1, 1, 1, 1, 0]


# Slot 15 of the first frame of a configuration is dropped, and the flag
# must still clear, so the next frame takes its hangover.
def test_first_frame_ends_on_a_dropped_sixteenth_cycle():
    assert model.SUBCHANNEL_OF_SLOT[15] != DIP_SUBCHANNEL
    chains = dip_chains(20, [11])
    cycles = port_cycles(chains)
    drop(cycles, 16 * 10 + 15)
    words, dropped, applied = model.detector_cycles(cycles, [(0, dip_configuration()), (160, dip_configuration())])
    assert dropped == [16 * 10 + 15] and applied == [0, 160]
    assert port_bits(words, "pd")[9:13] == [1, 1, 1, 1]


# A subchannel dropped in the first frame of a configuration keeps the
# earlier configuration's hangover into the second frame.
def test_dropped_in_first_frame_keeps_the_earlier_hangover():
    chains = dip_chains(20, [10, 11])
    configurations = [(0, dip_configuration()), (160, dip_configuration())]
    words, _, _ = model.detector_cycles(port_cycles(chains), configurations)
    assert port_bits(words, "pd")[9:13] == [1, 0, 0, 1]
    cycles = port_cycles(chains)
    drop(cycles, cycle_of(10, DIP_SUBCHANNEL))
    words, _, _ = model.detector_cycles(cycles, configurations)
    assert port_bits(words, "pd")[9:13] == [1, 1, 1, 1]


# With no chain enabled chain 0 paces the frames, and a strobe of another
# chain alone is no cycle of the detector.
def test_no_chain_enabled():
    chains = dip_chains(10, [])
    cycles = port_cycles(chains)
    for index in range(40, 160, 7):
        cycles.insert(index, [None, (0, 1, 1, 1, 1), None, None])
    words, dropped, _ = model.detector_cycles(cycles, [(0, dip_configuration(chain_mask=0, ed_threshold=0, pifs_frames=3))])
    assert dropped == [] and len(words) == 10
    assert all(model.word_fields(word)["pd"] == 0 and model.word_fields(word)["ed"] == 0xFFFF for _, word, _ in words)


# A chain enabled in the mask but late by one cycle makes two dropped
# cycles, and every later frame ends one metric early.
def test_late_chain_shifts_the_frames():
    chains = dip_chains(6, [])
    cycles = port_cycles(chains)
    index = 16 * 2 + 4
    late = cycles[index][3]
    cycles[index] = cycles[index][:3] + [None]
    cycles.insert(index + 1, [None, None, None, late])
    words, dropped, _ = model.detector_cycles(cycles, [(0, dip_configuration())])
    assert dropped == [index, index + 1]
    assert [last for _, _, last in words] == [15, 31, 47, 63, 79, 95]
    assert model.word_fields(words[3][1])["pd"] == 1 << DIP_SUBCHANNEL


# Completed energy is taken at the end of frame 79 from each subchannel's
# own metric, so a dropped one keeps the interval before.
def test_dropped_cycle_keeps_the_completed_energy():
    chains = [flat_metrics(84)] * 4
    chains[0] = flat_metrics(84, energy=300)
    chains[0]["energy"][80:] = 0
    cycles = port_cycles(chains)
    drop(cycles, cycle_of(79, 5))
    words, _, _ = model.detector_cycles(cycles, [(0, dip_configuration(ed_threshold=250))])
    assert [model.word_fields(word)["ed"] for _, word, _ in words[78:84]] == [0xFFFF] * 2 + [0xFFFF & ~(1 << 5)] * 4


# INPUT ALIGNER
def rate_intervals(count, pace):
    if pace == 320:
        return [((n + 1) * 425) // 128 - (n * 425) // 128 for n in range(count)]
    return [pace] * count


def stream(count, pace, delays, tail=12):
    """Arrivals of count samples per chain and the launch cycle of each, with idle cycles after the last."""
    arrivals, launches = model.arrival_cycles(rate_intervals(count - 1, pace), delays)
    return arrivals + [0] * tail, launches


def in_one_set(numbers):
    return len({number for number in numbers if number is not None}) == 1


def enable_at(arrivals, cycle, before, after=0xF):
    return [before if t < cycle else after for t in range(len(arrivals))]


# Chain 3 enabled at every cycle of two sample intervals, in step and with
# its own lead or lag of one cycle, must join a set of its own sample number.
def check_joins(delays, pace):
    arrivals, launches = stream(60, pace, delays)
    for cycle in range(int(launches[20]), int(launches[22]) + 1):
        sets, error = model.aligner(arrivals, enable_at(arrivals, cycle, 0x7), [True] * len(arrivals), members=0x7)
        joined = [numbers for _, numbers in sets if numbers[3] is not None]
        assert joined and all(in_one_set(numbers) for _, numbers in sets), (delays, pace, cycle)
        assert joined[-1][3] == 59 and not error, (delays, pace, cycle)
        first = joined[0][3]
        assert 20 <= first <= 23
        assert [numbers[0] for numbers in joined] == list(range(first, 60))


def test_aligner_joins_in_step():
    for pace in (3, 320):
        check_joins([0, 0, 0, 0], pace)


def test_aligner_joins_a_chain_that_leads_by_one():
    for pace in (3, 320):
        check_joins([1, 1, 1, 0], pace)


def test_aligner_joins_a_chain_that_lags_by_one():
    for pace in (3, 320):
        check_joins([0, 0, 0, 1], pace)


# At a spacing of three a chain that lags by two looks like one that leads
# by one, so it joins one set late. The sets then go on one sample apart
# without an error, and its last sample is dropped with the error once the
# traffic stops.
def test_aligner_lag_of_two_joins_one_set_late():
    arrivals, launches = stream(40, 3, [0, 0, 0, 2])
    for cycle in range(int(launches[10]), int(launches[12]) + 1):
        masks = enable_at(arrivals, cycle, 0x7)
        sets, error = model.aligner(arrivals, masks, [True] * len(arrivals), members=0x7)
        joined = [numbers for _, numbers in sets if numbers[3] is not None]
        assert joined and all(numbers[0] == numbers[3] + 1 for numbers in joined)
        assert error
        stopped = int(launches[-1]) + 2
        _, error = model.aligner(arrivals[:stopped], masks[:stopped], [True] * stopped, members=0x7)
        assert not error


# A core ready edge in every cycle around a set whose chains 2 and 3 lag by
# two: the first set taken holds one sample number, it comes within one
# sample interval of the edge, and no error shows after the traffic stops.
def test_aligner_ready_edge_inside_a_set():
    arrivals, launches = stream(80, 320, [0, 0, 2, 2])
    masks = [0xF] * len(arrivals)
    for edge in range(int(launches[30]), int(launches[34]) + 1):
        sets, error = model.aligner(arrivals, masks, [t >= edge for t in range(len(arrivals))], members=0xF)
        assert all(in_one_set(numbers) and None not in numbers for _, numbers in sets)
        assert sets[0][0] - edge < 4 and sets[-1][1][0] == 79 and not error
        first = sets[0][1][0]
        assert int(launches[first - 1]) + 3 < edge <= int(launches[first]) + 3


# Beyond the tolerated skew every member's oldest sample is dropped, and
# the error counts only while the core takes samples.
def test_aligner_counts_drops_only_while_taking():
    arrivals, launches = stream(30, 3, [0, 0, 0, 3])
    masks = [0xF] * len(arrivals)
    sets, error = model.aligner(arrivals, masks, [False] * len(arrivals), members=0xF)
    assert sets == [] and not error
    sets, error = model.aligner(arrivals, masks, [True] * len(arrivals), members=0xF)
    assert all(numbers[0] == numbers[3] + 1 for _, numbers in sets) and error


# A mask of 0 makes every cycle a pause, so a first mask that arrives in
# traffic makes every enabled chain a member at once. In step all four pair
# from the next sample. Chains 0 and 1, whose first samples came before the
# mask and two cycles ahead of chains 2 and 3, are paired one sample ahead.
def test_aligner_first_mask_in_traffic():
    arrivals, launches = stream(30, 320, [0, 0, 0, 0])
    for cycle in range(int(launches[5]), int(launches[7]) + 1):
        sets, error = model.aligner(arrivals, enable_at(arrivals, cycle, 0x0), [True] * len(arrivals))
        assert all(in_one_set(numbers) and None not in numbers for _, numbers in sets) and not error
    arrivals, launches = stream(30, 3, [0, 0, 2, 2])
    sets, error = model.aligner(arrivals, enable_at(arrivals, 2, 0x0), [True] * len(arrivals))
    assert all(numbers[0] == numbers[2] + 1 for _, numbers in sets) and error


# PAUSE RULE
def lagging(late, lag=2):
    return [lag if c == late else 0 for c in range(4)]


def restart(pace, first_delays, second_delays, count=30, gap=20):
    """Two streams of count samples with gap idle cycles after the first one's last arrival, and the cycle that starts the second."""
    first, _ = model.arrival_cycles(rate_intervals(count - 1, pace), first_delays)
    second, _ = model.arrival_cycles(rate_intervals(count - 1, pace), second_delays)
    return first + [0] * gap + second + [0] * 12, len(first) + gap


def numbered_sets(count):
    return [(n,) * 4 for n in range(count)]


# Both resets leave the aligner as after a pause, and the first mask arrives
# while no chain sends. Chains that then start together, with any skew of up
# to two cycles, pair from their first samples, and no sample is left over
# when the traffic stops.
def test_aligner_power_up_start():
    count = 40
    for pace in (3, 320):
        for delays in itertools.product(range(3), repeat=4):
            if min(delays) != 0:
                continue
            arrivals, _ = stream(count, pace, list(delays))
            arrivals = [0] * 6 + arrivals
            sets, error = model.aligner(arrivals, enable_at(arrivals, 3, 0x0), [True] * len(arrivals))
            assert [numbers for _, numbers in sets] == numbered_sets(count) and not error, (pace, delays)


# CHAIN_MASK goes to 0 and back to 0xF while the chains are paused, the second
# write reaching the aligner in every cycle of the pause. The chains, chain 3
# two cycles behind, start again from their own next samples.
def test_aligner_mask_cleared_and_set_in_a_pause():
    count = 30
    for pace in (3, 320):
        arrivals, resumed = restart(pace, lagging(3), lagging(3), count)
        cleared = resumed - 16
        for written in range(cleared + 1, resumed + 1):
            masks = [0x0 if cleared <= t < written else 0xF for t in range(len(arrivals))]
            sets, error = model.aligner(arrivals, masks, [True] * len(arrivals))
            assert [numbers for _, numbers in sets] == numbered_sets(2 * count) and not error, (pace, written)


# Chain 3 is out of the mask while the others send, with chain 3 in step or
# sending unheard two cycles behind, and its bit is set in every cycle of a
# pause. From the restart it is in every set with its own sample number.
def test_aligner_bit_set_in_a_pause():
    count = 30
    for pace in (3, 320):
        for before in ([0, 0, 0, 0], lagging(3)):
            arrivals, resumed = restart(pace, before, lagging(3), count)
            for written in range(resumed - 18, resumed + 1):
                masks = enable_at(arrivals, written, 0x7)
                sets, error = model.aligner(arrivals, masks, [True] * len(arrivals))
                expected = [(n, n, n, None) for n in range(count)] + numbered_sets(2 * count)[count:]
                assert [numbers for _, numbers in sets] == expected and not error, (pace, before, written)


# At one sample in three or four cycles no run of pause reaches four cycles,
# so a chain two cycles behind whose bit is set in traffic still joins by the
# joining rule alone, one set late, at either pace.
def test_aligner_lag_of_two_in_traffic_joins_late():
    for pace in (3, 4, 320):
        arrivals, launches = stream(40, pace, lagging(3))
        for cycle in range(int(launches[10]), int(launches[12]) + 1):
            sets, error = model.aligner(arrivals, enable_at(arrivals, cycle, 0x7), [True] * len(arrivals),
                                        members=0x7, pause=0)
            joined = [numbers for _, numbers in sets if numbers[3] is not None]
            assert joined and all(numbers[0] == numbers[3] + 1 for numbers in joined), (pace, cycle)
            assert error


# A chain two cycles ahead whose bit is set in traffic joins the members' set
# that holds the sample before its own, where the members' samples come three
# cycles apart, so it joins one set early. Four cycles apart it starts the
# next set and pairs in step.
def test_aligner_lead_of_two_in_traffic():
    delays = [2, 2, 2, 0]
    arrivals, launches = stream(40, 3, delays)
    for cycle in range(int(launches[10]), int(launches[12]) + 1):
        sets, error = model.aligner(arrivals, enable_at(arrivals, cycle, 0x7), [True] * len(arrivals),
                                    members=0x7, pause=0)
        joined = [numbers for _, numbers in sets if numbers[3] is not None]
        assert joined and all(numbers[3] == numbers[0] + 1 for numbers in joined), cycle
        assert error
    arrivals, launches = stream(40, 4, delays)
    for cycle in range(int(launches[10]), int(launches[12]) + 1):
        sets, error = model.aligner(arrivals, enable_at(arrivals, cycle, 0x7), [True] * len(arrivals),
                                    members=0x7, pause=0)
        joined = [numbers for _, numbers in sets if numbers[3] is not None]
        assert joined and all(in_one_set(numbers) for _, numbers in sets) and not error, cycle


# Chain 3 is enabled and sends nothing. Samples five cycles apart leave three
# cycles of pause between sets, and it stays out. Six cycles apart leave
# four, it becomes a member, and the next set waits for it and is dropped.
def test_aligner_pause_of_four_cycles():
    arrivals, _ = stream(20, 5, [0, 0, 0, 0])
    arrivals = [valid & 0x7 for valid in arrivals]
    sets, error = model.aligner(arrivals, [0xF] * len(arrivals), [True] * len(arrivals), members=0x7, pause=0)
    assert [numbers for _, numbers in sets] == [(n, n, n, None) for n in range(20)] and not error
    arrivals, _ = stream(20, 6, [0, 0, 0, 0])
    arrivals = [valid & 0x7 for valid in arrivals]
    for pause in (0, 3):
        sets, error = model.aligner(arrivals, [0xF] * len(arrivals), [True] * len(arrivals), members=0x7, pause=pause)
        assert [numbers for _, numbers in sets] == [(0, 0, 0, None)] and error

    # four cycles of pause just before the first samples count too
    sets, error = model.aligner(arrivals, [0xF] * len(arrivals), [True] * len(arrivals), members=0x7, pause=4)
    assert sets == [] and error


# Two samples of one chain less than three cycles apart: the second waits
# from its own input cycle and is dropped with the error when the others'
# next samples come three cycles after it. A third sample within the same
# two cycles finds the buffer full, which counts in its own cycle.
def test_aligner_early_sample_and_full_buffer():
    arrivals = [0xF, 0, 0x1, 0, 0, 0xE, 0, 0, 0, 0, 0]
    sets, error = model.aligner(arrivals, [0xF] * len(arrivals), [True] * len(arrivals), members=0xF)
    assert [numbers for _, numbers in sets] == [(0, 0, 0, 0)] and error
    only_third = [t == 2 for t in range(8)]
    arrivals = [0x1, 0x1, 0x3, 0, 0, 0, 0, 0]
    sets, error = model.aligner(arrivals, [0x3] * 8, only_third, members=0x3)
    assert sets == [] and error
    arrivals = [0x1, 0x1, 0x2, 0, 0, 0, 0, 0]
    sets, error = model.aligner(arrivals, [0x3] * 8, only_third, members=0x3)
    assert sets == [] and not error
    sets, error = model.aligner(arrivals, [0x3] * 8, [True] * 8, members=0x3)
    assert [numbers for _, numbers in sets] == [(0, 0, None, None)] and error


# With no member no set is released, and a cleared bit empties the buffer at once.
def test_aligner_mask_clear():
    arrivals, launches = stream(20, 3, [0, 0, 0, 0])
    sets, error = model.aligner(arrivals, [0x0] * len(arrivals), [True] * len(arrivals), members=0xF)
    assert sets == [] and not error
    masks = enable_at(arrivals, int(launches[10]) + 1, 0xF, 0x7)
    sets, error = model.aligner(arrivals, masks, [True] * len(arrivals), members=0xF)
    assert [numbers[3] for _, numbers in sets] == list(range(10)) + [None] * 10 and not error


def test_word_fields_round_trip():
    word = model.cca_word(0x1234, 0xABCD, 0x0F0F, 0b1010)
    assert word < 1 << 52
    assert model.word_fields(word) == {"pd": 0x1234, "ed": 0xABCD, "puncture": 0x0F0F,
                                       "primary20": 0, "primary40": 1, "primary80": 0, "primary160": 1}


def main():
    failed = 0
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_") and callable(function)]
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed or not tests else 0


if __name__ == "__main__":
    sys.exit(main())
