import argparse
import random
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import jd_model as model

LANE_LATENCY = 5
DECIDE = 4            # decision cycle to lane sampling cycle


def rtl_latency(name, default):
    path = Path(__file__).resolve().parent.parent / "rtl" / f"{name}.sv"
    if path.exists():
        match = re.search(r"localparam\s+int\s+LATENCY\s*=\s*(\d+)", path.read_text())
        if match:
            return int(match.group(1))
    return default


RECIPROCAL_LATENCY = rtl_latency("jd_pivot_reciprocal", 4)
PIVOT_CHAIN_LIMIT = 10
BANKS = 5
GRAM_T1_BASE = 128

# op sources
ZERO = "zero"
PIVOT = "pivot"
WORD = "word"
X_LOW = "x_low"
X_HIGH = "x_high"
X_PART = "x_part"
Y1 = "y1"
OFFSET_A = "offset_a"
OFFSET_B = "offset_b"


# TAGS

TAG_KINDS = {"pre": 0, "t0": 1, "t1": 1, "u": 2, "l": 3, "z": 4, "x": 4, "y": 5}


def encode_tag(tag, shape):
    """The lane tag as the RTL builds it: kind in bits 24:22, then the fields the write-back needs."""
    kind = tag[0]
    if kind == "pre":
        payload = tag[1]
    elif kind in ("t0", "t1"):
        payload = (int(kind == "t1") << 8) | (tag[1] << 4) | tag[2]
    elif kind == "u":
        i, j = tag[1], tag[2]
        if i == j:
            payload = ((j % BANKS) << 19) | ((j // BANKS) << 12)
        else:
            m = j - shape.start[i]
            payload = ((i % BANKS) << 19) | (shape.ring_word(i, m) << 12) | ((m % 2) << 11) | ((i % 64) << 5) | (i - j)
    elif kind == "l":
        i, j = tag[1], tag[2]
        m = j - shape.start[i]
        payload = ((i % BANKS) << 19) | ((shape.base[i] + m // 2) << 9) | ((m % 2) << 8) | ((i % 64) << 2) | ((j % 2) << 1)
    else:
        payload = (tag[1] << 1) | tag[2]
    return (TAG_KINDS[kind] << 22) | payload


# PACKING

def entry_of(word, half):
    return model.unpack_complex((word >> (32 * half)) & 0xFFFFFFFF, 16)


def pack(value):
    return model.pack_complex(value, 16)


def words_of(length):
    return (length + 1) // 2


# BAND SHAPE

class Shape:
    def __init__(self, K):
        self.K = K
        self.N = model.SYMBOLS * K
        self.start = [model.colstart(i, K) for i in range(self.N)]
        self.length = [i - self.start[i] for i in range(self.N)]
        self.last = [model.last_row(j, K) for j in range(self.N)]
        self.base = [0] * self.N
        next_word = [model.ROW_BASE] * BANKS
        for i in range(self.N):
            self.base[i] = next_word[i % BANKS]
            next_word[i % BANKS] += words_of(self.length[i])
        self.end_word = next_word

    def ring_word(self, i, m):
        return model.RING_WORDS * ((i // BANKS) % model.RING_SLOTS) + m // 2

    def reciprocal_word(self, i):
        return model.RECIPROCAL_BASE + i // BANKS


# MACHINE

class Machine:
    """Cycle-by-cycle model of the sequencer, the operand network and the lanes."""

    def __init__(self, K, lanes, out_shift=13, user_map=None, trace=None, reciprocal_latency=RECIPROCAL_LATENCY):
        self.shape = Shape(K)
        self.K = K
        self.N = self.shape.N
        self.lanes = lanes
        self.pairs = lanes // 2
        self.out_shift = out_shift
        self.user_map = user_map or [c % model.USERS for c in range(16)]
        self.trace = trace
        self.trace_origin = 0
        self.tracing_memory = False
        self.reciprocal_latency = reciprocal_latency
        self.cycle = 0

        self.memory = {f"bank{b}": [0] * 1024 for b in range(BANKS)}
        self.memory["vector"] = [0] * 512
        self.memory["response"] = [0] * 256
        self.memory["gram"] = [0] * 256
        self.highest = [-1] * BANKS

        self.claims = defaultdict(set)          # cycle -> memories presented
        self.accesses = defaultdict(list)       # cycle -> (memory, address, write data or None, mask, callback)
        self.samples = defaultdict(list)        # cycle -> (lane, op)
        self.results = defaultdict(list)        # cycle -> (lane, value, clamped, tag)
        self.late = defaultdict(list)           # cycle -> end of cycle actions, reads first
        self.late_writes = defaultdict(list)

        # operand network registers
        self.word = [0] * lanes
        self.x_word = [0] * lanes
        self.x_high = [0] * lanes
        self.init = [0] * lanes
        self.pivot_out = [0] * lanes
        self.pivot = [0] * 64                   # 32-bit entries, entry 2w + h is word w half h

        self.accumulator = [(0, 0)] * lanes
        self.saturations = 0
        self.raised = 0
        self.exponent = 0
        self.phase_cycles = {}
        self.pivot_chain_path = 0
        self.write_queue_peak = defaultdict(int)
        self.scale_queue_peak = 0
        self.variances = [0] * model.USERS
        self.idle_reasons = defaultdict(int)
        self.push_peak = 0
        self.stored_peak = 0
        self.stored_total_peak = 0
        self.slots_peak = 0
        self.source_peak = 0
        self.output = []

    # MEMORY PORTS

    def claim(self, memory, cycle):
        if memory in self.claims[cycle]:
            return False
        self.claims[cycle].add(memory)
        return True

    def read(self, memory, address, cycle, deliver):
        assert memory not in self.claims[cycle], f"{memory} conflict at {cycle}"
        self.claims[cycle].add(memory)
        self.accesses[cycle].append((memory, address, None, None, deliver))

    def write(self, memory, address, data, half, cycle, done=None):
        assert memory not in self.claims[cycle], f"{memory} conflict at {cycle}"
        self.claims[cycle].add(memory)
        self.accesses[cycle].append((memory, address, data, half, done))

    def do_accesses(self, c):
        for memory, address, data, half, callback in self.accesses.pop(c, []):
            store = self.memory[memory]
            if self.trace is not None and self.tracing_memory:
                index = int(memory[4:]) if memory.startswith("bank") else {"vector": 5, "response": 6, "gram": 7}[memory]
                if data is None:
                    written, mask = 0, 0
                elif half is None:
                    written, mask = data, (1 << 64) - 1
                else:
                    written = ((data & 0xFFFFFFFF) << 32) | (data & 0xFFFFFFFF)
                    mask = 0xFFFFFFFF << (32 * half)
                self.trace.append(f"M {c - self.trace_origin} {index} {int(data is not None)} {address} {written:016x} {mask:016x}")
            if data is None:
                value = store[address]
                # the capture register holds the word in cycle c + 2
                self.late[c + 2].append(lambda value=value, callback=callback: callback(value))
            else:
                if memory.startswith("bank"):
                    bank = int(memory[4:])
                    self.highest[bank] = max(self.highest[bank], address)
                    assert address < 1024
                if half is None:
                    store[address] = data
                else:
                    mask = 0xFFFFFFFF << (32 * half)
                    store[address] = (store[address] & ~mask) | ((data & 0xFFFFFFFF) << (32 * half))
                if callback:
                    callback()

    # LANES

    def issue(self, lane, decided, op):
        self.samples[decided + DECIDE].append((lane, op))
        if op.get("pivot_entry") is not None:
            entry = op["pivot_entry"]
            self.late[decided + DECIDE - 1].append(lambda lane=lane, entry=entry: self.pivot_out.__setitem__(lane, self.pivot[entry]))

    def note_result(self, c, lane, op, value, clamped=0):
        if self.trace is not None:
            self.trace.append(f"R {c + LANE_LATENCY - self.trace_origin} {lane} {encode_tag(op['tag'], self.shape):07x} {pack(value):08x} {clamped}")

    def operand(self, lane, source, op):
        if source == ZERO:
            return (0, 0)
        if source == PIVOT:
            return model.unpack_complex(self.pivot_out[lane], 16)
        if source == WORD:
            return entry_of(self.word[lane], op["half"])
        if source == X_LOW:
            return entry_of(self.x_word[lane], 0)
        if source == X_HIGH:
            return model.unpack_complex(self.x_high[lane], 16)
        if source == X_PART:
            return entry_of(self.x_word[lane], op["half"])
        if source == Y1:
            return (op["y1"], 0)
        if source == OFFSET_A:
            return (op["offset"][0], 0)
        if source == OFFSET_B:
            return (op["offset"][1], 0)
        raise ValueError(source)

    def sample(self, c):
        for lane, op in self.samples.pop(c, []):
            a = self.operand(lane, op["a"], op)
            b = self.operand(lane, op["b"], op)
            if self.trace is not None:
                flags = f"{int(op.get('scale', False))}{int(op.get('first', False))}{int(op.get('last', False))}"
                self.trace.append(f"{c - self.trace_origin} {lane} {encode_tag(op['tag'], self.shape):07x} {flags}")
            if op.get("scale"):
                value, clamped = model.lane_scale(a, b[0], op["shift"])
                self.note_result(c, lane, op, value, clamped)
                self.results[c + LANE_LATENCY].append((lane, value, clamped, op["tag"]))
                continue
            if op["first"]:
                mode = op["init_mode"]
                if mode == 1:
                    init = model.unpack_complex(self.init[lane], 16)
                    base = (init[0] << 13, init[1] << 13)
                elif mode == 2:
                    base = (op["variance"], 0)
                else:
                    base = (0, 0)
            else:
                base = self.accumulator[lane]
            self.accumulator[lane] = model.accumulate(base, [(a, b)], op["conj"], op["subtract"])
            if op["last"]:
                value, clamped = model.finish(self.accumulator[lane], op["shift"])
                self.note_result(c, lane, op, value, clamped)
                self.results[c + LANE_LATENCY].append((lane, value, clamped, op["tag"]))

    def end_of_cycle(self, c):
        for lane in range(self.lanes):
            self.x_high[lane] = (self.x_word[lane] >> 32) & 0xFFFFFFFF
        for action in self.late.pop(c, []):
            action()
        for action in self.late_writes.pop(c, []):
            action()

    def load_word(self, lane, register):
        def deliver(value):
            if register == "word":
                self.word[lane] = value
            elif register == "x":
                self.x_word[lane] = value
            else:
                self.init[lane] = (value >> (32 * register[1])) & 0xFFFFFFFF
        return deliver

    def run_until(self, done, decide, limit=200000):
        start = self.cycle
        while not done():
            c = self.cycle
            self.do_accesses(c)
            self.sample(c)
            results = sorted(self.results.pop(c, []), key=lambda result: result[0])
            decide(c, results)
            self.end_of_cycle(c)
            self.cycle += 1
            assert self.cycle - start < limit, "phase does not finish"
        return self.cycle - start

    def count(self, clamped, tag):
        self.saturations += clamped

    # LOAD

    def idle(self, count=1):
        for _ in range(count):
            c = self.cycle
            self.do_accesses(c)
            self.sample(c)
            assert not self.results.pop(c, [])
            self.end_of_cycle(c)
            self.cycle += 1

    def load(self, words):
        """Word n is transferred in cycle n and written by the input stream in cycle n + 1."""
        K = self.K
        self.cycle = 0
        for n, word in enumerate(words):
            if n < 16 * K:
                data = 0
                for h in range(2):
                    for part in range(2):
                        raw = (word >> (32 * h + 16 * part)) & 0xFFF
                        raw = raw - 0x1000 if raw & 0x800 else raw
                        data |= (raw & 0xFFFF) << (32 * h + 16 * part)
                self.write("response", n, data, None, n + 1)
                for bank in range(1, BANKS):
                    self.write(f"bank{bank}", n, data, None, n + 1)
            elif n < 16 * K + 4:
                m = n - 16 * K
                self.variances[2 * m] = word & 0x3FFFFFFF
                self.variances[2 * m + 1] = (word >> 32) & 0x3FFFFFFF
            else:
                self.write("vector", n - 16 * K - 4, word, None, n + 1)
        self.last_word_cycle = len(words) - 1
        self.trace_origin = self.last_word_cycle
        self.packet_done = len(words)
        # the first vector write is seen in cycle 16K + 5, so the prepass decides from 16K + 6
        return 16 * K + 5

    # GRAM FORMATION

    def lane_memory(self, lane):
        return "response" if lane == 0 else f"bank{lane}"

    def gram_jobs(self, prepass):
        K = self.K
        if prepass:
            return [("pre", a, a) for a in range(K)]
        jobs = [("t0", a, b) for a in range(K) for b in range(a + 1)]
        jobs += [("t1", a, b) for a in range(K) for b in range(K)]
        return jobs

    def run_gram(self, jobs, shift, on_result):
        """Each lane reads both operands from its own memory, lane 0 from the response RAM."""
        lanes = self.lanes
        pending = deque(jobs)
        state = [None] * lanes                  # (job, step)
        outstanding = [0]
        gram_queue = deque()

        def steps(job):
            kind = job[0]
            if kind == "pre":
                return 32
            return 32 if kind == "t0" else 16

        def decide(c, results):
            for lane, value, clamped, tag in results:
                on_result(tag, value, clamped, gram_queue)
                outstanding[0] -= 1
            taken = False
            for lane in range(lanes):
                if state[lane] is None and pending and not taken:
                    state[lane] = (pending.popleft(), 0)
                    outstanding[0] += 1
                    taken = True
                if state[lane] is None:
                    continue
                job, step = state[lane]
                kind, a, b = job
                memory = self.lane_memory(lane)
                if kind == "pre":
                    if step == 0:
                        op = dict(a=OFFSET_A, b=OFFSET_B, offset=(128, 256) if shift == 16 else (64, 128),
                                  conj=False, subtract=True, first=True, last=False, init_mode=2,
                                  variance=self.variances[self.user_map[a]], tag=("pre", a))
                    else:
                        t = step - 1
                        if t % 2 == 0:
                            self.read(memory, 16 * a + t // 2, c + 1, self.load_word(lane, "word"))
                        op = dict(a=WORD, b=WORD, half=t % 2, conj=True, subtract=False, first=False,
                                  last=t == 30, shift=shift, tag=("pre", a))
                    self.issue(lane, c, op)
                else:
                    taps = 31 if kind == "t0" else 15
                    second = 0 if kind == "t0" else 8
                    n, phase = divmod(step, 2)
                    if phase == 0:
                        self.read(memory, 16 * a + n, c + 1, self.load_word(lane, "x"))
                        if n > 0:
                            t = 2 * n - 1
                            self.issue(lane, c, dict(a=X_HIGH, b=WORD, half=1, conj=True, subtract=False,
                                                     first=False, last=t == taps - 1, shift=self.exponent,
                                                     tag=(kind, a, b)))
                    else:
                        self.read(memory, 16 * b + second + n, c + 1, self.load_word(lane, "word"))
                        t = 2 * n
                        initial = 2 if (kind == "t0" and a == b) else 0
                        self.issue(lane, c, dict(a=X_LOW, b=WORD, half=0, conj=True, subtract=False,
                                                 first=t == 0, last=t == taps - 1, shift=self.exponent,
                                                 init_mode=initial, variance=self.variances[self.user_map[a]],
                                                 tag=(kind, a, b)))
                step += 1
                state[lane] = None if step == steps(job) else (job, step)
            # Gram RAM writes, one a cycle
            if gram_queue and self.claim("gram", c + 1):
                address, data, half = gram_queue.popleft()
                self.claims[c + 1].discard("gram")
                self.write("gram", address, data, half, c + 1)
            self.write_queue_peak["gram"] = max(self.write_queue_peak["gram"], len(gram_queue))

        def done():
            return not pending and all(s is None for s in state) and outstanding[0] == 0 and not gram_queue \
                and not any(k > self.cycle and any(a[0] == "gram" for a in v) for k, v in self.accesses.items())

        return self.run_until(done, decide)

    def gram(self):
        K = self.K
        peaks = {}

        def on_pre(tag, value, clamped, queue):
            peaks[tag[1]] = value[0]

        cycles = self.run_gram(self.gram_jobs(True), 16, on_pre)
        self.idle(1)
        top = max(peaks.values())
        if top >= 1:
            self.exponent = top.bit_length() + 2
        else:
            cycles += self.run_gram(self.gram_jobs(True), 14, on_pre)
            self.idle(1)
            top = max(peaks.values())
            self.exponent = top.bit_length() if top >= 1 else 0
        self.phase_cycles["prepass"] = cycles

        def on_gram(tag, value, clamped, queue):
            kind, a, b = tag
            address = (0 if kind == "t0" else GRAM_T1_BASE) + 8 * a + b // 2
            queue.append((address, pack(value), b % 2))
            self.count(clamped, tag)

        return cycles, self.run_gram(self.gram_jobs(False), self.exponent, on_gram)

    # FACTORIZATION

    def factor(self):
        sh = self.shape
        K, N, lanes = self.K, self.N, self.lanes
        st = dict(low=0, prefetch_row=None, prefetch_word=0, prefetch_started=0)
        ready = [False] * (N + 2)
        ready[0] = True
        dispatched = [set() for _ in range(N + 1)]      # rows dispatched per column
        active = defaultdict(int)                       # column -> tasks still deciding
        pending = set()                                 # (row, column parity) with L not yet written
        outstanding = [0, 0]                            # L writes pending per column parity
        current = [None] * lanes
        following = [None] * lanes
        staged = [None] * lanes                         # dispatched, reaches following a cycle later
        scale_next = [None, None]                       # scales chosen one and two cycles ago
        queues = [deque() for _ in range(BANKS)]
        scale_ready = set()                             # (row, column) with U written, not yet scaled
        reciprocal = {}                                 # column parity -> (column, y1, sh)
        reciprocal_due = defaultdict(list)
        u_written = set()
        results_due = [0]
        diagonal_done = {}
        first_scale = {}
        u_first = {}
        reciprocal_usable = {}

        def task(i, j):
            terms = j - sh.start[i]
            return dict(i=i, j=j, m=0, terms=terms, bank=i % BANKS, reads=words_of(terms))

        def reads_left(t):
            return words_of(t["terms"]) - (t["m"] + 1) // 2

        def steps_left(t):
            return max(t["terms"], 1) - t["m"]

        def eligible(i, j):
            if i in dispatched[j]:
                return False
            if j == st["low"] + 1 and i <= sh.last[j - 1] and i not in dispatched[j - 1]:
                return False
            return True

        def candidates():
            low = st["low"]
            order = [(i, low) for i in range(low, sh.last[low] + 1)]
            if low + 1 < N and ready[low + 1]:
                order += [(i, low + 1) for i in range(low + 1, sh.last[low + 1] + 1)]
            return order

        def column_finished(j):
            return len(dispatched[j]) == sh.last[j] - j + 1 and active[j] == 0

        def stalled(t):
            if t is None or t["terms"] == 0 or t["m"] % 2 == 1:
                return False
            i, j = t["i"], t["j"]
            # once column low + 1 is open, every L of column low - 1 is written, and the bit of
            # that parity may already belong to a task of column low + 1
            if j == st["low"] and ready[st["low"] + 1]:
                return False
            return t["m"] // 2 == (t["terms"] - 1) // 2 and (i, (j - 1) % 2) in pending

        def decide(c, results):
            low = st["low"]

            # pre-decision view for dispatch
            free = [l for l in range(lanes) if following[l] is None and staged[l] is None
                    and (current[l] is None or steps_left(current[l]) <= 3)]
            # banks of the other lanes; the lane that takes the task may stay in its own bank
            busy = set()
            for l in range(lanes):
                if free and l == free[0]:
                    continue
                if current[l] is not None and reads_left(current[l]) > 0:
                    busy.add(current[l]["bank"])
                if following[l] is not None:
                    busy.add(following[l]["bank"])
                if staged[l] is not None:
                    busy.add(staged[l]["bank"])
            stall_view = [stalled(current[l] if current[l] is not None else following[l]) for l in range(lanes)]
            idle_view = [current[l] is None and following[l] is None for l in range(lanes)]

            # the scale chosen two cycles ago
            choice = [None] * lanes
            if scale_next[1] is not None:
                i, j = scale_next[1]
                order = [l for l in range(lanes) if idle_view[l]] + [l for l in range(lanes) if stall_view[l]] + [lanes - 1]
                lane = order[0]
                m = j - sh.start[i]
                column, y1, shift = reciprocal[j % 2]
                self.read(f"bank{i % BANKS}", sh.ring_word(i, m), c + 1, self.load_word(lane, "x"))
                self.issue(lane, c, dict(a=X_PART, b=Y1, half=m % 2, y1=y1, shift=shift, scale=True, tag=("l", i, j)))
                first_scale.setdefault(j, c + DECIDE)
                results_due[0] += 1
                choice[lane] = "scale"

            # next scale: the oldest column whose reciprocal is known, lowest row first
            scale_next[1] = scale_next[0]
            scale_next[0] = None
            waiting = sorted((j, i) for i, j in scale_ready if reciprocal.get(j % 2, (None,))[0] == j)
            if waiting:
                j, i = waiting[0]
                scale_ready.remove((i, j))
                scale_next[0] = (i, j)

            # lane terms
            gram_taken = False
            for lane in range(lanes):
                if current[lane] is None and following[lane] is not None:
                    current[lane] = following[lane]
                    following[lane] = None
                t = current[lane]
                if choice[lane] is not None or t is None or stalled(t):
                    continue
                i, j, m, terms = t["i"], t["j"], t["m"], t["terms"]
                bank = f"bank{t['bank']}"
                if terms > 0 and m % 2 == 0 and bank in self.claims[c + 1]:
                    continue
                if m == 0 and gram_taken:
                    continue
                if m == 0:
                    gram_taken = True
                    gram_address = (0 if i // K == j // K else GRAM_T1_BASE) + 8 * (i % K) + (j % K) // 2
                    self.read("gram", gram_address, c + 1, self.load_word(lane, ("init", (j % K) % 2)))
                if terms == 0:
                    self.issue(lane, c, dict(a=ZERO, b=ZERO, conj=True, subtract=True, first=True, last=True,
                                             shift=13, init_mode=1, tag=("u", i, j)))
                else:
                    if m % 2 == 0:
                        self.read(bank, sh.base[i] + m // 2, c + 1, self.load_word(lane, "word"))
                    pivot_index = 32 * (j % 2) + sh.start[i] - sh.start[j] + m
                    self.issue(lane, c, dict(a=PIVOT, b=WORD, half=m % 2, pivot_entry=pivot_index, conj=True,
                                             subtract=True, first=m == 0, last=m == terms - 1, shift=13,
                                             init_mode=1, tag=("u", i, j)))
                t["m"] = m + 1
                if t["m"] >= max(terms, 1):
                    current[lane] = None
                    active[j] -= 1
                    results_due[0] += 1

            # dispatch one task a cycle, into the lane's next slot a cycle later
            new_staged = [None] * lanes
            for l in range(lanes):
                if staged[l] is not None:
                    following[l] = staged[l]
            if free:
                lane = free[0]
                reason = "empty"
                for i, j in candidates():
                    if not eligible(i, j):
                        continue
                    if i % BANKS in busy:
                        reason = "bank"
                        continue
                    new_staged[lane] = task(i, j)
                    dispatched[j].add(i)
                    active[j] += 1
                    if i > j:
                        pending.add((i, j % 2))
                        outstanding[j % 2] += 1
                    reason = None
                    break
                if reason:
                    self.idle_reasons[reason] += 1

            staged[:] = new_staged

            # column advance, from the state at the start of the cycle
            if finished_view and ready_view:
                st["low"] = low + 1

            # free bank slots: the pivot prefetch, then the write queue
            held = sum(len(queue) for queue in queues)
            for bank in range(BANKS):
                memory = f"bank{bank}"
                if memory in self.claims[c + 1]:
                    continue
                row = st["prefetch_row"]
                if row is not None and row % BANKS == bank:
                    word = st["prefetch_word"]
                    total = words_of(sh.length[row])
                    if word < total - 1 or (row, row - 1) in u_written:
                        half = row % 2

                        def deliver(value, half=half, word=word, total=total, row=row):
                            self.pivot[32 * half + 2 * word] = value & 0xFFFFFFFF
                            self.pivot[32 * half + 2 * word + 1] = value >> 32
                            if word == total - 1:
                                ready[row] = True
                        self.read(memory, sh.ring_word(row, 2 * word), c + 1, deliver)
                        st["prefetch_word"] = word + 1
                        if word + 1 == total:
                            st["prefetch_row"] = None
                        continue
                if queues[bank]:
                    address, data, half, callback, source = queues[bank].popleft()
                    self.write(memory, address, data, half, c + 1, callback)

            # lane results
            before = [len(queue) for queue in queues]
            for lane, value, clamped, tag in results:
                results_due[0] -= 1
                self.count(clamped, tag)
                kind, i, j = tag
                m = j - sh.start[i]
                if kind == "u" and i == j:
                    diagonal_done[j] = c
                    y1, shift, flag = model.reciprocal(value[0])
                    self.raised += flag
                    reciprocal_due[c + self.reciprocal_latency].append((j, y1, shift))
                elif kind == "u":
                    u_first.setdefault(j, c)

                    def u_done(i=i, j=j):
                        self.late_writes[self.cycle].append(lambda: (u_written.add((i, j)), scale_ready.add((i, j))))
                    queues[i % BANKS].append((sh.ring_word(i, m), pack(value), m % 2, u_done, lane))
                else:
                    def l_done(i=i, j=j):
                        def clear():
                            pending.discard((i, j % 2))
                            outstanding[j % 2] -= 1
                        self.late_writes[self.cycle].append(clear)
                    queues[i % BANKS].append((sh.base[i] + m // 2, pack(value), m % 2, l_done, lane))
            for j, y1, shift in reciprocal_due.pop(c, []):
                reciprocal_usable[j] = c + 1
                self.late_writes[c].append(lambda j=j, y1=y1, shift=shift: reciprocal.__setitem__(j % 2, (j, y1, shift)))
                queues[j % BANKS].append((sh.reciprocal_word(j), y1 | (shift << 16), 0, None, lanes))
            for bank in range(BANKS):
                self.write_queue_peak[f"bank{bank}"] = max(self.write_queue_peak[f"bank{bank}"], len(queues[bank]))
                pushes = len(queues[bank]) - before[bank]
                self.push_peak = max(self.push_peak, pushes)

            for bank in range(BANKS):
                self.stored_peak = max(self.stored_peak, len(queues[bank]))
            self.stored_total_peak = max(self.stored_total_peak, sum(len(queue) for queue in queues))
            for source in range(lanes + 1):
                held_by = sum(1 for queue in queues for entry in queue if entry[4] == source)
                self.source_peak = max(self.source_peak, held_by)
            self.slots_peak = max(self.slots_peak, held + sum(len(queue) for queue in queues) - sum(before))

            # the next pivot row loads once column row - 2 has written all its L entries
            row = prefetch_view
            if row is not None:
                st["prefetch_row"] = row
                st["prefetch_word"] = 0
                st["prefetch_started"] = row

        def decide_wrapper(c, results):
            nonlocal finished_view, ready_view, prefetch_view
            low = st["low"]
            finished_view = column_finished(low)
            ready_view = low + 1 < N and ready[low + 1]
            row = low + 1
            prefetch_view = None
            if st["prefetch_row"] is None and row < N and not ready[row] and st["prefetch_started"] != row:
                if row < 2 or outstanding[row % 2] == 0:
                    prefetch_view = row
            decide(c, results)

        finished_view = ready_view = prefetch_view = None

        def done():
            return st["low"] == N - 1 and column_finished(N - 1) and results_due[0] == 0 \
                and not scale_ready and scale_next == [None, None] and not any(queues) and not reciprocal_due \
                and not any(k > self.cycle for k in self.accesses)

        cycles = self.run_until(done, decide_wrapper)
        # the reciprocal path is timed where the first scale of a column issues as soon as r(j) is usable
        paths = [first_scale[j] - diagonal_done[j] for j in range(N) if j in first_scale
                 and first_scale[j] - DECIDE - 2 == reciprocal_usable[j]]
        self.pivot_chain_path = max(paths)
        self.pivot_chain_columns = len(paths)
        return cycles

    # SOLVES

    def solve(self, backward):
        sh = self.shape
        N, pairs = self.N, self.pairs
        rows = deque(range(N - 1, -1, -1) if backward else range(N))
        current = [None] * pairs
        done_rows = [0]                  # solutions written to the cache, in order
        last_decided = {}                # row -> cycle its last op was decided
        scale_waiting = [deque() for _ in range(pairs)]
        reciprocal_words = [dict() for _ in range(pairs)]
        vector_queue = deque()
        results_due = [0]
        order = 0

        def position(k):
            return (N - 1 - k) if backward else k

        def solution_ready(k, c):
            if position(k) < done_rows[0]:
                return True
            return k in last_decided and c >= last_decided[k] + 7

        def decide(c, results):
            taken = False
            for p in range(pairs):
                lanes = (2 * p, 2 * p + 1)
                # a new row is taken from registered state alone, even in a cycle of a scale
                if current[p] is None and rows and not taken and len(scale_waiting[p]) < 2:
                    i = rows.popleft()
                    terms = (sh.last[i] - i) if backward else sh.length[i]
                    current[p] = dict(i=i, m=0, terms=terms, extra=(not backward and terms < 2))
                    taken = True
                # diagonal scale in the forward pass
                if not backward and scale_waiting[p]:
                    i = scale_waiting[p][0]
                    if solution_ready(i, c) and i in reciprocal_words[p]:
                        y1, shift = reciprocal_words[p].pop(i)
                        scale_waiting[p].popleft()
                        for h, lane in enumerate(lanes):
                            self.issue(lane, c, dict(a=PIVOT, b=Y1, pivot_entry=2 * (i % 32) + h, y1=y1,
                                                     shift=shift, scale=True, tag=("y", i, h)))
                        results_due[0] += 2
                        continue
                t = current[p]
                if t is None:
                    continue
                i, m, terms = t["i"], t["m"], t["terms"]
                steps = max(terms, 1) + (1 if t["extra"] else 0)
                if m >= max(terms, 1):
                    # bubble that carries the reciprocal read of a short forward row
                    if not self.claim(f"bank{i % BANKS}", c + 1):
                        continue
                    self.claims[c + 1].discard(f"bank{i % BANKS}")
                    self.read(f"bank{i % BANKS}", sh.reciprocal_word(i), c + 1, self.reciprocal_loader(p, i, reciprocal_words))
                    t["m"] = m + 1
                    current[p] = None
                    continue
                if terms == 0:
                    op = dict(a=ZERO, b=ZERO, conj=backward, subtract=True, first=True, last=True, shift=13,
                              init_mode=1)
                    read = None
                else:
                    if backward:
                        k = sh.last[i] - m
                        if not solution_ready(k, c):
                            continue
                        offset = i - sh.start[k]
                        read = (f"bank{k % BANKS}", sh.base[k] + offset // 2)
                        op = dict(a=WORD, b=PIVOT, half=offset % 2, cache=k, conj=True, subtract=True,
                                  first=m == 0, last=m == terms - 1, shift=13, init_mode=1)
                    else:
                        k = sh.start[i] + m
                        if not solution_ready(k, c):
                            continue
                        read = (f"bank{i % BANKS}", sh.base[i] + m // 2) if m % 2 == 0 else None
                        op = dict(a=WORD, b=PIVOT, half=m % 2, cache=k, conj=False, subtract=True,
                                  first=m == 0, last=m == terms - 1, shift=13, init_mode=1)
                if read is not None and read[0] in self.claims[c + 1]:
                    continue
                if m == 0 and "vector" in self.claims[c + 1]:
                    continue
                if not backward and m == 1 and terms >= 2:
                    bank = f"bank{i % BANKS}"
                    if bank in self.claims[c + 1]:
                        continue
                    self.read(bank, sh.reciprocal_word(i), c + 1, self.reciprocal_loader(p, i, reciprocal_words))
                if read is not None:
                    self.read(read[0], read[1], c + 1, self.load_pair(lanes))
                if m == 0:
                    self.read("vector", i, c + 1, self.load_init(lanes))
                for h, lane in enumerate(lanes):
                    o = dict(op)
                    o["tag"] = ("x" if backward else "z", i, h)
                    if "cache" in o:
                        o["pivot_entry"] = 2 * (o["cache"] % 32) + h
                        o["b"] = PIVOT
                    self.issue(lane, c, o)
                t["m"] = m + 1
                if t["m"] >= max(terms, 1):
                    last_decided[i] = c
                    results_due[0] += 2
                    if not backward:
                        scale_waiting[p].append(i)
                    if not t["extra"]:
                        current[p] = None

            for lane, value, clamped, tag in results:
                results_due[0] -= 1
                self.count(clamped, tag)
                kind, i, h = tag
                if kind == "y":
                    self.late_writes[c].append(lambda i=i, h=h, value=value: self.stage_vector(vector_queue, i, h, value))
                else:
                    self.late_writes[c].append(lambda i=i, h=h, value=value: self.pivot.__setitem__(2 * (i % 32) + h, pack(value)))
                    if backward:
                        self.late_writes[c].append(lambda i=i, h=h, value=value: self.stage_vector(vector_queue, i, h, value))
                    if h == 1:
                        self.late_writes[c].append(lambda: done_rows.__setitem__(0, done_rows[0] + 1))

            if vector_queue and "vector" not in self.claims[c + 1]:
                address, data, ready_flag = vector_queue[0]
                if ready_flag[0] == 2:
                    vector_queue.popleft()
                    self.write("vector", address, data[0] | (data[1] << 32), None, c + 1)
            self.write_queue_peak["vector"] = max(self.write_queue_peak["vector"], len(vector_queue))

        def done():
            return not rows and all(t is None for t in current) and results_due[0] == 0 \
                and not vector_queue and all(not q for q in scale_waiting) \
                and not any(k > self.cycle for k in self.accesses)

        return self.run_until(done, decide)

    def stage_vector(self, queue, i, h, value):
        for address, data, flag in queue:
            if address == i:
                data[h] = pack(value)
                flag[0] += 1
                return
        data = [0, 0]
        data[h] = pack(value)
        queue.append((i, data, [1]))

    def reciprocal_loader(self, pair, row, store):
        def deliver(value):
            store[pair][row] = (value & 0x7FFF, (value >> 16) & 0x1F)
        return deliver

    def load_pair(self, lanes):
        def deliver(value):
            for lane in lanes:
                self.word[lane] = value
        return deliver

    def load_init(self, lanes):
        def deliver(value):
            for h, lane in enumerate(lanes):
                self.init[lane] = (value >> (32 * h)) & 0xFFFFFFFF
        return deliver

    # OUTPUT

    def emit(self):
        N = self.N
        reads = deque([(n, 0) for n in range(N)] + [(n, 1) for n in range(N)])
        last = [None]
        received = [0]

        def decide(c, results):
            if reads:
                n, h = reads.popleft()
                final = not reads

                def deliver(value, h=h, final=final, c=c):
                    x = entry_of(value, h)
                    symbol, clamped = model.format_soft(x, self.out_shift, self.exponent)
                    self.output.append(symbol)
                    self.saturations += clamped
                    received[0] += 1
                    if final:
                        last[0] = c + DECIDE
                self.read("vector", n, c + 1, deliver)

        def done():
            return last[0] is not None and self.cycle > last[0]

        self.run_until(done, decide)
        return last[0]

    # TIMESLOT

    def run(self, words):
        vector_seen = self.load(words)
        self.idle(vector_seen + 1)
        starts = {"gram": self.cycle - self.last_word_cycle}
        prepass, gram = self.gram()
        self.phase_cycles["gram"] = gram
        # factorization also waits for the packet's last word
        self.idle(1)
        while self.cycle <= self.packet_done:
            self.idle(1)
        self.phase_cycles["gram_end"] = self.cycle - self.last_word_cycle
        starts["factorization"] = self.cycle - self.last_word_cycle
        self.tracing_memory = True
        self.phase_cycles["factorization"] = self.factor()
        self.idle(1)
        starts["forward"] = self.cycle - self.last_word_cycle
        self.phase_cycles["forward"] = self.solve(False)
        self.idle(1)
        starts["backward"] = self.cycle - self.last_word_cycle
        self.phase_cycles["backward"] = self.solve(True)
        self.idle(1)
        starts["output"] = self.cycle - self.last_word_cycle
        out_start = self.cycle
        last = self.emit()
        self.phase_cycles["output"] = last - out_start + 1
        self.total = last - self.last_word_cycle
        self.phase_starts = starts
        return self.total


def random_packet(K, seed):
    rng = random.Random(seed)
    taps = [[(rng.randint(-2047, 2047), rng.randint(-2047, 2047)) for _ in range(model.TAPS)] for _ in range(K)]
    variances = [rng.randint(0, 1 << 24) for _ in range(model.USERS)]
    e1 = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(model.SYMBOLS * K)]
    e2 = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(model.SYMBOLS * K)]
    return taps, variances, e1, e2


def check(machine, taps, variances, e1, e2):
    reference = model.solve_timeslot(taps, variances, machine.user_map[:machine.K], machine.K, machine.out_shift, e1, e2)
    expected = reference["soft"]
    assert machine.exponent == reference["exponent"], (machine.exponent, reference["exponent"])
    assert machine.output == expected, "soft symbols differ"
    assert machine.raised == reference["raised"]
    assert min(65535, machine.saturations) == reference["saturations"], (machine.saturations, reference["saturations"])
    assert machine.highest == reference["bank_highest"], (machine.highest, reference["bank_highest"])


def read_case(name):
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"

    def numbers(path):
        return [int(line, 16) for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]
    return numbers(cases / f"{name}.meta.hex"), numbers(cases / f"{name}.in.hex")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="*", default=[3, 4, 5])
    parser.add_argument("--k", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace", help="file for the lane operation trace of the first LANES value")
    parser.add_argument("--case", help="run a test case of tests/cases instead of a random packet")
    args = parser.parse_args()
    user_map = None
    out_shift = 13
    if args.case:
        meta, words = read_case(args.case)
        args.k = meta[0]
        out_shift = meta[1]
        user_map = [((meta[2 + c // 8] >> (4 * (c % 8))) & 7) for c in range(16)]
        taps, variances, e1, e2 = model.parse_packet(words, args.k)
    else:
        taps, variances, e1, e2 = random_packet(args.k, args.seed)
        words = model.packet_words(taps, variances, e1, e2)
    failed = False
    for index, lanes in enumerate(args.lanes):
        trace = [] if args.trace and index == 0 else None
        machine = Machine(args.k, lanes, out_shift=out_shift, user_map=user_map, trace=trace)
        total = machine.run(words)
        check(machine, taps, variances, e1, e2)
        bound = 1600 + 43400 * 4 // lanes
        phases = machine.phase_cycles
        print(f"LANES {lanes} K {args.k}")
        starts = machine.phase_starts
        print(f"  PHASES {starts['factorization']} {starts['forward']} {starts['backward']} {starts['output']} {total}")
        print(f"  gram formation after the last word  {phases['gram_end']:6d}   (prepass {phases['prepass']}, gram {phases['gram']})")
        for name in ("factorization", "forward", "backward", "output"):
            print(f"  {name:36s} {phases[name]:6d}")
        print(f"  total from the last input word       {total:6d}   bound {bound}")
        print(f"  pivot chain, diagonal result to first scale  {machine.pivot_chain_path} cycles"
              f" ({machine.pivot_chain_columns} columns scaled at once)")
        print(f"  write queue peaks  {dict(machine.write_queue_peak)}")
        print(f"  highest bank words {machine.highest}")
        if total > bound or machine.pivot_chain_path > PIVOT_CHAIN_LIMIT:
            failed = True
        if trace is not None:
            Path(args.trace).write_text("\n".join(trace) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
