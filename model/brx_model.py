import math

CHANNELS = 32
FRAME_SAMPLES = 16
HISTORY_FRAMES = 256
DEADLINE_FRAMES = 250
MAX_SYMBOLS = 56

REG_CTRL = 0x004
REG_DET_THR = 0x00C
REG_NOISE_INIT = 0x010
REG_PRE_BPSK = 0x014
REG_PRE_QPSK = 0x018
REG_PRE_LEN = 0x01C

REG_RESET = {
    REG_CTRL: 0x3,
    REG_DET_THR: 0x2040,
    REG_NOISE_INIT: 0x400,
    REG_PRE_BPSK: 0x0000,
    REG_PRE_QPSK: 0x0,
    REG_PRE_LEN: 0xF,
}


def rnd(x):
    return math.floor(x + 0.5)


def sat16(v):
    return max(-32768, min(32767, v))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


def frame_diff(a, b):
    return signed(a - b, 16)


C32 = [rnd(32767 * math.cos(2 * math.pi * k / 32)) for k in range(16)]
S32 = [rnd(-32767 * math.sin(2 * math.pi * k / 32)) for k in range(16)]
C128 = [rnd(32767 * math.cos(2 * math.pi * q / 128)) for q in range(128)]
S128 = [rnd(32767 * math.sin(2 * math.pi * q / 128)) for q in range(128)]

BITREV5 = [int(format(i, "05b")[::-1], 2) for i in range(32)]


def pack_sample(sample):
    re, im = sample
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


# channelizer

class Channelizer:

    def __init__(self, coef):
        if len(coef) != 256:
            raise ValueError("the prototype has 256 taps")
        self.coef = [signed(h, 16) for h in coef]
        # taps that reach back before the first sample after reset read 0
        self.delay_i = [0] * 256
        self.delay_q = [0] * 256
        self.count = 0

    def push(self, rx_i, rx_q):
        address = self.count % 256
        self.delay_i[address] = signed(rx_i, 12)
        self.delay_q[address] = signed(rx_q, 12)
        self.count += 1

    def filter(self, frame):
        last = FRAME_SAMPLES * frame + 15
        h = self.coef
        v = [None] * CHANNELS
        for b in range(CHANNELS - 1, -1, -1):
            acc_i = 0
            acc_q = 0
            for t in range(7, -1, -1):
                address = (last - 32 * t - b) % 256
                acc_i += h[32 * t + b] * self.delay_i[address]
                acc_q += h[32 * t + b] * self.delay_q[address]
            v[b] = (sat16((acc_i + 4096) >> 13), sat16((acc_q + 4096) >> 13))
        return v

    def frame(self, frame, samples):
        for rx_i, rx_q in samples:
            self.push(rx_i, rx_q)
        v = self.filter(frame)
        shift = 16 * (frame % 2)
        u = [None] * CHANNELS
        for b in range(CHANNELS):
            u[(b + shift) % CHANNELS] = v[b]
        return fft32(u)


