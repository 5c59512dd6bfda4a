from dataclasses import dataclass, field

__all__ = [
    "Settings", "Template", "Span", "Window", "WindowResult", "Cluster",
    "pack_word", "unpack_word", "stored_pretrigger",
    "find_triggers", "open_spans", "window_fits", "timestamps",
    "smooth", "word_times", "process_window", "run_channel",
    "header_record", "cluster_record", "trailer_record", "record_type", "decode_record",
    "drift_index", "drift_distance", "record_payload", "payload_words",
    "readout_words", "decode_readout",
    "signed", "sat12", "sat32", "setting_at", "marker_edge",
    "WINDOW_WORDS", "LANES", "RECORD_HEADER", "RECORD_CLUSTER", "RECORD_TRAILER",
]

WINDOW_WORDS = 64
LANES = 8
WINDOW_SAMPLES = WINDOW_WORDS * LANES
RING_WORDS = 256
POINTER_MODULO = 512
PRETRIGGER_MAX = 32
PASS_LIMIT = 4

RECORD_HEADER = 1
RECORD_CLUSTER = 2
RECORD_TRAILER = 3

MASK32 = (1 << 32) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat12(value):
    return saturate(value, 12)


def sat32(value):
    return saturate(value, 32)


@dataclass
class Settings:
    threshold: int = 0
    pedestal: int = 0
    pretrigger: int = 0
    edge_threshold: int = 0
    template_bank: int = 0

    def stored(self):
        return Settings(self.threshold & 0x3FF,
                        self.pedestal & 0x3FF,
                        min(self.pretrigger, PRETRIGGER_MAX),
                        self.edge_threshold & 0xFFF,
                        self.template_bank & 1)


def stored_pretrigger(value):
    return min(value, PRETRIGGER_MAX)


class Template:
    def __init__(self, words=None):
        self.words = list(words) if words is not None else [0] * 256

    @staticmethod
    def address(bank, phase, word):
        return (bank & 1) << 7 | (phase & 15) << 3 | (word & 7)

    def sample(self, bank, phase, j):
        word = self.words[self.address(bank, phase, j >> 3)]
        return (word >> (8 * (j & 7))) & 0xFF

    def set_phase(self, bank, phase, samples):
        samples = list(samples) + [0] * (64 - len(samples))
        for k in range(8):
            value = 0
            for j in range(8):
                value |= (samples[8 * k + j] & 0xFF) << (8 * j)
            self.words[self.address(bank, phase, k)] = value

    def half(self, half_address):
        word = self.words[(half_address >> 1) & 0xFF]
        return (word >> (32 * (half_address & 1))) & MASK32


def pack_word(samples):
    value = 0
    for lane, sample in enumerate(samples):
        value |= (sample & 0x3FF) << (10 * lane)
    return value


def unpack_word(value):
    return [(value >> (10 * lane)) & 0x3FF for lane in range(LANES)]


# adc side

def setting_at(settings, t):
    if isinstance(settings, Settings):
        return settings
    return settings[t]


def find_triggers(words, settings, run=None):
    triggers = []
    previous_above = True
    for t, samples in enumerate(words):
        current = setting_at(settings, t)
        hit = False
        for sample in samples:
            x = sample - current.pedestal
            above = x >= current.threshold
            if above and not previous_above:
                hit = True
            previous_above = above
        if hit and (run is None or run[t]):
            triggers.append(t)
    return triggers


@dataclass
class Span:
    h: int
    q: int
    start: int
    accepted: bool
    reason: str = ""

    @property
    def end(self):
        return self.start + WINDOW_WORDS - 1


def open_spans(words, settings, run=None, fresh_from=0):
    spans = []
    last_end = None
    for h in find_triggers(words, settings, run):
        pretrigger = stored_pretrigger(setting_at(settings, h).pretrigger)
        if last_end is not None and h <= last_end:
            continue
        if last_end is None:
            q = pretrigger
        else:
            q = min(pretrigger, h - last_end - 1)
        start = h - q
        if start < fresh_from:
            span = Span(h, q, start, False, "fresh")
        else:
            span = Span(h, q, start, True)
        spans.append(span)
        last_end = span.end
    return spans


def window_fits(head, q, release):
    return (head - q + WINDOW_WORDS - release) % POINTER_MODULO <= RING_WORDS


def timestamps(ts_sync, first=0):
    values = []
    ts = first & MASK32
    for t, flag in enumerate(ts_sync):
        if flag:
            ts = 0
        elif t > 0:
            ts = (ts + 1) & MASK32
        values.append(ts)
    return values


# core side

def smooth(x):
    y = []
    for n in range(len(x)):
        x2 = x[n - 2] if n >= 2 else x[0]
        x1 = x[n - 1] if n >= 1 else x[0]
        y.append(sat12((x2 + 2 * x1 + x[n]) >> 1))
    return y


@dataclass
class Cluster:
    word: int
    lane: int
    amplitude: int
    phase: int
    time: int
    record: int
    same_word_next: bool = False


@dataclass
class WindowResult:
    seq: int
    q: int
    start_ts: int
    clusters: list = field(default_factory=list)
    limit: bool = False
    passes: int = 0
    clipped: int = 0
    header: int = 0
    trailer: int = 0

    def records(self):
        return [self.header] + [c.record for c in self.clusters] + [self.trailer]


def word_times(flags, start_ts):
    times = []
    last_flag = None
    for k, flag in enumerate(flags):
        if flag:
            last_flag = k
        if last_flag is None:
            times.append(signed(start_ts + k, 32))
        else:
            times.append(k - last_flag)
    return times


