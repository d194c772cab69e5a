#!/usr/bin/env python3
import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import brx_model as bm
import schedule
import signals as sg

PRE_BPSK = 0x6836
PRE_QPSK = 0xA54DFED3

SCENARIOS = ["live", "detect", "acquire", "cancel", "workload", "backpressure", "overflow", "timing"]

FILE_WIDTHS = {
    "meta.hex": 32,
    "regs.hex": 44,
    "coef.hex": 16,
    "rx.hex": 24,
    "live.hex": 32,
    "dsc.hex": 64,
    "dec.hex": 64,
    "rpl.hex": 68,
    "clean.hex": 32,
    "truth.hex": 48,
    "bursts.hex": 48,
}

# noise power in a channel is 0.895 sigma^2 for this prototype, and the
# detector window adds 16 samples of |X|^2 / 4096
CHANNEL_NOISE_PER_SIGMA2 = 0.895
WINDOW_PER_SIGMA2 = 16 * CHANNEL_NOISE_PER_SIGMA2 / 4096


def window_estimate(sigma):
    return int(round(WINDOW_PER_SIGMA2 * sigma * sigma))


class Case:

    def __init__(self, name, frames, seed):
        self.name = name
        self.frames = frames
        self.tail = 4
        self.seed = seed
        self.sigma = 0.0
        self.noise_init = bm.REG_RESET[bm.REG_NOISE_INIT]
        self.ctrl = 0x3
        self.det_thr = bm.REG_RESET[bm.REG_DET_THR]
        self.pre_len = 15
        self.bursts = []
        self.extra = {}
        self.decisions = []
        self.storm = (0, 0)
        self.stall_free = False
        self.lone = []
        self.truth = []
        self.clean = None
        self.rng = sg.Random(seed)
        self.notes = []

    def regs(self):
        return [
            (bm.REG_CTRL, self.ctrl),
            (bm.REG_DET_THR, self.det_thr),
            (bm.REG_NOISE_INIT, self.noise_init),
            (bm.REG_PRE_BPSK, PRE_BPSK),
            (bm.REG_PRE_QPSK, PRE_QPSK),
            (bm.REG_PRE_LEN, self.pre_len),
        ]

    def burst(self, channel, start, length, qpsk, offset, amplitude):
        preamble = sg.preamble_bits(PRE_BPSK, PRE_QPSK, qpsk, min(length, self.pre_len + 1))
        data = self.rng.symbols(length - len(preamble), qpsk)
        burst = {
            "channel": channel,
            "start": start,
            "length": length,
            "qpsk": qpsk,
            "offset": offset,
            "amplitude": amplitude,
            "phase": 2 * math.pi * self.rng.uniform(),
            "symbols": preamble + data,
        }
        self.bursts.append(burst)
        return burst

    def decide(self, burst, send, amplitude, length=None, start=None):
        length = burst["length"] if length is None else length
        decision = {
            "channel": burst["channel"],
            "start": (burst["start"] if start is None else start) & 0xFFFF,
            "length": length,
            "qpsk": burst["qpsk"],
            "frequency": int(round(burst["offset"] * 8192)),
            "amplitude": amplitude,
            "symbols": burst["symbols"][:length],
            "send": send,
        }
        if not -4096 <= decision["frequency"] < 4096:
            raise ValueError("burst frequency does not fit the decision")
        self.decisions.append(decision)
        return decision

    def wave(self, sigma=None):
        samples = 16 * self.frames
        sigma = self.sigma if sigma is None else sigma
        if callable(sigma) or sigma:
            wave = sg.noise(samples, sigma, self.seed + 1)
        else:
            wave = np.zeros(samples, dtype=complex)
        for burst in self.bursts:
            wave = wave + sg.burst_wave(samples, burst)
        for m, value in self.extra.items():
            wave[m] = value
        return wave

    def rx(self, sigma=None):
        samples, clipped = sg.quantize(self.wave(sigma))
        return samples, clipped

    def run(self, coef, frames=None, sigma=None):
        rx, clipped = self.rx(sigma)
        block = bm.run(rx, coef, self.regs(), self.decisions, frames or self.frames)
        return block, rx, clipped


# timing survey

START_TOLERANCE = 1
# frames either side of the model's estimate of a slot's release
SLOT_SPREAD = 2
# the detector needs a floor of several units of e, so the strongest levels
# lower the noise only to sigma 50
SURVEY_LEVELS = [(3, 100.0), (4, 100.0), (6, 100.0), (12, 100.0), (100, 100.0), (1000, 50.0),
                 (20000, 50.0)]
SURVEY_OFFSETS = [-8.25, -7.9, -3.3, 0.0, 4.1, 6.8, 7.25]


def frequency_truth(burst):
    return int(round(burst["offset"] * 8192))


# the bench's bounds on the bursts of truth.hex (bits 36:35 and 43:37); the
# specification's limits hold without noise and are smaller
def frequency_tolerance(frequency):
    if -448 <= frequency <= 384:
        return 16
    if -512 <= frequency <= 448:
        return 24
    return 48


def descriptor_frequency(result):
    return (result["hypothesis"] - 8) * 64 + result["fine"]


def level_amplitude(ratio, sigma):
    # the burst alone gives a window of amplitude^2 / 16, the noise WINDOW_PER_SIGMA2 sigma^2
    return math.sqrt(16 * ratio * WINDOW_PER_SIGMA2) * sigma


def threshold_starts(noise=256, first_level=400):
    # a noiseless burst at the lowest level that the detector finds, in steps
    # of 2, in a channel whose floor is held by a constant sample, at every
    # phase of b
    leads = []
    for phase in range(4):
        start = 60 + phase
        for level in range(first_level, 4 * noise, 2):
            detector = bm.Detector(16 * ((noise * noise) >> 12))
            found = None
            for frame in range(start + 24):
                value = level if frame >= start else noise
                events = detector.frame(frame, [(value, 0)] + [(noise, 0)] * 31, 1, 64, 32)
                if events and found is None:
                    found = events[0][1]
            if found is not None:
                leads.append(start - found)
                break
        else:
            leads.append(None)
    return leads


