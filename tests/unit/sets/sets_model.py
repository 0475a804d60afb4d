#!/usr/bin/env python3
import hashlib
import json
import random
import sys
import tomllib

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MARGIN = 300
HEADERS = 8

OP_STORE, OP_ADD, OP_DMRS, OP_REWRITE = 0, 1, 2, 3
OP_NAMES = {OP_STORE: "STORE", OP_ADD: "ADD", OP_DMRS: "DMRS", OP_REWRITE: "REWRITE"}

# fields that carry meaning for each job operation
JOB_FIELDS = {
    OP_STORE: ("half", "grid", "first_bin", "tones_m1", "entry", "theta"),
    OP_ADD: ("half", "grid", "first_bin", "tones_m1", "entry", "theta", "distance"),
    OP_DMRS: ("half", "grid", "first_bin", "tones_m1", "theta", "first"),
    OP_REWRITE: ("grid", "tones_m1", "entry", "distance", "first"),
}


class Ambiguous(Exception):
    pass


# combiner stand-in arithmetic, mirrored in tb_sets.sv
def mix(value):
    x = (value * 0x9E3779B97F4A7C15) & MASK64
    x ^= x >> 29
    x = (x * 0xBF58476D1CE4E5B9) & MASK64
    x ^= x >> 32
    return x


def add_halves(a, b):
    return ((((a >> 32) + (b >> 32)) & MASK32) << 32) | ((a + b) & MASK32)


def store_value(channel, entry, theta):
    return mix((1 << 60) | (channel << 40) | (theta << 16) | entry)


def add_value(channel, entry, theta, distance):
    return mix((2 << 60) | (channel << 40) | (theta << 16) | ((distance & 31) << 10) | entry)


def rewrite_value(old, distance, first):
    return mix(old ^ ((distance & 31) << 56) ^ (first << 55) ^ (3 << 60))


def header(count, status, channel, tag):
    return (tag << 24) | (channel << 18) | (status << 16) | count


# accumulator bench

def window_ok(window):
    cost = {"-": 0, "R": 1, "W": 1, "A": 2}
    writes = sum(op in "WA" for op in window)
    return writes <= 2 and sum(cost[op] for op in window) <= 4


def accumulator_stimulus(case):
    rng = random.Random(case["seed"])
    entries = case["entries"]
    lines = []
    cycle = 10
    for entry in range(entries):
        lines.append((cycle, 0, entry, rng.getrandbits(64)))
        cycle += 2
    cycle += 4
    last = ["-", "-", "-"]
    recent = [0, 1, 2]
    weights = case["weights"]
    ops = list(weights.keys())
    for _ in range(case["requests"]):
        op = rng.choices(ops, [weights[o] for o in ops])[0]
        if not window_ok(last + [op]):
            op = "-"
        if op != "-":
            if rng.random() < case["reuse"]:
                entry = rng.choice(recent)
            else:
                entry = rng.randrange(entries)
            recent = recent[1:] + [entry]
            kind = {"W": 0, "A": 1, "R": 2}[op]
            data = rng.getrandbits(64)
            if case.get("small_data") and rng.random() < 0.5:
                data = rng.getrandbits(8) | (rng.getrandbits(8) << 32)
            lines.append((cycle, kind, entry, data))
        if rng.random() < case["drain_rate"]:
            lines.append((cycle, 9, rng.randrange(entries), 0))
        last = last[1:] + [op]
        cycle += 1
    cycle += 10
    for entry in range(entries):
        lines.append((cycle, 9, entry, 0))
    return lines


