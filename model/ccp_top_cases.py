#!/usr/bin/env python3
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ccp_model import Settings, Template, run_channel, pack_word, LANES

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
GENERATOR = "model/ccp_top_cases.py"

CHANNELS = 4
QUIET_SEGMENT = 0xFE
END_SEGMENT = 0xFF

# plan row kinds read by the top testbench
KIND_WRITE = 0x01
KIND_SEGMENT = 0x02
KIND_MARK = 0x04
KIND_SPAN = 0x10
KIND_CLUSTER = 0x11
KIND_END = 0xFF

FLAG_DROP = 1
FLAG_OPTIONAL = 2

# mark numbers shared with the testbench
MARK_TS = [1, 2, 3, 4, 5]
MARK_CORE = [10, 11, 12]
MARK_ADC = [20, 21]
MARK_LINK = [30, 31]
MARK_STOP = 40
MARK_SATURATED_BEGIN = 41
MARK_SATURATED_END = 42
MARK_STALL_BEGIN = 43
MARK_STALL_END = 44
MARK_BUSY = 50

# the testbench holds adc_rst_n low for this many words after its mark
ADC_RESET_WORDS = 8

ADDRESS_T2D_SHIFT = 0x00C
ADDRESS_TEMPLATE_CHANNEL = 0x010
ADDRESS_SETTINGS = 0x100
ADDRESS_T2D = 0x400
ADDRESS_TEMPLATE = 0x800

GROUP_INITIAL = 0
GROUP_AFTER_CORE_RESET = 1

BASELINES = [58, 71, 84, 97]


def pulse_shape(t, rise):
    if t <= 0:
        return 0.0
    u = t / rise
    return u * u * math.exp(2 * (1 - u))


# template banks

def matched_template(rise, edge_threshold):
    sums = {}
    for height in range(60, 700, 16):
        for step in range(32):
            offset = step / 32
            x = [0] * 80
            for n in range(8, 80):
                x[n] = round(height * pulse_shape(n - 8 - offset, rise))
            y = [(x[max(n - 2, 0)] + 2 * x[max(n - 1, 0)] + x[n]) >> 1 for n in range(80)]
            for n in range(2, 40):
                d1 = y[n] - y[n - 1]
                d0 = y[n - 1] - y[n - 2]
                if d1 > edge_threshold and d1 > d0:
                    amplitude = max(0, max(y[n:n + 8])) >> 1
                    if amplitude == 0:
                        break
                    phase = (16 * max(d0, 0)) // d1
                    tail = [y[n + j] * 64 / amplitude if n + j < 80 else 0 for j in range(64)]
                    entry = sums.setdefault(phase, [[0.0] * 64, 0])
                    entry[0] = [a + b for a, b in zip(entry[0], tail)]
                    entry[1] += 1
                    break
    profiles = {}
    for phase, (total, count) in sums.items():
        profiles[phase] = [max(0, min(255, round(v / count))) for v in total]
    for phase in range(16):
        if phase not in profiles:
            nearest = min(profiles, key=lambda p: abs(p - phase))
            profiles[phase] = profiles[nearest]
    return profiles


def build_template(edge_threshold):
    template = Template()
    for bank, rise in ((0, 2.5), (1, 3.5)):
        profiles = matched_template(rise, edge_threshold)
        for phase in range(16):
            template.set_phase(bank, phase, profiles[phase])
    return template


# stimulus