def check_threshold_starts():
    # the floor rises while the window fills, so the weakest burst fires one
    # block before its first whole window whenever b is not block aligned
    leads = threshold_starts()
    if leads != [0, 1, 2, 3]:
        raise ValueError("bursts at the threshold give b - s %s, not 0 .. 3 by phase" % leads)


def survey_trial(job):
    ratio, sigma, seed, phase, qpsk, offset = job
    coef = sg.prototype()
    start = 40 + phase
    case = Case("survey", frames=start + 112, seed=seed)
    case.sigma = sigma
    case.noise_init = window_estimate(sigma)
    # channel 0 comes first at every block end, so a strong burst's leakage
    # into other channels never takes its slot
    burst = case.burst(0, start, 24, qpsk, offset / 128, level_amplitude(ratio, sigma))
    block, _, _ = case.run(coef)
    slots = [slot for slot in block.acquisitions if slot["channel"] == 0]
    if not slots:
        return ("missed",)
    slot = slots[0]
    if slot["event"] < start - 8:
        return ("early",)
    if "result" not in slot:
        return ("missed",)
    frequency = frequency_truth(burst)
    error = descriptor_frequency(slot["result"]) - frequency
    return ("found", start - slot["start"], slot["found"] - start, frequency, error)


def survey(threads):
    import multiprocessing
    jobs = []
    for ratio, sigma in SURVEY_LEVELS:
        for seed in range(4):
            for phase in range(4):
                for qpsk in (False, True):
                    for offset in SURVEY_OFFSETS:
                        jobs.append((ratio, sigma, 1000 * seed + 100 * phase + 10 * int(qpsk)
                                     + SURVEY_OFFSETS.index(offset), phase, qpsk, offset))
    with multiprocessing.Pool(threads) as pool:
        results = pool.map(survey_trial, jobs)
    print("R dB, detected of bursts (early events), b - s range, outside %d .. %d, "
          "s' - b inside the range, largest frequency error by tolerance band"
          % (bm.SEARCH_FIRST, bm.SEARCH_LAST))
    for ratio, sigma in SURVEY_LEVELS:
        rows = [result for job, result in zip(jobs, results) if job[:2] == (ratio, sigma)]
        found = [row for row in rows if row[0] == "found"]
        early = sum(1 for row in rows if row[0] == "early")
        leads = [row[1] for row in found]
        inside = [row for row in found if bm.SEARCH_FIRST <= row[1] <= bm.SEARCH_LAST]
        errors = {}
        for row in inside:
            errors[row[2]] = errors.get(row[2], 0) + 1
        bands = {}
        for row in inside:
            band = frequency_tolerance(row[3])
            bands[band] = max(bands.get(band, 0), abs(row[4]))
        print("  %6d %5.1f  %3d of %3d (%d)  %+d .. %+d  outside %d  start %s  frequency %s"
              % (ratio, 10 * math.log10(ratio), len(found), len(rows), early, min(leads), max(leads),
                 len(found) - len(inside), dict(sorted(errors.items())),
                 ", ".join("%d: %d" % (band, bands[band]) for band in sorted(bands))))


# frequency survey over whole bands (specification, section "Acquisition",
# paragraph "Tolerances"): lone noiseless bursts at every f of the outer band,
# at every level of R >= 4 in channel 0 and at one level in every channel,
# and bursts in noise at every eighth f, at every level of R >= 4 in channel
# 0; each at all four phases of b and with both preambles

BANDS = [(-448, 384), (-512, 448), (-544, 480)]
BAND_LEVELS = [level for level in SURVEY_LEVELS if level[0] >= 4]
BAND_CHANNEL_LEVEL = (12, 100.0)
BAND_NOISE_SEEDS = 6
BAND_NOISE_STEP = 8


def band_trial(job):
    ratio, sigma, noisy, seed, phase, qpsk, frequency, channel = job
    coef = sg.prototype()
    start = 40 + phase
    case = Case("bands", frames=start + 112, seed=seed)
    case.sigma = sigma if noisy else 0.0
    # the floor starts where noise of this sigma holds it, with or without the noise
    case.noise_init = window_estimate(sigma)
    case.burst(channel, start, 24, qpsk, frequency / 8192.0, level_amplitude(ratio, sigma))
    block, _, _ = case.run(coef)
    slots = [slot for slot in block.acquisitions if slot["channel"] == channel]
    if not slots:
        return ("missed",)
    slot = slots[0]
    if slot["event"] < start - 8:
        return ("early",)
    if "result" not in slot:
        return ("missed",)
    lead = start - slot["start"]
    if not bm.SEARCH_FIRST <= lead <= bm.SEARCH_LAST:
        return ("outside",)
    error = descriptor_frequency(slot["result"]) - frequency
    return ("found", bm.frame_diff(slot["found"], start), error)


def band_jobs():
    first, last = BANDS[-1]
    jobs = []

    def noiseless(ratio, sigma, frequency, phase, qpsk, channel):
        # seeds differ from trial to trial, so the carrier phase and the data
        # symbols after the preamble differ too
        seed = ((((ratio * 2048 + frequency + 1024) * 4 + phase) * 2 + int(qpsk)) * 32 + channel) * 2 + 1
        jobs.append((ratio, sigma, False, seed, phase, qpsk, frequency, channel))

    for ratio, sigma in BAND_LEVELS:
        for frequency in range(first, last + 1):
            for phase in range(4):
                for qpsk in (False, True):
                    noiseless(ratio, sigma, frequency, phase, qpsk, 0)
        for frequency in range(first, last + 1, BAND_NOISE_STEP):
            for seed in range(BAND_NOISE_SEEDS):
                for phase in range(4):
                    for qpsk in (False, True):
                        jobs.append((ratio, sigma, True, 1000 * seed + 100 * phase + 10 * int(qpsk)
                                     + 7919 * (frequency + 4096) + ratio, phase, qpsk, frequency, 0))
    ratio, sigma = BAND_CHANNEL_LEVEL
    for channel in range(1, 32):
        for frequency in range(first, last + 1):
            for phase in range(4):
                for qpsk in (False, True):
                    noiseless(ratio, sigma, frequency, phase, qpsk, channel)
    return jobs


