# Eulytite-DPP reference model self-test

import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpp_model as dm


def config(**fields):
    settings = dm.Config.from_registers({})
    for name, value in fields.items():
        setattr(settings, name, value)
    return settings


def expect(actual, wanted, what):
    if actual != wanted:
        raise AssertionError(f"{what}: got {actual}, expected {wanted}")


def ramp_pulse(n, start, length, step, level=0):
    samples = [level] * n
    for k in range(start, n):
        samples[k] = level + step * min(k - start + 1, length)
    return samples


def flat_banks(loaded=1, select=0):
    banks = {}
    for c in range(dm.CHANNELS):
        banks[c] = []
        for q in range(dm.CLASSES):
            n = dm.class_length(q)
            banks[c].append((select, loaded, {select: [16384] * n, 1 - select: None}))
    return banks


# Register decoding

def test_reset_values():
    settings = dm.Config.from_registers({})
    expect((settings.s1, settings.s2, settings.base_shift, settings.var_shift, settings.detect_enable),
           (0, 0, 8, 6, 7), "FILTER fields")
    expect(settings.mult, (20, 20, 20), "MULT fields")
    expect((settings.settle, settings.freeze), (4096, 2048), "SETTLE and FREEZE")
    expect((settings.veto_low, settings.veto_high), (9, 40), "VETO fields")
    expect((settings.average_shift, settings.min_records, settings.floor_shift), (3, 2, 10), "NOISE fields")
    written = dm.Config.from_registers({0x01: 0x0000_0A3F, 0x02: 0x0003_5A64, 0x03: 0x003F_0105})
    expect((written.channel_enable, written.noise_enable, written.solver_auto, written.host_own),
           (15, 1, 1, 10), "CTRL fields")
    expect((written.s1, written.s2, written.base_shift, written.var_shift, written.detect_enable),
           (4, 6, 10, 5, 3), "written FILTER fields")
    expect(written.mult, (5, 1, 63), "written MULT fields")


# Front end

def test_pole_removal_step():
    n = 200
    samples = [0] * n
    samples[50] = 8000
    for k in range(51, n):
        samples[k] = samples[k - 1] - (samples[k - 1] >> 4) - (samples[k - 1] >> 6)
    front = dm.front_end(config(s1=4, s2=6), 0, samples, [0] * n, n)
    burst = [(k, front.at(front.p, k)) for k in range(n) if front.at(front.p, k)]
    expect(burst, [(50, 8000)], "matched decay burst")

    constant = [1000] * 2048
    front = dm.front_end(config(s1=4, s2=6), 1024, constant, [0] * 2048, 2048)
    expect(front.at(front.p, 1024), 1000, "first sample against zero before k0")
    expect(front.at(front.p, 1025), 62 + 15, "steady pole term")


def test_boxcar_and_trapezoid():
    n = 100
    samples = [0] * 40 + [100] * 60
    front = dm.front_end(config(), 0, samples, [0] * n, n)
    v1 = [front.at(front.v1, k) for k in range(38, 46)]
    expect(v1, [0, 0, 100, 100, 100, 100, 0, 0], "boxcar of an impulse")
    v2 = [front.at(front.v2, k) for k in range(39, 61)]
    wanted = [0, 100, 200, 300] + [400] * 13 + [300, 200, 100, 0, 0]
    expect(v2, wanted, "trapezoid of an impulse")


def test_threshold_schedule():
    n = 200
    samples = [1024] * n
    settings = config(s1=4, base_shift=0, var_shift=0)
    front = dm.front_end(settings, 0, samples, [0] * n, n)
    expect(front.threshold_updates[:4], [(15, 0, 6144), (31, 1, 256), (47, 2, 4096), (79, 0, 64)],
           "threshold updates")

    # Check that a new threshold applies only from the next sample
    samples[15] = 1024 + 7000
    samples[17] = 1024 + 7000
    settings = config(s1=4, base_shift=0, var_shift=0, settle=0, detect_enable=1)
    front = dm.front_end(settings, 0, samples, [0] * n, n)
    expect(front.detect, [(17, 17)], "detection against the new threshold")


def test_peak_finder_holds_on_zero():
    n = 600
    front = dm.front_end(config(settle=64), 0, ramp_pulse(n, 200, 20, 50), [0] * n, n)
    expect(len(front.events), 1, "event count")
    event = front.events[0]
    expect((event["kt"], event["kp"], event["source"], event["P"]), (200, 220, 0, 55), "peak after the plateau")


def test_peak_finder_timeout():
    n = 900
    for length, wanted in ((255, [(200, 455)]), (256, []), (300, [])):
        front = dm.front_end(config(settle=64), 0, ramp_pulse(n, 200, length, 50), [0] * n, n)
        expect([(e["kt"], e["kp"]) for e in front.events], wanted, f"ramp of {length} samples")