def accumulator_check(case, stim_lines, log_lines, report):
    memory = {}
    requests = [line for line in stim_lines if line[1] != 9]
    drains = [line for line in stim_lines if line[1] == 9]
    expected_reads = []
    snapshots = []
    for cycle, kind, entry, data in requests:
        if kind == 0:
            memory[entry] = data
        elif kind == 1:
            memory[entry] = add_halves(memory[entry], data)
        else:
            expected_reads.append(memory[entry])
        snapshots.append((cycle, dict(memory)))

    def state_before(cycle):
        state = {}
        for request_cycle, snapshot in snapshots:
            if request_cycle < cycle:
                state = snapshot
            else:
                break
        return state

    reads = [int(f[2], 16) for f in log_lines if f[0] == "R"]
    accepted = [(int(f[1]), int(f[2])) for f in log_lines if f[0] == "A"]
    drained = [int(f[2], 16) for f in log_lines if f[0] == "D"]
    finished = any(f[0] == "END" for f in log_lines)

    report("bench ran to the end", finished)
    report("READ responses in order (%d)" % len(expected_reads),
           reads == expected_reads, first_difference(expected_reads, reads))
    report("every drain read accepted (%d)" % len(drains), len(accepted) == len(drains))
    expected_drain = [state_before(cycle).get(entry) for cycle, entry in accepted]
    report("drain data at the acceptance cycle", drained == expected_drain and None not in expected_drain,
           first_difference(expected_drain, drained))
    hazards = 0
    for i in range(1, len(requests)):
        if requests[i][2] == requests[i - 1][2] and requests[i][0] - requests[i - 1][0] <= 3 \
                and requests[i - 1][1] in (0, 1):
            hazards += 1
    report("stimulus reuses an entry within the forwarding window (%d times)" % hazards, hazards > 0)


def first_difference(expected, observed):
    for i, (e, o) in enumerate(zip(expected, observed)):
        if e != o:
            return "item %d: expected %s, observed %s" % (i, fmt(e), fmt(o))
    if len(expected) != len(observed):
        return "expected %d items, observed %d" % (len(expected), len(observed))
    return ""


def fmt(value):
    if isinstance(value, int):
        return "%016x" % value
    return str(value)


# set sequencing bench

def dmrs_symbol(grid):
    return 4 if grid else 3


