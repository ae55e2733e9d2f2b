import argparse
import sys
import time

import numpy as np

import dcr_model as model

RATES = {"ODU0": 1.24416, "10G": 10.0, "ODU4": 104.794}
GAINS = {"ODU0": (505, 997), "10G": (505, 124), "ODU4": (505, 12)}
FLOWS = [(0, "ODU0", 20), (5, "ODU0", -20), (3, "10G", -15), (8, "10G", 7),
         (6, "ODU4", 10), (11, "ODU4", -20)]


def parse_flows(text):
    flows = []
    for item in text.split(","):
        flow, rate, ppm = item.split(":")
        flows.append((int(flow), rate, float(ppm)))
    return flows


def check_tracking(system, fid, phase):
    """Count records whose position does not lie on the NCO's phase, after each reseed."""
    trace = system.trace[fid]
    effect = trace["slot"] >> 8
    offset = (phase[effect - 1] - trace["position"]) % model.POSITION_MOD
    segment = np.cumsum(trace["kind"] == model.KINDS["reseed"])
    mismatches = 0
    for value in np.unique(segment):
        if value == 0:
            continue
        mismatches += len(np.unique(offset[segment == value])) - 1
    return mismatches, int((segment == 0).sum())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rounds", type=int, default=100_000)
    parser.add_argument("--width", type=int, default=24)
    parser.add_argument("--delay", type=int, default=8192)
    parser.add_argument("--flows", type=parse_flows, default=FLOWS,
                        help="flow:class:ppm,... with class ODU0, 10G or ODU4")
    parser.add_argument("--settle", type=int, default=2000, help="rounds left out of the bound")
    parser.add_argument("--limit", type=float, default=64.0, help="largest accepted bound, bytes")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    started = time.time()
    flows = [model.Flow(fid, model.nominal_word(RATES[name]), ppm, *GAINS[name])
             for fid, name, ppm in args.flows]
    settings = model.Settings(width=args.width, lock_n=3, lock_tol=512, hold_shift=7)
    system = model.System(flows, settings, delay=args.delay, seed=args.seed).run(args.rounds)
    clocks = system.clocks
    round_cycles = 256 * float(model.Clocks.TS_UNITS) / model.Clocks.CORE_UNITS

    print(f"long run: {args.rounds} rounds, PHASE_ERR_W {args.width}, playout delay {args.delay} ticks, "
          f"transit {system.transit[0]} to {system.transit[1]} ticks, lane load {system.load}")
    waits = system.waits / system.waits.sum()
    print(f"queue: {system.waits.sum()} own stamps, mean wait {np.arange(len(waits)) @ waits:.2f} cycles, "
          f"drops {system.queue_drops} (all descriptors)")
    for parity, pipe in enumerate(system.pipes):
        print(f"pipeline {parity}: " + ", ".join(f"{key} {value}" for key, value in pipe.counts.items()))
    print()
    print(f"{'flow':>4} {'class':5} {'ppm':>5} {'stamps':>8} {'reseed':>6} {'skip':>5} {'lock at':>7} "
          f"{'locked from':>11} {'losses':>6} {'peak':>7} {'err rms':>8} {'err max':>8} {'F ppb':>7} "
          f"{'bound':>7} {'sum bound':>9} {'drift':>6} {'tracking':>8}")

    failures = []
    for (fid, name, ppm), flow in zip(args.flows, flows):
        trace = system.trace.get(fid)
        if trace is None or len(trace["issue"]) < 10:
            failures.append(f"flow {fid} has no stamps")
            continue
        positions, times, stamps = system.cell[fid]
        phase, used = system.nco(fid, args.rounds + 64)
        start_round = int(system.activation[fid].slot >> 8)
        stamp_round = clocks.now_array(trace["issue"]) // 256 - start_round

        # LOCK
        lock = trace["lock"].astype(bool)
        if not lock.any():
            failures.append(f"flow {fid} never locked")
            continue
        first_lock = int(stamp_round[np.argmax(lock)])
        rises = np.nonzero(lock[1:] & ~lock[:-1])[0] + 1
        last_rise = int(stamp_round[rises[-1]]) if len(rises) else first_lock
        losses = int((~lock[1:] & lock[:-1]).sum())
        if not lock[-1]:
            failures.append(f"flow {fid} unlocked at the end")

        # PHASE ERROR AND FREQUENCY
        settled = stamp_round >= args.settle
        err = trace["err"][settled & (trace["kind"] == 0)] / 2.0 ** 24
        peak = np.abs(trace["err"]).max() / 2.0 ** 24
        true_rate = flow.nominal / 2.0 ** 24 * (1 + ppm * 1e-6)
        late = stamp_round >= args.rounds // 2
        frequency = (trace["word"][late].mean() / 2.0 ** 24 / true_rate - 1) * 1e9

        # BYTE COUNT AGAINST STAMPED POSITIONS
        index = trace["index"]
        target = np.floor(times[index]).astype(np.int64) + args.delay
        last = (target - fid) // 256
        slot_tick = 256 * last + fid
        interpolated = phase[last] + used[last + 1] * ((target - slot_tick) / 256.0)
        gap = positions[index] - interpolated / 2.0 ** 24
        counted = positions[index] - (phase[last] >> 24)
        gap = gap[settled]
        counted = counted[settled]
        bound = gap.max() - gap.min()
        sum_bound = counted.max() - counted.min()
        half = len(gap) // 2
        drift = gap[half:].mean() - gap[:half].mean()

        mismatches, before = check_tracking(system, fid, phase)
        reseeds = int((trace["kind"] == 1).sum())
        skips = int((trace["kind"] == 2).sum())
        print(f"{fid:4d} {name:5} {ppm:5.0f} {len(trace['issue']):8d} {reseeds:6d} {skips:5d} {first_lock:7d} "
              f"{last_rise:11d} {losses:6d} {peak:7.1f} {np.sqrt(np.mean(err ** 2)):8.3f} {np.abs(err).max():8.3f} "
              f"{frequency:7.1f} {bound:7.2f} {sum_bound:9.1f} {drift:6.2f} "
              f"{'exact' if mismatches == 0 else str(mismatches):>8}")
        if mismatches:
            failures.append(f"flow {fid}: {mismatches} records off the NCO phase")
        if bound > args.limit:
            failures.append(f"flow {fid}: bound {bound:.1f} bytes over {args.limit}")

    print()
    print("lock at and locked from: rounds after activation of the first LOCK and of the last rise;")
    print("peak: largest phase error of the run, bytes; err rms and err max: after the settling rounds;")
    print("bound: peak-to-peak of stamped byte position less the NCO phase interpolated to the")
    print("target time, after round", args.settle, "; sum bound: the same against the running sum")
    print("of map_count at the last update before the target time; F ppb: mean word over the")
    print("second half against the true rate; tracking: record position against NCO phase.")
    print(f"elapsed {time.time() - started:.0f} s")
    if failures:
        print("FAILED: " + "; ".join(failures))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
