#!/usr/bin/env python3
import math
import random
import sys
from dataclasses import dataclass
from functools import lru_cache
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ccp_model import (Settings, Template, open_spans, process_window, header_record, smooth,
                       stored_pretrigger, LANES, WINDOW_WORDS)

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
GENERATOR = "model/gen_channel_cases.py"

ADC_PERIOD = 8.0
CORE_PERIOD = 7.519
ACCESS_CYCLES = 4

# a reset release reaches the ring within this many words
RESET_LATENCY = 8

# stages of a reset synchronizer that an origin window is predicted for
ORIGIN_LATENCIES = (1, 2, 3)

# windows whose acceptance or survival depends on clock phase are marked, not predicted
KIND_INFO = 0
KIND_MUST = 1
KIND_MAY_REFUSE = 2
KIND_MAY_VANISH = 3
KIND_REFUSED = 4
KIND_CLUSTER = 5
KIND_TRAILER = 6
KIND_END = 7

ADDRESS_THRESHOLD = 0x000
ADDRESS_PEDESTAL = 0x001
ADDRESS_PRETRIGGER = 0x002
ADDRESS_EDGE = 0x003
ADDRESS_BANK = 0x004
ADDRESS_TEMPLATE = 0x200

EDGE_THRESHOLD = 60


def pulse_shape(t, rise=2.5):
    if t <= 0:
        return 0.0
    u = t / rise
    return u * u * math.exp(2 * (1 - u))


def sample_noise(n, amplitude):
    mixed = (n * 2654435761 + 12345) & 0xFFFFFFFF
    return ((mixed >> 13) % (2 * amplitude + 1)) - amplitude


def core_to_adc(cycles):
    return cycles * CORE_PERIOD / ADC_PERIOD


# template

@lru_cache(maxsize=None)
def matched_profiles(edge_threshold):
    sums = {}
    for height in range(120, 700, 20):
        for step in range(32):
            offset = step / 32
            x = [0] * 64
            for n in range(8, 64):
                x[n] = round(height * pulse_shape(n - 8 - offset))
            y = smooth(x)
            for n in range(2, 40):
                d1 = y[n] - y[n - 1]
                d0 = y[n - 1] - y[n - 2]
                if d1 > edge_threshold and d1 - d0 > 0:
                    amplitude = max(0, max(y[n:n + 8])) >> 1
                    phase = (16 * max(d0, 0)) // d1
                    tail = [y[n + j] * 64 / amplitude if n + j < 64 else 0 for j in range(64)]
                    entry = sums.setdefault(phase, [[0.0] * 64, 0])
                    entry[0] = [a + b for a, b in zip(entry[0], tail)]
                    entry[1] += 1
                    break
    profiles = {}
    for phase, (total, count) in sums.items():
        profiles[phase] = [min(255, max(0, round(v / count))) for v in total]
    for phase in range(16):
        if phase not in profiles:
            nearest = min(profiles, key=lambda p: abs(p - phase))
            profiles[phase] = profiles[nearest]
    return profiles


def matched_template(bank_zero=None, bank_one=None):
    template = Template()
    profiles = matched_profiles(EDGE_THRESHOLD)
    for phase in range(16):
        template.set_phase(0, phase, bank_zero(phase) if bank_zero else profiles[phase])
        template.set_phase(1, phase, bank_one(phase) if bank_one else [0] * 64)
    return template, profiles


# stimulus

@dataclass
class ExpectedWindow:
    h: int
    q: int
    start: int
    epoch: int
    kind: int
    start_ts: int = 0
    result: object = None
    settings: Settings = None
    workload: bool = False
    origin: int = 0


@dataclass
class Block:
    accesses: list
    wait_idle: bool = True
    after_core_reset: bool = False


class Stimulus:
    def __init__(self, name, length, pedestal):
        self.name = name
        self.length = length
        self.signal = [0.0] * (length * LANES)
        self.baseline = [pedestal] * length
        self.noise = 2
        self.ts_sync = [0] * length
        self.adc_reset = [0] * length
        self.core_reset = [0] * length
        self.run = [0] * length
        self.stall = [0] * length
        self.random_ready = [0] * length
        self.cfg_request = [0] * length
        self.settings = [None] * length
        self.blocks = []
        self.template = None
        self.info_min_windows = 1
        self.info_min_aborted = 0
        self.info_loop = False
        self.info_window = False
        self.windows = []
        self.words = []
        self.first_settings = None
        self.first_pretrigger = None
        self.first_extra = []
        self.after_analysis = None
        self.origin_epochs = set()

    def fill(self, field_name, first, last, value):
        values = getattr(self, field_name)
        for t in range(max(first, 0), min(last, self.length)):
            values[t] = value

    def use_settings(self, first, settings):
        for t in range(first, self.length):
            self.settings[t] = settings

    def pulse(self, sample, height, offset=0.0, width=48):
        for n in range(sample, min(sample + width, self.length * LANES)):
            self.signal[n] += height * pulse_shape(n - sample - offset)

    def undershoot(self, sample, depth, width):
        for n in range(sample, min(sample + width, self.length * LANES)):
            self.signal[n] -= depth

    def truncate(self, length):
        self.length = length
        self.signal = self.signal[:length * LANES]
        for name in ("baseline", "ts_sync", "adc_reset", "core_reset", "run", "stall",
                     "random_ready", "cfg_request", "settings"):
            setattr(self, name, getattr(self, name)[:length])

    def raw_word(self, t):
        word = []
        for lane in range(LANES):
            n = LANES * t + lane
            value = self.baseline[t] + self.signal[n] + sample_noise(n, self.noise)
            word.append(min(1023, max(0, round(value))))
        return word

    def build_words(self):
        self.words = [self.raw_word(t) for t in range(self.length)]
        return self.words

    def trial(self, start, settings):
        words = [self.raw_word(t) for t in range(start, start + WINDOW_WORDS)]
        return process_window(words, self.ts_sync[start:start + WINDOW_WORDS], 0, 0, 0,
                              settings, self.template)


# expected windows