def fft32(u):
    buffer_re = [u[BITREV5[i]][0] for i in range(32)]
    buffer_im = [u[BITREV5[i]][1] for i in range(32)]
    for stage in range(5):
        span = 1 << stage
        for group in range(32 // (2 * span)):
            for j in range(span):
                i1 = 2 * span * group + j
                i2 = i1 + span
                k = j * (16 // span)
                a_re = buffer_re[i2]
                a_im = buffer_im[i2]
                t_re = (a_re * C32[k] - a_im * S32[k] + 16384) >> 15
                t_im = (a_re * S32[k] + a_im * C32[k] + 16384) >> 15
                b_re = buffer_re[i1]
                b_im = buffer_im[i1]
                buffer_re[i1] = sat16((b_re + t_re + 1) >> 1)
                buffer_im[i1] = sat16((b_im + t_im + 1) >> 1)
                buffer_re[i2] = sat16((b_re - t_re + 1) >> 1)
                buffer_im[i2] = sat16((b_im - t_im + 1) >> 1)
    return list(zip(buffer_re, buffer_im))


# history

class History:

    def __init__(self):
        self.store = [[(0, 0)] * HISTORY_FRAMES for _ in range(CHANNELS)]

    def write_live(self, frame, samples):
        index = frame % HISTORY_FRAMES
        for channel in range(CHANNELS):
            self.store[channel][index] = samples[channel]

    def read(self, channel, frame):
        return self.store[channel][frame % HISTORY_FRAMES]

    def write(self, channel, frame, sample):
        self.store[channel][frame % HISTORY_FRAMES] = sample

    def word(self, channel, word):
        even = self.read(channel, 2 * word)
        odd = self.read(channel, 2 * word + 1)
        return (pack_sample(odd) << 32) | pack_sample(even)


# detector

class DetectorChannel:

    def __init__(self, noise_init):
        self.noise = noise_init
        self.partial = 0
        self.blocks = [0, 0, 0]
        self.active = False


class Detector:

    def __init__(self, noise_init):
        self.channels = [DetectorChannel(noise_init & 0xFFFFFF) for _ in range(CHANNELS)]
        self.last_window = [0] * CHANNELS
        self.frames_seen = 0

    def frame(self, frame, samples, det_en, thr_on, thr_off):
        events = []
        settled = self.frames_seen >= 15
        self.frames_seen += 1
        for channel in range(CHANNELS):
            state = self.channels[channel]
            re, im = samples[channel]
            energy = (re * re + im * im) >> 12
            if frame % 4 == 0:
                state.partial = energy
            else:
                state.partial += energy
            if frame % 4 != 3:
                continue

            newest = state.partial
            window = newest + sum(state.blocks)
            self.last_window[channel] = window
            if not state.active:
                if det_en and settled and 16 * window > state.noise * thr_on:
                    state.active = True
                    events.append((channel, (frame - 15) & 0xFFFF, window, state.noise))
                else:
                    noise = state.noise + ((window - state.noise) >> 4)
                    state.noise = max(0, min((1 << 24) - 1, noise))
            elif not det_en or 16 * window < state.noise * thr_off:
                state.active = False
            state.blocks = [newest, state.blocks[0], state.blocks[1]]
        return events


# acquisition

def preamble_symbols(pre_bpsk, pre_qpsk, length):
    bpsk = []
    qpsk = []
    for i in range(length):
        bpsk.append((1 - 2 * ((pre_bpsk >> i) & 1), 0))
        qpsk.append((1 - 2 * ((pre_qpsk >> (2 * i)) & 1),
                     1 - 2 * ((pre_qpsk >> (2 * i + 1)) & 1)))
    return bpsk, qpsk


def correlate(samples, symbols, hypothesis):
    acc_re = 0
    acc_im = 0
    for m, (x_re, x_im) in enumerate(samples):
        p_re, p_im = symbols[m >> 2]
        y_re = x_re * p_re + x_im * p_im
        y_im = x_im * p_re - x_re * p_im
        q = ((hypothesis - 8) * m) % 128
        r_re = C128[q]
        r_im = -S128[q]
        acc_re += (y_re * r_re - y_im * r_im + 16384) >> 15
        acc_im += (y_re * r_im + y_im * r_re + 16384) >> 15
    return signed(acc_re, 24), signed(acc_im, 24)


def magnitude(acc):
    a = abs(acc[0])
    b = abs(acc[1])
    return max(a, b) + (min(a, b) >> 2)


# timing search

SEARCH_FIRST = -9
SEARCH_PASSES = 17
SEARCH_LAST = SEARCH_FIRST + 2 * SEARCH_PASSES - 2

# cycle figures of the slot schedule, measured on the RTL
FRAME_CYCLES = 512
EVENT_LEAD = 120
READ_CYCLES = 3
SEARCH_LOAD_CYCLES = 2
SEARCH_WORD_CYCLES = 5
SEARCH_PASS_CYCLES = 13
SEARCH_END_CYCLES = 2
CORRELATOR_START_CYCLES = 9
CORRELATOR_WORD_CYCLES = 72
PEAK_PORT_CYCLES = 33
PEAK_CYCLES = 40


def differential_weights(symbols):
    # p_k conj(p_k+1), which is 2, -2, 2j or -2j for QPSK
    weights = []
    for (a_re, a_im), (b_re, b_im) in zip(symbols, symbols[1:]):
        w_re = a_re * b_re + a_im * b_im
        w_im = a_im * b_re - a_re * b_im
        scale = max(abs(w_re), abs(w_im))
        weights.append((w_re // scale, w_im // scale))
    return weights


def lag_product(late, early):
    # 32 bits, as the rotated registers; only two samples of -32768 in both parts wrap
    re = signed(late[0] * early[0] + late[1] * early[1], 32)
    im = signed(late[1] * early[0] - late[0] * early[1], 32)
    return (re + 4096) >> 13, (im + 4096) >> 13


def lag_sums(read, start, weights, lag):
    products = [lag_product(read(start + lag + 4 * k + 4), read(start + lag + 4 * k))
                for k in range(len(weights[0]))]
    sums = []
    for row in weights:
        re = 0
        im = 0
        for (c_re, c_im), (w_re, w_im) in zip(products, row):
            re += c_re * w_re - c_im * w_im
            im += c_im * w_re + c_re * w_im
        sums.append((re, im))
    return sums


def timing_search(read, start, pre_bpsk, pre_qpsk, pre_len):
    # read(frame) gives the channel's history sample of that frame
    weights = [differential_weights(symbols)
               for symbols in preamble_symbols(pre_bpsk, pre_qpsk, pre_len + 1)]
    lags = range(SEARCH_FIRST + 1, SEARCH_LAST + 3)
    sums = {lag: lag_sums(read, start, weights, lag) for lag in lags}
    best = None
    for preamble in range(2):
        for offset in range(SEARCH_FIRST, SEARCH_LAST + 1):
            first = sums[offset + 1][preamble]
            second = sums[offset + 2][preamble]
            value = magnitude((first[0] + second[0], first[1] + second[1]))
            if best is None or value > best["magnitude"]:
                best = {"offset": offset, "preamble": preamble, "magnitude": value}
    best["start"] = (start + best["offset"]) & 0xFFFF
    return best


def acquire(samples, pre_bpsk, pre_qpsk, pre_len):
    length = pre_len + 1
    if len(samples) != 4 * length:
        raise ValueError("the acquisition takes four samples per preamble symbol")
    preambles = preamble_symbols(pre_bpsk, pre_qpsk, length)
    magnitudes = []
    accumulators = []
    for symbols in preambles:
        row = [correlate(samples, symbols, h) for h in range(16)]
        accumulators.append(row)
        magnitudes.append([magnitude(acc) for acc in row])

    best = (0, 0)
    for preamble in range(2):
        for h in range(16):
            if magnitudes[preamble][h] > magnitudes[best[0]][best[1]]:
                best = (preamble, h)
    preamble, h = best
    peak = magnitudes[preamble][h]
    below = magnitudes[preamble][h - 1] if h > 0 else 0
    above = magnitudes[preamble][h + 1] if h < 15 else 0
    d = 2 * peak - below - above
    fine = 0 if d == 0 else max(-31, min(31, trunc_div(32 * (above - below), d)))
    return {
        "preamble": preamble,
        "hypothesis": h,
        "fine": fine,
        "peak": min(peak, (1 << 24) - 1),
        "accumulators": accumulators,
        "magnitudes": magnitudes,
    }


def descriptor_word(channel, start, result=None, slot=0):
    word = (channel & 0x1F) | ((start & 0xFFFF) << 5)
    if result is None:
        return word
    word |= result["preamble"] << 21
    word |= result["hypothesis"] << 22
    word |= (result["fine"] & 0x7F) << 26
    word |= result["peak"] << 33
    word |= 1 << 57
    word |= (slot & 0x7) << 58
    return word


# canceller

# the tables cover samples 4i - 4 .. 4i + 7 of symbol i, so three symbols
# overlap every sample
SHAPE_TAPS = 12
SHAPE_LEAD = 4
SHAPE_LIMIT = 360
SHAPE_CHANNEL = 12
SHAPE_FRAME = 40


def channel_output(wave, coef, frame, channel):
    # the channelizer without rounding
    last = FRAME_SAMPLES * frame + 15
    acc = [0j] * CHANNELS
    for b in range(CHANNELS):
        for t in range(8):
            m = last - 32 * t - b
            if m >= 0:
                acc[(b + 16 * (frame % 2)) % CHANNELS] += coef[32 * t + b] * wave[m]
    total = 0j
    for i in range(CHANNELS):
        total += acc[i] * complex(math.cos(2 * math.pi * i * channel / 32),
                                  -math.sin(2 * math.pi * i * channel / 32))
    return total / (8192 * 32)


def symbol_response(channel_offset):
    import signals

    coef = signals.prototype()
    first = SHAPE_FRAME - SHAPE_LEAD
    frames = first + SHAPE_TAPS
    burst = {"channel": SHAPE_CHANNEL, "start": SHAPE_FRAME, "symbols": [0], "qpsk": False,
             "offset": 0.0, "amplitude": 1.0}
    wave = list(signals.burst_wave(FRAME_SAMPLES * frames, burst))
    channel = (SHAPE_CHANNEL + channel_offset) % CHANNELS
    return [channel_output(wave, coef, first + k, channel) for k in range(SHAPE_TAPS)]


def shape_table(channel_offset):
    response = symbol_response(channel_offset)
    # only a constant factor is free, since the gain absorbs it: turn the
    # largest entry real and positive
    peak = max(response, key=abs)
    turn = abs(peak) / peak
    response = [value * turn for value in response]
    worst = max(sum(abs(response[k]) for k in range(position, SHAPE_TAPS, 4))
                for position in range(4))
    scale = SHAPE_LIMIT / (math.sqrt(2) * worst)
    table = [(rnd(value.real * scale), rnd(value.imag * scale)) for value in response]
    if channel_offset == 0:
        table = [(re, 0) for re, _ in table]
    return table


SHAPE = {0: shape_table(0), 1: shape_table(1)}
SHAPE[-1] = [(re, -im) for re, im in SHAPE[1]]

RC = [rnd(63 * math.cos(2 * math.pi * q / 128)) for q in range(128)]
RS = [rnd(63 * math.sin(2 * math.pi * q / 128)) for q in range(128)]


def symbol_value(bits, qpsk):
    re = 1 - 2 * (bits & 1)
    im = 1 - 2 * ((bits >> 1) & 1) if qpsk else 0
    return re, im


def shaped_sample(symbols, qpsk, table, m):
    s_re = 0
    s_im = 0
    for i in range((m >> 2) - 1, (m >> 2) + 2):
        if not 0 <= i < len(symbols):
            continue
        a, b = symbol_value(symbols[i], qpsk)
        t_re, t_im = table[m - 4 * i + SHAPE_LEAD]
        s_re += a * t_re - b * t_im
        s_im += a * t_im + b * t_re
    return s_re, s_im


def reference(symbols, qpsk, frequency, relative):
    table = SHAPE[relative]
    ref = []
    for m in range(4 * len(symbols)):
        s_re, s_im = shaped_sample(symbols, qpsk, table, m)
        q = ((frequency * m) % 8192) >> 6
        r_re = (s_re * RC[q] - s_im * RS[q] + 4) >> 3
        r_im = (s_re * RS[q] + s_im * RC[q] + 4) >> 3
        ref.append((r_re, r_im))
    return ref


def lane_gain(samples, ref):
    corr_re = 0
    corr_im = 0
    energy = 0
    for (x_re, x_im), (r_re, r_im) in zip(samples, ref):
        corr_re += x_re * r_re + x_im * r_im
        corr_im += x_im * r_re - x_re * r_im
        energy += r_re * r_re + r_im * r_im
    limit = 1 << 19
    g_re = max(-limit, min(limit - 1, trunc_div(corr_re * 16384, energy)))
    g_im = max(-limit, min(limit - 1, trunc_div(corr_im * 16384, energy)))
    return g_re, g_im


def lane_subtract(samples, ref, gain):
    g_re, g_im = gain
    cleaned = []
    for (x_re, x_im), (r_re, r_im) in zip(samples, ref):
        c_re = sat16((g_re * r_re - g_im * r_im + 8192) >> 14)
        c_im = sat16((g_re * r_im + g_im * r_re + 8192) >> 14)
        cleaned.append((sat16(x_re - c_re), sat16(x_im - c_im)))
    return cleaned


def lane_channels(channel):
    return [(channel - 1) % CHANNELS, channel, (channel + 1) % CHANNELS]


def cancel_pass(history, decision):
    channel = decision["channel"]
    start = decision["start"]
    samples_in_span = 4 * decision["length"]
    lanes = []
    for lane, lane_channel in enumerate(lane_channels(channel)):
        ref = reference(decision["symbols"], decision["qpsk"], decision["frequency"], lane - 1)
        span = [history.read(lane_channel, start + m) for m in range(samples_in_span)]
        gain = lane_gain(span, ref)
        cleaned = lane_subtract(span, ref, gain)
        for m, sample in enumerate(cleaned):
            history.write(lane_channel, start + m, sample)
        lanes.append({"channel": lane_channel, "gain": gain, "before": span, "after": cleaned})
    return lanes


# replay

def replay_header(decision, lane, channel):
    header = (channel & 0x1F) | ((decision["start"] & 0xFFFF) << 5)
    header |= (decision["length"] & 0x3F) << 21
    header |= (1 if decision["qpsk"] else 0) << 27
    header |= lane << 28
    return header | (1 << 64)


def replay_beats(history, decision):
    start = decision["start"]
    first_word = start >> 1
    last_word = (start + 4 * decision["length"] - 1) >> 1
    beats = []
    for lane, channel in enumerate(lane_channels(decision["channel"])):
        beats.append((False, replay_header(decision, lane, channel)))
        for word in range(first_word, last_word + 1):
            beats.append((word == last_word, history.word(channel, word)))
    return beats


def replay_word(beat):
    last, data = beat
    return (int(last) << 66) | data


# decisions

def decision_beats(decision):
    length = decision["length"]
    first = (decision["channel"] & 0x1F) | ((decision["start"] & 0xFFFF) << 5)
    first |= (length & 0x3F) << 21
    first |= (1 if decision["qpsk"] else 0) << 27
    second = (decision["frequency"] & 0x1FFF) | ((decision["amplitude"] & 0xFFFF) << 13)
    words = [first | (1 << 32), second]
    symbols = decision["symbols"]
    for j in range((length + 15) // 16):
        word = 0
        for i in range(16 * j, min(16 * j + 16, length)):
            word |= (symbols[i] & 3) << (2 * (i % 16))
        words.append(word)
    return words


def decision_rejected(decision):
    return not 1 <= decision["length"] <= MAX_SYMBOLS


# block

class Brx:

    def __init__(self, coef, regs):
        self.regs = dict(REG_RESET)
        for offset, value in regs:
            self.regs[offset] = value
        thresholds = self.regs[REG_DET_THR]
        self.det_en = self.regs[REG_CTRL] & 1
        self.canc_en = (self.regs[REG_CTRL] >> 1) & 1
        self.thr_on = thresholds & 0xFF
        self.thr_off = (thresholds >> 8) & 0xFF
        self.pre_bpsk = self.regs[REG_PRE_BPSK] & 0xFFFF
        self.pre_qpsk = self.regs[REG_PRE_QPSK] & 0xFFFFFFFF
        self.pre_len = self.regs[REG_PRE_LEN] & 0xF
        self.channelizer = Channelizer(coef)
        self.history = History()
        self.detector = Detector(self.regs[REG_NOISE_INIT])
        self.slots = [None] * 8
        self.pending = []
        self.search_free = 0
        self.correlator_free = 0
        self.correlator_busy = []
        self.frame_number = -1
        self.live = []
        self.events = []
        self.descriptors = []
        self.acquisitions = []
        self.passes = []
        self.replay = []
        self.counters = {"ACQ_DROP": 0, "DEC_LATE": 0, "DEC_BAD": 0, "RPL_ABORT": 0}

    def acquisition_samples(self):
        return 4 * (self.pre_len + 1)

    def history_sample(self, channel, frame):
        # frames before frame 0 read as zero
        if frame < 0:
            return (0, 0)
        return self.history.read(channel, frame)

    def engine_free(self, time):
        # the correlator's words hold the shared multipliers; a search product waits them out
        for first, last in self.correlator_busy:
            if first <= time < last:
                time = last
        return time

    def schedule_acquisition(self, slot):
        # cycle estimate of the search and the correlator, each taking slots in
        # turn and sharing the multipliers, with hist_frame reaching frame f at
        # cycle 512 f
        length = self.pre_len + 1
        start = slot["start"]
        time = max(FRAME_CYCLES * slot["event"] - EVENT_LEAD, self.search_free) + SEARCH_LOAD_CYCLES
        for preamble in range(2):
            for index in range(SEARCH_PASSES):
                job = None
                for word in range(length):
                    ready = FRAME_CYCLES * (start + SEARCH_FIRST + 2 + 2 * index + 4 * word)
                    if word == 0:
                        request = max(time, ready)
                    elif word == 1:
                        request = max(arrival + 1, ready)
                    else:
                        request = max(job + 1, ready)
                    arrival = request + READ_CYCLES
                    if word:
                        earliest = arrival + 1 if job is None else max(arrival + 1, job + SEARCH_WORD_CYCLES)
                        job = self.engine_free(earliest)
                time = (job if job is not None else arrival) + SEARCH_PASS_CYCLES
        time += SEARCH_END_CYCLES
        self.search_free = time
        slot["searched_cycle"] = time

        found = slot["start"] + slot["offset"]
        words = 2 * length + (found & 1)
        time = max(time + CORRELATOR_START_CYCLES, self.correlator_free)
        first = time
        for word in range(words):
            ready = FRAME_CYCLES * ((found & ~1) + 2 * word + 1) + READ_CYCLES
            time = max(time, ready) + CORRELATOR_WORD_CYCLES
        self.correlator_free = time + PEAK_PORT_CYCLES
        self.correlator_busy.append((first, self.correlator_free))
        time += PEAK_CYCLES
        slot["descriptor_cycle"] = time
        slot["finish"] = (time + EVENT_LEAD) // FRAME_CYCLES
        slot["release"] = slot["finish"] + 1

    def start_acquisitions(self, frame, events):
        for channel, start, window, noise in events:
            self.events.append({"frame": frame, "channel": channel, "start": start,
                                "window": window, "noise": noise})
            for index, slot in enumerate(self.slots):
                if slot is not None and frame >= slot.get("release", frame + 1):
                    self.slots[index] = None
            free = [index for index, slot in enumerate(self.slots) if slot is None]
            if not free:
                self.counters["ACQ_DROP"] += 1
                self.descriptors.append({"channel": channel, "start": start, "frame": frame,
                                         "acquired": False,
                                         "word": descriptor_word(channel, start)})
                continue
            slot = {"channel": channel, "start": start, "event": frame, "index": free[0]}
            # the search reads frames up to s + 4 Lp + 19, and the correlator
            # up to s' + 4 Lp, so the whole acquisition is known once those
            # frames are in; the data of later frames is not needed
            slot["complete"] = start + self.acquisition_samples() + SEARCH_LAST - 1
            self.slots[free[0]] = slot
            self.acquisitions.append(slot)
            self.pending.append(slot)

    def finish_acquisitions(self, frame):
        while self.pending and frame >= self.pending[0]["complete"]:
            slot = self.pending.pop(0)
            channel = slot["channel"]
            search = timing_search(lambda f: self.history_sample(channel, f), slot["start"],
                                   self.pre_bpsk, self.pre_qpsk, self.pre_len)
            slot["search"] = search
            slot["offset"] = search["offset"]
            slot["found"] = search["start"]
            samples = [self.history_sample(channel, slot["start"] + search["offset"] + m)
                       for m in range(self.acquisition_samples())]
            result = acquire(samples, self.pre_bpsk, self.pre_qpsk, self.pre_len)
            slot["result"] = result
            self.schedule_acquisition(slot)
            self.descriptors.append({"channel": channel, "start": slot["found"],
                                     "frame": slot["finish"], "acquired": True, "result": result,
                                     "detected": slot["start"],
                                     "word": descriptor_word(channel, slot["found"], result)})

    def take_decision(self, frame, decision):
        record = {"decision": decision, "arrival": frame}
        if not self.canc_en:
            record["outcome"] = "disabled"
        elif decision_rejected(decision):
            self.counters["DEC_BAD"] += 1
            record["outcome"] = "bad"
        elif frame_diff(frame, decision["start"]) > DEADLINE_FRAMES:
            self.counters["DEC_LATE"] += 1
            record["outcome"] = "late"
        elif frame_diff(frame, decision["start"] + 4 * decision["length"]) < 0:
            raise ValueError("decision for channel %d sent before its span is complete"
                             % decision["channel"])
        else:
            record["outcome"] = "pass"
            record["lanes"] = cancel_pass(self.history, decision)
            beats = replay_beats(self.history, decision)
            record["replay"] = beats
            self.replay.extend(beats)
        self.passes.append(record)
        return record

    def frame(self, samples, decisions=()):
        self.frame_number += 1
        frame = self.frame_number
        live = self.channelizer.frame(frame, samples)
        self.live.append(live)
        self.history.write_live(frame, live)
        events = self.detector.frame(frame, live, self.det_en, self.thr_on, self.thr_off)
        self.start_acquisitions(frame, events)
        self.finish_acquisitions(frame)
        for decision in decisions:
            self.take_decision(frame, decision)
        return live


def run(rx, coef, regs, decisions=(), frames=None):
    block = Brx(coef, regs)
    if frames is None:
        frames = len(rx) // FRAME_SAMPLES
    by_frame = {}
    for decision in decisions:
        by_frame.setdefault(decision["send"], []).append(decision)
    for frame in range(frames):
        samples = rx[FRAME_SAMPLES * frame:FRAME_SAMPLES * (frame + 1)]
        block.frame(samples, by_frame.get(frame, ()))
    return block
