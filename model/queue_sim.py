import argparse
import sys

import numpy as np

from dcr_model import Clocks

LANE_LOAD = 1.5625e9 / 850e6 / 2


# INTAKE QUEUE

def intake_chain(depth, load=LANE_LOAD):
    """Stationary queue contents, drop rate and wait distribution, exactly."""
    p = load / 2
    arrivals = [(1 - p) ** 2, 2 * p * (1 - p), p * p]
    size = depth + 1
    transition = np.zeros((size, size))
    drops = np.zeros(size)
    for q in range(size):
        for a, weight in enumerate(arrivals):
            total = max(q + a - 1, 0)
            drops[q] += weight * max(total - depth, 0)
            transition[q, min(total, depth)] += weight
    values, vectors = np.linalg.eig(transition.T)
    stationary = np.real(vectors[:, np.argmin(np.abs(values - 1))])
    stationary /= stationary.sum()

    wait = np.zeros(depth + 2)
    for q in range(size):
        wait[q] += stationary[q] * (p * (1 - p) + p * (1 - p) + p * p)
        wait[q + 1] += stationary[q] * p * p
    wait /= 2 * p
    dropped = float(stationary @ drops) / (2 * p)
    wait[depth + 1] = 0.0
    return stationary, dropped, wait[:depth + 1] / wait[:depth + 1].sum()


def intake_monte_carlo(depth, cycles, replicas, seed, load=LANE_LOAD):
    """Independent pipelines stepped together; returns drops, descriptors and wait histogram."""
    rng = np.random.default_rng(seed)
    p = load / 2
    q = np.zeros(replicas, dtype=np.int64)
    histogram = np.zeros(depth + 2, dtype=np.int64)
    drops = 0
    offered = 0
    for _ in range(cycles):
        lane0 = rng.random(replicas) < p
        lane1 = rng.random(replicas) < p
        index0 = q[lane0]
        index1 = (q + lane0)[lane1]
        histogram += np.bincount(np.minimum(index0, depth + 1), minlength=depth + 2)
        histogram += np.bincount(np.minimum(index1, depth + 1), minlength=depth + 2)
        total = q + lane0 + lane1
        total = np.maximum(total - 1, 0)
        drops += int(np.maximum(total - depth, 0).sum())
        offered += int(lane0.sum() + lane1.sum())
        q = np.minimum(total, depth)
    return drops, offered, histogram


def percentile(distribution, fraction):
    return int(np.searchsorted(np.cumsum(distribution), fraction))


def intake(args):
    print("INTAKE QUEUE at 1.5625 G cells/s, "
          f"{LANE_LOAD:.4f} descriptors per lane per cycle, random parity")
    print(f"{'method':12} {'depth':>5} {'descriptors':>13} {'drops':>8} {'drop rate':>10} "
          f"{'mean wait':>9} {'p99':>4} {'p99.99':>6} {'waited':>7}")
    for depth in (16, 32):
        _, dropped, wait = intake_chain(depth)
        mean = float(np.arange(depth + 1) @ wait)
        print(f"{'exact chain':12} {depth:5d} {'':>13} {'':>8} {dropped:10.3e} {mean:9.3f} "
              f"{percentile(wait, 0.99):4d} {percentile(wait, 0.9999):6d} {1 - wait[0]:7.3f}")
        drops, offered, histogram = intake_monte_carlo(depth, args.cycles, args.replicas, args.seed + depth)
        kept = histogram[:depth + 1].astype(float)
        distribution = kept / kept.sum()
        mean = float(np.arange(depth + 1) @ distribution)
        print(f"{'simulation':12} {depth:5d} {offered:13d} {drops:8d} {drops / offered:10.3e} {mean:9.3f} "
              f"{percentile(distribution, 0.99):4d} {percentile(distribution, 0.9999):6d} "
              f"{1 - distribution[0]:7.3f}")
        if depth == 32 and not 2.5 < mean < 3.1:
            raise SystemExit("mean wait out of the expected range")
    _, dropped, wait = intake_chain(32)
    print("wait distribution, 32 entries (cycles: share)")
    print("  " + ", ".join(f"{w}: {wait[w]:.4f}" for w in range(0, 21)))


# FREQUENCY-WORD WRITE QUEUE

WINDOW = (6, 251)
ENTRIES = 12