def marker_edge(y, w, y_before, edge_threshold):
    def value(n):
        if n >= 0:
            return y[n]
        return y_before[n + 2]

    for lane in range(LANES):
        n = LANES * w + lane
        d1 = value(n) - value(n - 1)
        d1_before = value(n - 1) - value(n - 2)
        d2 = d1 - d1_before
        if d1 > edge_threshold and d2 > 0:
            peak = max(y[n:min(n + 7, WINDOW_SAMPLES - 1) + 1])
            amplitude = max(0, peak) >> 1
            phase = (16 * max(d1_before, 0)) // d1
            return lane, amplitude, phase
    return None


def process_window(samples, flags, start_ts, q, seq, settings, template):
    x = [s - settings.pedestal for word in samples for s in word]
    y = smooth(x)
    y_before = (2 * x[0], 2 * x[0])
    times = word_times(flags, start_ts)
    result = WindowResult(seq & 0xFF, q, start_ts & MASK32)

    for w in range(WINDOW_WORDS):
        passes = 0
        while True:
            edge = marker_edge(y, w, y_before, settings.edge_threshold)
            if edge is None:
                break
            lane, amplitude, phase = edge
            n = LANES * w + lane
            time = sat32(LANES * times[w] + lane)
            result.clusters.append(Cluster(w, lane, amplitude, phase, time,
                                           cluster_record(amplitude, phase, time)))
            if amplitude == 0:
                break
            for j in range(WINDOW_WORDS):
                m = n + j
                if m > LANES * w + 63 or m > WINDOW_SAMPLES - 1:
                    break
                scaled = (amplitude * template.sample(settings.template_bank, phase, j)) >> 6
                if sat12(y[m] - scaled) != y[m] - scaled:
                    result.clipped += 1
                y[m] = sat12(y[m] - scaled)
            passes += 1
            result.passes += 1
            if passes == PASS_LIMIT:
                result.limit = True
                break

    for current, following in zip(result.clusters, result.clusters[1:]):
        current.same_word_next = following.word == current.word
    result.header = header_record(seq, q, start_ts)
    result.trailer = trailer_record(seq, len(result.clusters), False, result.limit)
    return result


@dataclass
class Window:
    span: Span
    start_ts: int
    result: WindowResult = None


def run_channel(words, ts_sync, settings, template, run=None, first_ts=0, fresh_from=0):
    if isinstance(settings, Settings):
        settings = settings.stored()
    else:
        settings = [value.stored() for value in settings]
    ts = timestamps(ts_sync, first_ts)
    windows = []
    seq = 0
    for span in open_spans(words, settings, run, fresh_from):
        start_ts = (ts[span.h] - span.q) & MASK32
        window = Window(span, start_ts)
        if span.accepted and span.end < len(words):
            window.result = process_window(words[span.start:span.end + 1],
                                           ts_sync[span.start:span.end + 1],
                                           start_ts, span.q, seq, setting_at(settings, span.h),
                                           template)
            seq += 1
        windows.append(window)
    return windows


# records

def header_record(seq, q, start_ts):
    return (RECORD_HEADER << 46 | (seq & 0xFF) << 38 | (q & 0x3F) << 32 | (start_ts & MASK32))


def cluster_record(amplitude, phase, time):
    return (RECORD_CLUSTER << 46 | (amplitude & 0x3FF) << 36 | (phase & 15) << 32 | (time & MASK32))


def trailer_record(seq, count, aborted, limit):
    return (RECORD_TRAILER << 46 | (seq & 0xFF) << 38 | min(count, 255) << 30
            | int(bool(aborted)) << 29 | int(bool(limit)) << 28)


def record_type(record):
    return (record >> 46) & 3


def decode_record(record):
    kind = record_type(record)
    if kind == RECORD_HEADER:
        return {"type": "header", "seq": (record >> 38) & 0xFF, "q": (record >> 32) & 0x3F,
                "start_ts": signed(record, 32)}
    if kind == RECORD_CLUSTER:
        return {"type": "cluster", "amplitude": (record >> 36) & 0x3FF, "phase": (record >> 32) & 15,
                "time": signed(record, 32)}
    if kind == RECORD_TRAILER:
        return {"type": "trailer", "seq": (record >> 38) & 0xFF, "count": (record >> 30) & 0xFF,
                "aborted": (record >> 29) & 1, "limit": (record >> 28) & 1,
                "zero": record & ((1 << 28) - 1)}
    return {"type": "invalid", "value": record}


# top record path

def drift_index(time, shift):
    time = signed(time, 32)
    if time < 0:
        return 0
    return min(time >> (shift & 15), 255)


def drift_distance(record, shift, table):
    if record_type(record) != RECORD_CLUSTER:
        return 0
    return table[drift_index(record & MASK32, shift)] & 0xFFFF


def record_payload(channel, record, distance=0):
    kind = record_type(record)
    payload = (channel & 3) << 58 | kind << 56
    if kind == RECORD_CLUSTER:
        payload |= ((record >> 32) & 0x3FFF) << 42
        payload |= (record & ((1 << 26) - 1)) << 16
        payload |= distance & 0xFFFF
    else:
        payload |= (record & ((1 << 46) - 1)) << 10
    return payload


def payload_words(payload):
    return [1 << 15 | (payload >> 45) & 0x7FFF,
            (payload >> 30) & 0x7FFF,
            (payload >> 15) & 0x7FFF,
            payload & 0x7FFF]


def readout_words(channel, record, shift, table):
    return payload_words(record_payload(channel, record, drift_distance(record, shift, table)))


def decode_readout(words):
    if len(words) != 4 or not words[0] >> 15 or any(word >> 15 for word in words[1:]):
        raise ValueError("bad readout framing")
    payload = 0
    for word in words:
        payload = payload << 15 | (word & 0x7FFF)
    return payload