def ring_epochs(stimulus):
    resets = [a or c for a, c in zip(stimulus.adc_reset, stimulus.core_reset)]
    epochs = []
    t = 0
    while t < stimulus.length:
        if resets[t]:
            t += 1
            continue
        first = t
        while t < stimulus.length and not resets[t]:
            t += 1
        epochs.append((first, t))
    return epochs


def word_timestamps(stimulus):
    values = []
    ts = None
    for t in range(stimulus.length):
        if stimulus.adc_reset[t]:
            ts = None
        elif stimulus.ts_sync[t]:
            ts = 0
        elif ts is not None:
            ts = (ts + 1) & 0xFFFFFFFF
        values.append(ts)
    return values


def window_core_cycles(result):
    return 64 + 8 * len(result.clusters) + 24


def analyse(stimulus):
    words = stimulus.build_words()
    timestamps = word_timestamps(stimulus)
    windows = []
    for number, (first, last) in enumerate(ring_epochs(stimulus)):
        if first in stimulus.origin_epochs:
            windows += origin_windows(stimulus, words, number, first, last)
            continue
        settings = [s if s is not None else Settings() for s in stimulus.settings[first:last]]
        spans = open_spans(words[first:last], settings, stimulus.run[first:last])
        shifted = open_spans(words[first:last], settings,
                             [0] * 6 + stimulus.run[first:last - 6])
        if [(s.h, s.q) for s in spans] != [(s.h, s.q) for s in shifted]:
            raise SystemExit(f"{stimulus.name}: a trigger lies next to a run change")
        for span in spans:
            h = first + span.h
            start = h - span.q
            if start < first:
                kind = KIND_REFUSED
            elif start < first + RESET_LATENCY:
                raise SystemExit(f"{stimulus.name}: window at {h} starts next to a reset")
            else:
                kind = KIND_MUST
            window = ExpectedWindow(h, span.q, start, number, kind)
            window.settings = settings[span.h].stored()
            if kind != KIND_REFUSED:
                if start + WINDOW_WORDS > last:
                    window.kind = KIND_MAY_VANISH
                if timestamps[h] is None:
                    raise SystemExit(f"{stimulus.name}: window at {h} has no timestamp")
                window.start_ts = (timestamps[h] - span.q) & 0xFFFFFFFF
                window.result = process_window(words[start:start + WINDOW_WORDS],
                                               stimulus.ts_sync[start:start + WINDOW_WORDS],
                                               window.start_ts, span.q, 0, window.settings,
                                               stimulus.template)
            windows.append(window)
    stimulus.windows = windows
    mark_reset_windows(stimulus)
    return windows


# The word that the ring takes first after adc_rst_n depends on the reset synchronizer,
# so an origin window is predicted for each possible first word. Its trigger lies next
# to the admission limit, so it opens under some latencies and not under others, and
# the bench holds every origin window of a run to one latency.
def origin_windows(stimulus, words, number, first, last):
    windows = []
    for latency in ORIGIN_LATENCIES:
        begin = first + latency
        settings = [s.stored() for s in stimulus.settings[begin:last]]
        spans = open_spans(words[begin:last], settings, stimulus.run[begin:last])
        if len(spans) != 1:
            raise SystemExit(f"{stimulus.name}: origin epoch at {first} needs exactly one span")
        span = spans[0]
        start = begin + span.start
        if any(stimulus.ts_sync[begin + 1:last]) or begin + span.end >= last:
            raise SystemExit(f"{stimulus.name}: origin window at {first} is not alone in its epoch")
        if not span.accepted:
            continue
        flags = [stimulus.ts_sync[w] if w >= begin else 0 for w in range(start, start + WINDOW_WORDS)]
        result = process_window(words[start:start + WINDOW_WORDS], flags, span.start, span.q, 0,
                                settings[span.h], stimulus.template)
        window = ExpectedWindow(begin + span.h, span.q, start, number, KIND_MAY_REFUSE,
                                span.start, result, settings[span.h])
        window.origin = latency
        windows.append(window)
    return windows


def mark_reset_windows(stimulus):
    resets = [t for t in range(1, stimulus.length)
              if (stimulus.adc_reset[t] or stimulus.core_reset[t])
              and not (stimulus.adc_reset[t - 1] or stimulus.core_reset[t - 1])]
    finish = 0.0
    previous = None
    for window in stimulus.windows:
        if window.result is None:
            continue
        # the alternatives of one origin window are one window in time
        if window.origin and previous is not None and previous.origin and previous.h == window.h:
            continue
        previous = window
        end = window.start + WINDOW_WORDS - 1
        finish = max(end + 12, finish) + core_to_adc(window_core_cycles(window.result))
        for reset in resets:
            if window.start < reset and finish + 40 >= reset:
                window.kind = KIND_MAY_VANISH


def used_phases(stimulus):
    phases = set()
    for window in stimulus.windows:
        if window.result is None:
            continue
        for cluster in window.result.clusters:
            if cluster.amplitude:
                phases.add((window.settings.template_bank, cluster.phase))
    return phases


# configuration blocks

def setting_writes(settings, pretrigger_written=None):
    return [("write", ADDRESS_THRESHOLD, settings.threshold),
            ("write", ADDRESS_PEDESTAL, settings.pedestal),
            ("write", ADDRESS_PRETRIGGER,
             settings.pretrigger if pretrigger_written is None else pretrigger_written),
            ("write", ADDRESS_EDGE, settings.edge_threshold),
            ("write", ADDRESS_BANK, settings.template_bank)]


def setting_reads(settings):
    return [("read", ADDRESS_THRESHOLD, settings.threshold & 0x3FF),
            ("read", ADDRESS_PEDESTAL, settings.pedestal & 0x3FF),
            ("read", ADDRESS_PRETRIGGER, stored_pretrigger(settings.pretrigger)),
            ("read", ADDRESS_EDGE, settings.edge_threshold & 0xFFF),
            ("read", ADDRESS_BANK, settings.template_bank & 1)]