class WriteQueueSim:
    """One pipeline's write queue with exact clock edges.

    Times are in units of Tt / 85000. The core time of cycle j is the local
    count at edge j - 2, moved by up to `jitter` units either way and kept
    monotonic, which covers the synchronizer's tick of uncertainty. A write
    decided in cycle j lands at edge j + 1. Row f is read at the ts edge
    that ends the cycle of each slot c with c mod 256 = f.
    """

    def __init__(self, parity, pattern, seed, jitter, window=WINDOW):
        self.clocks = Clocks(offset_units=1)
        self.rng = np.random.default_rng(seed)
        self.parity = parity
        self.pattern = pattern
        self.jitter = jitter
        self.window = window
        self.last_now = 0

    def now(self, cycle):
        units = (cycle - 2) * Clocks.CORE_UNITS
        if self.jitter:
            units += int(self.rng.integers(-self.jitter, self.jitter + 1))
        value = max(self.clocks.count_at(units), self.last_now)
        self.last_now = value
        return value

    def read_time(self, slot):
        return self.clocks.offset + (slot + 1) * Clocks.TS_UNITS

    def pick_flow(self, n9):
        pattern = self.pattern
        if pattern == "mixed":
            pattern = "park" if self.rng.random() < 0.5 else "random"
        if pattern == "random":
            return 2 * int(self.rng.integers(0, 128)) + self.parity
        ahead = int(self.rng.choice(np.r_[np.arange(-4, 12), np.arange(12, 24)]))
        flow = (n9 + ahead) % 256
        return flow - (flow & 1) + self.parity

    def run(self, cycles, rate):
        queue = []
        ram = {}
        produced = {}
        reads_checked = 0
        stats = {"max_entries": 0, "max_before_write": 0, "late": 0, "early": 0,
                 "wrong_word": 0, "delay_max": 0, "unparked_late": 0, "unparked": 0,
                 "min_margin_read": 1 << 60, "min_margin_old": 1 << 60, "writes": 0,
                 "alone": 0, "alone_late": 0}
        alone = set()
        delays = np.zeros(400, dtype=np.int64)
        now_prev = self.now(0)
        next_slot = now_prev
        for cycle in range(1, cycles):
            n = self.now(cycle)

            # NCO READS
            while self.read_time(next_slot) <= (cycle + 1) * Clocks.CORE_UNITS:
                flow = next_slot % 256
                if flow & 1 == self.parity:
                    reads_checked += 1
                    expected = None
                    for slot, word in reversed(produced.get(flow, [])):
                        if slot <= next_slot:
                            expected = word
                            break
                    if ram.get(flow) != expected:
                        stats["wrong_word"] += 1
                next_slot += 1

            # NEW WORD
            if self.rng.random() < rate:
                n9 = now_prev
                flow = self.pick_flow(n9)
                d = (flow - n9) % 256
                slot = n9 + d + (256 if d < 12 else 0)
                word = (cycle << 8) | flow
                produced.setdefault(flow, []).append((slot, word))
                if len(produced[flow]) > 8:
                    produced[flow].pop(0)
                for entry in queue:
                    if entry[0] == flow and entry[1] == slot:
                        entry[2] = word
                        break
                else:
                    if d >= 12 and not queue:
                        stats["alone"] += 1
                        alone.add(cycle)
                    queue.append([flow, slot, word, cycle, d >= 12])

            # WRITE
            stats["max_before_write"] = max(stats["max_before_write"], len(queue))
            writable = [entry for entry in queue
                        if self.window[0] <= (entry[1] - n) % (1 << 18) <= self.window[1]]
            if writable:
                entry = min(writable, key=lambda item: (item[1] - n) % (1 << 18))
                queue.remove(entry)
                flow, slot, word, born, unparked = entry
                land = (cycle + 1) * Clocks.CORE_UNITS
                margin_read = self.read_time(slot) - land
                margin_old = land - self.read_time(slot - 256)
                stats["min_margin_read"] = min(stats["min_margin_read"], margin_read)
                stats["min_margin_old"] = min(stats["min_margin_old"], margin_old)
                if margin_read < Clocks.TS_UNITS:
                    stats["late"] += 1
                if margin_old < Clocks.TS_UNITS:
                    stats["early"] += 1
                delay = cycle - born
                delays[min(delay, 399)] += 1
                stats["delay_max"] = max(stats["delay_max"], delay)
                if born in alone and delay > 0:
                    stats["alone_late"] += 1
                if unparked:
                    stats["unparked"] += 1
                    if delay > 0:
                        stats["unparked_late"] += 1
                stats["writes"] += 1
                ram[flow] = word
            for entry in queue:
                if (entry[1] - n) % (1 << 18) < self.window[0]:
                    stats["late"] += 1
                    queue.remove(entry)
            stats["max_entries"] = max(stats["max_entries"], len(queue))
            now_prev = n
        stats["reads"] = reads_checked
        return stats, delays


def write_queue(args):
    ns = 1.0 / 850e6 / Clocks.CORE_UNITS * 1e9
    print()
    print(f"WRITE QUEUE, window {WINDOW[0]} to {WINDOW[1]} ticks, park below 12, "
          f"{args.write_cycles} core cycles per run, one word per cycle offered at the given rate")
    print(f"{'pattern':8} {'jitter':>6} {'rate':>5} {'max':>4} {'max+new':>7} {'late':>5} {'early':>5} "
          f"{'wrong':>5} {'margin new ns':>13} {'margin old ns':>13} {'delay p99':>9} {'max':>4} "
          f"{'unparked delayed':>16} {'alone delayed':>15}")
    failures = 0
    for pattern in ("random", "park", "mixed"):
        for jitter in (0, Clocks.TS_UNITS):
            for rate in (0.5, 1.0):
                sim = WriteQueueSim(0, pattern, args.seed, jitter)
                stats, delays = sim.run(args.write_cycles, rate)
                p99 = percentile(delays / delays.sum(), 0.99)
                print(f"{pattern:8} {'1 tick' if jitter else 'none':>6} {rate:5.2f} {stats['max_entries']:4d} "
                      f"{stats['max_before_write']:7d} {stats['late']:5d} {stats['early']:5d} "
                      f"{stats['wrong_word']:5d} {stats['min_margin_read'] * ns:13.3f} "
                      f"{stats['min_margin_old'] * ns:13.3f} {p99:9d} {stats['delay_max']:4d} "
                      f"{stats['unparked_late']:7d} of {stats['unparked']:<7d} "
                      f"{stats['alone_late']:6d} of {stats['alone']:<7d}")
                if stats["late"] or stats["early"] or stats["wrong_word"] or stats["max_entries"] > ENTRIES:
                    failures += 1
                if not stats["reads"]:
                    failures += 1
    if failures:
        raise SystemExit(f"{failures} write-queue runs broke a rule")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=250_000, help="intake cycles per replica")
    parser.add_argument("--replicas", type=int, default=4096)
    parser.add_argument("--write-cycles", type=int, default=400_000)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--only", choices=("intake", "write"))
    args = parser.parse_args()
    if args.only != "write":
        intake(args)
    if args.only != "intake":
        write_queue(args)


if __name__ == "__main__":
    sys.exit(main())