def test_overrange_between_trigger_and_peak():
    n = 600
    samples = ramp_pulse(n, 200, 20, 50)
    for index, wanted in ((199, 0), (200, 1), (220, 1), (221, 0)):
        overrange = [0] * n
        overrange[index] = 1
        front = dm.front_end(config(settle=64), 0, samples, overrange, n)
        expect(front.events[0]["overrange"], wanted, f"over-range at sample {index}")


def test_decimator_packing():
    wanted_p = [1000, 1, 2, 3, -1, 0, 0, 0, -7, -1, 0, 0, 9, 9, 9, 9]
    samples = []
    level = 0
    for step in wanted_p:
        level += step
        samples.append(level)
    front = dm.front_end(config(), 0, samples, [0] * 16, 16)
    expect(front.history, [251, -1, -2, 9], "history samples")
    expect(dm.history_words(front.history, 0), {0: 0xFFFF_00FB, 1: 0x0009_FFFE}, "history words")
    expect(dm.history_words(front.history, 512), {256: 0xFFFF_00FB, 257: 0x0009_FFFE}, "offset history words")
    expect(dm.history_words(front.history, 1024), {0: 0xFFFF_00FB, 1: 0x0009_FFFE}, "wrapped history words")


# Scheduler

def test_class_choice_edges():
    cases = [
        ((65, 64), 7),
        ((64, 64), 6),
        ((65, 63), 6),
        ((65, None), 7),
        ((9, 8), 0),
        ((8, 100), None),
        ((100, 7), None),
        ((13, 12), 1),
        ((41, 40), 5),
    ]
    for (gap_prev, gap_next), wanted in cases:
        expect(dm.choose_class(gap_prev, gap_next), wanted, f"class for gaps {gap_prev}, {gap_next}")


def pulse_events(indices):
    return [{"kt": 4 * P, "kp": 4 * P, "source": 0, "overrange": 0, "veto": 0, "P": P} for P in indices]


def test_pileup_record():
    events = [{"kt": 396, "kp": 400, "source": 1, "overrange": 0, "veto": 1, "P": 100},
              {"kt": 416, "kp": 420, "source": 2, "overrange": 1, "veto": 1, "P": 105}]
    engines = dm.schedule({2: (events, 0, [1000] * 400, flat_banks()[2])}, 2000)
    expect([(e["gap_prev"], e["gap_next"]) for e in events], [(101, 5), (5, None)], "gaps")
    words = engines[2].records
    expect(len(words), 2, "record count")
    expect(words[0], (2 << 62) | (1 << 57) | (1 << 54) | (1 << 52) | (400 << 24), "first pileup record")
    expect(words[1], (2 << 62) | (1 << 57) | (1 << 55) | (1 << 54) | (2 << 52) | (420 << 24), "second pileup record")


def test_queue_full_and_neighbours():
    events = pulse_events((1000, 1010, 1020, 1030, 1040, 1050, 1100))
    engines = dm.schedule({0: (events, 0, [0] * 1400, flat_banks()[0])}, 6000)
    expect(engines[0].queue_lost, 2, "dropped pulses")
    expect([e["queued"] for e in events], [True, True, True, True, False, False, True], "queued pulses")
    expect(events[3]["gap_next"], 10, "gap to a dropped neighbour")
    expect(events[6]["gap_prev"], 50, "gap from a dropped neighbour")
    expect(events[0]["gap_prev"], 1001, "gap from the channel start")
    expect(dm.decide_sample(1000), 4263, "decision sample")
    expect(len(engines[0].records), 5, "records")


def burst_with_filler(ready):
    burst = pulse_events((2000, 2100, 2110, 2120, 2130, 2140, 2180))
    filler = pulse_events(range(100, 1900, 100))
    history = [0] * 2400
    channels = {0: (burst, 0, history, flat_banks()[0]), 1: (filler, 0, history, flat_banks()[1])}
    return burst, filler, dm.schedule(channels, 9000, ready)


def test_decided_pulse_holds_slot():
    # Fill the FIFO and the output stage with channel 1's records while evt_ready is low
    burst, filler, engines = burst_with_filler([0] * 9000 + [1] * 4000)
    expect([e["fate"] for e in filler].count("record"), len(filler), "filler records")

    # Check that the decided pulse at 2100 keeps its slot while the engine holds the result of 2000
    head = burst[1]
    expect(head["written"] < burst[6]["arrive"] < head["accept"], True, "last pulse between decision and job")
    expect([e["fate"] for e in burst], ["record"] * 5 + ["queue full"] * 2, "fates under back-pressure")
    expect((len(engines[0].records), engines[0].queue_lost), (5, 2), "records and losses under back-pressure")

    # Check that the last pulse is queued when the engine takes each job as it is decided
    burst, _, _ = burst_with_filler(None)
    expect([e["fate"] for e in burst], ["record"] * 5 + ["queue full", "record"], "fates with evt_ready high")