def data_time(g, dmrs):
    d = g % 6
    return 7 * (g // 6) + (d if d < dmrs else d + 1)


def symbol_jobs(params, grid, trans, slot, index, half, theta):
    """Jobs of one symbol of a set: the symbol's own job, then its rewrites."""
    tones = params["tones"]
    slots = params["slots"]
    dmrs = dmrs_symbol(grid)
    common = {"grid": grid, "first_bin": params["first_bin"] & 0xFF, "tones_m1": tones - 1}
    jobs = []
    if index == dmrs:
        jobs.append(dict(common, op=OP_DMRS, half=half, theta=theta,
                         first=int(trans == 0 and slot == 0)))
    else:
        d = index if index < dmrs else index - 1
        entry = (slot * 6 + d) * tones
        if trans == 0:
            jobs.append(dict(common, op=OP_STORE, half=half, theta=theta, entry=entry))
        else:
            distance = index - dmrs if index > dmrs else index + 7 - dmrs
            jobs.append(dict(common, op=OP_ADD, half=half, theta=theta, entry=entry, distance=distance))
    if trans != 0:
        return jobs

    rewrites = []
    if index == dmrs and slot >= 1:
        reference = 7 * slot + dmrs
        previous = 7 * (slot - 1) + dmrs
        for g in range(6 * slots):
            tau = data_time(g, dmrs)
            if tau < reference and (slot == 1 or tau > previous):
                rewrites.append((g, tau - reference, 0))
    if index == 6 and slot == slots - 1:
        if slots == 1:
            for g in range(6):
                rewrites.append((g, data_time(g, dmrs) - dmrs, 1))
        else:
            reference = 7 * (slots - 1) + dmrs
            for g in range(6 * slots):
                tau = data_time(g, dmrs)
                if tau > reference:
                    rewrites.append((g, tau - reference, 0))
    for g, distance, first in rewrites:
        jobs.append(dict(common, op=OP_REWRITE, entry=(g * tones) % 512, distance=distance, first=first))
    return jobs


def job_cycles(job, hazard):
    tones = job["tones_m1"] + 1
    if job["op"] == OP_STORE:
        return 2 * tones + 4
    if job["op"] == OP_ADD:
        return (4 if hazard else 2) * tones + 4
    if job["op"] == OP_REWRITE:
        return 2 * tones + 10
    return tones + 22


class Scenario:
    def __init__(self, case):
        self.case = case
        self.rng = random.Random(case["seed"])
        self.period = case["symbol_period"]
        self.latency = case["latency"]
        self.guard = case.get("guard", 0)
        self.cycles = case["cycles"]
        self.hazard = bool(case.get("hazard", False))
        self.channels = {c["index"]: c for c in case["channel"]}
        self.sets = case.get("set", [])
        self.refused = case.get("refused", [])
        self.low = [tuple(w) for w in case.get("tready_low", [])]
        self.events = []
        self.symbols = {}
        self.slot_starts = {}
        self.build_channels()

    def build_channels(self):
        for index, channel in sorted(self.channels.items()):
            grid = channel["grid"]
            enable = channel["enable"]
            disable = channel.get("disable", 0) or self.cycles
            self.events.append((enable, 0, index, [grid]))
            if disable < self.cycles:
                self.events.append((disable, 1, index, []))
            slot_period = 7 * self.period + (self.guard if grid else 0)
            late = {k: delay for k, delay in channel.get("late", [])}
            symbols = []
            starts = []
            count = 0
            slot = 0
            while True:
                start = channel["first_slot"] + slot * slot_period
                if start >= disable or start >= self.cycles - 10:
                    break
                starts.append(start)
                self.events.append((start, 2, index, []))
                for l in range(7):
                    t = start + (l + 1) * self.period + self.latency
                    if t >= disable or t >= self.cycles - 10:
                        break
                    half = count % 2
                    theta = self.rng.getrandbits(16)
                    xf = t + late.get(count, channel["xf_delay"])
                    symbols.append({"t": t, "half": half, "index": l, "theta": theta, "xf": xf, "count": count})
                    self.events.append((t, 3, index, [half, l, theta]))
                    if xf < disable and xf < self.cycles - 10:
                        self.events.append((xf, 4, index, [half]))
                    count += 1
                slot += 1
            self.symbols[index] = symbols
            self.slot_starts[index] = starts
        for s in self.sets:
            self.events.append((s["offer"], 5, s["channel"],
                                [s["first_bin"] & 0xFF, s["tones"] - 1, s["slots"] - 1, s["block"] - 1, s["tag"]]))
        for r in self.refused:
            value = header(r["count"], 2, r["channel"], r["tag"])
            self.events.append((r["offer"], 6, 0, [value & MASK32, value >> 32]))
        for a, b in self.low:
            self.events.append((a, 7, 0, [b]))
        self.events.sort(key=lambda e: (e[0], e[1], e[2]))

    def stimulus_lines(self):
        random_tready = self.case.get("tready", "always") == "random"
        lines = ["config %d %d %d %d %d" % (self.cycles, self.case["seed"],
                                         self.case.get("tready_percent", 100) if random_tready else 100,
                                         self.case.get("job_ready_percent", 100), int(self.hazard))]
        for cycle, kind, channel, args in self.events:
            values = list(args) + [0] * (6 - len(args))
            lines.append("%d %d %d %s" % (cycle, kind, channel, " ".join(str(v) for v in values)))
        return lines

    # timing passes

    def tready_high(self, cycle):
        for a, b in self.low:
            if a <= cycle < b:
                return False
        return True

    def next_high(self, cycle):
        moved = True
        while moved:
            moved = False
            for a, b in self.low:
                if a <= cycle < b:
                    cycle = b
                    moved = True
        return cycle

    def job_time(self, job, slow, contention):
        base = job_cycles(job, self.hazard)
        if not slow:
            return base + 3
        overhead = 12 + (4000 // max(self.case.get("job_ready_percent", 100), 1))
        return base + overhead + self.other_job(contention)

    def other_job(self, contention):
        return (4 if self.hazard else 2) * contention[0] + 60

    def channel_pass(self, channel, slow, drain_done):
        """Start, drops and job times of the channel's sets for one timing pass."""
        symbols = self.symbols[channel]
        starts = self.slot_starts[channel]
        enable = self.channels[channel]["enable"]
        disable = self.channels[channel].get("disable", 0) or self.cycles
        grid = self.channels[channel]["grid"]
        sets = [(i, s) for i, s in enumerate(self.sets) if s["channel"] == channel]
        tones_max = max([s["tones"] for s in self.sets] + [1])
        contention = (tones_max, 11 * sum(1 for c in self.channels if c < channel))
        outcomes = []
        engine_free = 0
        previous = None
        previous_complete = None
        for set_id, params in sets:
            take = max(params["offer"], enable + 2)
            if previous is not None:
                take = max(take, previous["idle"])
            outcome = {"id": set_id, "channel": channel, "take": take, "jobs": [], "status": None}
            outcomes.append(outcome)
            if take >= disable:
                raise Ambiguous("set %d offered after its channel is disabled" % set_id)
            start = next((s for s in starts if s > take), None)
            if start is None:
                outcome.update(status=1, end=disable, idle=disable, first=None)
                previous = outcome
                continue
            if start - take < 10:
                raise Ambiguous("set %d taken in the cycles of a slot start" % set_id)
            earliest = start
            if previous is not None and previous.get("last_symbol_time") is not None:
                earliest = max(earliest, previous["last_symbol_time"])
            first = next((k for k, s in enumerate(symbols) if s["t"] > earliest and s["index"] == 0), None)
            total = 7 * params["slots"] * params["block"]
            if first is None:
                if disable >= self.cycles:
                    raise Ambiguous("set %d never starts within the run" % set_id)
                outcome.update(status=1, end=disable, idle=disable + 2, first=None, last_symbol_time=disable)
                previous = outcome
                continue
            available = min(total, len(symbols) - first)
            if available < total and disable >= self.cycles:
                raise Ambiguous("set %d does not finish within the run" % set_id)
            outcome["first"] = first
            dropped = None
            finish = None
            for k in range(available):
                symbol = symbols[first + k]
                trans, rest = divmod(k, 7 * params["slots"])
                slot, index = divmod(rest, 7)
                jobs = symbol_jobs(params, grid, trans, slot, index, symbol["half"], symbol["theta"])
                ready = max(symbol["xf"], engine_free)
                if k == 0 and previous_complete is not None:
                    ready = max(ready, drain_done.get(previous_complete["id"], 0))
                following = symbols[first + k + 1]["t"] if first + k + 1 < len(symbols) else self.cycles
                deadline = min(following, disable)
                if ready > deadline + MARGIN:
                    dropped = deadline
                    break
                t = ready
                if slow:
                    t += contention[1] * self.other_job(contention)
                for job in jobs:
                    t += self.job_time(job, slow, contention)
                    if t < deadline - MARGIN:
                        outcome["jobs"].append(job)
                    elif job is jobs[0] or deadline == disable:
                        raise Ambiguous("set %d: job of symbol %d ends near cycle %d" % (set_id, k, deadline))
                    else:
                        outcome["jobs"].append(job)
                engine_free = t
                finish = t
            if dropped is None and available < total:
                dropped = disable
            entered_last = first + max(0, 7 * (params["slots"] * params["block"] - 1) - 1)
            if dropped is not None:
                idle = dropped + 2
                if entered_last < len(symbols) and symbols[entered_last]["t"] < dropped:
                    idle = symbols[entered_last]["t"] + 2
                outcome.update(status=1, end=dropped, idle=idle, last_symbol_time=dropped)
            else:
                outcome.update(status=0, end=finish, idle=symbols[entered_last]["t"] + 2,
                               last_symbol_time=symbols[first + total - 1]["t"])
                previous_complete = outcome
            previous = outcome
        return outcomes

    def demod_pass(self, outcomes, slow):
        items = []
        for order, r in enumerate(self.refused):
            items.append({"id": ("refused", order), "source": -1, "seq": order, "ready": r["offer"] + 2,
                          "beats": 1})
        for outcome in outcomes:
            params = self.sets[outcome["id"]]
            count = params["tones"] * 6 * params["slots"]
            beats = 1 + (count if outcome["status"] == 0 else 0)
            items.append({"id": ("set", outcome["id"]), "source": outcome["channel"],
                          "seq": outcome["id"], "ready": outcome["end"] + 20, "beats": beats})
        random_tready = self.case.get("tready", "always") == "random"
        percent = self.case.get("tready_percent", 100)
        pick_time = {}
        drain_end = {}
        order = []
        leaves = [-10, -10]
        demod_free = 0
        remaining = list(items)
        while remaining:
            heads = {}
            for item in remaining:
                best = heads.get(item["source"])
                if best is None or item["seq"] < best["seq"]:
                    heads[item["source"]] = item
            eligible = list(heads.values())
            t0 = max(demod_free, leaves[-2] + 1)
            ready = [i for i in eligible if i["ready"] <= t0]
            if not ready:
                t0 = min(i["ready"] for i in eligible)
                ready = [i for i in eligible if i["ready"] <= t0]
            chosen = min(ready, key=lambda i: (i["source"], i["seq"]))
            for other in eligible:
                if other is not chosen and (other["source"], other["seq"]) < (chosen["source"], chosen["seq"]) \
                        and abs(other["ready"] - t0) < MARGIN:
                    raise Ambiguous("stream order near cycle %d" % t0)
            remaining.remove(chosen)
            order.append(chosen["id"])
            pick_time[chosen["id"]] = t0
            enter = t0
            step = 1
            if random_tready and slow:
                step = max(1, 600 // max(percent, 1))
            for beat in range(chosen["beats"]):
                if beat == 1:
                    enter = enter + 4
                elif beat > 1:
                    enter = enter + step
                enter = max(enter, leaves[-2] + 1)
                leave = self.next_high(max(enter + 1, leaves[-1] + 1))
                if random_tready and slow:
                    leave += step
                leaves = [leaves[-1], leave]
            drain_end[chosen["id"]] = enter + 2
            demod_free = enter + 2
        return order, pick_time, drain_end

    def timing_pass(self, slow):
        drain_done = {}
        for _ in range(8):
            outcomes = []
            for channel in sorted(self.channels):
                outcomes.extend(self.channel_pass(channel, slow, drain_done))
            order, pick, drain = self.demod_pass(outcomes, slow)
            new_drain = {i: drain[("set", i)] for i in range(len(self.sets))
                         if ("set", i) in drain}
            if new_drain == drain_done:
                self.check_storage(pick)
                return outcomes, order
            drain_done = new_drain
        raise Ambiguous("timing passes do not settle")

    def check_storage(self, pick):
        # ctrl takes no grant beyond this many and its stand-in does not, so such a case is refused
        held = [(s["offer"], pick[("set", i)]) for i, s in enumerate(self.sets)]
        held += [(r["offer"], pick[("refused", n)]) for n, r in enumerate(self.refused)]
        for start, _ in held:
            count = sum(1 for a, b in held if a <= start < b + MARGIN)
            if count > HEADERS:
                raise Ambiguous("%d grants held near cycle %d, more than %d" % (count, start, HEADERS))

    def slot_digests(self, channel, params):
        """Digest of the REs that the set would have if it began at each slot of the channel."""
        symbols = self.symbols[channel]
        grid = self.channels[channel]["grid"]
        total = 7 * params["slots"] * params["block"]
        count = params["tones"] * 6 * params["slots"]
        sources = {}
        for first in range(0, len(symbols) - total + 1, 7):
            memory = {}
            for k in range(total):
                symbol = symbols[first + k]
                trans, rest = divmod(k, 7 * params["slots"])
                slot, index = divmod(rest, 7)
                for job in symbol_jobs(params, grid, trans, slot, index, symbol["half"], symbol["theta"]):
                    apply_job(memory, channel, job, self.hazard)
            digest = re_digest([memory.get(e % 512) for e in range(count)])
            if digest in sources:
                raise Ambiguous("slots %d and %d give the same REs" % (sources[digest], first // 7 + 1))
            sources[digest] = first // 7 + 1
        return sources

    def expected(self):
        fast, fast_order = self.timing_pass(False)
        slow, slow_order = self.timing_pass(True)
        for a, b in zip(fast, slow):
            if (a["status"], a.get("first"), len(a["jobs"])) != (b["status"], b.get("first"), len(b["jobs"])):
                raise Ambiguous("set %d differs between the timing passes" % a["id"])
        if self.case.get("check_order") and fast_order != slow_order:
            raise Ambiguous("stream order differs between the timing passes")

        jobs = {c: [] for c in self.channels}
        memory = {c: {} for c in self.channels}
        stream = {c: [] for c in self.channels}
        counts = {c: [0, 0] for c in self.channels}
        by_channel = {}
        for outcome in fast:
            by_channel.setdefault(outcome["channel"], []).append(outcome)
        for channel, outcomes in by_channel.items():
            for outcome in outcomes:
                params = self.sets[outcome["id"]]
                for job in outcome["jobs"]:
                    jobs[channel].append(job)
                    apply_job(memory[channel], channel, job, self.hazard)
                count = params["tones"] * 6 * params["slots"]
                item = {"header": header(count, outcome["status"], channel, params["tag"]),
                        "sources": self.slot_digests(channel, params)}
                if outcome["status"] == 0:
                    item["res"] = [memory[channel].get(e % 512) for e in range(count)]
                    item["slot"] = outcome["first"] // 7 + 1
                stream[channel].append(item)
                counts[channel][outcome["status"]] += 1
        refused = [header(r["count"], 2, r["channel"], r["tag"]) for r in self.refused]
        result = {
            "jobs": {str(c): v for c, v in jobs.items()},
            "stream": {str(c): v for c, v in stream.items()},
            "refused": refused,
            "counts": {str(c): v for c, v in counts.items()},
            "order": [list(i) for i in fast_order] if self.case.get("check_order") else None,
            "tags": {str(i): [s["channel"], s["tag"]] for i, s in enumerate(self.sets)},
            "consecutive": self.case.get("tready", "always") == "always" and not self.low,
        }
        return result


def re_digest(values):
    return hashlib.sha1(" ".join(fmt(v) for v in values).encode()).hexdigest()


def apply_job(memory, channel, job, hazard):
    tones = job["tones_m1"] + 1
    for t in range(tones):
        entry = (job["entry"] + t) % 512 if "entry" in job else 0
        if job["op"] == OP_STORE:
            memory[entry] = store_value(channel, entry, job["theta"])
        elif job["op"] == OP_ADD:
            old = memory.get(entry)
            memory[entry] = None if old is None else add_halves(old, add_value(channel, entry, job["theta"],
                                                                                job["distance"]))
        elif job["op"] == OP_REWRITE:
            old = memory.get(entry)
            memory[entry] = None if old is None else rewrite_value(old, job["distance"], job["first"])


def parse_job(fields):
    op = int(fields[3])
    job = {"cycle": int(fields[1]), "channel": int(fields[2]), "op": op, "half": int(fields[4]),
           "grid": int(fields[5]), "first_bin": int(fields[6]), "tones_m1": int(fields[7]),
           "entry": int(fields[8]), "theta": int(fields[9]), "distance": int(fields[10]),
           "first": int(fields[11])}
    if job["distance"] >= 16:
        job["distance"] -= 32
    return job


def describe(job):
    if job is None:
        return "none"
    return OP_NAMES[job["op"]] + " " + " ".join("%s=%s" % (k, job.get(k)) for k in JOB_FIELDS[job["op"]])


def sets_check(case, expected, log_lines, report):
    finished = any(f[0] == "END" for f in log_lines)
    report("bench ran to the end", finished)
    violations = [f for f in log_lines if f[0] == "V"]
    report("stream held while stalled (valid, data and last)", not violations,
           " ".join(violations[0]) if violations else "")

    observed_jobs = {}
    for f in log_lines:
        if f[0] == "J":
            job = parse_job(f)
            observed_jobs.setdefault(job["channel"], []).append(job)
    for channel, jobs in expected["jobs"].items():
        seen = observed_jobs.get(int(channel), [])
        problem = ""
        for i in range(max(len(jobs), len(seen))):
            e = jobs[i] if i < len(jobs) else None
            o = seen[i] if i < len(seen) else None
            if e is None or o is None or e["op"] != o["op"] or \
                    any(e[k] != o[k] for k in JOB_FIELDS[e["op"]]):
                problem = "job %d: expected %s, observed %s" % (i, describe(e), describe(o))
                break
        report("channel %s job sequence (%d jobs)" % (channel, len(jobs)), not problem, problem)

    beats = [(int(f[1]), int(f[2]), int(f[3], 16)) for f in log_lines if f[0] == "B"]
    items = []
    i = 0
    framing = ""
    while i < len(beats):
        cycle, last, value = beats[i]
        status = (value >> 16) & 3
        count = value & 0x1FFF
        item = {"header": value, "cycle": cycle, "res": [], "cycles": []}
        i += 1
        if status == 0 and count > 0:
            if last and not framing:
                framing = "header of a complete set at cycle %d has tlast" % cycle
            for n in range(count):
                if i >= len(beats):
                    framing = framing or "stream ends inside a set"
                    break
                c, l, v = beats[i]
                if l != (n == count - 1) and not framing:
                    framing = "tlast wrong on RE %d of the set at cycle %d" % (n, cycle)
                item["res"].append(v)
                item["cycles"].append(c)
                i += 1
        elif not last and not framing:
            framing = "header alone at cycle %d without tlast" % cycle
        items.append(item)
    report("stream framing (header, REs, tlast)", not framing, framing)

    for channel, sets in expected["stream"].items():
        got = [it for it in items if (it["header"] >> 16) & 3 != 2 and (it["header"] >> 18) & 3 == int(channel)]
        problem = ""
        for n in range(max(len(sets), len(got))):
            e = sets[n] if n < len(sets) else None
            o = got[n] if n < len(got) else None
            if e is None or o is None:
                problem = "set %d: expected %s, observed %s" % (
                    n, "none" if e is None else "%016x" % e["header"], "none" if o is None else "%016x" % o["header"])
                break
            if e["header"] != o["header"]:
                problem = "set %d header: expected %016x, observed %016x" % (n, e["header"], o["header"])
                break
            if "res" in e and e["res"] != o["res"]:
                problem = "set %d REs: %s" % (n, first_difference(e["res"], o["res"]))
                break
        report("channel %s sets on the stream (%d)" % (channel, len(sets)), not problem, problem)

    status_names = {0: "complete", 1: "overrun", 2: "refused", 3: "status 3"}
    for channel, sets in expected["stream"].items():
        got = [it for it in items if (it["header"] >> 16) & 3 != 2 and (it["header"] >> 18) & 3 == int(channel)]
        wanted = []
        observed = []
        for e in sets:
            status = (e["header"] >> 16) & 3
            wanted.append("tag %02x %s" % (e["header"] >> 24 & 0xFF, status_names[status])
                          + (" from slot %d" % e["slot"] if status == 0 else ""))
        for n, o in enumerate(got):
            status = (o["header"] >> 16) & 3
            text = "tag %02x %s" % (o["header"] >> 24 & 0xFF, status_names[status])
            if status == 0:
                sources = sets[n]["sources"] if n < len(sets) else {}
                slot = sources.get(re_digest(o["res"]))
                text += " from slot %d" % slot if slot is not None else " with REs of no slot"
            observed.append(text)
        differences = ["expected %s, observed %s" % (e, o) for e, o in zip(wanted, observed) if e != o]
        if len(wanted) != len(observed):
            differences.append("expected %d sets, observed %d" % (len(wanted), len(observed)))
        report("channel %s status and slot of every set (%d)" % (channel, len(sets)), not differences,
               "; ".join(differences))

    got_refused = [it["header"] for it in items if (it["header"] >> 16) & 3 == 2]
    if expected["refused"]:
        report("refused headers in grant order (%d)" % len(expected["refused"]),
               got_refused == expected["refused"], first_difference(expected["refused"], got_refused))

    counts = {}
    for f in log_lines:
        if f[0] in ("C", "P"):
            key = (int(f[2]), f[0])
            counts[key] = counts.get(key, 0) + 1
    for channel, (complete, dropped) in expected["counts"].items():
        c = int(channel)
        observed = (counts.get((c, "C"), 0), counts.get((c, "P"), 0))
        report("channel %s set_complete and set_dropped pulses" % channel, observed == (complete, dropped),
               "expected %d and %d, observed %d and %d" % (complete, dropped, observed[0], observed[1]))

    if expected["order"] is not None:
        names = []
        for kind, number in expected["order"]:
            if kind == "refused":
                names.append(expected["refused"][number])
            else:
                channel, tag = expected["tags"][str(number)]
                names.append(("set", channel, tag))
        observed = []
        for it in items:
            if (it["header"] >> 16) & 3 == 2:
                observed.append(it["header"])
            else:
                observed.append(("set", (it["header"] >> 18) & 3, (it["header"] >> 24) & 0xFF))
        report("order of sets on the stream", observed == names, first_difference(names, observed))

    if expected["consecutive"]:
        gaps = [it for it in items if it["cycles"] and
                it["cycles"][-1] - it["cycles"][0] != len(it["cycles"]) - 1]
        report("REs of a set leave one a cycle with demod_tready high", not gaps,
               "set at cycle %d" % gaps[0]["cycle"] if gaps else "")


def load_case(path):
    with open(path, "rb") as f:
        return tomllib.load(f)


def read_fields(path):
    with open(path) as f:
        return [line.split() for line in f if line.strip()]


def main():
    command = sys.argv[1]
    case = load_case(sys.argv[2])
    if command == "stimulus":
        stim_path, expected_path = sys.argv[3], sys.argv[4]
        if case["kind"] == "accumulator":
            with open(stim_path, "w") as f:
                for cycle, kind, entry, data in accumulator_stimulus(case):
                    f.write("%d %d %d %016x\n" % (cycle, kind, entry, data))
            with open(expected_path, "w") as f:
                json.dump({"kind": "accumulator"}, f)
            return 0
        scenario = Scenario(case)
        try:
            expected = scenario.expected()
        except Ambiguous as error:
            print("case %s is not decidable: %s" % (sys.argv[2], error))
            return 1
        with open(stim_path, "w") as f:
            f.write("\n".join(scenario.stimulus_lines()) + "\n")
        with open(expected_path, "w") as f:
            json.dump(expected, f)
        return 0

    if command == "check":
        expected_path, log_path, name = sys.argv[3], sys.argv[4], sys.argv[5]
        results = []

        def report(what, ok, detail=""):
            results.append(ok)
            print("%s %s: %s%s" % ("pass" if ok else "FAIL", name, what, (" (" + detail + ")") if detail and not ok else ""))

        try:
            log_lines = read_fields(log_path)
        except OSError:
            log_lines = []
        try:
            if case["kind"] == "accumulator":
                stim = [(int(a), int(b), int(c), int(d, 16)) for a, b, c, d in read_fields(expected_path)]
            else:
                with open(expected_path) as f:
                    expected = json.load(f)
        except (OSError, ValueError):
            report("case generates its stimulus and expectation", False)
        else:
            if case["kind"] == "accumulator":
                accumulator_check(case, stim, log_lines, report)
            else:
                sets_check(case, expected, log_lines, report)
        passed = sum(results)
        print("%d passed, %d failed" % (passed, len(results) - passed))
        return 0 if passed == len(results) else 1
    return 2


if __name__ == "__main__":
    sys.exit(main())
