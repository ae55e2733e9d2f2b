from array import array
from collections import namedtuple

import numpy as np

# FORMATS
TIME_MOD = 1 << 48
TICK_MOD = 1 << 18
POSITION_MOD = 1 << 36
ROUND_MOD = 1024
WORD_MAX = (1 << 40) - 1
PHASE_MOD = 1 << 56
QUEUE_DEPTH = 32
DT_LIMIT = 1 << 17
PARK_TICKS = 12
FRACTION = 1 << 24

Record = namedtuple("Record", "word integrator position base lock_count acquired active lock")
ZERO_RECORD = Record(0, 0, 0, 0, 0, False, False, False)

Result = namedtuple("Result", "kind record word slot effect err")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


# STAMP ARITHMETIC

def elapsed(target, base):
    u = (target - 256 * base) % TICK_MOD
    return u - TICK_MOD if u >= TICK_MOD - 1024 else u


def advance(word, ticks):
    return (word * ticks >> 8) % POSITION_MOD


def phase_error(bytepos, position, step):
    return signed((bytepos << 24) - (position + step), 36)


def error_word(err, width):
    return err >> (36 - width)


def proportional_term(ew, kp, width):
    product = ew * kp
    return product >> (width - 20) if width >= 20 else product << (20 - width)


def integral_term(ew, ki, width):
    return (ew * ki) >> (width - 12)


def effect_slot(flow, n9):
    d = (flow - n9) % 256
    return n9 + d + (256 if d < PARK_TICKS else 0)


def rebase(position, word, base, effect):
    return (position + word * ((effect - base) % ROUND_MOD)) % POSITION_MOD


def is_small(err, lock_tol):
    return -lock_tol * (1 << 20) <= err < lock_tol * (1 << 20)


def nco_step(phase, word):
    new = (phase + word) % PHASE_MOD
    return new, ((new >> 24) - (phase >> 24)) % (1 << 16)


class Settings:
    def __init__(self, width=24, lock_n=3, lock_tol=512, hold_shift=7):
        if not 18 <= width <= 28:
            raise ValueError("PHASE_ERR_W must lie in 18 to 28")
        self.width = width
        self.lock_n = lock_n
        self.lock_tol = lock_tol
        self.hold_shift = hold_shift


def process(kind, prediction, current, target, bytepos, now4, n9, flow, kp, ki, settings):
    """One stamp, already classified as update, reseed or skip."""
    r4 = (now4 >> 8) % ROUND_MOD
    slot = effect_slot(flow, n9)
    effect = (slot >> 8) % ROUND_MOD
    err = None

    # PREDICTION
    if kind == "update":
        step = advance(prediction.word, elapsed(target, prediction.base))
        err = phase_error(bytepos, prediction.position, step)
        ew = error_word(err, settings.width)
    elif kind == "reseed":
        step = advance(prediction.word, elapsed(target, r4))
        ew = 0

    # LOOP FILTER
    if kind == "skip":
        integrator = current.integrator
        word = current.word
    else:
        integrator = clamp(current.integrator + integral_term(ew, ki, settings.width), 0, WORD_MAX)
        word = clamp(integrator + proportional_term(ew, kp, settings.width), 0, WORD_MAX)

    # LOCK
    if kind == "update":
        lock_count = min(current.lock_count + 1, 3) if is_small(err, settings.lock_tol) else 0
    elif kind == "reseed":
        lock_count = 0
    else:
        lock_count = current.lock_count
    lock = settings.lock_n != 0 and lock_count >= settings.lock_n

    # REBASE
    if kind == "reseed":
        position = ((bytepos << 24) - step + prediction.word * ((effect - r4) % ROUND_MOD)) % POSITION_MOD
    else:
        position = rebase(current.position, current.word, current.base, effect)

    acquired = True if kind != "skip" else current.acquired
    record = Record(word, integrator, position, effect, lock_count, acquired, current.active, lock)
    return Result(kind, record, word, slot, effect, err)


# FILTER PIPELINE