def band_table(rows):
    # rows of (job, result): the bursts, those found in the searched range, the
    # range of s' - b, and by band the bursts, the largest error, an f where
    # it occurs and the number of errors over 16
    found = [(job, result) for job, result in rows if result[0] == "found"]
    starts = [result[1] for _, result in found]
    bands = []
    for first, last in BANDS:
        inside = [(job, result) for job, result in found if first <= job[6] <= last]
        worst = max(inside, key=lambda row: abs(row[1][2]))
        bands.append((first, last, len(inside), abs(worst[1][2]), worst[0][6],
                      sum(1 for _, result in inside if abs(result[2]) > 16)))
    # the bursts whose start is more than a frame off: f, s' - b and the error
    wrong = sorted((job[6], result[1], result[2]) for job, result in found if abs(result[1]) > 1)
    near = [(job, result) for job, result in found if abs(result[1]) <= 1]
    near_worst = []
    for first, last in BANDS:
        inside = [abs(result[2]) for job, result in near if first <= job[6] <= last]
        near_worst.append(max(inside))
    return len(rows), len(found), (min(starts), max(starts)), bands, wrong, near_worst


def band_survey(threads):
    import multiprocessing
    jobs = band_jobs()
    with multiprocessing.Pool(threads) as pool:
        results = pool.map(band_trial, jobs, chunksize=64)
    rows = list(zip(jobs, results))
    first, last = BANDS[-1]
    print("frequency survey: lone bursts of 24 symbols, Lp = 16, b = 40 .. 43, both preambles")
    print("noiseless: every f of %d .. %d, channel 0 at each level and every channel at R = %d"
          % (first, last, BAND_CHANNEL_LEVEL[0]))
    print("noise: every %dth f of %d .. %d, %d seeds, channel 0" % (BAND_NOISE_STEP, first, last, BAND_NOISE_SEEDS))
    print("set, R, sigma: bursts, found in the searched range, s' - b; then by band: "
          "bursts, largest |error| (at f), errors over 16")
    sets = []
    for noisy in (False, True):
        name = "noise" if noisy else "noiseless"
        for ratio, sigma in BAND_LEVELS:
            sets.append(("%s, ch 0" % name, ratio, sigma,
                         [row for row in rows if row[0][:3] == (ratio, sigma, noisy) and row[0][7] == 0]))
        sets.append(("%s, ch 0" % name, "all", "",
                     [row for row in rows if row[0][2] == noisy and row[0][7] == 0]))
        if not noisy:
            ratio, sigma = BAND_CHANNEL_LEVEL
            sets.append(("noiseless, ch 0-31", ratio, sigma,
                         [row for row in rows if row[0][:3] == (ratio, sigma, False)]))
            sets.append(("noiseless, all", "all", "", [row for row in rows if not row[0][2]]))
    for name, ratio, sigma, subset in sets:
        sent, found, starts, bands, wrong, near_worst = band_table(subset)
        print("  %-18s %5s %5s: %6d, %6d, %+d .. %+d; %s" % (
            name, ratio, sigma, sent, found, starts[0], starts[1],
            "; ".join("%d .. %d: %d, %d (%d), %d" % band for band in bands)))
        if wrong:
            print("  %-18s %5s %5s  start more than a frame off (f, s' - b, error): %s; "
                  "largest errors by band of the others: %s"
                  % ("", "", "", ", ".join("(%d, %+d, %+d)" % row for row in wrong),
                     ", ".join("%d" % worst for worst in near_worst)))


# amplitude search

def first_event(block, channel, after=0):
    for event in block.events:
        if event["channel"] == channel and event["frame"] >= after:
            return event
    return None


def search_amplitude(case, burst, coef, accept, low, high, frames, steps=14):
    # accept(amplitude) is monotonic: False below some level, True above
    for _ in range(steps):
        middle = math.sqrt(low * high)
        burst["amplitude"] = middle
        block, _, _ = case.run(coef, frames)
        if accept(block):
            high = middle
        else:
            low = middle
    return low, high


def align_burst(case, burst, coef, low, high):
    # the preamble is only wiped correctly when the detector's start s = n - 15
    # falls on the burst's first symbol, which holds for a narrow band of levels
    channel = burst["channel"]
    start = burst["start"]
    frames = start + 16
    after = start - 20

    def at_or_before(target):
        def accept(block):
            event = first_event(block, channel, after)
            return event is not None and bm.frame_diff(event["start"], target) <= 0
        return accept

    _, lower = search_amplitude(case, burst, coef, at_or_before(start), low, high, frames)
    _, upper = search_amplitude(case, burst, coef, at_or_before(start - 4), low, high, frames)
    burst["amplitude"] = math.sqrt(lower * upper)
    return lower, upper


def threshold_amplitude(case, burst, coef, low, high, frames):
    channel = burst["channel"]

    def detected(block):
        return first_event(block, channel) is not None

    _, upper = search_amplitude(case, burst, coef, detected, low, high, frames, steps=18)
    return upper


# scenarios

def case_live(coef):
    case = Case("live", frames=40, seed=101)
    case.ctrl = 0x2
    case.extra[5] = complex(2047, 0)
    case.extra[139] = complex(0, -2048)
    case.extra[290] = complex(-2048, 2047)
    rng = sg.Random(102)
    for m in range(16 * 20, 16 * case.frames):
        case.extra[m] = complex(rng.integer(-2048, 2047), rng.integer(-2048, 2047))
    return case


