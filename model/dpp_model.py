# Eulytite-DPP reference model

from dataclasses import dataclass, field
from math import isqrt

CHANNELS = 4
CLASSES = 8
CLASS_LENGTHS = (16, 24, 32, 48, 64, 80, 96, 128)
CLASS_OFFSETS = (0, 8, 20, 36, 60, 92, 132, 180)
BANK_BASE = 256
TIME_MASK = (1 << 28) - 1
THRESHOLD_START = (1 << 23) - 1
PEAK_TIMEOUT = 256
QUEUE_DEPTH = 4
DECIDE_AHEAD = 66
LANES = 1
JOB_OVERHEAD = 8
STALE_LIMIT = 960
INDEX_MASK = 0xFFFF
FIFO_DEPTH = 16
RECORD_SPACING = 256
RECORD_GUARD = 32
RECORD_TAIL = 288
NOISE_DEADLINE = 256
NOISE_CYCLES = 2560
BAND_LAGS = 16
BANDS = 8
PRODUCTS = 128
COUNT_LIMIT = 15
LAGS_PER_CHANNEL = 128

# Set register reset values
RESET_VALUES = {
    0x01: 0x0000_0000,
    0x02: 0x0007_6800,
    0x03: 0x0014_1414,
    0x04: 4096,
    0x05: 2048,
    0x06: 0x2809,
    0x07: 0x0A23,
}


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    low = -high - 1
    if value < low:
        return low
    return value


def sat16(value):
    return saturate(value, 16)


def sat24(value):
    return saturate(value, 24)


def sat32(value):
    return saturate(value, 32)


def class_length(q):
    return CLASS_LENGTHS[q]


def class_offset(q):
    return CLASS_OFFSETS[q]


@dataclass
class Config:
    channel_enable: int = 0
    noise_enable: int = 0
    solver_auto: int = 0
    host_own: int = 0
    s1: int = 0
    s2: int = 0
    base_shift: int = 8
    var_shift: int = 6
    detect_enable: int = 7
    mult: tuple = (20, 20, 20)
    settle: int = 4096
    freeze: int = 2048
    veto_low: int = 9
    veto_high: int = 40
    average_shift: int = 3
    min_records: int = 2
    floor_shift: int = 10

    @classmethod
    def from_registers(cls, regs):
        words = dict(RESET_VALUES)
        for address, value in regs.items():
            if address in words:
                words[address] = value & 0xFFFF_FFFF
        ctrl = words[0x01]
        filt = words[0x02]
        mult = words[0x03]
        veto = words[0x06]
        noise = words[0x07]
        return cls(
            channel_enable=ctrl & 0xF,
            noise_enable=(ctrl >> 4) & 1,
            solver_auto=(ctrl >> 5) & 1,
            host_own=(ctrl >> 8) & 0xF,
            s1=filt & 0xF,
            s2=(filt >> 4) & 0xF,
            base_shift=(filt >> 8) & 0xF,
            var_shift=(filt >> 12) & 0xF,
            detect_enable=(filt >> 16) & 0x7,
            mult=(mult & 0x3F, (mult >> 8) & 0x3F, (mult >> 16) & 0x3F),
            settle=words[0x04] & 0xFFFF,
            freeze=words[0x05] & 0xFFFF,
            veto_low=veto & 0xFF,
            veto_high=(veto >> 8) & 0xFF,
            average_shift=noise & 0xF,
            min_records=(noise >> 4) & 0xF,
            floor_shift=(noise >> 8) & 0xF,
        )


@dataclass
class FrontEnd:
    k0: int
    p: list
    v1: list
    v2: list
    offset: int
    history: list
    detect: list
    events: list
    thresholds: list
    threshold_updates: list

    def at(self, values, k):
        return values[k - self.k0 + self.offset]