class Channel:
    def __init__(self, index, rng, settings, rise):
        self.index = index
        self.rng = rng
        self.settings = settings
        self.rise = rise
        self.pulses = []
        self.noisy = []

    def add_window(self, h, clusters, spread=None, small=False, tail=False, early=None):
        # the first pulse crosses the threshold in word h, at lane 2 to 6 or one or two before
        lane = self.rng.randrange(2, 7)
        start = 8 * h + lane - 1 - 0.3 * self.rng.random()
        self.pulses.append((start, self.rng.randrange(200, 520)))
        room = 63 - self.settings.pretrigger - 4
        if spread is not None:
            room = min(room, spread)
        for _ in range(clusters - 1):
            offset = self.rng.uniform(10, 8 * room)
            self.pulses.append((start + offset, self.rng.randrange(50, 480)))
        if small:
            offset = -self.rng.uniform(8, 8 * max(2, self.settings.pretrigger - 1))
            high = self.settings.threshold - 3
            self.pulses.append((start + offset, self.rng.randrange(high - 10, high)))
        if early is not None:
            # a pulse below the threshold, early words before the trigger word
            self.pulses.append((start - 8 * early, self.settings.threshold - 4))
        if tail:
            last = 8 * (h - self.settings.pretrigger + 63)
            self.pulses.append((last + self.rng.uniform(2, 7), self.rng.randrange(100, 300)))
        self.noisy.append((h - 40, h + 110))

    def words(self, length):
        samples = [0.0] * (8 * length)
        for start, height in self.pulses:
            first = max(0, int(start))
            for n in range(first, min(8 * length, first + 8 * 40)):
                samples[n] += height * pulse_shape(n - start, self.rise)
        noisy = [False] * length
        for low, high in self.noisy:
            for t in range(max(0, low), min(length, high)):
                noisy[t] = True
        result = []
        baseline = BASELINES[self.index]
        for t in range(length):
            word = []
            for lane in range(LANES):
                value = baseline + samples[8 * t + lane]
                if noisy[t]:
                    value += self.rng.gauss(0, 1.0)
                word.append(max(0, min(1023, int(round(value)))))
            result.append(word)
        return result


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.writes = []
        self.segments = []
        self.marks = []
        self.spans = []
        self.rows = []
        self.used_phases = [set() for _ in range(CHANNELS)]

    def settings(self, channel, group, settings):
        base = ADDRESS_SETTINGS + 0x40 * channel
        values = [settings.threshold, settings.pedestal, settings.pretrigger,
                  settings.edge_threshold, settings.template_bank]
        for index, value in enumerate(values):
            self.writes.append((group, base + 4 * index, value))

    def mark(self, number, segment, position):
        self.marks.append((number, segment, position))

    def segment(self, number, channels, length, drops=(), optional=()):
        words = [channel.words(length) for channel in channels]
        self.segments.append((number, length))
        quiet = [pack_word([BASELINES[c]] * LANES) for c in range(CHANNELS)]
        for t in range(length):
            packed = [pack_word(words[c][t]) for c in range(CHANNELS)]
            if packed != quiet:
                self.rows.append((number, t, packed))
        for channel in channels:
            c = channel.index
            windows = run_channel(words[c], [0] * length, channel.settings, self.template)
            for window in windows:
                span = window.span
                result = window.result
                if result is None:
                    raise ValueError(f"{self.name}: window at {span.h} runs past segment {number}")
                flags = 0
                if (c, number, span.h) in drops:
                    flags |= FLAG_DROP
                if (c, number, span.h) in optional:
                    flags |= FLAG_OPTIONAL
                clusters = []
                for cluster in result.clusters:
                    clusters.append((cluster.word, cluster.lane, cluster.amplitude, cluster.phase))
                    if cluster.amplitude > 0:
                        self.used_phases[c].add((channel.settings.template_bank, cluster.phase))
                self.spans.append((c, number, span.h, span.q, len(result.clusters),
                                   int(result.limit), flags, clusters))
        return words

    def spans_in(self, segment):
        return [s for s in self.spans if s[1] == segment]

    def require_no_trigger(self, segment, low, high, allowed=()):
        for c, number, h, q, *_ in self.spans_in(segment):
            if low <= h <= high and (c, number, h) not in allowed:
                raise ValueError(f"{self.name}: trigger at {h} in channel {c} within {low}..{high}")

    def require_no_window(self, segment, low, high):
        for c, number, h, q, *_ in self.spans_in(segment):
            if h - q <= high and h - q + 63 >= low:
                raise ValueError(f"{self.name}: window at {h} in channel {c} overlaps {low}..{high}")

    def require_trigger(self, segment, channel, h):
        if not any(s[0] == channel and s[2] == h for s in self.spans_in(segment)):
            raise ValueError(f"{self.name}: no trigger at {h} in channel {channel}")

    def template_writes(self, group=GROUP_INITIAL):
        for c in range(CHANNELS):
            if not self.used_phases[c]:
                continue
            self.writes.append((group, ADDRESS_TEMPLATE_CHANNEL, c))
            for bank, phase in sorted(self.used_phases[c]):
                for word in range(8):
                    address = Template.address(bank, phase, word)
                    for half in range(2):
                        value = self.template.half(2 * address + half)
                        self.writes.append((group, ADDRESS_TEMPLATE + 4 * (2 * address + half), value))

    def table_writes(self, entries, shift):
        for index in entries:
            self.writes.append((GROUP_INITIAL, ADDRESS_T2D + 4 * index, self.table[index]))
        self.writes.append((GROUP_INITIAL, ADDRESS_T2D_SHIFT, shift))
        self.writes.append((GROUP_AFTER_CORE_RESET, ADDRESS_T2D_SHIFT, shift))

    def save(self):
        CASES.mkdir(parents=True, exist_ok=True)
        plan = [f"// generated by {GENERATOR}"]

        def row(value):
            plan.append(f"{value:016x}")

        for group, address, data in self.writes:
            row(KIND_WRITE << 56 | group << 48 | address << 32 | (data & 0xFFFFFFFF))
        for number, length in self.segments:
            row(KIND_SEGMENT << 56 | number << 48 | length)
        for number, segment, position in self.marks:
            row(KIND_MARK << 56 | number << 48 | segment << 40 | position)
        for c, segment, h, q, count, limit, flags, clusters in self.spans:
            row(KIND_SPAN << 56 | c << 54 | segment << 46 | h << 22 | q << 16
                | count << 7 | limit << 6 | flags)
            for word, lane, amplitude, phase in clusters:
                row(KIND_CLUSTER << 56 | word << 50 | lane << 47 | amplitude << 32 | phase << 24)
        row(KIND_END << 56)
        (CASES / f"top_{self.name}_plan.hex").write_text("\n".join(plan) + "\n")

        adc = [f"// generated by {GENERATOR}"]
        quiet = [pack_word([BASELINES[c]] * LANES) for c in range(CHANNELS)]

        def adc_row(segment, position, packed):
            data = 0
            for c in reversed(range(CHANNELS)):
                data = data << 80 | packed[c]
            adc.append(f"{segment:02x}{position:06x}{data:080x}")

        adc_row(QUIET_SEGMENT, 0, quiet)
        for segment, position, packed in sorted(self.rows, key=lambda r: (r[0], r[1])):
            adc_row(segment, position, packed)
        adc_row(END_SEGMENT, 0, quiet)
        (CASES / f"top_{self.name}_adc.hex").write_text("\n".join(adc) + "\n")
        span_count = len(self.spans)
        cluster_count = sum(s[4] for s in self.spans)
        print(f"top_{self.name}: {len(self.segments)} segments, {len(self.rows)} adc rows, "
              f"{span_count} spans, {cluster_count} clusters, {len(self.writes)} writes")