def case_detect(coef):
    case = Case("detect", frames=150, seed=201)
    case.pre_len = 7

    def sigma(frame):
        if frame < 48:
            return 150.0
        if frame < 88:
            return 180.0
        return 165.0

    case.sigma = sigma
    case.noise_init = window_estimate(150.0)
    step = 1 / 128
    case.burst(31, 20, 12, False, 2.3 * step, 375.0)
    case.burst(3, 24, 10, True, -4.1 * step, 180.0)
    near = case.burst(14, 32, 12, False, 0.6 * step, 100.0)
    below = case.burst(21, 32, 12, True, -1.7 * step, 100.0)
    case.burst(8, 60, 10, True, 5.2 * step, 320.0)
    case.burst(31, 96, 8, True, -6.3 * step, 375.0)

    level = threshold_amplitude(case, below, coef, 20.0, 400.0, 60)
    below["amplitude"] = level * 0.85
    case.notes.append("burst on channel 21 at level %.1f, 15%% below its detection level" % below["amplitude"])

    # the floor follows a burst that stays under the threshold, so detection
    # is not monotonic in the level and the first detected level is searched
    level = threshold_amplitude(case, near, coef, 20.0, 400.0, 60)
    for step in range(40):
        near["amplitude"] = level * (1 + 0.0025 * step)
        block, _, _ = case.run(coef, 60)
        event = first_event(block, near["channel"])
        if event is not None and 16 * event["window"] >= 1.005 * event["noise"] * (case.det_thr & 0xFF):
            break
    else:
        raise ValueError("no detected level found for the near-threshold burst")
    ratio = 16 * event["window"] / (event["noise"] * (case.det_thr & 0xFF))
    case.notes.append("near-threshold burst on channel 14 at level %.1f, 16 W / (N thr_on) = %.3f"
                      % (near["amplitude"], ratio))

    block, _, _ = case.run(coef)
    if first_event(block, below["channel"]) is not None or first_event(block, near["channel"]) is None:
        raise ValueError("threshold bursts moved across the threshold")
    return case


def case_acquire(coef):
    case = Case("acquire", frames=112, seed=301)
    case.sigma = 25.0
    case.noise_init = 1200
    offsets = [-7.6, -5.3, -3.1, -0.8, 0.4, 2.7, 4.9, 6.6]
    channels = [1, 5, 9, 13, 17, 21, 25, 29]
    bursts = []
    for index, (channel, offset) in enumerate(zip(channels, offsets)):
        bursts.append(case.burst(channel, 24, 20, index % 2 == 1, offset / 128, 100.0))
    for _ in range(2):
        for burst in bursts:
            align_burst(case, burst, coef, 50.0, 1500.0)

    block, _, _ = case.run(coef)
    for burst in bursts:
        event = first_event(block, burst["channel"])
        if event is None or event["start"] != burst["start"]:
            raise ValueError("burst on channel %d is not detected at its start" % burst["channel"])
    case.truth = bursts
    for burst in bursts:
        case.notes.append("channel %2d %s offset %+.2f steps, level %.1f"
                          % (burst["channel"], "QPSK" if burst["qpsk"] else "BPSK",
                             burst["offset"] * 128, burst["amplitude"]))
    return case


def case_cancel(coef):
    case = Case("cancel", frames=466, seed=401)
    quiet = 310
    case.sigma = lambda frame: 100.0 if frame < quiet else 0.0
    case.noise_init = window_estimate(100.0)
    case.det_thr = 0x20C0
    step = 1 / 128
    first = case.burst(5, 21, 56, True, 1.7 * step, 300.0)
    second = case.burst(5, 245, 16, False, -2.2 * step, 280.0)
    late = case.burst(16, 24, 56, False, 0.9 * step, 280.0)
    centre = case.burst(11, 40, 40, True, 0.0, 300.0)
    above = case.burst(22, 48, 40, True, sg.hz_to_offset(40e3), 300.0)
    below = case.burst(27, 56, 40, True, sg.hz_to_offset(-40e3), 300.0)

    case.decide(centre, 40 + 160 + 4, 3000)
    case.decide(above, 48 + 160 + 4, 2900)
    case.decide(below, 56 + 160 + 4, 2800)
    case.decide(first, first["start"] + bm.DEADLINE_FRAMES, 2700)
    case.decide(late, late["start"] + bm.DEADLINE_FRAMES + 1, 2600)
    case.decide(second, second["start"] + 4 * second["length"] + 1, 2500)
    case.lone = [centre, above, below]

    # no noise reaches a channel sample from frame quiet + 16 on, and every
    # other burst has ended by then
    clean = case.burst(7, quiet + 23, 32, True, 1.3 * step, 300.0)
    case.decide(clean, clean["start"] + 4 * clean["length"] + 1, 2400)
    case.clean = clean
    return case


def case_backpressure(coef):
    case = Case("backpressure", frames=256, seed=501)
    case.sigma = 100.0
    case.noise_init = window_estimate(100.0)
    case.det_thr = 0x20C0
    step = 1 / 128
    layout = [
        (9, 20, 56, True, 1.2),
        (10, 24, 56, False, -3.4),
        (11, 28, 48, True, 2.9),
        (12, 32, 44, False, -5.6),
        (13, 36, 40, True, 0.3),
        (14, 40, 40, False, 4.4),
    ]
    send = 248
    for index, (channel, start, length, qpsk, offset) in enumerate(layout):
        burst = case.burst(channel, start, length, qpsk, offset * step, 230.0 - 10 * index)
        case.decide(burst, send, 5000 - 400 * index)
    return case