class Pipeline:
    """Stamps and commands of one pipeline, processed in issue order.

    now(cycle) gives the core time in a core cycle, tvc(cycle) the time-valid
    level as the core sees it, epoch(cycle) the held epoch or None.
    """

    def __init__(self, settings, now, tvc=None, epoch=None):
        self.settings = settings
        self.now = now
        self.tvc = tvc or (lambda cycle: True)
        self.epoch = epoch or (lambda cycle: 0)
        self.config = {}
        self.history = {}
        self.clears = []
        self.counts = {"update": 0, "reseed": 0, "skip": 0, "idle": 0, "window": 0, "in_flight": 0}

    def _entries(self, flow):
        return self.history.setdefault(flow, [(-(1 << 40), "init", ZERO_RECORD)])

    def _prediction(self, entries, issue):
        for entry in reversed(entries):
            if entry[0] <= issue - 6:
                return entry
        return entries[0]

    def acquired_clear(self, cycle):
        """Epoch change or time-valid fall, with acq_clear high in this core cycle."""
        self.clears.append(cycle)
        for entries in self.history.values():
            for index, (issue, kind, record) in enumerate(entries):
                if self._marked(issue):
                    entries[index] = (issue, kind, record._replace(acquired=False))

    def _held(self, since, cycle):
        # Ticks in the write-back cycle are cleared by it, and a tick in cycle
        # c is seen by a classification from cycle c + 1 on.
        shift = 8 + self.settings.hold_shift
        return (self.now(cycle - 1) >> shift) - (self.now(since) >> shift) >= 3

    def _acquired(self, entry, cycle):
        issue, kind, record = entry
        written = issue + 8
        if not record.acquired or any(written <= clear < cycle for clear in self.clears):
            return False
        return not (record.active and self._held(written, cycle))

    def _marked(self, issue):
        return any(issue + 1 <= clear <= issue + 8 for clear in self.clears)

    def write_config(self, flow, kp=None, ki=None, delay=None):
        old = self.config.get(flow, (0, 0, 0))
        self.config[flow] = (old[0] if kp is None else kp,
                             old[1] if ki is None else ki,
                             old[2] if delay is None else delay)

    def command(self, issue, flow, activate, nominal=0):
        entries = self._entries(flow)
        current = entries[-1][2]
        n9 = self.now(issue + 7)
        slot = effect_slot(flow, n9)
        effect = (slot >> 8) % ROUND_MOD
        if activate:
            record = Record(nominal, nominal, 0, effect, 0, False, True, False)
        else:
            record = current._replace(acquired=False, active=False, lock=False)
        entries.append((issue, "command", record))
        self._prune(entries, issue)
        return Result("command", record, record.word, slot, effect, None)

    def stamp(self, issue, flow, stamp, bytepos):
        settings = self.settings
        entries = self._entries(flow)
        kp, ki, delay = self.config.get(flow, (0, 0, 0))
        c4 = issue + 2
        now4 = self.now(c4)
        prediction_entry = self._prediction(entries, issue)
        prediction = prediction_entry[2]
        current = entries[-1][2]
        flight = [entry for entry in entries if issue - 5 <= entry[0] <= issue - 1]

        # CLASSIFICATION
        epoch = self.epoch(c4)
        activating = any(entry[1] == "command" and entry[2].active for entry in flight)
        if not self.tvc(c4) or epoch is None or (not prediction.active and not activating):
            self.counts["idle"] += 1
            return Result("idle", None, None, None, None, None)
        target = (stamp + delay + epoch) % TIME_MOD
        dt = signed(target - now4, 48)
        if dt < 0 or dt >= DT_LIMIT:
            self.counts["window"] += 1
            return Result("window", None, None, None, None, None)
        if any(entry[1] in ("command", "reseed") for entry in flight):
            kind = "skip"
        elif not self._acquired(prediction_entry, c4):
            kind = "reseed"
        else:
            kind = "update"

        result = process(kind, prediction, current, target % TICK_MOD, bytepos % 4096, now4,
                         self.now(issue + 7), flow, kp, ki, settings)
        if self._marked(issue):
            result = result._replace(record=result.record._replace(acquired=False))
        if kind == "skip" and not self._acquired(entries[-1], issue + 8):
            result = result._replace(record=result.record._replace(acquired=False))
        entries.append((issue, kind, result.record))
        self.counts[kind] += 1
        self.counts["in_flight"] += bool(flight)
        self._prune(entries, issue)
        return result

    def _prune(self, entries, issue):
        while len(entries) > 1 and entries[1][0] <= issue - 6:
            entries.pop(0)


# CLOCK RELATION