def default_settings(pretriggers, banks, edges):
    result = []
    for c in range(CHANNELS):
        result.append(Settings(threshold=30 + 3 * c,
                               pedestal=BASELINES[c],
                               pretrigger=pretriggers[c],
                               edge_threshold=edges[c],
                               template_bank=banks[c]))
    return result


def new_case(name, seed, pretriggers=(8, 12, 16, 24), banks=(0, 0, 0, 0), edges=(30, 34, 38, 42)):
    case = Case(name, seed)
    case.channel_settings = default_settings(pretriggers, banks, edges)
    case.template = build_template(36)
    case.table = [case.rng.randrange(0, 1 << 16) for _ in range(256)]
    for c in range(CHANNELS):
        case.settings(c, GROUP_INITIAL, case.channel_settings[c])
        case.settings(c, GROUP_AFTER_CORE_RESET, case.channel_settings[c])
    return case


def channels_for(case):
    rises = [2.5, 2.5, 2.5, 2.5]
    for c in range(CHANNELS):
        if case.channel_settings[c].template_bank == 1:
            rises[c] = 3.5
    return [Channel(c, random.Random(case.rng.random()), case.channel_settings[c], rises[c])
            for c in range(CHANNELS)]


def scatter(case, channels, first, last, spacing, clusters, same_word=False):
    positions = [[] for _ in range(CHANNELS)]
    t = first
    while t < last:
        for channel in channels:
            h = t if same_word else t + case.rng.randrange(0, spacing[0] // 3 + 1)
            if h >= last:
                continue
            count = case.rng.randrange(clusters[0], clusters[1] + 1)
            channel.add_window(h, count, small=case.rng.random() < 0.2,
                               tail=case.rng.random() < 0.15)
            positions[channel.index].append(h)
        t += case.rng.randrange(spacing[0], spacing[1] + 1)
    return positions


# runs

def workload():
    case = new_case("workload", 101, banks=(0, 0, 0, 1))
    channels = channels_for(case)
    scatter(case, channels, 120, 1400, (130, 220), (1, 5))
    # a crossing just after a span gets a short pre-trigger
    for channel in channels:
        q = case.channel_settings[channel.index].pretrigger
        channel.add_window(1480, 2)
        channel.add_window(1480 - q + 64 + 3 + channel.index, 2)
    scatter(case, channels, 1700, 3300, (66, 80), (3, 8))
    case.mark(MARK_SATURATED_BEGIN, 0, 2300)
    case.mark(MARK_SATURATED_END, 0, 3300)
    case.segment(0, channels, 3800)
    case.template_writes()
    case.table_writes(range(256), 6)
    case.save()


def axi():
    case = new_case("axi", 202)
    channels = channels_for(case)
    scatter(case, channels, 120, 700, (110, 160), (2, 6))
    case.mark(MARK_BUSY, 0, 760)
    case.segment(0, channels, 1000)
    case.template_writes()
    case.table_writes(range(8), 15)
    case.save()


def stop_idle():
    case = new_case("stop_idle", 303)
    channels = channels_for(case)
    scatter(case, channels, 120, 560, (80, 110), (3, 8))
    stop = 700
    case.mark(MARK_STOP, 0, stop)
    # the cleared run bit reaches adc_dclk some words after the mark, so these may or may not open
    optional = set()
    for channel in channels:
        h = stop + 2 + 3 * channel.index
        channel.add_window(h, 1)
        optional.add((channel.index, 0, h))
    case.segment(0, channels, 1000, optional=optional)
    case.require_no_trigger(0, stop - 60, 1000, allowed=optional)
    case.template_writes()
    case.table_writes(range(8), 15)
    case.save()


def core_reset():
    case = new_case("core_reset", 404)
    for number, mark in enumerate((MARK_CORE[0], MARK_CORE[1], None, None, MARK_CORE[2], None)):
        channels = channels_for(case)
        if mark is None:
            scatter(case, channels, 120, 520, (170, 230), (2, 5))
        elif mark in (MARK_CORE[0], MARK_CORE[2]):
            scatter(case, channels, 120, 520, (70, 90), (3, 7))
        else:
            # enough windows behind a stall to fill every ring
            scatter(case, channels, 100, 580, (66, 72), (5, 9))
            case.mark(MARK_STALL_BEGIN, number, 60)
        if mark is not None:
            case.mark(mark, number, 640)
        case.segment(number, channels, 900)
        case.require_no_trigger(number, 600, 900)
    case.template_writes()
    case.table_writes(range(8), 15)
    case.save()


def link_reset():
    case = new_case("link_reset", 505)
    channels = channels_for(case)
    scatter(case, channels, 120, 1300, (170, 230), (2, 5))
    case.mark(MARK_LINK[0], 0, 450)
    case.mark(MARK_LINK[1], 0, 950)
    case.segment(0, channels, 1600)
    case.template_writes()
    case.table_writes(range(8), 15)
    case.save()


def adc_reset():
    case = new_case("adc_reset", 606, pretriggers=(32, 12, 16, 24))
    channels = channels_for(case)
    first_reset = 600
    second_reset = 1300
    scatter(case, channels, 120, 420, (90, 120), (2, 6))
    # windows in progress when the first reset hits, and a refused crossing just after it
    for channel in channels[1:]:
        channel.add_window(first_reset - 30, 8, spread=30)
    drop = first_reset + ADC_RESET_WORDS + 16
    channels[0].add_window(drop, 2, spread=20)
    scatter(case, channels, 820, 1180, (100, 130), (2, 6))
    for channel in channels:
        channel.add_window(second_reset - 30, 8, spread=30)
    scatter(case, channels, 1500, 1900, (100, 130), (2, 6))
    case.mark(MARK_ADC[0], 0, first_reset)
    case.mark(MARK_ADC[1], 0, second_reset)
    case.segment(0, channels, 2200, drops={(0, 0, drop)})
    case.require_trigger(0, 0, drop)
    case.require_no_trigger(0, first_reset - 25, first_reset + 200, allowed={(0, 0, drop)})
    case.require_no_trigger(0, second_reset - 25, second_reset + 180)
    case.template_writes()
    case.table_writes(range(8), 15)
    case.save()


def ts_reset():
    # low edge thresholds mark the small pulses before a trigger, whose times are negative
    # when the window starts before ts_sync
    case = new_case("ts_reset", 707, pretriggers=(16, 16, 16, 16), edges=(24, 24, 24, 24))
    channels = channels_for(case)
    case.mark(MARK_TS[0], 0, 150)
    scatter(case, channels, 300, 560, (120, 140), (1, 4), same_word=True)
    edge = 800
    case.mark(MARK_TS[1], 0, edge)
    # ts_sync is due on the third to fifth adc_dclk edge after the rise, so one of these
    # trigger words lands on it
    targets = list(zip(range(CHANNELS), (2, 3, 4, 5)))
    for c, offset in targets:
        channels[c].add_window(edge + offset, 2, spread=20, early=8)
    scatter(case, channels, 1000, 1180, (120, 140), (1, 4), same_word=True)
    # the third request lands inside windows, after their trigger words
    case.mark(MARK_TS[2], 0, 1300)
    for channel in channels:
        channel.add_window(1288, 6)
    scatter(case, channels, 1420, 1500, (120, 140), (1, 4), same_word=True)
    case.mark(MARK_CORE[0], 0, 1750)
    case.segment(0, channels, 1900)
    for c, offset in targets:
        case.require_trigger(0, c, edge + offset)
    for c in range(CHANNELS):
        case.require_trigger(0, c, 1288)
    for position in (150, 1750):
        case.require_no_window(0, position - 4, position + 12)

    channels = channels_for(case)
    scatter(case, channels, 150, 400, (120, 140), (1, 4), same_word=True)
    case.mark(MARK_TS[3], 1, 500)
    scatter(case, channels, 650, 700, (120, 140), (1, 4), same_word=True)
    case.mark(MARK_ADC[0], 1, 900)
    scatter(case, channels, 1050, 1250, (120, 140), (1, 4), same_word=True)
    case.mark(MARK_TS[4], 1, 1400)
    scatter(case, channels, 1550, 1600, (120, 140), (1, 4), same_word=True)
    case.segment(1, channels, 1850)
    for position in (500, 900, 1400):
        case.require_no_window(1, position - 4, position + 20)
    case.template_writes()
    # without a shift, times near each timestamp reset use single entries and later ones clip at 255
    case.table_writes(range(256), 0)
    case.save()


def backpressure():
    case = new_case("backpressure", 808, pretriggers=(24, 16, 12, 8), edges=(42, 38, 34, 30))
    channels = channels_for(case)
    scatter(case, channels, 120, 2300, (80, 130), (3, 9))
    case.mark(MARK_STALL_BEGIN, 0, 500)
    case.mark(MARK_STALL_END, 0, 1700)
    case.segment(0, channels, 2600)
    case.template_writes()
    case.table_writes(range(8), 15)
    case.save()


def relay_hold():
    # channel 0 alone, with more records than the readout path below its relay can hold; the
    # windows are far enough apart for the marker to keep up, so the ring refuses none while
    # rdo_ready is low
    case = new_case("relay_hold", 909)
    channels = channels_for(case)
    spacing = 180
    for k in range(9):
        channels[0].add_window(120 + spacing * k, 5, spread=40)
    case.segment(0, channels, 120 + spacing * 9 + 200)
    records = sum(2 + s[4] for s in case.spans)
    if not 76 <= records <= 100:
        raise ValueError(f"{case.name}: {records} records, expected 76 to 100")
    case.template_writes()
    case.table_writes(range(8), 15)
    case.save()


RUNS = {
    "workload": workload,
    "axi": axi,
    "stop_idle": stop_idle,
    "core_reset": core_reset,
    "link_reset": link_reset,
    "adc_reset": adc_reset,
    "ts_reset": ts_reset,
    "backpressure": backpressure,
    "relay_hold": relay_hold,
}


def main(names):
    for name in names or RUNS:
        RUNS[name]()


if __name__ == "__main__":
    main(sys.argv[1:])