def case_timing(coef):
    case = Case("timing", frames=238, seed=807)
    case.sigma = 100.0
    case.noise_init = window_estimate(100.0)
    # channel, first frame, QPSK, offset in hypothesis steps, R. A burst above
    # about 20 dB also fires the channels around it, whose events take the
    # free slots or are dropped, and raises their floors for a long time. So
    # the weak bursts come first, and a strong one is placed where its own
    # event comes before those of its leakage.
    layout = [
        (9, 20, True, 3.1, 4.0),
        (17, 21, False, -7.9, 6.0),
        (25, 22, True, 6.8, 12.0),
        (13, 23, False, -2.2, 5.5),
        (5, 22, True, -8.25, 4.5),
        (21, 21, True, 0.6, 3.5),
        (16, 155, False, 7.25, 300.0),
        (0, 160, True, -5.6, 300.0),
    ]
    for channel, start, qpsk, offset, ratio in layout:
        burst = case.burst(channel, start, 17, qpsk, offset / 128, level_amplitude(ratio, case.sigma))
        burst["ratio"] = ratio
        case.truth.append(burst)
    return case


def case_overflow(coef):
    case = Case("overflow", frames=192, seed=601)
    case.sigma = 150.0
    case.noise_init = window_estimate(150.0)
    step = 1 / 128
    bursts = {}
    for index, channel in enumerate(range(8, 16)):
        offset = (-6.5 + 1.7 * index) * step
        bursts[channel] = case.burst(channel, 20, 18, index % 2 == 0, offset, 190.0 + 10 * index)
    case.burst(24, 36, 16, True, 3.3 * step, 220.0)
    # the decisions wait until the eight acquisitions have read their frames
    send = 184
    for index, channel in enumerate(range(10, 15)):
        case.decide(bursts[channel], send, 6000 - 500 * index)
    # a span that would have started before the first frame, 260 frames old
    case.decide(bursts[12], send + 2, 1000, length=8, start=(send + 2) - (bm.DEADLINE_FRAMES + 8))
    return case


# the live latency of the BRX specification, section "Live latency"
LIVE_LATENCY_CYCLES = 620

# first bursts started later than their deadlines need, so that no event
# comes within a frame of a slot's release
WORKLOAD_DELAYS = {26: 1}