class Clocks:
    """Core edge j at j * Tc, ts edge that sets the local count to c at offset + c * Tt.

    Times are kept in units of Tt / 85000, so Tc is exactly 62208 units.
    """

    CORE_UNITS = 62208
    TS_UNITS = 85000

    def __init__(self, offset_units=1):
        self.offset = offset_units

    def count_at(self, units):
        return (units - self.offset) // self.TS_UNITS

    def now(self, cycle):
        return self.count_at((cycle - 2) * self.CORE_UNITS)

    def now_array(self, cycles):
        return ((np.asarray(cycles, dtype=np.int64) - 2) * self.CORE_UNITS - self.offset) // self.TS_UNITS

    def cycle_after_tick(self, tick):
        """First core edge at or after the ts edge that sets the count to tick."""
        units = self.offset + tick * self.TS_UNITS
        return -(-units // self.CORE_UNITS)


# INTAKE QUEUE

def queue_lengths(arrivals, start, depth=QUEUE_DEPTH):
    """Queue contents at the start of each cycle and after the last, with the drops."""
    arrivals = np.asarray(arrivals, dtype=np.int64)
    walk = start + np.concatenate(([0], np.cumsum(arrivals - 1)))
    lengths = walk - np.minimum(np.minimum.accumulate(walk), 0)
    if lengths.max() <= depth:
        return lengths, 0
    return _exact_lengths(arrivals, start, depth)


def _exact_lengths(arrivals, start, depth):
    lengths = np.empty(len(arrivals) + 1, dtype=np.int64)
    q = start
    drops = 0
    for t, a in enumerate(arrivals.tolist()):
        lengths[t] = q
        total = q + a
        if total:
            total -= 1
        drops += max(total - depth, 0)
        q = min(total, depth)
    lengths[-1] = q
    return lengths, drops


# SYSTEM SIMULATION

Flow = namedtuple("Flow", "flow nominal ppm kp ki")

KINDS = {"update": 0, "reseed": 1, "skip": 2}
TRACE_FIELDS = ("issue", "index", "kind", "err", "word", "slot", "position", "lock")


def bytes_per_round(gbps):
    return gbps * 1e9 / 8 * 256 / 622.08e6


def nominal_word(gbps):
    return round(bytes_per_round(gbps) * FRACTION)


def place(cycles, lanes):
    """Move descriptors that meet on one lane in one cycle to the other lane or a later cycle."""
    for attempt in range(1000):
        key = cycles * 2 + lanes
        order = np.argsort(key, kind="stable")
        repeated = np.zeros(len(key), dtype=bool)
        repeated[order[1:]] = key[order][1:] == key[order][:-1]
        if not repeated.any():
            return
        if attempt % 2 == 0:
            lanes[repeated] ^= 1
        else:
            cycles[repeated] += 1
    raise RuntimeError("lane placement did not settle")


class System:
    """Flows stamped in common time, carried through a fabric, filtered and played out by the NCO.

    Idealized: the core samples the local count exactly (no tick of
    synchronizer uncertainty), every frequency word reaches the NCO exactly
    at its effect round (the write queue is studied on its own), background
    descriptors belong to inactive flows, so they only take issue slots, and
    no APB command is issued after the flows are activated.
    """

    def __init__(self, flows, settings, delay=8192, transit=(1244, 2488), load=0.919,
                 epoch=123456789, seed=1):
        self.flows = flows
        self.settings = settings
        self.delay = delay
        self.transit = transit
        self.load = load
        self.epoch_value = epoch
        self.rng = np.random.default_rng(seed)
        self.clocks = Clocks()
        self.pipes = [Pipeline(settings, self.clocks.now, epoch=lambda cycle: epoch) for _ in range(2)]
        self.queue_drops = 0
        self.waits = np.zeros(QUEUE_DEPTH + 1, dtype=np.int64)

    def cells(self, flow, first_tick, last_tick):
        """Byte positions and ingress times (local ticks) of one flow's cells."""
        rate = flow.nominal / FRACTION * (1 + flow.ppm * 1e-6) / 256
        offset = self.rng.uniform(0, 128 / rate)
        count = int((last_tick - first_tick - offset) * rate / 128)
        steps = 128 * np.arange(count, dtype=np.int64)
        positions = steps + int(self.rng.integers(0, 1 << 20))
        times = first_tick + offset + steps / rate
        return positions, times

    def run(self, rounds, start_round=4):
        clocks = self.clocks
        first_tick = start_round * 256 + 512
        last_tick = rounds * 256
        total_cycles = clocks.cycle_after_tick(last_tick + self.delay)

        # ACTIVATION
        self.activation = {}
        for index, flow in enumerate(self.flows):
            pipe = self.pipes[flow.flow & 1]
            pipe.write_config(flow.flow, kp=flow.kp, ki=flow.ki, delay=self.delay)
            self.activation[flow.flow] = pipe.command(10 + 2 * index, flow.flow, True, flow.nominal)

        # CELLS AND LANES
        self.cell = {}
        cycles = []
        for flow in self.flows:
            positions, times = self.cells(flow, first_tick, last_tick)
            stamps = (np.floor(times).astype(np.int64) - self.epoch_value) % TIME_MOD
            low, high = self.transit
            arrive = times + self.rng.uniform(low, high, len(times))
            cycles.append(np.ceil((clocks.offset + arrive * clocks.TS_UNITS) / clocks.CORE_UNITS).astype(np.int64))
            self.cell[flow.flow] = (positions, times, stamps)
        sizes = [len(c) for c in cycles]
        all_cycles = np.concatenate(cycles)
        all_lanes = self.rng.integers(0, 2, len(all_cycles))
        place(all_cycles, all_lanes)
        flow_ids = np.repeat([flow.flow for flow in self.flows], sizes)
        indices = np.concatenate([np.arange(size) for size in sizes])

        # QUEUES AND FILTER
        self.trace = {}
        for parity in range(2):
            mine = (flow_ids & 1) == parity
            issue = self._queue(all_cycles[mine], all_lanes[mine], total_cycles)
            kept = issue >= 0
            order = np.argsort(issue[kept], kind="stable")
            self._filter(parity, issue[kept][order], flow_ids[mine][kept][order], indices[mine][kept][order])
        return self

    def _queue(self, cycles, lanes, total_cycles):
        """Issue cycles of the flows' descriptors behind background traffic at the set load."""
        issue = np.full(len(cycles), -1, dtype=np.int64)
        own_rate = len(cycles) / max(total_cycles, 1)
        probability = max(self.load - own_rate, 0) / 2
        chunk = 1 << 22
        start = 0
        for first in range(0, total_cycles, chunk):
            count = min(chunk, total_cycles - first)
            lane0 = self.rng.random(count) < probability
            lane1 = self.rng.random(count) < probability
            inside = np.nonzero((cycles >= first) & (cycles < first + count))[0]
            local = cycles[inside] - first
            lane0[local[lanes[inside] == 0]] = True
            lane1[local[lanes[inside] == 1]] = True
            lengths, drops = queue_lengths(lane0.astype(np.int64) + lane1, start)
            self.queue_drops += drops
            index = lengths[local] + ((lanes[inside] == 1) & lane0[local])
            accepted = index <= QUEUE_DEPTH
            issue[inside[accepted]] = cycles[inside[accepted]] + 1 + index[accepted]
            self.waits += np.bincount(index[accepted], minlength=QUEUE_DEPTH + 1)[:QUEUE_DEPTH + 1]
            start = int(lengths[-1])
        return issue

    def _filter(self, parity, issues, flow_ids, indices):
        pipe = self.pipes[parity]
        traces = {}
        for flow in self.flows:
            if flow.flow & 1 == parity:
                traces[flow.flow] = {name: array("q") for name in TRACE_FIELDS}
        for issue, fid, n in zip(issues.tolist(), flow_ids.tolist(), indices.tolist()):
            positions, times, stamps = self.cell[fid]
            result = pipe.stamp(issue, fid, int(stamps[n]), int(positions[n]) % 4096)
            if result.record is None:
                continue
            trace = traces[fid]
            trace["issue"].append(issue)
            trace["index"].append(n)
            trace["kind"].append(KINDS[result.kind])
            trace["err"].append(0 if result.err is None else result.err)
            trace["word"].append(result.word)
            trace["slot"].append(result.slot)
            trace["position"].append(result.record.position)
            trace["lock"].append(int(result.record.lock))
        for fid, trace in traces.items():
            self.trace[fid] = {name: np.frombuffer(values, dtype=np.int64) if len(values) else
                               np.zeros(0, dtype=np.int64) for name, values in trace.items()}

    def nco(self, fid, rounds):
        """Phase after each round's update, in units of 2^-24 byte, and the word used in each round."""
        trace = self.trace[fid]
        start = self.activation[fid].slot >> 8
        effect = np.concatenate(([start], trace["slot"] >> 8))
        values = np.concatenate(([self.activation[fid].word], trace["word"]))
        order = np.searchsorted(effect, np.arange(rounds), side="right") - 1
        used = np.where(order >= 0, values[np.maximum(order, 0)], 0)
        return np.cumsum(used), used