@dataclass
class Result:
    records: dict = field(default_factory=dict)
    dropped: dict = field(default_factory=dict)
    lost: dict = field(default_factory=dict)
    detect: dict = field(default_factory=dict)
    events: dict = field(default_factory=dict)
    undecided: dict = field(default_factory=dict)
    history: dict = field(default_factory=dict)
    clean_records: dict = field(default_factory=dict)
    autocorr: dict = field(default_factory=dict)
    band_counts: dict = field(default_factory=dict)
    new_counts: dict = field(default_factory=dict)
    nt_records: list = field(default_factory=list)
    nt_dropped: list = field(default_factory=list)
    thresholds: dict = field(default_factory=dict)


# Front end

def front_end(config, k0, samples, overrange, n_samples):
    length = max(n_samples - k0, 0)
    offset = 64
    p_values = [0] * (length + offset)
    v1_values = [0] * (length + offset)
    v2_values = [0] * (length + offset)

    # A zero coefficient turns its term off, and a shift of 64 clears any 14-bit code.
    s1 = config.s1 or 64
    s2 = config.s2 or 64
    base_shift = config.base_shift
    var_shift = config.var_shift
    freeze_limit = config.freeze
    mult0, mult1, mult2 = config.mult
    never = 1 << 40
    enable0 = config.detect_enable & 1
    enable1 = (config.detect_enable >> 1) & 1
    enable2 = (config.detect_enable >> 2) & 1
    threshold0 = threshold1 = threshold2 = THRESHOLD_START
    compare0 = threshold0 if enable0 else never
    compare1 = threshold1 if enable1 else never
    compare2 = threshold2 if enable2 else never
    base0 = base1 = base2 = 0
    variance0 = variance1 = variance2 = 0
    base_snapshot0 = base_snapshot1 = base_snapshot2 = 0
    variance_snapshot0 = variance_snapshot1 = variance_snapshot2 = 0
    run = 0
    previous_m = False
    state = -1
    armed = False
    trigger = 0
    source = 0
    detect_start = 0
    settled = k0 + config.settle

    # Map (k - k0) mod 64 to the rms engine steps
    actions = [0] * 64
    actions[0] = 1
    actions[15] = 2
    actions[16] = 3
    actions[31] = 4
    actions[32] = 5
    actions[47] = 6

    detect = []
    peaks = []
    threshold_updates = []
    x_previous = 0
    t = offset
    for k in range(k0, n_samples):

        # Remove the pole and form the boxcar and trapezoid
        # sat16 is left out because a 14-bit code keeps p within 16 bits for every pair of shifts.
        x = samples[k] & 0x3FFF
        p = x - x_previous + (x_previous >> s1) + (x_previous >> s2)
        x_previous = x
        p_values[t] = p
        v1 = v1_values[t - 1] + p - p_values[t - 4]
        v1_values[t] = v1
        v2 = v2_values[t - 1] + v1 - v1_values[t - 16]
        v2_values[t] = v2

        # Hold the sign of g on zero
        g = v1 - v1_values[t - 4]
        state_previous = state
        if g > 0:
            state = 1
        elif g < 0:
            state = -1

        # Detect and count the run of detections
        m = k >= settled and (p > compare0 or v1 > compare1 or v2 > compare2)
        if m:
            if run < 65535:
                run += 1
            frozen = run <= freeze_limit
        else:
            run = 0
            frozen = False

        # Arm the peak finder and find the peak
        if armed and k - trigger >= PEAK_TIMEOUT:
            armed = False
        if m != previous_m:
            if m:
                detect_start = k
                if not armed:
                    armed = True
                    trigger = k
                    if p > compare0:
                        source = 0
                    elif v1 > compare1:
                        source = 1
                    else:
                        source = 2
            else:
                detect.append((detect_start, k - 1))
            previous_m = m
        if armed and state < 0 and state_previous > 0:
            peaks.append((trigger, k, source))
            armed = False

        # Update the baseline and variance trackers
        if not frozen:
            phase = t & 3
            if phase == 0:
                e = p - (base0 >> 8)
                if e > 2047:
                    e = 2047
                elif e < -2047:
                    e = -2047
                variance0 += (((e * e) << 8) - variance0) >> var_shift
            elif phase == 1:
                e = v1 - (base1 >> 8)
                if e > 2047:
                    e = 2047
                elif e < -2047:
                    e = -2047
                variance1 += (((e * e) << 8) - variance1) >> var_shift
            elif phase == 2:
                e = v2 - (base2 >> 8)
                if e > 2047:
                    e = 2047
                elif e < -2047:
                    e = -2047
                variance2 += (((e * e) << 8) - variance2) >> var_shift
            base0 += ((p << 8) - base0) >> base_shift
            base1 += ((v1 << 8) - base1) >> base_shift
            base2 += ((v2 << 8) - base2) >> base_shift

        # Take snapshots and set thresholds
        action = actions[t & 63]
        if action:
            if action == 1:
                base_snapshot0 = base0
                variance_snapshot0 = variance0
            elif action == 2:
                threshold0 = (base_snapshot0 >> 8) + ((mult0 * isqrt(variance_snapshot0 >> 8)) >> 2)
                compare0 = threshold0 if enable0 else never
                threshold_updates.append((k, 0, threshold0))
            elif action == 3:
                base_snapshot1 = base1
                variance_snapshot1 = variance1
            elif action == 4:
                threshold1 = (base_snapshot1 >> 8) + ((mult1 * isqrt(variance_snapshot1 >> 8)) >> 2)
                compare1 = threshold1 if enable1 else never
                threshold_updates.append((k, 1, threshold1))
            elif action == 5:
                base_snapshot2 = base2
                variance_snapshot2 = variance2
            else:
                threshold2 = (base_snapshot2 >> 8) + ((mult2 * isqrt(variance_snapshot2 >> 8)) >> 2)
                compare2 = threshold2 if enable2 else never
                threshold_updates.append((k, 2, threshold2))

        t += 1

    if previous_m:
        detect.append((detect_start, n_samples - 1))

    # Collect pulse events with their over-range flags
    events = []
    for kt, kp, source in peaks:
        flag = 0
        for k in range(kt, kp + 1):
            if overrange[k]:
                flag = 1
                break
        events.append({"kt": kt, "kp": kp, "source": source, "overrange": flag, "P": kp >> 2})

    # Decimate four to one
    history = []
    for j in range(length // 4):
        base = offset + 4 * j
        history.append((p_values[base] + p_values[base + 1] + p_values[base + 2] + p_values[base + 3]) >> 2)

    thresholds = [threshold0, threshold1, threshold2]
    return FrontEnd(k0, p_values, v1_values, v2_values, offset, history, detect, events, thresholds,
                    threshold_updates)


def history_words(history, j0):
    words = {}
    for j in range(j0, j0 + len(history) - 1, 2):
        low = history[j - j0] & 0xFFFF
        high = history[j + 1 - j0] & 0xFFFF
        words[(j >> 1) % 512] = low | (high << 16)
    return words


# Scheduler

def decide_sample(P):
    # Word m is complete after sample 8m + 7, where the write pointer becomes 2m + 2.
    return 8 * ((P + DECIDE_AHEAD + 1) // 2) - 1


def choose_class(gap_prev, gap_next):
    for q in range(CLASSES - 1, -1, -1):
        half = CLASS_LENGTHS[q] // 2
        if half < gap_prev and (gap_next is None or half <= gap_next):
            return q
    return None


def vetoed(veto, kt, low, high):
    first = max(kt + low, 0)
    last = min(kt + high, len(veto) - 1)
    for v in range(first, last + 1):
        if veto[v]:
            return 1
    return 0


@dataclass
class Timing:
    """Pipeline delays in cycles that the specification leaves to the design.

    Cycle t is the one in which the input registers hold sample t. A pulse event arrives event_delay cycles
    after its peak sample, the write pointer moves write_delay cycles after the last sample of a word,
    evt_ready driven with sample k acts in cycle k - ready_lead, and an engine can take its next job handoff
    cycles after the merge has taken its result. The case generator checks that no case depends on them.
    """
    event_delay: int = 6
    write_delay: int = 7
    ready_lead: int = 1
    handoff: int = 1


def write_pointer(cycle, timing):
    return 2 * ((cycle + 1 - timing.write_delay) // 8)


class Engine:
    """One channel's pending-pulse queue and energy engine."""

    def __init__(self, channel, events, j0, history, bank_set, end, timing, swaps=()):
        self.channel = channel
        self.events = events
        self.j0 = j0
        self.history = history
        self.bank_set = {q: bank_set[q] for q in range(CLASSES)}
        self.swaps = sorted(swaps, key=lambda swap: swap[0])
        self.end = end
        self.timing = timing
        self.next_event = 0
        self.queue = []
        self.previous = j0 - 1
        self.newest = None
        self.head_since = 0
        self.free_at = 0
        self.result = None
        self.records = []
        self.queue_lost = 0
        self.stale_lost = 0
        for event in events:
            event["decide"] = decide_sample(event["P"])
            event["written"] = event["decide"] + timing.write_delay
            event["arrive"] = event["kp"] + timing.event_delay
            event["queued"] = False
            event["fate"] = "undecided"

    def arrival(self):
        if self.next_event < len(self.events):
            return self.events[self.next_event]["arrive"]
        return None

    def accept_time(self):
        # Leave out pulses decided after the run's last sample, which the cases never reach
        if not self.queue or self.free_at is None:
            return None
        head = self.queue[0]
        if head["decide"] >= self.end:
            return None
        return max(head["written"] + 1, self.head_since + 1, self.free_at)

    def step(self, cycle):
        # Take the decided head as a job, which frees its slot in this cycle
        accept = self.accept_time()
        if accept is not None and accept <= cycle:
            self.start_job(self.queue.pop(0), cycle)

        # Queue or drop the events of this cycle
        while self.next_event < len(self.events) and self.events[self.next_event]["arrive"] <= cycle:
            event = self.events[self.next_event]
            self.next_event += 1
            self.take_event(event, cycle)

    def take_event(self, event, cycle):
        P = event["P"]
        newest = self.newest
        if newest is not None and newest["gap_next"] is None and cycle < newest["written"] \
                and any(waiting is newest for waiting in self.queue):
            newest["gap_next"] = P - newest["P"]
        event["gap_prev"] = P - self.previous
        event["gap_next"] = None
        self.previous = P
        if len(self.queue) >= QUEUE_DEPTH:
            event["fate"] = "queue full"
            self.queue_lost += 1
            return
        event["queued"] = True
        if not self.queue:
            self.head_since = cycle + 1
        self.queue.append(event)
        self.newest = event

    def start_job(self, event, cycle):
        start = cycle + 1
        event["accept"] = cycle

        # A swap in the cycle in which a job of its class starts applies to that job
        while self.swaps and self.swaps[0][0] <= start:
            _, q, state = self.swaps.pop(0)
            self.bank_set[q] = state

        self.head_since = cycle + 1
        q = choose_class(event["gap_prev"], event["gap_next"])
        if q is not None:
            first = event["P"] - CLASS_LENGTHS[q] // 2
            if (write_pointer(start, self.timing) - first) & INDEX_MASK > STALE_LIMIT:
                event["fate"] = "stale"
                event["class"] = q
                self.stale_lost += 1
                self.free_at = start + 1
                return
        word = build_record(self.channel, event, self.history, self.j0, self.bank_set, event["veto"])
        length = 0 if q is None else CLASS_LENGTHS[q] // LANES
        self.result = (start + length + JOB_OVERHEAD, word)
        self.free_at = None
        event["fate"] = "record"

    def next_time(self, cycle):
        times = [self.arrival(), self.accept_time()]
        if self.result is not None:
            times.append(self.result[0])
        times = [max(time, cycle + 1) for time in times if time is not None]
        return min(times) if times else None


def schedule(channels, end, ready=None, timing=None, swaps=None):
    """Run the queues, engines, merge and output stage. channels maps c to (events, j0, history, banks).

    swaps maps c to (cycle, class, (select, loaded, tables)) entries, each of which sets the class's bank
    state for the jobs that start in that cycle or later.
    """
    timing = timing or Timing()
    swaps = swaps or {}
    engines = {c: Engine(c, *channels[c], end, timing, swaps.get(c, ())) for c in sorted(channels)}
    fifo = 0
    out_valid = False
    last_served = CHANNELS - 1
    arrivals = [engine.arrival() for engine in engines.values() if engine.arrival() is not None]
    cycle = min(arrivals) if arrivals else None
    while cycle is not None:
        for engine in engines.values():
            engine.step(cycle)

        # Merge one finished result into the FIFO, round robin
        push = False
        if fifo < FIFO_DEPTH:
            for offset in range(1, CHANNELS + 1):
                c = (last_served + offset) % CHANNELS
                engine = engines.get(c)
                if engine is not None and engine.result is not None and engine.result[0] <= cycle:
                    engine.records.append(engine.result[1])
                    engine.result = None
                    engine.free_at = cycle + timing.handoff
                    last_served = c
                    push = True
                    break

        # Load the output stage when it is empty or its record is taken
        waiting = any(engine.result is not None for engine in engines.values())
        if ready is None:
            ready_now = True
        elif cycle + timing.ready_lead < len(ready):
            ready_now = ready[cycle + timing.ready_lead]
        elif waiting:
            raise ValueError(f"the evt_ready pattern ends at cycle {cycle} with results still waiting")
        else:
            ready_now = True
        load = fifo > 0 and (not out_valid or ready_now)
        out_valid = load or (out_valid and not ready_now)
        fifo += push - load

        # Step on to the next cycle in which anything can change
        times = [engine.next_time(cycle) for engine in engines.values()]
        times = [time for time in times if time is not None]
        if fifo or out_valid:
            times.append(cycle + 1)
        cycle = min(times) if times else None
    return engines


# Energy engine

def energy(weights, history_window):
    acc = 0
    for w, h in zip(weights, history_window):
        acc += w * h
    return sat24(acc >> 14)


def weight_words(weights):
    return [(weights[i] & 0xFFFF) | ((weights[i + 1] & 0xFFFF) << 16) for i in range(0, len(weights), 2)]


def record_word(channel, window_class, bank, pileup, unweighted, overrange, veto, source, kp, value):
    return ((channel << 62) | (window_class << 59) | (bank << 58) | (pileup << 57) | (unweighted << 56)
            | (overrange << 55) | (veto << 54) | (source << 52) | ((kp & TIME_MASK) << 24)
            | (value & 0xFF_FFFF))


def unpack_record(word):
    value = word & 0xFF_FFFF
    if value & 0x80_0000:
        value -= 1 << 24
    return {
        "channel": (word >> 62) & 3,
        "class": (word >> 59) & 7,
        "bank": (word >> 58) & 1,
        "pileup": (word >> 57) & 1,
        "unweighted": (word >> 56) & 1,
        "overrange": (word >> 55) & 1,
        "veto": (word >> 54) & 1,
        "source": (word >> 52) & 3,
        "time": (word >> 24) & TIME_MASK,
        "energy": value,
    }


def build_record(channel, event, history, j0, bank_set, veto_bit):
    P = event["P"]
    q = choose_class(event["gap_prev"], event["gap_next"])
    if q is None:
        event["class"] = None
        return record_word(channel, 0, 0, 1, 0, event["overrange"], veto_bit, event["source"], event["kp"], 0)
    event["class"] = q
    select, loaded, weights = bank_set[q]
    if not loaded:
        return record_word(channel, q, select, 0, 1, event["overrange"], veto_bit, event["source"], event["kp"], 0)
    table = weights[select]
    n = CLASS_LENGTHS[q]
    if table is None or len(table) != n:
        raise ValueError(f"channel {channel} class {q}: bank {select} is marked loaded but holds no {n} weights")
    first = P - n // 2 - j0
    value = energy(table, history[first:first + n])
    return record_word(channel, q, select, 0, 0, event["overrange"], veto_bit, event["source"], event["kp"], value)


# Noise tracker

def clean_records(k0, settle, detect, n_samples):
    found = []
    r = 0
    while RECORD_SPACING * 4 * r - 4 * RECORD_GUARD < k0 + settle:
        r += 1
    index = 0
    while True:
        low = 4 * (RECORD_SPACING * r - RECORD_GUARD)
        decide = 4 * (RECORD_SPACING * r + RECORD_TAIL)
        if decide >= n_samples:
            break
        while index < len(detect) and detect[index][1] < low:
            index += 1
        if index == len(detect) or detect[index][0] >= decide:
            found.append((decide, r))
        r += 1
    return found


def record_products(history, j0, r, band):
    base = RECORD_SPACING * r - j0
    mean = sum(history[base:base + RECORD_SPACING]) >> 8
    values = []
    for lag in range(BAND_LAGS * band, BAND_LAGS * band + BAND_LAGS):
        total = 0
        for i in range(base, base + PRODUCTS):
            total += (history[i] - mean) * (history[i + lag] - mean)
        values.append(sat32(total >> 7))
    return values


class NoiseTracker:
    def __init__(self, config):
        self.config = config
        self.autocorr = {}
        self.band_counts = {c: [0] * BANDS for c in range(CHANNELS)}
        self.new_counts = {c: [0] * BANDS for c in range(CHANNELS)}
        self.next_band = [0] * CHANNELS
        self.records = []
        self.dropped = []
        self.pending = {}
        self.free_at = 0
        self.last_served = CHANNELS - 1
        self.running = None

    def finish(self, now):
        if self.running is None or self.running[0] > now:
            return
        _, c, band, values = self.running
        self.running = None
        counts = self.band_counts[c]
        for i, u in enumerate(values):
            word = LAGS_PER_CHANNEL * c + BAND_LAGS * band + i
            if counts[band] == 0:
                self.autocorr[word] = u
            else:
                a = self.autocorr[word]
                self.autocorr[word] = sat32(a + ((u - a) >> self.config.average_shift))
        counts[band] = min(counts[band] + 1, COUNT_LIMIT)
        fresh = self.new_counts[c]
        fresh[band] = min(fresh[band] + 1, COUNT_LIMIT)

    def waits_for_solver(self, c):
        config = self.config
        if not config.solver_auto or (config.host_own >> c) & 1:
            return False
        return all(count >= config.min_records for count in self.new_counts[c])

    def run(self, candidates, histories):
        candidates = sorted(candidates)
        index = 0
        while index < len(candidates) or self.pending:
            next_decide = candidates[index][0] if index < len(candidates) else None

            # Start or drop pending records before the next decision
            if self.pending:
                start = max(self.free_at, min(kd for kd, _ in self.pending.values()))
                self.finish(start)
                expired = sorted(c for c, (kd, _) in self.pending.items() if kd + NOISE_DEADLINE < start)
                if expired:
                    for c in expired:
                        self.dropped.append((c, self.pending.pop(c)[1], "timeout"))
                    continue
                held = sorted(c for c in self.pending if self.waits_for_solver(c))
                if held:
                    for c in held:
                        self.dropped.append((c, self.pending.pop(c)[1], "solver"))
                    continue
                if next_decide is None or start < next_decide:
                    self.start(start, histories)
                    continue

            # Take the decisions at the next kd
            self.finish(next_decide)
            while index < len(candidates) and candidates[index][0] == next_decide:
                kd, c, r = candidates[index]
                index += 1
                if not self.config.noise_enable:
                    self.dropped.append((c, r, "disabled"))
                    continue
                if self.waits_for_solver(c):
                    self.dropped.append((c, r, "solver"))
                    continue
                if c in self.pending:
                    self.dropped.append((c, self.pending[c][1], "replaced"))
                self.pending[c] = (kd, r)
        self.finish(float("inf"))

    def start(self, now, histories):
        earliest = min(kd for kd, _ in self.pending.values())
        tied = [c for c, (kd, _) in self.pending.items() if kd == earliest]
        c = min(tied, key=lambda channel: (channel - self.last_served - 1) % CHANNELS)
        kd, r = self.pending.pop(c)
        band = self.next_band[c]
        history, j0 = histories[c]
        values = record_products(history, j0, r, band)
        self.records.append((c, r, kd, now, band))
        self.running = (now + NOISE_CYCLES, c, band, values)
        self.free_at = now + NOISE_CYCLES
        self.next_band[c] = (band + 1) % BANDS
        self.last_served = c


# Top level

def simulate(config, starts, samples, overrange, veto, n_samples, banks, ready=None, timing=None, swaps=None):
    result = Result()
    for c in range(CHANNELS):
        result.records[c] = []
        result.dropped[c] = 0
        result.lost[c] = 0
        result.detect[c] = []
        result.events[c] = []
        result.undecided[c] = []
        result.clean_records[c] = []
        result.thresholds[c] = None
    histories = {}
    candidates = []
    channels = {}
    for c in sorted(starts):
        k0 = starts[c]
        if k0 % 1024:
            raise ValueError(f"channel {c}: start sample {k0} is not a multiple of 1024")
        j0 = k0 // 4
        front = front_end(config, k0, samples[c], overrange[c], n_samples)
        for event in front.events:
            event["veto"] = vetoed(veto, event["kt"], config.veto_low, config.veto_high)
        channels[c] = (front.events, j0, front.history, banks[c])

        result.detect[c] = front.detect
        result.events[c] = front.events
        result.history[c] = (j0, front.history)
        result.thresholds[c] = front.thresholds
        histories[c] = (front.history, j0)
        clean = clean_records(k0, config.settle, front.detect, n_samples)
        result.clean_records[c] = [r for _, r in clean]
        candidates.extend((kd, c, r) for kd, r in clean)

    # Run the queues and engines of all channels together, since they share the output FIFO
    engines = schedule(channels, n_samples, ready, timing, swaps)
    for c, engine in engines.items():
        dropped = engine.queue_lost + engine.stale_lost
        result.records[c] = engine.records
        result.dropped[c] = dropped
        result.lost[c] = min(dropped, 0xFFFF)
        result.undecided[c] = [event for event in engine.events if event["queued"] and event["fate"] == "undecided"]

    tracker = NoiseTracker(config)
    tracker.run(candidates, histories)
    result.autocorr = tracker.autocorr
    result.band_counts = tracker.band_counts
    result.new_counts = tracker.new_counts
    result.nt_records = tracker.records
    result.nt_dropped = tracker.dropped
    return result


# Solver

def msb(value):
    return value.bit_length() - 1


def recip(value):
    e = 30 - msb(value)
    return e, ((1 << 61) - 1) // (value << e)


def solve(lags, n, floor_shift):
    r0 = lags[0]
    if r0 <= 0:
        return ("abandon", 0)
    shift = 29 - msb(r0)
    if shift >= 0:
        rn = [sat32(lags[k] << shift) for k in range(n)]
    else:
        rn = [lags[k] >> 1 for k in range(n)]
    floor = rn[0] >> floor_shift
    centre = n // 2
    a = [0] * n
    a[0] = 1 << 28
    x = [0] * n
    error = rn[0]
    e, inv = recip(error)
    for m in range(1, n):

        # Form both inner products in one pass
        num = 0
        gain = 0
        for i in range(m):
            num += a[i] * rn[m - i]
            gain += x[i] * rn[m - i]
        num = sat32(num >> 28)
        gain = sat32(gain >> 30)

        # Check the reflection and prediction error
        k = sat32((-(num * inv)) >> (33 - e))
        if abs(k) >= 1 << 28:
            return ("abandon", m)
        error = error + ((k * num) >> 28)
        if error < floor or error <= 0:
            return ("abandon", m)

        # Update the prediction vector
        old = a[:]
        for i in range(1, m):
            a[i] = sat32(a[i] + ((k * old[m - i]) >> 28))
        a[m] = k
        e, inv = recip(error)

        # Update the solution vector
        y = 1 << 20 if m == centre else 0
        mu = sat32((sat32(y - gain) * inv) >> (31 - e))
        for i in range(m + 1):
            x[i] = sat32(x[i] + ((mu * a[m - i]) >> 28))

    if x[centre] <= 0:
        return ("abandon", n)
    e, inv = recip(x[centre])
    return ("ok", [sat16((x[i] * inv) >> (47 - e)) for i in range(n)])