def case_workload(coef, delays=None):
    # the storm: decisions for every channel's first burst arrive from frame
    # DECIDE on, so that passes run back to back from then on with either lane
    # count, while every channel carries its second burst and eight of those are
    # acquired; the storm window is the 20 frames after the first decision's
    # frame
    decide = 262
    second = decide - 12
    case = Case("workload", frames=second + 97, seed=701)
    case.sigma = 120.0
    case.noise_init = window_estimate(120.0)
    case.det_thr = 0x3040
    case.stall_free = True
    step = 1 / 128

    # any ten neighbours in this order have disjoint triples
    order = [(3 * i) % 32 for i in range(32)]

    # each first burst is as long as its deadline and the second bursts'
    # acquisitions allow: it starts as early as the two-lane worst case of the
    # schedule (schedule.worst_case_times) lets its pass be launched in time,
    # and its span ends before frame second - 30, so that no acquisition of a
    # second burst, which reads from ten frames before its detector's start
    # (at most 20 frames before the burst), reads a span that a pass rewrites
    span_last = second - 24
    launch = decide * schedule.FRAME_CYCLES + 6
    starts = {}
    lengths = {}
    for channel in order:
        start = -(-(launch + schedule.MARGIN_CYCLES) // schedule.FRAME_CYCLES) - bm.DEADLINE_FRAMES - 1
        start += (delays or WORKLOAD_DELAYS).get(channel, 0)
        length = min(56, (span_last - start + 1) // 4)
        starts[channel] = start
        lengths[channel] = length
        decision = {"start": start, "length": length}
        launch += schedule.PASS_CYCLES_MAX + schedule.replay_beat_count(decision)

    old = {}
    for channel in range(32):
        offset = (case.rng.uniform() * 12 - 6) * step
        amplitude = 72 + 16 * case.rng.uniform()
        old[channel] = case.burst(channel, starts[channel], lengths[channel], channel % 2 == 1, offset,
                                  amplitude)

    # the second bursts start in frames second to second + 7, so that all are
    # on the air and eight are acquired when the window opens
    for channel in range(32):
        start = second + (5 * channel) % 8
        offset = (case.rng.uniform() * 12 - 6) * step
        amplitude = 72 + 16 * case.rng.uniform()
        case.burst(channel, start, 20, channel % 2 == 0, offset, amplitude)

    for index, channel in enumerate(order):
        case.decide(old[channel], decide + 4 * (index // 11), 40000 - 500 * index)
    case.storm = (decide + 3, decide + 22)
    return case


BUILDERS = {
    "live": case_live,
    "detect": case_detect,
    "acquire": case_acquire,
    "cancel": case_cancel,
    "workload": case_workload,
    "backpressure": case_backpressure,
    "overflow": case_overflow,
    "timing": case_timing,
}


# checks

def check_case(case, block):
    records = block.passes
    schedule.worst_case_times(records)
    check_acquisitions(case, block)
    schedule.check_deadlines(records)
    schedule.check_order(records, case.stall_free)
    schedule.check_hazards(block, records, block.acquisition_samples())
    schedule.check_slots(block)
    if case.storm[1]:
        check_storm(case, block)

    # the tail covers every replay at the two-lane bound, and four frames more
    # where the testbench stalls rpl_ready
    done = max([record["done_frame"] for record in records if record["outcome"] == "pass"] or [0])
    needed = done - case.frames + (1 if case.stall_free else 5)
    case.tail = max(case.tail, needed)


def storm_pass_ends(case, block):
    # passes issued one after the other from the first decision, each at its
    # shortest: a lane job of 4W + 29 cycles run once (three lanes) or twice
    # (two lanes), two cycles between the stamps and the jobs, and two from an
    # end stamp to the next begin stamp; in input frames, as the storm is
    # counted, so a decision sent when FRAME reads f leaves after frame f's
    # live output
    first = min(record["decision"]["send"] for record in block.passes)
    cycles = {3: (first + 1) * schedule.FRAME_CYCLES + LIVE_LATENCY_CYCLES,
              2: (first + 1) * schedule.FRAME_CYCLES + LIVE_LATENCY_CYCLES}
    for record in block.passes:
        if record["outcome"] != "pass":
            continue
        decision = record["decision"]
        words = 2 * decision["length"] + decision["start"] % 2
        cycles[3] += 4 * words + 29 + 2 + 2
        cycles[2] += 2 * (4 * words + 29) + 1 + 2 + 2
    return {lanes: count / schedule.FRAME_CYCLES for lanes, count in cycles.items()}


def check_storm(case, block):
    first, last = case.storm
    ends = storm_pass_ends(case, block)
    if min(ends.values()) < last + 2:
        raise ValueError("passes may end in frame %.1f, before the storm's last frame %d is over"
                         % (min(ends.values()), last))
    for frame in range(first, last + 1):
        channels = {burst["channel"] for burst in case.bursts
                    if burst["start"] <= frame <= burst["start"] + 4 * burst["length"] - 1}
        if len(channels) != 32:
            raise ValueError("frame %d of the storm has bursts on %d channels" % (frame, len(channels)))
        running = sum(1 for slot in block.acquisitions if slot["event"] < frame and frame + 1 < slot["release"])
        if running != 8:
            raise ValueError("frame %d of the storm has %d acquisitions running" % (frame, running))


def truth_slot(block, burst):
    # the slot whose detector start puts the burst inside the searched range
    for slot in block.acquisitions:
        lead = bm.frame_diff(burst["start"], slot["start"])
        if slot["channel"] == burst["channel"] and bm.SEARCH_FIRST <= lead <= bm.SEARCH_LAST:
            return slot
    return None


def check_acquisitions(case, block):
    # frames stop with the input, so an acquisition that needs a frame past the
    # run never ends and keeps its slot
    for slot in block.acquisitions:
        if "finish" in slot:
            continue
        if slot["complete"] < case.frames:
            raise ValueError("acquisition of channel %d, start %d has its frames but no result"
                             % (slot["channel"], slot["start"]))
        slot["release"] = case.frames + case.tail + 1000

    for burst in case.truth:
        slot = truth_slot(block, burst)
        if slot is None or "result" not in slot:
            raise ValueError("burst on channel %d, start %d has no finished acquisition that searches "
                             "its start" % (burst["channel"], burst["start"]))
        frequency = frequency_truth(burst)
        error = descriptor_frequency(slot["result"]) - frequency
        if abs(bm.frame_diff(slot["found"], burst["start"])) > START_TOLERANCE:
            raise ValueError("burst on channel %d, start %d found at %d"
                             % (burst["channel"], burst["start"], slot["found"]))
        if abs(error) > frequency_tolerance(frequency):
            raise ValueError("burst on channel %d, start %d: frequency %d off by %d"
                             % (burst["channel"], burst["start"], frequency, error))

    # the search and the correlator read frames s - 10 to s + 4 Lp + 21 of their
    # channel until the slot is released, so no pass may write there meanwhile
    length = block.pre_len + 1
    for record in block.passes:
        if record["outcome"] != "pass":
            continue
        decision = record["decision"]
        channels = set(bm.lane_channels(decision["channel"]))
        span_first = decision["start"]
        span_last = span_first + 4 * decision["length"] - 1
        for slot in block.acquisitions:
            if slot["channel"] not in channels:
                continue
            if slot["start"] + bm.SEARCH_LAST + 4 * length < span_first - 1:
                continue
            if slot["start"] + bm.SEARCH_FIRST - 1 > span_last:
                continue
            if slot["release"] + SLOT_SPREAD < record["arrival"] or slot["event"] > record["done_frame"]:
                continue
            raise ValueError("pass on channel %d writes frames that the acquisition of channel %d, "
                             "start %d reads" % (decision["channel"], slot["channel"], slot["start"]))

    last = max([slot["release"] for slot in block.acquisitions if "finish" in slot] or [0])
    case.tail = max(case.tail, last - case.frames + SLOT_SPREAD)


# output

def hex_lines(values, width):
    digits = (width + 3) // 4
    limit = 1 << width
    lines = []
    for value in values:
        if not 0 <= value < limit:
            raise ValueError("value 0x%x does not fit %d bits" % (value, width))
        lines.append(format(value, "0%dx" % digits))
    if not lines:
        lines.append("0" * digits)
    return "\n".join(lines) + "\n"


def case_files(case, block, rx, coef):
    live = []
    for samples in block.live:
        live.extend(bm.pack_sample(sample) for sample in samples)
    descriptors = [descriptor["word"] for descriptor in block.descriptors]
    decisions = []
    for record in block.passes:
        beats = bm.decision_beats(record["decision"])
        for index, beat in enumerate(beats):
            word = beat
            if index == 0:
                word |= (record["decision"]["send"] & 0xFFFF) << 48
            if index == len(beats) - 1:
                word |= 1 << 33
            decisions.append(word)
    replay = [bm.replay_word(beat) for beat in block.replay]
    regs = [(offset << 32) | value for offset, value in case.regs()]
    meta = [
        len(rx),
        len(block.live),
        len(descriptors),
        len(decisions),
        len(replay),
        len(regs),
        case.storm[0],
        case.storm[1],
        case.tail,
    ]
    samples = [((q & 0xFFF) << 12) | (i & 0xFFF) for i, q in rx]
    clean = []
    if case.clean is not None:
        record = clean_pass(case, block)
        decision = record["decision"]
        clean.append((decision["channel"] & 0x1F) | ((decision["start"] & 0xFFFF) << 5)
                     | ((decision["length"] & 0x3F) << 21))
        clean.extend(int(round(100 * figure)) for figure in suppression(record))
    return {
        "meta.hex": meta,
        "regs.hex": regs,
        "coef.hex": [h & 0xFFFF for h in coef],
        "rx.hex": samples,
        "live.hex": live,
        "dsc.hex": descriptors,
        "dec.hex": decisions,
        "rpl.hex": replay,
        "clean.hex": clean,
        "truth.hex": truth_lines(case),
        "bursts.hex": burst_lines(case),
    }


def truth_lines(case):
    lines = [len(case.truth)]
    for burst in case.truth:
        frequency = frequency_truth(burst)
        word = (burst["channel"] & 0x1F) | ((burst["start"] & 0xFFFF) << 5)
        word |= (frequency & 0x1FFF) << 21
        word |= (1 if burst["qpsk"] else 0) << 34
        word |= START_TOLERANCE << 35
        word |= frequency_tolerance(frequency) << 37
        lines.append(word)
    return lines


def burst_lines(case):
    noise = int(round(CHANNEL_NOISE_PER_SIGMA2 * case.sigma * case.sigma)) if not callable(case.sigma) else 0
    lines = [len(case.bursts) | (noise << 16)]
    for burst in case.bursts:
        last = burst["start"] + 4 * burst["length"] - 1
        lines.append((burst["channel"] & 0x1F) | ((burst["start"] & 0xFFFF) << 5) | ((last & 0xFFFF) << 21))
    return lines


def write_case(folder, files):
    os.makedirs(folder, exist_ok=True)
    for name, values in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(hex_lines(values, FILE_WIDTHS[name]))


# report

def power(samples):
    return sum(re * re + im * im for re, im in samples) / len(samples)


def decibels(value, reference):
    if value <= 0:
        return float("-inf")
    return 10 * math.log10(value / reference)


def clean_pass(case, block):
    burst = case.clean
    return next(record for record in block.passes
                if record["outcome"] == "pass" and record["decision"]["channel"] == burst["channel"]
                and record["decision"]["start"] == burst["start"])


def suppression(record):
    # power before over power after, in each of c - 1, c and c + 1
    return [decibels(power(lane["before"]), power(lane["after"])) for lane in record["lanes"]]


def residual_report(case, block, quiet_block):
    lines = []
    for burst in case.lone:
        for label, source in (("with noise", block), ("noise-free", quiet_block)):
            record = next(r for r in source.passes
                          if r["outcome"] == "pass" and r["decision"]["channel"] == burst["channel"])
            own = power(record["lanes"][1]["before"])
            parts = []
            for label_lane, lane in zip(("c-1", "c", "c+1"), record["lanes"]):
                parts.append("%s %6.1f -> %6.1f dB" % (label_lane, decibels(power(lane["before"]), own),
                                                      decibels(power(lane["after"]), own)))
            lines.append("  channel %2d %+6.1f kHz %-10s %s"
                         % (burst["channel"], burst["offset"] * sg.CHANNEL_RATE / 1e3, label,
                            ", ".join(parts)))
    return lines


# the clean bursts of the suppression table: 32 QPSK symbols from seed 5 in
# channel 30, at 0 and 1.3 hypothesis steps (f = 0 and 83) from frames 40 and 41
DELAY_BURSTS = [(0.0, 40), (1.3, 41)]
DELAY_CHANNEL = 30
DELAY_SYMBOLS = 32


def delay_burst(steps, start):
    return {"channel": DELAY_CHANNEL, "start": start, "qpsk": True, "offset": steps / 128,
            "amplitude": 300.0, "phase": 0.7,
            "symbols": sg.Random(5).symbols(DELAY_SYMBOLS, True)}


def delayed_frames(coef, burst, delay):
    frames = burst["start"] + 4 * DELAY_SYMBOLS + 2
    wave = np.concatenate([np.zeros(delay, dtype=complex), sg.burst_wave(16 * frames, burst)])
    rx, _ = sg.quantize(wave[:16 * frames])
    channelizer = bm.Channelizer(coef)
    live = {}
    # no channel sample ahead of frame start - 8 sees the burst, so those
    # frames are only pushed, which saves a quarter of the run
    for frame in range(frames):
        samples = rx[16 * frame:16 * frame + 16]
        if frame < burst["start"] - 8:
            for sample in samples:
                channelizer.push(*sample)
        else:
            live[frame] = channelizer.frame(frame, samples)
    return live


def fresh_history(live):
    history = bm.History()
    for frame, samples in live.items():
        history.write_live(frame, samples)
    return history


def found_start(live, burst):
    # the burst's first 16 symbols stand in for the QPSK preamble, and a
    # strong burst fires the detector about 12 frames ahead of its start
    history = fresh_history(live)
    preamble = sum(bits << (2 * i) for i, bits in enumerate(burst["symbols"][:16]))
    detected = (burst["start"] - 12) & ~3
    search = bm.timing_search(lambda frame: history.read(DELAY_CHANNEL, frame), detected,
                              PRE_BPSK, preamble, 15)
    return search["start"]


def delayed_suppression(live, burst, start):
    decision = {"channel": DELAY_CHANNEL, "start": start, "length": DELAY_SYMBOLS, "qpsk": True,
                "frequency": int(round(burst["offset"] * 8192)), "symbols": burst["symbols"]}
    return suppression({"lanes": bm.cancel_pass(fresh_history(live), decision)})


def delay_trial(job):
    steps, start, delay = job
    burst = delay_burst(steps, start)
    live = delayed_frames(sg.prototype(), burst, delay)
    found = found_start(live, burst)
    figures = delayed_suppression(live, burst, found)
    own_frame = figures if found == start else delayed_suppression(live, burst, start)
    neighbours = []
    if delay == 0:
        neighbours = [delayed_suppression(live, burst, start + step) for step in (-1, 1)]
    return found - start, figures, own_frame, neighbours


def delay_report(threads=2):
    import multiprocessing
    jobs = [(steps, start, delay) for delay in range(16) for steps, start in DELAY_BURSTS]
    with multiprocessing.Pool(threads) as pool:
        results = pool.map(delay_trial, jobs)
    lines = ["  suppression of the clean burst delayed by d input samples, c-1 c c+1 in dB,",
             "  at the start found by the timing search and at the burst's own start frame:"]
    for delay in range(16):
        parts = []
        pair = results[2 * delay:2 * delay + 2]
        for (steps, _), (offset, figures, own_frame, _) in zip(DELAY_BURSTS, pair):
            parts.append("f %2d found %+d %4.1f %4.1f %4.1f, own frame %4.1f %4.1f %4.1f"
                         % ((int(round(steps * 64)), offset) + tuple(figures) + tuple(own_frame)))
        lines.append("  d %2d: %s" % (delay, "; ".join(parts)))

    # bursts arrive at every delay alike, so the residual powers are averaged
    parts = []
    for index, (steps, _) in enumerate(DELAY_BURSTS):
        figures = [results[2 * delay + index][1] for delay in range(16)]
        mean = [-10 * math.log10(sum(10 ** (-row[lane] / 10) for row in figures) / 16)
                for lane in range(3)]
        parts.append("f %2d %4.1f %4.1f %4.1f" % ((int(round(steps * 64)),) + tuple(mean)))
    lines.append("  over the 16 delays at the found start: %s" % "; ".join(parts))

    parts = []
    for (steps, _), result in zip(DELAY_BURSTS, results[:2]):
        for step, figures in zip((-1, 1), result[3]):
            parts.append("f %2d start %+d %4.1f %4.1f %4.1f"
                         % ((int(round(steps * 64)), step) + tuple(figures)))
    lines.append("  d  0 a frame off: %s" % "; ".join(parts))
    return lines


def summary(case, block, files, clipped):
    meta = files["meta.hex"]
    lines = ["%s: %d frames, meta %s" % (case.name, case.frames, " ".join(str(v) for v in meta))]
    acquired = sum(1 for d in block.descriptors if d["acquired"])
    dropped = len(block.descriptors) - acquired
    outcomes = {}
    for record in block.passes:
        outcomes[record["outcome"]] = outcomes.get(record["outcome"], 0) + 1
    lines.append("  descriptors %d acquired, %d dropped; decisions %s; counters %s; clipped %d"
                 % (acquired, dropped, outcomes, block.counters, clipped))
    for descriptor in block.descriptors:
        if not descriptor["acquired"]:
            lines.append("  descriptor channel %2d start %d dropped" % (descriptor["channel"], descriptor["start"]))
            continue
        result = descriptor["result"]
        frequency = ((result["hypothesis"] - 8) * 64 + result["fine"]) / 8192
        lines.append("  descriptor channel %2d start %d %s h %2d fine %+3d peak %d (%+.4f cycles)"
                     % (descriptor["channel"], descriptor["start"],
                        "QPSK" if result["preamble"] else "BPSK", result["hypothesis"],
                        result["fine"], result["peak"], frequency))
    for burst in case.truth:
        slot = truth_slot(block, burst)
        frequency = frequency_truth(burst)
        level = "R %4.1f dB" % (10 * math.log10(burst["ratio"])) if "ratio" in burst else "level %.0f" % burst["amplitude"]
        lines.append("  truth channel %2d start %3d %s %s: detector %3d (b - s %+3d), found %+d, "
                     "frequency %+4d off by %+3d, descriptor in frame %d"
                     % (burst["channel"], burst["start"], "QPSK" if burst["qpsk"] else "BPSK", level,
                        slot["start"], burst["start"] - slot["start"], slot["found"] - burst["start"],
                        frequency, descriptor_frequency(slot["result"]) - frequency, slot["finish"]))
    for record in block.passes:
        decision = record["decision"]
        text = "  decision channel %2d start %5d L %2d sent %d: %s" % (
            decision["channel"], decision["start"], decision["length"], decision["send"], record["outcome"])
        if record["outcome"] == "pass":
            text += ", slack %d cycles to the deadline, %d to the abort" % (
                record["launch_slack"], record["replay_slack"])
        lines.append(text)
    if case.storm[1]:
        ends = storm_pass_ends(case, block)
        lines.append("  passes back to back until frame %.1f at the shortest with three lanes, %.1f with two; "
                     "the storm is frames %d to %d" % (ends[3], ends[2], case.storm[0], case.storm[1]))
        running = [sum(1 for slot in block.acquisitions if slot["event"] <= frame < slot["release"])
                   for frame in range(case.storm[0], case.storm[1] + 1)]
        lines.append("  acquisitions running in the storm: %d to %d" % (min(running), max(running)))
    lines.extend("  " + note for note in case.notes)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*", default=SCENARIOS)
    parser.add_argument("--quiet", action="store_true")
    parser.add_argument("--survey", action="store_true")
    parser.add_argument("--band-survey", action="store_true")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    if args.survey:
        survey(args.threads)
        return 0
    if args.band_survey:
        band_survey(args.threads)
        return 0

    check_threshold_starts()
    coef = sg.prototype()
    for name in args.only:
        case = BUILDERS[name](coef)
        block, rx, clipped = case.run(coef)
        check_case(case, block)
        files = case_files(case, block, rx, coef)
        write_case(os.path.join(args.out, name), files)
        if args.quiet:
            continue
        for line in summary(case, block, files, clipped):
            print(line)
        if name == "cancel":
            quiet_block, _, _ = case.run(coef, sigma=0.0)
            print("  residual power over the span, relative to the burst in channel c:")
            for line in residual_report(case, block, quiet_block):
                print(line)
            burst = case.clean
            print("  suppression of the clean burst in channel %d, frames %d to %d: "
                  "c-1 %.2f dB, c %.2f dB, c+1 %.2f dB"
                  % ((burst["channel"], burst["start"], burst["start"] + 4 * burst["length"] - 1)
                     + tuple(suppression(clean_pass(case, block)))))
            for line in delay_report():
                print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