def test_stale_job():
    # Hold evt_ready low until the window of the second pulse has been overwritten
    for release, wanted in ((8000, "record"), (12000, "stale")):
        events = pulse_events((1000, 1200))
        ready = [0] * release + [1] * 4000
        filler = pulse_events(range(100, 1000, 50))
        channels = {0: (events, 0, [0] * 1400, flat_banks()[0]), 1: (filler, 0, [0] * 1400, flat_banks()[1])}
        engines = dm.schedule(channels, 6000, ready)
        expect(events[1]["fate"], wanted, f"second pulse with evt_ready back at {release}")
        expect(engines[0].stale_lost, int(wanted == "stale"), "stale count")


def test_veto_window_edges():
    veto = [0] * 400
    for index, wanted in ((108, 0), (109, 1), (140, 1), (141, 0)):
        veto = [0] * 400
        veto[index] = 1
        expect(dm.vetoed(veto, 100, 9, 40), wanted, f"veto at sample {index}")
    veto = [1] * 400
    expect(dm.vetoed(veto, 100, 41, 40), 0, "empty veto window")


def test_single_pulse_record():
    n = 1200
    samples = {0: ramp_pulse(n, 200, 20, 50)}
    overrange = {0: [0] * n}
    veto = [0] * n
    veto[209] = 1
    result = dm.simulate(config(settle=64), {0: 0}, samples, overrange, veto, n, flat_banks())
    wanted = (6 << 59) | (1 << 54) | (220 << 24) | 250
    expect(result.records[0], [wanted], "weighted record, the channel start one neighbour")

    later = {0: ramp_pulse(n, 400, 20, 50)}
    result = dm.simulate(config(settle=64), {0: 0}, later, overrange, [0] * n, n, flat_banks())
    expect(result.records[0], [(7 << 59) | (420 << 24) | 250], "weighted record of class 7")

    result = dm.simulate(config(settle=64), {0: 0}, samples, overrange, veto, n, flat_banks(loaded=0, select=1))
    wanted = (6 << 59) | (1 << 58) | (1 << 56) | (1 << 54) | (220 << 24)
    expect(result.records[0], [wanted], "unweighted record")

    result = dm.simulate(config(settle=64), {0: 0}, samples, overrange, veto, 486, flat_banks())
    expect((result.records[0], len(result.undecided[0])), ([], 1), "pulse not decided before the end")


# Energy engine

