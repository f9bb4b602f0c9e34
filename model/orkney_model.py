# Orkney-AJ reference model

import math

TRACKERS_PER_BAND = 4
N = 128
HOP = 64
GROUP_DELAY = 300
WARMUP_FRAMES = 16
HISTORY_SHARE = 1 << ((1024 // (2 * TRACKERS_PER_BAND)).bit_length() - 1)
ID_VALUE = 0x0A20
STICKY_BITS = (0, 1, 4, 5)


def bitrev7(value):
    result = 0
    for i in range(7):
        result |= ((value >> i) & 1) << (6 - i)
    return result


def sat16(value):
    return max(-32768, min(32767, value))


def sat8(value):
    return max(-128, min(127, value))


def twiddle(exponent):
    angle = 2.0 * math.pi * exponent / N
    c = math.floor(16384.0 * math.cos(angle) + 0.5)
    d = math.floor(-16384.0 * math.sin(angle) + 0.5)
    return c, d


TWIDDLES = [twiddle(e) for e in range(N)]


def butterfly(a, b, inverse):
    if inverse:
        return ((sat16(a[0] + b[0]), sat16(a[1] + b[1])),
                (sat16(a[0] - b[0]), sat16(a[1] - b[1])))
    return (((a[0] + b[0]) >> 1, (a[1] + b[1]) >> 1),
            ((a[0] - b[0]) >> 1, (a[1] - b[1]) >> 1))


def minus_j(value):
    return (value[1], sat16(-value[0]))


def twiddle_product(value, exponent):
    if exponent == 0:
        return value
    c, d = TWIDDLES[exponent]
    a, b = value
    return (sat16((a * c - b * d + 8192) >> 14),
            sat16((a * d + b * c + 8192) >> 14))


def stage_pair(data, group, inverse):
    half = group // 2
    quarter = group // 4
    result = list(data)
    for start in range(0, N, group):
        v = data[start:start + group]

        # run BF2I on the halves
        t = [None] * group
        for n in range(half):
            t[n], t[n + half] = butterfly(v[n], v[n + half], inverse)

        # run BF2II on the quarters, with -j on the second half
        u = [None] * group
        for h in range(2):
            base = h * half
            for n in range(quarter):
                a = t[base + n]
                b = t[base + quarter + n]
                if h == 1:
                    b = minus_j(b)
                u[base + n], u[base + quarter + n] = butterfly(a, b, inverse)

        # multiply by the twiddles
        for h in range(2):
            for k2 in range(2):
                for n3 in range(quarter):
                    q = h * half + k2 * quarter + n3
                    exponent = (N // group) * n3 * (h + 2 * k2)
                    result[start + q] = twiddle_product(u[q], exponent)
    return result


def fft128(re, im, inverse):
    data = [(int(re[n]), int(im[n])) for n in range(N)]
    for group in (128, 32, 8):
        data = stage_pair(data, group, inverse)

    # run the last radix-2 stage
    output = [None] * N
    for i in range(N // 2):
        output[2 * i], output[2 * i + 1] = butterfly(data[2 * i], data[2 * i + 1], inverse)
    return output


DEFAULT_CONFIG = {
    "notch_enable": 1,
    "power_shift": 4,
    "nf_shift": 4,
    "thr_mult": 40,
    "gate": 6,
    "alpha_shift": 1,
    "beta_shift": 3,
    "miss_limit": 3,
    "notch_guard": 1,
}


def make_config(**changes):
    config = dict(DEFAULT_CONFIG)
    for name, value in changes.items():
        if name not in config:
            raise KeyError(name)
        config[name] = value
    return config


def config_words(config_l1, config_l5):
    # reject shared fields that differ, only notch_enable is per band
    for name in DEFAULT_CONFIG:
        if name != "notch_enable" and config_l1[name] != config_l5[name]:
            raise ValueError(f"{name} differs between the bands but has one register")
    c = config_l1
    control = (config_l1["notch_enable"] & 1) | ((config_l5["notch_enable"] & 1) << 1)
    detect = (c["power_shift"] & 15) | ((c["nf_shift"] & 7) << 4) | ((c["thr_mult"] & 255) << 8)
    track = ((c["gate"] & 15) | ((c["alpha_shift"] & 7) << 4) | ((c["beta_shift"] & 7) << 8)
             | ((c["miss_limit"] & 7) << 12))
    notch = c["notch_guard"] & 15
    return [control, detect, track, notch, 0]


def window_value(n):
    if n > 64:
        n = N - n
    return math.floor(32768.0 * math.sin(math.pi * n / N) ** 2 + 0.5)


WINDOW = [window_value(n) for n in range(N)]


def dist(a, b):
    return min((a - b) % N, (b - a) % N)


def signed15(value):
    value %= 32768
    return value - 32768 if value >= 16384 else value


def wrap_bins(value):
    return ((value + 64) % N) - 64


class Tracker:
    def __init__(self):
        self.active = 0
        self.f = 0
        self.r = 0
        self.miss = 0

    def state(self):
        return {"active": self.active, "f": self.f, "r": self.r, "miss": self.miss}


class BandModel:
    def __init__(self, config, trackers=TRACKERS_PER_BAND, band=0):
        self.config = dict(config)
        self.band = band
        self.trackers = [Tracker() for _ in range(trackers)]
        self.history_share = 1 << ((1024 // (2 * trackers)).bit_length() - 1)
        self.history = {}
        self.floor = [0] * N
        self.threshold = [0] * N
        self.synthesis = [(0, 0)] * 256
        self.frame = 0

    def forward(self, block):
        re = [(block[n][0] * WINDOW[n]) >> 8 for n in range(N)]
        im = [(block[n][1] * WINDOW[n]) >> 8 for n in range(N)]
        output = fft128(re, im, False)
        spectrum = [None] * N
        for m in range(N):
            spectrum[bitrev7(m)] = output[m]
        return re, im, spectrum

    def detect(self, spectrum, first):
        config = self.config
        pn = [0] * N
        hot = [0] * N
        for k in range(N):
            re, im = spectrum[k]
            power = re * re + im * im
            pn[k] = min(power >> config["power_shift"], 65535)

            # update the noise word, masking the old one on the first frame
            if first:
                floor = pn[k]
            elif self.frame < WARMUP_FRAMES:
                floor = self.floor[k] + ((pn[k] - self.floor[k]) >> config["nf_shift"])
            else:
                hot[k] = 1 if pn[k] > self.threshold[k] else 0
                capped = min(pn[k], self.threshold[k])
                floor = self.floor[k] + ((capped - self.floor[k]) >> config["nf_shift"])
            self.floor[k] = floor
            self.threshold[k] = min((floor * config["thr_mult"]) >> 3, 65535)
        return pn, hot

    def history_word(self, tracker, frame):
        group = self.band * len(self.trackers) + tracker
        return group * self.history_share + (frame % self.history_share)

    def track(self, pn, hot):
        config = self.config
        count = len(self.trackers)

        # predict each tracker
        predictions = []
        for tracker in self.trackers:
            p = (tracker.f + tracker.r) % 32768
            predictions.append((p, ((p + 128) >> 8) % N))

        # search the bins in FFT output order
        found = [None] * count
        candidate = None
        for m in range(N):
            k = bitrev7(m)
            claimed = False
            for t, tracker in enumerate(self.trackers):
                distance = dist(k, predictions[t][1])
                if tracker.active and distance <= 2 * config["gate"]:
                    claimed = True
                if tracker.active and distance <= config["gate"]:
                    if hot[k] and (found[t] is None or pn[k] > pn[found[t]]):
                        found[t] = k
            if hot[k] and not claimed and (candidate is None or pn[k] > pn[candidate]):
                candidate = k

        # pick the acquiring tracker among those inactive at the frame start
        acquirer = None
        for t, tracker in enumerate(self.trackers):
            if not tracker.active:
                acquirer = t
                break

        # update in index order
        history_bytes = [0] * count
        for t, tracker in enumerate(self.trackers):
            p = predictions[t][0]
            if tracker.active and found[t] is not None:
                k = found[t]
                e = signed15((k << 8) - p)
                tracker.f = (p + (e >> config["alpha_shift"])) % 32768
                tracker.r = sat16(tracker.r + (e >> config["beta_shift"]))
                tracker.miss = 0
                history_bytes[t] = 0x80 | k
            elif tracker.active:
                tracker.f = p
                tracker.miss += 1
                if tracker.miss >= config["miss_limit"]:
                    tracker.active = 0
                    tracker.f = 0
                    tracker.r = 0
                    tracker.miss = 0
            elif t == acquirer and candidate is not None:
                history_bytes[t] = 0x80 | candidate
                previous = 0
                if self.frame > 0:
                    previous = self.history.get(self.history_word(t, self.frame - 1), 0)
                if previous & 0x80 and dist(candidate, previous & 0x7F) <= config["gate"]:
                    tracker.active = 1
                    tracker.f = candidate << 8
                    tracker.r = wrap_bins(candidate - (previous & 0x7F)) << 8
                    tracker.miss = 0

        # write one history byte per tracker
        writes = []
        for t in range(count):
            address = self.history_word(t, self.frame)
            self.history[address] = history_bytes[t]
            writes.append((address, history_bytes[t]))
        return predictions, found, candidate, acquirer, writes

    def notch(self):
        notches = []
        for tracker in self.trackers:
            if tracker.active:
                centre = ((tracker.f + 128) >> 8) % N
                halfwidth = ((abs(tracker.r) + 128) >> 8) + self.config["notch_guard"]
                notches.append((1, centre, halfwidth))
            else:
                notches.append((0, 0, 0))
        mask = [0] * N
        if self.config["notch_enable"]:
            for k in range(N):
                for active, centre, halfwidth in notches:
                    if active and dist(k, centre) <= halfwidth:
                        mask[k] = 1
        return notches, mask

    def inverse(self, spectrum, mask):
        # swap real and imaginary parts around the transform
        re = [0 if mask[k] else spectrum[k][1] for k in range(N)]
        im = [0 if mask[k] else spectrum[k][0] for k in range(N)]
        output = fft128(re, im, True)
        z = [None] * N
        for m in range(N):
            z[bitrev7(m)] = (output[m][1], output[m][0])
        return z

    def overlap_add(self, z, first):
        start = HOP * self.frame
        for n in range(N):
            address = (start + n) % 256
            if n >= HOP or first:
                self.synthesis[address] = z[n]
            else:
                old = self.synthesis[address]
                self.synthesis[address] = (sat16(old[0] + z[n][0]), sat16(old[1] + z[n][1]))

        # round the finished first half
        finished = []
        for n in range(HOP):
            acc_i, acc_q = self.synthesis[(start + n) % 256]
            finished.append((sat8((acc_i + 64) >> 7), sat8((acc_q + 64) >> 7)))
        return finished

    def process_frame(self, block):
        first = self.frame == 0
        states_before = [tracker.state() for tracker in self.trackers]
        re, im, spectrum = self.forward(block)
        pn, hot = self.detect(spectrum, first)
        floor = list(self.floor)
        threshold = list(self.threshold)
        predictions, found, candidate, acquirer, writes = self.track(pn, hot)
        notches, mask = self.notch()
        z = self.inverse(spectrum, mask)
        finished = self.overlap_add(z, first)
        synthesis = [self.synthesis[(HOP * self.frame + n) % 256] for n in range(N)]
        trace = {
            "frame": self.frame,
            "first": first,
            "window_re": re,
            "window_im": im,
            "spectrum": spectrum,
            "pn": pn,
            "hot": hot,
            "floor": floor,
            "threshold": threshold,
            "trackers_before": states_before,
            "predictions": predictions,
            "found": found,
            "candidate": candidate,
            "acquirer": acquirer,
            "trackers_after": [tracker.state() for tracker in self.trackers],
            "history_writes": writes,
            "notches": notches,
            "mask": mask,
            "inverse": z,
            "synthesis": synthesis,
            "output": finished,
        }
        self.frame += 1
        return finished, trace


def run_band_trace(samples, config, trackers=TRACKERS_PER_BAND, band=0, changes=None):
    model = BandModel(config, trackers, band)
    outputs = []
    traces = []
    frame = 0
    while HOP * frame + N <= len(samples):
        # a configuration written on the ring is in force from the first frame that captures it
        if changes and frame in changes:
            model.config = dict(changes[frame])
        finished, trace = model.process_frame(samples[HOP * frame:HOP * frame + N])
        outputs.extend(finished)
        traces.append(trace)
        frame += 1
    count = max(0, len(samples) - GROUP_DELAY)
    return outputs[:count], traces


def run_band(samples, config, trackers=TRACKERS_PER_BAND):
    return run_band_trace(samples, config, trackers)[0]


def history_image(traces, band, trackers=TRACKERS_PER_BAND):
    # Give the history words that a band's frames leave, None where none was written. The traces may come from a
    # band 0 model, so the group is placed here.
    image = [None] * 1024
    share = 1 << ((1024 // (2 * trackers)).bit_length() - 1)
    for trace in traces:
        for t, (_, value) in enumerate(trace["history_writes"]):
            image[(band * trackers + t) * share + trace["frame"] % share] = value
    return image


def excised_frames(traces):
    # mark each frame of a band whose inverse transform had at least one bin zeroed
    return [1 if any(trace["mask"]) else 0 for trace in traces]


class StickyFlag:
    def __init__(self):
        self.value = 0
        self.record = 0

    def cycle(self, event=False, read=False, clear=False):
        # Step one clk_ring cycle and give what a STATUS read sampling in it reports. An event in the cycle of a
        # read counts as after the read, and one in the cycle of a clear survives it.
        reported = self.value
        self.value = (self.record if clear else self.value) | int(event)
        self.record = (0 if read else self.record) | int(event)
        return reported


class StatusFlags:
    def __init__(self):
        self.flags = {bit: StickyFlag() for bit in STICKY_BITS}

    def cycle(self, events=0, read=False, clear_word=0):
        # step all four flags, with events and the clear as STATUS bit masks, and give the sticky bits a read reports
        reported = 0
        for bit, flag in self.flags.items():
            reported |= flag.cycle((events >> bit) & 1, read, (clear_word >> bit) & 1) << bit
        return reported