def template_writes(template, phases):
    accesses = []
    for bank, phase in sorted(phases):
        for word in range(8):
            address = Template.address(bank, phase, word)
            for half in range(2):
                accesses.append(("write", ADDRESS_TEMPLATE + 2 * address + half,
                                 template.half(2 * address + half)))
    return accesses


def template_reads(template, phases):
    accesses = []
    for bank, phase in sorted(phases):
        for word in (0, 7):
            address = Template.address(bank, phase, word)
            for half in range(2):
                accesses.append(("read", ADDRESS_TEMPLATE + 2 * address + half,
                                 template.half(2 * address + half)))
    return accesses


def block_words(block):
    return math.ceil(core_to_adc(ACCESS_CYCLES * len(block.accesses))) + 4


# files

def write_hex(path, digits, values):
    with open(path, "w") as handle:
        handle.write(f"// generated by {GENERATOR}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def adc_lines(stimulus):
    lines = []
    for t, word in enumerate(stimulus.words):
        value = 0
        for lane, sample in enumerate(word):
            value |= sample << (10 * lane)
        value |= stimulus.ts_sync[t] << 80
        value |= stimulus.adc_reset[t] << 81
        value |= stimulus.core_reset[t] << 82
        value |= stimulus.run[t] << 83
        value |= stimulus.stall[t] << 84
        value |= stimulus.random_ready[t] << 85
        value |= stimulus.cfg_request[t] << 86
        value |= int(t == stimulus.length - 1) << 87
        lines.append(value)
    return lines


def cfg_lines(stimulus):
    lines = []
    for block in stimulus.blocks:
        for index, (kind, address, data) in enumerate(block.accesses):
            value = (data & 0xFFFFFFFF) | (address & 0x3FF) << 32
            value |= int(kind == "write") << 48
            value |= int(kind == "read") << 49
            value |= int(index == len(block.accesses) - 1) << 50
            if index == 0:
                value |= int(block.wait_idle) << 51
                value |= int(block.after_core_reset) << 52
            lines.append(value)
    lines.append(1 << 55)
    return lines


def expected_lines(stimulus):
    info = (stimulus.info_min_windows & 0xFFFF) | (stimulus.info_min_aborted & 0xFF) << 16
    info |= int(stimulus.info_loop) << 24 | int(stimulus.info_window) << 25
    lines = [info | KIND_INFO << 48]
    for window in stimulus.windows:
        last_word = window.start + WINDOW_WORDS - 1
        location = (window.h & 0xFFFF) << 64 | (last_word & 0xFFFF) << 80
        epoch = (window.epoch & 0xFF) << 56
        workload = int(window.workload) << 52
        origin = (window.origin & 3) << 54 | int(window.origin > 0) << 53
        header = header_record(0, window.q, window.start_ts)
        lines.append(header | window.kind << 48 | origin | workload | epoch | location)
        if window.result is None:
            continue
        for cluster in window.result.clusters:
            lines.append(cluster.record | KIND_CLUSTER << 48 | int(cluster.same_word_next) << 51)
        lines.append(window.result.trailer | KIND_TRAILER << 48)
    lines.append(KIND_END << 48)
    return lines


def write_case(stimulus):
    write_hex(CASES / f"ch_{stimulus.name}_adc.hex", 24, adc_lines(stimulus))
    write_hex(CASES / f"ch_{stimulus.name}_cfg.hex", 16, cfg_lines(stimulus))
    write_hex(CASES / f"ch_{stimulus.name}_exp.hex", 24, expected_lines(stimulus))


def summary(stimulus):
    kinds = {}
    for window in stimulus.windows:
        kinds[window.kind] = kinds.get(window.kind, 0) + 1
    clusters = sum(len(w.result.clusters) for w in stimulus.windows if w.result)
    limits = sum(1 for w in stimulus.windows if w.result and w.result.limit)
    return (f"{stimulus.name}: {stimulus.length} words, {len(stimulus.windows)} spans "
            f"{dict(sorted(kinds.items()))}, {clusters} clusters, {limits} with limit")


# run building

def new_run(name, length, settings, template):
    stimulus = Stimulus(name, length, settings.pedestal)
    stimulus.template = template
    stimulus.fill("adc_reset", 0, 6, 1)
    stimulus.fill("core_reset", 0, 6, 1)
    stimulus.ts_sync[16] = 1
    stimulus.use_settings(0, settings)
    stimulus.first_settings = settings
    return stimulus


def trigger_pulse(stimulus, h, rng, settings):
    height = rng.randint(2 * settings.threshold + 20, 2 * settings.threshold + 250)
    sample = LANES * h + rng.randint(0, 3)
    stimulus.pulse(sample, height, rng.random() * 0.5)
    return (sample, height)


def spaced_words(rng, first, last, count, gap=3):
    room = last - first + 1 - (count - 1) * (gap - 1)
    if room < count:
        raise SystemExit(f"no room for {count} pulses in words {first} to {last}")
    picks = sorted(rng.sample(range(room), count))
    return [first + pick + index * (gap - 1) for index, pick in enumerate(picks)]


def fill_window(stimulus, h, q, settings, rng, pulses, passes=None, doubles=0, first_word=None,
                last_word=60, tries=400, max_height=520, min_height=120):
    start = h - q
    first_word = q + 3 if first_word is None else first_word
    for _ in range(tries):
        words = spaced_words(rng, first_word, last_word, pulses)
        doubled = set(rng.sample(words, doubles))
        for word in words:
            height = rng.randint(min(min_height, max_height), max_height)
            if word in doubled:
                sample = LANES * (start + word) + rng.randint(0, 1)
                stimulus.pulse(sample, height, rng.random())
                stimulus.pulse(sample + 3, height // 2, rng.random())
            else:
                sample = LANES * (start + word) + rng.randint(0, 7)
                stimulus.pulse(sample, height, rng.random())
        result = stimulus.trial(start, settings)
        pairs = sum(1 for c in result.clusters if c.same_word_next)
        if (passes is None or result.passes == passes) and pairs >= doubles and not result.limit:
            return result
        stimulus.signal = stimulus.saved_signal[:]
    raise SystemExit(f"{stimulus.name}: no window at {h} with {passes} passes")


def window_with(stimulus, h, q, settings, rng, **options):
    clean = stimulus.signal[:]
    for _ in range(20):
        stimulus.signal = clean[:]
        trigger_pulse(stimulus, h, rng, settings)
        stimulus.saved_signal = stimulus.signal[:]
        try:
            return fill_window(stimulus, h, q, settings, rng, tries=300, **options)
        except SystemExit:
            pass
    raise SystemExit(f"{stimulus.name}: no window at {h}")


def make(builder):
    start = 120
    while True:
        stimulus = builder(start)
        analyse(stimulus)
        phases = used_phases(stimulus)
        settings = stimulus.first_settings
        accesses = stimulus.first_extra + setting_writes(settings, stimulus.first_pretrigger)
        accesses += template_writes(stimulus.template, phases)
        accesses += setting_reads(settings) + template_reads(stimulus.template, sorted(phases)[:2])
        stimulus.blocks.insert(0, Block(accesses))
        need = 6 + 12 + block_words(stimulus.blocks[0]) + 20
        if need <= start:
            break
        start = need
    if stimulus.after_analysis:
        stimulus.after_analysis(stimulus)
    check_requests(stimulus)
    write_case(stimulus)
    print(summary(stimulus))
    return stimulus


def check_requests(stimulus):
    requests = sum(1 for t in range(1, stimulus.length)
                   if stimulus.cfg_request[t] and not stimulus.cfg_request[t - 1])
    if requests != len(stimulus.blocks) - 1:
        raise SystemExit(f"{stimulus.name}: {requests} block requests for {len(stimulus.blocks)} blocks")


def build_workload(start):
    settings = Settings(threshold=150, pedestal=30, pretrigger=16, edge_threshold=EDGE_THRESHOLD)
    template, _ = matched_template()
    triggers = 60
    spacing = 72
    first = start + 40
    length = first + triggers * spacing + 60
    stimulus = new_run("workload", length, settings, template)
    stimulus.fill("run", start, length - 20, 1)
    rng = random.Random(11)
    q = settings.pretrigger
    for k in range(triggers):
        h = first + k * spacing
        window_with(stimulus, h, q, settings, rng, pulses=13, passes=16, doubles=2)

    def classify(stimulus):
        for index, window in enumerate(stimulus.windows):
            window.workload = True
            if index > 0 and window.kind == KIND_MUST:
                window.kind = KIND_MAY_REFUSE
    stimulus.after_analysis = classify
    stimulus.info_min_windows = 20
    stimulus.info_loop = True
    stimulus.info_window = True
    return stimulus


def crossing_after(stimulus, sample, settings):
    before = stimulus.baseline[0] + stimulus.signal[sample] + sample_noise(sample, stimulus.noise)
    after = (stimulus.baseline[0] + stimulus.signal[sample + 1]
             + sample_noise(sample + 1, stimulus.noise))
    return round(before) - settings.pedestal < settings.threshold <= round(after) - settings.pedestal


def place_edge(stimulus, start, word, lane, height, settings, cross_next=False):
    stimulus.saved_signal = stimulus.signal[:]
    base = LANES * (start + word) + lane
    for onset in range(base - 4, base + 1):
        for step in range(8):
            stimulus.pulse(onset, height, step / 8)
            result = stimulus.trial(start, settings)
            late = [c for c in result.clusters if c.word >= word - 1]
            crossing = not cross_next or crossing_after(stimulus, LANES * (start + 64) - 1, settings)
            if late and crossing and all(c.word == word and c.lane == lane for c in late):
                return result
            stimulus.signal = stimulus.saved_signal[:]
    raise SystemExit(f"{stimulus.name}: no edge at word {word} lane {lane}")


def stop_and_configure(stimulus, stop, settings, accesses=None, gap=None):
    stimulus.fill("run", stop, stimulus.length, 0)
    block = Block(accesses if accesses is not None else setting_writes(settings) + setting_reads(settings))
    stimulus.blocks.append(block)
    request = stop + 8
    stimulus.fill("cfg_request", request, request + 4, 1)
    restart = request + 4 + (gap if gap is not None else 300) + block_words(block)
    stimulus.use_settings(stop, settings)
    return restart


def build_basic(start):
    first = Settings(threshold=150, pedestal=100, pretrigger=0, edge_threshold=EDGE_THRESHOLD)
    second = Settings(threshold=150, pedestal=100, pretrigger=32, edge_threshold=EDGE_THRESHOLD)
    template, _ = matched_template()
    case_words = 260
    length = start + 40 + 2 * 6 * case_words + 420
    stimulus = new_run("basic", length, first, template)
    rng = random.Random(21)
    t = start + 40
    stimulus.fill("run", start, length, 1)
    for settings in (first, second):
        if settings is second:
            restart = stop_and_configure(stimulus, t, settings)
            stimulus.fill("run", restart, length, 1)
            t = restart + 40
        q = settings.pretrigger
        for lane in (0, 5, 7):
            for follow in (True, False):
                h = t + q
                start_word = h - q
                stimulus.saved_signal = stimulus.signal[:]
                trigger_pulse(stimulus, h, rng, settings)
                for word in (q + 10, q + 20):
                    stimulus.pulse(LANES * (start_word + word) + rng.randint(0, 7),
                                   rng.randint(150, 400), rng.random())
                if follow and lane == 7:
                    for height in range(settings.threshold + 40, 3 * settings.threshold, 10):
                        try:
                            place_edge(stimulus, start_word, 63, lane, height, settings, True)
                            break
                        except SystemExit:
                            pass
                    else:
                        raise SystemExit("basic: no crossing after word 63")
                else:
                    place_edge(stimulus, start_word, 63, lane, 120, settings)
                if follow and lane != 7:
                    following = start_word + 64 + (1 if q else 0)
                    trigger_pulse(stimulus, following, rng, settings)
                    stimulus.pulse(LANES * (following + 10) + 3, 300, 0.3)
                t += case_words
    stimulus.fill("run", length - 20, length, 0)
    stimulus.info_min_windows = 18
    return stimulus


def build_pileup(start):
    first = Settings(threshold=150, pedestal=200, pretrigger=8, edge_threshold=EDGE_THRESHOLD)
    second = Settings(threshold=150, pedestal=200, pretrigger=0, edge_threshold=EDGE_THRESHOLD,
                      template_bank=1)
    template, _ = matched_template()
    spacing = 200
    length = start + 40 + 7 * spacing + 400 + 3 * spacing + 100
    stimulus = new_run("pileup", length, first, template)
    rng = random.Random(31)
    stimulus.fill("run", start, length - 20, 1)
    stimulus.fill("random_ready", start, length, 1)
    q = first.pretrigger
    t = start + 40

    # two clusters in one word
    for _ in range(3):
        window_with(stimulus, t, q, first, rng, pulses=6, passes=None, doubles=3)
        t += spacing

    # edge with zero amplitude after an undershoot
    for lane in (2, 6):
        stimulus.saved_signal = stimulus.signal[:]
        trigger_pulse(stimulus, t, rng, first)
        stimulus.undershoot(LANES * (t + 10) + lane, 200, 14)
        stimulus.undershoot(LANES * (t + 10) + lane + 14, 8, 24)
        stimulus.pulse(LANES * (t + 30) + 1, 250, 0.4)
        result = stimulus.trial(t - q, first)
        if not any(c.amplitude == 0 for c in result.clusters):
            raise SystemExit("pileup: no zero amplitude edge")
        t += spacing

    # edge on the window's last sample
    trigger_pulse(stimulus, t, rng, first)
    place_edge(stimulus, t - q, 63, 7, 130, first)
    t += spacing

    # undershoot between spans, which must not trigger
    stimulus.undershoot(LANES * t + 3, 200, 20)
    t += spacing

    # all-zero template in bank 1
    restart = stop_and_configure(stimulus, t, second)
    stimulus.fill("run", restart, length - 20, 1)
    t = restart + 40
    for _ in range(2):
        stimulus.saved_signal = stimulus.signal[:]
        trigger_pulse(stimulus, t, rng, second)
        stimulus.pulse(LANES * (t + 12) + 2, 300, 0.2)
        t += spacing

    # an edge in every word, so the trailer count saturates
    for word in range(WINDOW_WORDS):
        for lane, value in enumerate((0, 0, 250, 350, 300, 200, 100, 0)):
            stimulus.signal[LANES * (t + word) + lane] += value
    result = stimulus.trial(t, second)
    if len(result.clusters) < 256:
        raise SystemExit("pileup: cluster count does not saturate")
    stimulus.info_min_windows = 9
    return stimulus


def processing_words(stimulus, settings, starts):
    cycles = 0
    for start in starts:
        result = stimulus.trial(start, settings)
        cycles += 64 + 8 * len(result.clusters) + 40
    return math.ceil(core_to_adc(cycles))


def override_kinds(kinds):
    def classify(stimulus):
        found = {window.h: window for window in stimulus.windows}
        for h, kind in kinds.items():
            if h not in found:
                raise SystemExit(f"{stimulus.name}: no span at {h}")
            found[h].kind = kind
    return classify


def stalled_queue(stimulus, settings, rng, first_h, kinds, accept_at_limit, stall_from, hold=0):
    # a window that fills the record FIFO early holds release at its start
    q = settings.pretrigger
    ring_start = first_h - q
    room = (40 - q - 3) // 3 + 1
    result = window_with(stimulus, first_h, q, settings, rng, pulses=min(room, 8), passes=None,
                         doubles=3, first_word=q + 3, last_word=40)
    if len(result.clusters) < 11:
        stimulus.saved_signal = stimulus.signal[:]
        result = fill_window(stimulus, first_h, q, settings, rng, pulses=(q - 6) // 3 + 1,
                             first_word=3, last_word=q - 3, max_height=settings.threshold - 30)
    if len(result.clusters) < 11:
        raise SystemExit(f"{stimulus.name}: window at {first_h} does not fill the record FIFO")
    following = []
    for k in (1, 2):
        h = ring_start + 64 * k + 10
        window_with(stimulus, h, 10, settings, rng, pulses=5, passes=None)
        following.append(h - 10)
    limit_h = ring_start + 192 + q + (0 if accept_at_limit else 1)
    window_with(stimulus, limit_h, q, settings, rng, pulses=4, passes=None)
    kinds[limit_h] = KIND_MUST if accept_at_limit else KIND_REFUSED
    if accept_at_limit:
        following.append(limit_h - q)
    for h in (ring_start + 300, ring_start + 380):
        trigger_pulse(stimulus, h, rng, settings)
        kinds[h] = KIND_REFUSED
    release = ring_start + 450 + hold
    stimulus.fill("stall", stall_from, release, 1)
    busy = processing_words(stimulus, settings, [ring_start] + following)
    return release, busy


def build_ringfull(start):
    settings = Settings(threshold=150, pedestal=30, pretrigger=16, edge_threshold=EDGE_THRESHOLD)
    template, _ = matched_template()
    length = start + 4600
    stimulus = new_run("ringfull", length, settings, template)
    rng = random.Random(41)
    stimulus.fill("run", start, length - 20, 1)
    kinds = {}

    first_h = start + 60
    release, busy = stalled_queue(stimulus, settings, rng, first_h, kinds, False, 0)
    for h in range(release + 30, release + busy + 40, 90):
        trigger_pulse(stimulus, h, rng, settings)
        kinds[h] = KIND_MAY_REFUSE
    h = release + busy + 150
    window_with(stimulus, h, settings.pretrigger, settings, rng, pulses=5, passes=None)

    second_h = h + 300
    release_two, busy_two = stalled_queue(stimulus, settings, rng, second_h, kinds, True,
                                          second_h - 80)
    for h in range(release_two + 30, release_two + busy_two + 40, 90):
        trigger_pulse(stimulus, h, rng, settings)
        kinds[h] = KIND_MAY_REFUSE
    h = release_two + busy_two + 150
    window_with(stimulus, h, settings.pretrigger, settings, rng, pulses=5, passes=None)

    # the record FIFO fills on the second cluster of word 52, so the reader has
    # the whole window and waits for the next one while the ring fills
    third_h = h + 300
    ring_start = third_h - settings.pretrigger
    window_with(stimulus, third_h, settings.pretrigger, settings, rng, pulses=5, passes=None,
                first_word=19, last_word=44)
    if not stall_cluster_pair(stimulus, ring_start, 52, settings):
        raise SystemExit(f"ringfull: window at {third_h} does not stall in word 52")
    starts = [ring_start]
    for k in (1, 2):
        following = ring_start + 64 * k + 10
        window_with(stimulus, following, 10, settings, rng, pulses=4, passes=None)
        starts.append(following - 10)
    full_h = ring_start + 420
    trigger_pulse(stimulus, full_h, rng, settings)
    kinds[full_h] = KIND_REFUSED
    release_three = ring_start + 600
    stimulus.fill("stall", third_h - 80, release_three, 1)
    busy_three = processing_words(stimulus, settings, starts)
    for h in range(release_three + 30, release_three + busy_three + 40, 90):
        trigger_pulse(stimulus, h, rng, settings)
        kinds[h] = KIND_MAY_REFUSE
    h = release_three + busy_three + 150
    window_with(stimulus, h, settings.pretrigger, settings, rng, pulses=5, passes=None)
    if h + 200 > length:
        raise SystemExit(f"ringfull: stimulus too short for {h}")
    stimulus.after_analysis = override_kinds(kinds)
    stimulus.info_min_windows = 14
    return stimulus


def build_adc_reset(start):
    settings = Settings(threshold=150, pedestal=40, pretrigger=32, edge_threshold=EDGE_THRESHOLD)
    template, _ = matched_template()
    length = start + 3000
    stimulus = new_run("adc_reset", length, settings, template)
    rng = random.Random(51)
    stimulus.fill("run", start, length - 20, 1)
    q = settings.pretrigger
    kinds = {}
    origins = {}
    t = start + 60
    for _ in range(2):
        window_with(stimulus, t, q, settings, rng, pulses=5, passes=None)
        t += 200

    # reset while the window's words are still arriving
    for stalled in (False, True):
        if stalled:
            stimulus.fill("stall", t - 40, t + 140, 1)
        window_with(stimulus, t, q, settings, rng, pulses=5, passes=None, doubles=2,
                    last_word=50)
        stimulus.saved_signal = stimulus.signal[:]
        result = fill_window(stimulus, t, q, settings, rng, pulses=7, first_word=3, last_word=26,
                             max_height=settings.threshold - 30)
        if len(result.clusters) < 12:
            raise SystemExit("adc_reset: window does not fill the record FIFO")
        reset = t + 20
        stimulus.fill("adc_reset", reset, reset + 4, 1)
        released = reset + 4
        early = released + 8
        trigger_pulse(stimulus, early, rng, settings)
        kinds[early] = KIND_REFUSED
        stimulus.ts_sync[released + 45] = 1
        window_with(stimulus, released + 70, 30, settings, rng, pulses=5, passes=None)
        t = released + 300
        window_with(stimulus, t, q, settings, rng, pulses=5, passes=None)
        t += 300

    # ts_sync on the last word that a two-stage reset synchronizer holds back, and the
    # window starting two words and then one word after the release
    for offset, latencies in ((2, [1, 2]), (1, [1])):
        stimulus.fill("adc_reset", t, t + 4, 1)
        released = t + 4
        stimulus.ts_sync[released + 1] = 1
        window_with(stimulus, released + q + offset, q, settings, rng, pulses=5, passes=None)
        stimulus.origin_epochs.add(released)
        origins[released] = latencies
        t = released + 300
    if t + 100 > length:
        raise SystemExit("adc_reset: stimulus too short")
    classify = override_kinds(kinds)

    def check_origins(stimulus):
        classify(stimulus)
        for released, latencies in origins.items():
            found = [w.origin for w in stimulus.windows
                     if w.origin and w.start >= released and w.start < released + 64]
            if found != latencies or any(w.kind != KIND_MAY_REFUSE for w in stimulus.windows
                                         if w.origin):
                raise SystemExit(f"adc_reset: origin window after {released} opens under {found}")
    stimulus.after_analysis = check_origins
    stimulus.info_min_windows = 8
    stimulus.info_min_aborted = 2
    return stimulus


def build_core_reset(start):
    settings = Settings(threshold=150, pedestal=40, pretrigger=32, edge_threshold=EDGE_THRESHOLD)
    template, _ = matched_template()
    length = start + 1800
    stimulus = new_run("core_reset", length, settings, template)
    rng = random.Random(61)
    stimulus.fill("run", start, length - 20, 1)
    q = settings.pretrigger
    kinds = {}
    first = start + 60
    for k in range(4):
        window_with(stimulus, first + 72 * k, q, settings, rng, pulses=8, passes=None, doubles=2)
    reset = first + 3 * 72 + 31 + 60
    stimulus.fill("core_reset", reset, reset + 3, 1)
    stimulus.fill("cfg_request", reset, reset + 3, 1)
    released = reset + 3
    accesses = [("read", ADDRESS_THRESHOLD, 0)] + setting_writes(settings) + setting_reads(settings)
    stimulus.blocks.append(Block(accesses, wait_idle=False, after_core_reset=True))
    early = released + 30
    trigger_pulse(stimulus, early, rng, settings)
    kinds[early] = KIND_REFUSED
    window_with(stimulus, released + 90, 28, settings, rng, pulses=5, passes=None)
    window_with(stimulus, released + 300, q, settings, rng, pulses=8, passes=None)
    stimulus.after_analysis = override_kinds(kinds)
    stimulus.info_min_windows = 3
    return stimulus


def word_at_phase(t, reference, fraction):
    step = ADC_PERIOD - CORE_PERIOD
    while (((t - reference) * ADC_PERIOD) - fraction * CORE_PERIOD) % CORE_PERIOD >= step:
        t += 1
    return t


def build_event_reset(start):
    settings = Settings(threshold=150, pedestal=40, pretrigger=16, edge_threshold=EDGE_THRESHOLD)
    template, _ = matched_template()
    length = start + 1600
    stimulus = new_run("event_reset", length, settings, template)
    rng = random.Random(121)
    stimulus.fill("run", start, length - 20, 1)
    q = settings.pretrigger
    t = start + 60
    window_with(stimulus, t, q, settings, rng, pulses=5, passes=None)
    t += 300

    # adc_rst_n falls on each of the words 2 to 7 after a trigger word, at three phases
    # of the ADC clock against core_clk, while the window's toggle and evt_window pulse
    # are in flight. The event outputs and idle must still change on core_clk edges alone.
    reference = t
    trials = []
    for fraction in (0.0, 1 / 3, 2 / 3):
        for offset in range(2, 8):
            h = word_at_phase(t, reference, fraction)
            trigger_pulse(stimulus, h, rng, settings)
            trials.append(h)
            reset = h + offset
            stimulus.fill("adc_reset", reset, reset + 4, 1)
            released = reset + 4
            stimulus.ts_sync[released + 10] = 1
            t = released + 40

    # recovery
    t += 60
    window_with(stimulus, t, q, settings, rng, pulses=5, passes=None)
    if t + 150 > length:
        raise SystemExit("event_reset: stimulus too short")

    def check_trials(stimulus):
        found = {window.h: window for window in stimulus.windows}
        for h in trials:
            if h not in found or found[h].kind != KIND_MAY_VANISH:
                raise SystemExit(f"event_reset: no window cut by a reset at {h}")
    stimulus.after_analysis = check_trials
    stimulus.info_min_windows = 2
    return stimulus


def build_tsreset(start):
    settings = Settings(threshold=150, pedestal=40, pretrigger=16, edge_threshold=EDGE_THRESHOLD)
    template, _ = matched_template()
    length = start + 2200
    stimulus = new_run("tsreset", length, settings, template)
    rng = random.Random(71)
    stimulus.fill("run", start, length - 20, 1)
    stimulus.fill("random_ready", start, length, 1)
    q = settings.pretrigger
    t = start + 60

    # flag inside the window, on a word with a cluster
    window_with(stimulus, t, q, settings, rng, pulses=6, passes=None)
    result = stimulus.trial(t - q, settings)
    flagged = [c.word for c in result.clusters if c.word > q + 4][1]
    stimulus.ts_sync[t - q + flagged] = 1
    t += 250

    # trigger on the flag edge, with a small pulse in the pre-trigger words
    stimulus.pulse(LANES * (t - 10) + 2, 110, 0.3)
    window_with(stimulus, t, q, settings, rng, pulses=4, passes=None)
    stimulus.ts_sync[t] = 1
    t += 250

    # two flags in one window
    window_with(stimulus, t, q, settings, rng, pulses=6, passes=None)
    stimulus.ts_sync[t + 5] = 1
    stimulus.ts_sync[t + 30] = 1
    t += 250

    # flag in the pre-trigger words
    stimulus.pulse(LANES * (t - 12) + 5, 100, 0.6)
    window_with(stimulus, t, q, settings, rng, pulses=5, passes=None)
    stimulus.ts_sync[t - 8] = 1
    t += 250

    # flags on every third word, so every buffer slot carries one
    for offset in (0, 1, 2):
        window_with(stimulus, t, q, settings, rng, pulses=12, passes=None, first_word=q + 3,
                    last_word=62)
        for word in range(t - q + offset, t - q + 64, 3):
            stimulus.ts_sync[word] = 1
        t += 250
    stimulus.info_min_windows = 7
    return stimulus


def build_deadtime(start):
    settings = Settings(threshold=150, pedestal=40, pretrigger=24, edge_threshold=EDGE_THRESHOLD)
    template, _ = matched_template()
    length = start + 2600
    stimulus = new_run("deadtime", length, settings, template)
    rng = random.Random(81)
    stimulus.fill("run", start, length - 20, 1)
    q = settings.pretrigger
    kinds = {}
    t = start + 60

    # crossings inside the span, and one just after it
    window_with(stimulus, t, q, settings, rng, pulses=4, passes=None)
    end = t - q + 63
    for word in (t + 8, t + 20, end):
        stimulus.pulse(LANES * word + 1, 2 * settings.threshold + 80, 0.1)
    window_with(stimulus, end + 5, 4, settings, rng, pulses=4, passes=None)
    t = end + 5 + 200

    # crossing on the word after the span
    window_with(stimulus, t, q, settings, rng, pulses=4, passes=None)
    end = t - q + 63
    window_with(stimulus, end + 1, 0, settings, rng, pulses=3, passes=None, first_word=3)
    t = end + 300

    # long stall, then the emptied ring must accept a trigger at once
    release, busy = stalled_queue(stimulus, settings, rng, t, kinds, False, t - 40, 600)
    h = release + busy + 30
    window_with(stimulus, h, q, settings, rng, pulses=4, passes=None)
    if h + 200 > length:
        raise SystemExit("deadtime: stimulus too short")
    stimulus.after_analysis = override_kinds(kinds)
    stimulus.info_min_windows = 8
    return stimulus


def build_settings(start):
    first = Settings(threshold=150, pedestal=40, pretrigger=40, edge_threshold=EDGE_THRESHOLD)
    second = Settings(threshold=200, pedestal=60, pretrigger=10, edge_threshold=80,
                      template_bank=1)
    template, profiles = matched_template(
        bank_one=lambda phase: [255] * 64 if phase < 4 else
        [3 * v // 4 for v in matched_profiles(EDGE_THRESHOLD)[phase]])
    length = start + 2200
    stimulus = new_run("settings", length, first, template)
    rng = random.Random(91)
    stimulus.first_pretrigger = 40
    ones = 0xFFFFFFFF
    extra = []
    for address, stored in ((ADDRESS_THRESHOLD, 0x3FF), (ADDRESS_PEDESTAL, 0x3FF),
                            (ADDRESS_PRETRIGGER, 32), (ADDRESS_EDGE, 0xFFF), (ADDRESS_BANK, 1)):
        extra += [("write", address, ones), ("read", address, stored)]
    for value in (33, 32, 31, 0):
        extra += [("write", ADDRESS_PRETRIGGER, value), ("read", ADDRESS_PRETRIGGER, min(value, 32))]
    for half, value in ((0x1FF, 0xA5A55A5A), (0x1FE, 0x0123ABCD), (0x101, 0xFFFFFFFF),
                        (0x100, 0x00000001)):
        extra += [("write", ADDRESS_TEMPLATE + half, value)]
    for half, value in ((0x1FF, 0xA5A55A5A), (0x1FE, 0x0123ABCD), (0x101, 0xFFFFFFFF),
                        (0x100, 0x00000001)):
        extra += [("read", ADDRESS_TEMPLATE + half, value)]
    stimulus.first_extra = extra
    stimulus.fill("run", start, length - 20, 1)
    q = stored_pretrigger(first.pretrigger)
    t = start + 60
    for _ in range(3):
        window_with(stimulus, t, q, first, rng, pulses=5, passes=None)
        t += 200

    # window opened just before the stop, records held while stopped
    window_with(stimulus, t, q, first, rng, pulses=7, passes=None)
    stop = t + 12
    stimulus.fill("stall", stop, stop + 150, 1)
    restart = stop_and_configure(stimulus, stop, second,
                                 setting_writes(second) + setting_reads(second))
    stimulus.fill("run", restart, length - 20, 1)
    stimulus.fill("random_ready", restart, length, 1)
    t = restart + 60
    for _ in range(4):
        window_with(stimulus, t, second.pretrigger, second, rng, pulses=6, passes=None)
        t += 200

    # oversized template words drive the subtraction into saturation
    stimulus.saved_signal = stimulus.signal[:]
    trigger_pulse(stimulus, t, rng, second)
    stimulus.pulse(LANES * (t + 20) + 1, 900, 0.0)
    if not stimulus.trial(t - second.pretrigger, second).clipped:
        raise SystemExit("settings: no saturated subtraction")
    t += 200
    if t + 100 > length:
        raise SystemExit("settings: stimulus too short")
    stimulus.info_min_windows = 8
    return stimulus


def stall_cluster_pair(stimulus, ring_start, word, settings):
    sample = LANES * (ring_start + word)
    stimulus.saved_signal = stimulus.signal[:]
    for height in range(200, 500, 20):
        stimulus.pulse(sample, height, 0.2)
        stimulus.pulse(sample + 3, height // 2, 0.5)
        words = [c.word for c in stimulus.trial(ring_start, settings).clusters]
        if len(words) == 8 and words[-2:] == [word, word] and words[-3] < word:
            return True
        stimulus.signal = stimulus.saved_signal[:]
    return False


def build_stall_end(start):
    settings = Settings(threshold=150, pedestal=30, pretrigger=16, edge_threshold=EDGE_THRESHOLD)
    template, _ = matched_template()
    stall_words = list(range(42, 53))
    length = start + 100 + len(stall_words) * 1000
    stimulus = new_run("stall_end", length, settings, template)
    rng = random.Random(101)
    stimulus.fill("run", start, length - 20, 1)
    kinds = {}
    q = settings.pretrigger
    h = start + 100

    # the record FIFO fills on the second cluster of one word late in the window,
    # so the reader waits at the next window's start while the ring fills
    for stall_word in stall_words:
        ring_start = h - q
        clean = stimulus.signal[:]
        for _ in range(20):
            stimulus.signal = clean[:]
            window_with(stimulus, h, q, settings, rng, pulses=5, passes=6, first_word=19,
                        last_word=stall_word - 6)
            if stall_cluster_pair(stimulus, ring_start, stall_word, settings):
                break
        else:
            raise SystemExit(f"stall_end: no window at {h} that stalls in word {stall_word}")
        starts = [ring_start]
        for k in (1, 2):
            following = ring_start + 64 * k + 10
            window_with(stimulus, following, 10, settings, rng, pulses=3, passes=None)
            starts.append(following - 10)
        full_h = ring_start + 330
        trigger_pulse(stimulus, full_h, rng, settings)
        kinds[full_h] = KIND_REFUSED
        release = ring_start + 340
        stimulus.fill("stall", h - 40, release, 1)
        h = release + processing_words(stimulus, settings, starts) + 60
    stimulus.truncate(h + 40)
    stimulus.fill("run", h + 20, h + 40, 0)
    stimulus.after_analysis = override_kinds(kinds)
    stimulus.info_min_windows = 3 * len(stall_words)
    return stimulus


def build_slow_adc(start):
    # run with adc_dclk at half its rate, so the reader waits on the head and passes start
    # before their last buffer words have arrived
    settings = Settings(threshold=150, pedestal=40, pretrigger=8, edge_threshold=EDGE_THRESHOLD)
    template, _ = matched_template()
    spacing = 160
    windows = 8
    length = start + 60 + windows * spacing + 100
    stimulus = new_run("slow_adc", length, settings, template)
    rng = random.Random(111)
    stimulus.fill("run", start, length - 20, 1)
    q = settings.pretrigger
    t = start + 60
    for _ in range(windows):
        window_with(stimulus, t, q, settings, rng, pulses=6, passes=None, doubles=1)
        t += spacing
    stimulus.info_min_windows = windows
    return stimulus


BUILDERS = {"workload": build_workload, "basic": build_basic, "pileup": build_pileup,
            "ringfull": build_ringfull, "adc_reset": build_adc_reset, "core_reset": build_core_reset,
            "event_reset": build_event_reset, "tsreset": build_tsreset, "deadtime": build_deadtime,
            "settings": build_settings, "stall_end": build_stall_end, "slow_adc": build_slow_adc}


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    names = sys.argv[1:] or list(BUILDERS)
    for name in names:
        make(BUILDERS[name])


if __name__ == "__main__":
    main()