def test_energy_formula():
    expect(dm.energy([16384, -16384], [3, 1]), 2, "plain energy")
    expect(dm.energy([1], [-1]), -1, "floor shift")
    expect(dm.energy([16383, 16383], [-3, 1]), -2, "negative energy")
    expect(dm.energy([32767] * 128, [32767] * 128), 8388096, "largest positive product sum")
    expect(dm.energy([-32768] * 128, [-32768] * 128), (1 << 23) - 1, "positive saturation")
    expect(dm.energy([32767] * 128, [-32768] * 128), -8388352, "largest negative product sum")
    expect(dm.weight_words([1, -1, -2, 3]), [0xFFFF_0001, 0x0003_FFFE], "weight packing")
    expect([dm.class_offset(q + 1) - dm.class_offset(q) for q in range(7)],
           [dm.class_length(q) // 2 for q in range(7)], "class offsets")
    expect(dm.class_offset(7) + dm.class_length(7) // 2, 244, "bank size")


# Noise tracker

def test_clean_record_window():
    for detection, wanted in (((895, 895), [1]), ((896, 896), []), ((2175, 2175), []), ((2176, 2176), [1])):
        found = dm.clean_records(0, 0, [detection], 2200)
        expect([r for _, r in found], wanted, f"detection at {detection[0]}")
    expect(dm.clean_records(0, 896, [], 2200), [(2176, 1)], "settle edge reached")
    expect(dm.clean_records(0, 897, [], 3300), [(3200, 2)], "settle edge missed")
    expect(dm.clean_records(0, 0, [], 2176), [], "decision at the last sample")


def test_noise_schedule_and_average():
    history = [8, -8] * (128 * 40) + [16, -16] * (128 * 40)
    histories = {c: (history, 0) for c in range(dm.CHANNELS)}
    candidates = [(1024 * r + 1152, c, r) for r in range(1, 30) for c in range(dm.CHANNELS)]
    tracker = dm.NoiseTracker(config(noise_enable=1))
    tracker.run(candidates, histories)
    started = [(c, r, kd, start, band) for c, r, kd, start, band in tracker.records[:5]]
    expect(started, [(0, 1, 2176, 2176, 0), (1, 4, 5248, 5248, 0), (2, 7, 8320, 8320, 0),
                     (3, 10, 11392, 11392, 0), (0, 13, 14464, 14464, 1)], "round-robin starts")
    expect(len(tracker.records) + len(tracker.dropped), len(candidates), "every record accounted for")
    expect({reason for _, _, reason in tracker.dropped}, {"timeout"}, "drop reasons")

    # Check write, then average, on channel 0 alone
    candidates = [(1024 * r + 1152, 0, r) for r in range(1, 80, 3)]
    tracker = dm.NoiseTracker(config(noise_enable=1))
    tracker.run(candidates, {0: (history, 0)})
    bands = [record[4] for record in tracker.records]
    expect(bands[:10], [0, 1, 2, 3, 4, 5, 6, 7, 0, 1], "band rotation")
    expect([record[1] for record in tracker.records if record[4] == 0], [1, 25, 49, 73], "band 0 records")
    expect([record[1] for record in tracker.records if record[4] == 7], [22, 46, 70], "band 7 records")

    # Lag 0 sees u = 64, 64, 256, 256 and the odd lag 127 sees u = -64, -256, -256
    expect(tracker.autocorr[0], 88 + ((256 - 88) >> 3), "averaged lag 0")
    expect(tracker.autocorr[127], -88 + ((-256 + 88) >> 3), "averaged lag 127")
    expect(tracker.autocorr[16], 64 + ((256 - 64) >> 3) + ((256 - 88) >> 3), "averaged lag 16")
    expect(tracker.band_counts[0], [4, 4, 4, 3, 3, 3, 3, 3], "band counts")

    tracker = dm.NoiseTracker(config(noise_enable=0))
    tracker.run(candidates, {0: (history, 0)})
    expect((len(tracker.records), tracker.autocorr), (0, {}), "noise tracker off")

    tracker = dm.NoiseTracker(config(noise_enable=1, solver_auto=1, min_records=0))
    tracker.run(candidates, {0: (history, 0)})
    expect((len(tracker.records), tracker.dropped[0][2]), (0, "solver"), "channel waiting for the solver")
    tracker = dm.NoiseTracker(config(noise_enable=1, solver_auto=1, min_records=1, host_own=1))
    tracker.run(candidates, {0: (history, 0)})
    expect(len(tracker.records), len(candidates), "host-owned channel keeps its records")


# Solver

def test_solve_white_noise():
    for n in (16, 128):
        status, weights = dm.solve([1 << 20] + [0] * (n - 1), n, 10)
        expect(status, "ok", f"status for {n} lags")
        expect(weights[n // 2], 16383, "centre weight")
        expect(sum(abs(w) for i, w in enumerate(weights) if i != n // 2), 0, "off-centre weights")


def test_solve_abandon():
    expect(dm.solve([5000] * 16, 16, 10), ("abandon", 1), "constant code")
    expect(dm.solve([0] * 16, 16, 10), ("abandon", 0), "zero power")
    expect(dm.solve([-5] + [0] * 15, 16, 10), ("abandon", 0), "negative power")


def test_solve_correlated_noise():
    n = 32
    lags = [int(1_000_000 * 0.9 ** k) + (200_000 if k == 0 else 0) for k in range(n)]
    status, weights = dm.solve(lags, n, 10)
    expect(status, "ok", "status")
    response = [sum(lags[abs(i - j)] * weights[j] for j in range(n)) for i in range(n)]
    worst = max(abs(response[i]) for i in range(n) if i != n // 2) / response[n // 2]
    if worst > 2e-3:
        raise AssertionError(f"R w is not a multiple of the centre unit vector: worst ratio {worst:.2e}")


# Run time

def test_four_channel_run_time():
    n = 200_000
    rng = random.Random(7)
    samples = {}
    overrange = {}
    for c in range(dm.CHANNELS):
        level = 0.0
        trace = []
        for k in range(n):
            level -= level / 64.0
            if rng.random() < 1 / 3000:
                level += rng.uniform(200, 4000)
            trace.append(min(max(int(3000 + level + rng.gauss(0, 3)), 0), 16383))
        samples[c] = trace
        overrange[c] = [0] * n
    veto = [0] * n
    settings = config(s1=6, settle=2048, noise_enable=1)
    begin = time.time()
    result = dm.simulate(settings, {c: 1024 * c for c in range(dm.CHANNELS)}, samples, overrange, veto, n,
                         flat_banks())
    elapsed = time.time() - begin
    print(f"  200,000 samples on four channels in {elapsed:.2f} s, "
          f"{sum(len(r) for r in result.records.values())} records, {len(result.nt_records)} noise records")
    if elapsed > 60:
        raise AssertionError(f"run took {elapsed:.1f} s")


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
            continue
        passed += 1
        print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
