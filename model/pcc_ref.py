#!/usr/bin/env python3
# =============================================================================
# pcc_ref.py : transaction-level reference model of the slice
# =============================================================================

import bisect
import collections

# =============================================================================
# Encodings
# =============================================================================

OP_READ = 0
OP_WRITE = 1
OP_FENCE = 2

KIND_READ_DATA = 0
KIND_WRITE_ACK = 1
KIND_FENCE_ACK = 2

STATUS_OK = 0
STATUS_DATA_ERR = 1
STATUS_MEDIA_ERR = 2
STATUS_DECODE_ERR = 3

OP_NAMES = {"read": OP_READ, "write": OP_WRITE, "fence": OP_FENCE}
KIND_NAMES = {"read": KIND_READ_DATA, "read_data": KIND_READ_DATA,
              "write": KIND_WRITE_ACK, "write_ack": KIND_WRITE_ACK,
              "fence": KIND_FENCE_ACK, "fence_ack": KIND_FENCE_ACK}
STATUS_NAMES = {"ok": STATUS_OK, "data_err": STATUS_DATA_ERR,
                "media_err": STATUS_MEDIA_ERR, "decode_err": STATUS_DECODE_ERR}
STATUS_TEXT = {STATUS_OK: "OK", STATUS_DATA_ERR: "DATA_ERR",
               STATUS_MEDIA_ERR: "MEDIA_ERR", STATUS_DECODE_ERR: "DECODE_ERR"}

# =============================================================================
# Sizes
# =============================================================================

SETS = 2048
WAYS = 4
LINES_PER_PAGE = 64
LINES_PER_CHUNK = 16
LOG_DEPTH = 256
LINE_ADDR_BITS = 42
LINE_ADDR_MASK = (1 << LINE_ADDR_BITS) - 1
LINE_DATA_MASK = (1 << 512) - 1
BEAT_MASK = (1 << 256) - 1
HOST_TAG_MASK = 0xFFFF
COUNTER_LIMIT = 1 << 32

# =============================================================================
# APB registers
# =============================================================================

REGISTERS = {
    0x000: "ID",
    0x004: "CONTROL",
    0x008: "STATUS",
    0x010: "ECC_INJECT",
    0x014: "ECC_CORRECTED",
    0x018: "ECC_UNCORRECTED",
    0x020: "POISON0",
    0x024: "POISON1",
    0x028: "POISON2",
    0x02C: "POISON3",
    0x030: "HITS",
    0x034: "MISSES",
    0x038: "FENCES",
    0x03C: "DRAIN_LINES",
    0x040: "EVICT_LINES",
    0x044: "FRAME_ERRORS",
}
REGISTER_OFFSETS = {name: offset for offset, name in REGISTERS.items()}

ID_VALUE = 0x5043_0100
CONTROL_MASK = 0x0000_0003
ECC_INJECT_MASK = 0x8001_3F3F
ECC_INJECT_ARMED = 1 << 31
ECC_INJECT_DOUBLE = 1 << 16
POISON_MASK = 0x8000_37FF
POISON_VALID = 1 << 31
STATUS_FIELDS = 0x0000_3FF1

COUNTERS = ("HITS", "MISSES", "FENCES", "DRAIN_LINES", "EVICT_LINES",
            "FRAME_ERRORS")

# An APB access is taken to have started at most this long before it
# completes, or at the completion of the previous access if that is later.
APB_ACCESS_LIMIT_PS = 1_000_000

RESET_DOMAINS = ("core", "link", "media", "apb")

# A reset reaches a port three edges of the port's clock after the pin
# falls, so a transfer logged this soon after the pin is taken as accepted
# before the reset (10 ns for the host and media ports, 40 ns for APB).
RESET_SETTLE_PS = 10_000
APB_RESET_SETTLE_PS = 40_000

# =============================================================================
# Address and data helpers
# =============================================================================


def line_set(line):
    return (line >> 8) & (SETS - 1)


def line_slice(line):
    return (line >> 6) & 3


def line_chunk(line):
    return (line >> 4) & 3


def line_in_page(line):
    return line & (LINES_PER_PAGE - 1)


def line_page(line):
    return line >> 6


def line_tag(line):
    return line >> 19


def chunk_lines(page, chunk):
    base = (page << 6) | (chunk << 4)
    return [base + i for i in range(LINES_PER_CHUNK)]


def dirty_line_count(dirty):
    return bin(dirty).count("1") * LINES_PER_CHUNK


def initial_line_data(line):
    word_base = (line & 0x0FFF_FFFF) << 4
    value = 0
    for i in range(16):
        value |= (word_base | i) << (32 * i)
    return value


def join_beats(beat0, beat1):
    return ((beat1 & BEAT_MASK) << 256) | (beat0 & BEAT_MASK)


def split_beats(data):
    return data & BEAT_MASK, (data >> 256) & BEAT_MASK


# =============================================================================
# Header codec
# =============================================================================


def encode_request_header(op, tag, line, beat=0):
    return (op & 7) | ((beat & 1) << 3) | ((tag & HOST_TAG_MASK) << 6) | \
        ((line & LINE_ADDR_MASK) << 22)


def decode_request_header(header):
    return {"op": header & 7,
            "beat": (header >> 3) & 1,
            "tag": (header >> 6) & HOST_TAG_MASK,
            "line": (header >> 22) & LINE_ADDR_MASK}


def encode_response_header(kind, status, tag, beat=0):
    return (tag & HOST_TAG_MASK) | ((kind & 3) << 16) | ((status & 3) << 18) | \
        ((beat & 1) << 20)


def decode_response_header(header):
    return {"tag": header & HOST_TAG_MASK,
            "kind": (header >> 16) & 3,
            "status": (header >> 18) & 3,
            "beat": (header >> 20) & 1,
            "reserved": header >> 21}


# =============================================================================
# Counter bookkeeping
# =============================================================================


class CounterEvent:
    __slots__ = ("low", "high", "start", "done")

    def __init__(self, low, high, start):
        self.low = low
        self.high = high
        self.start = start
        self.done = None


class CounterBook:
    """Counter increments with the window in which each can be counted.

    An event may be counted from its start time on and is certainly counted
    once its done time is set. Reads are checked against the sums.
    """

    def __init__(self):
        self.events = {name: [] for name in COUNTERS}
        self.unbounded = set()

    def add(self, name, low, high, start):
        event = CounterEvent(low, high, start)
        self.events[name].append(event)
        return event

    def bounds(self, name, certain_before, possible_by):
        low = 0
        high = 0
        for event in self.events[name]:
            if event.done is not None and event.done <= certain_before:
                low += event.low
            if event.start <= possible_by:
                high += event.high
        if name in self.unbounded:
            high = None
        return low, high


# =============================================================================
# Tag array
# =============================================================================


class Way:
    __slots__ = ("valid", "tag", "dirty", "epoch")

    def __init__(self):
        self.valid = False
        self.tag = 0
        self.dirty = 0
        self.epoch = 0


VICTIM_UNKNOWN = -1


class TagArray:
    """4-way tags of 2,048 sets, with the sets whose state is not followed."""

    def __init__(self):
        self.sets = {}
        self.unknown = set()
        self.all_unknown = False
        self.dirty_by_epoch = collections.defaultdict(set)

    def ways(self, index):
        ways = self.sets.get(index)
        if ways is None:
            ways = [Way() for _ in range(WAYS)]
            self.sets[index] = ways
        return ways

    def known(self, index):
        return not self.all_unknown and index not in self.unknown

    def lookup(self, index, tag):
        for number, way in enumerate(self.ways(index)):
            if way.valid and way.tag == tag:
                return number
        return None

    def set_dirty(self, index, number, dirty, epoch):
        way = self.ways(index)[number]
        if way.dirty:
            self.dirty_by_epoch[way.epoch].discard((index, number))
        way.dirty = dirty
        way.epoch = epoch
        if dirty:
            self.dirty_by_epoch[epoch].add((index, number))

    def clean_epochs_up_to(self, epoch):
        for old in [m for m in self.dirty_by_epoch if m <= epoch]:
            for index, number in self.dirty_by_epoch.pop(old):
                self.ways(index)[number].dirty = 0

    def choose_victim(self, index, unsure):
        """Victim by invalid, then clean, then dirty way, lowest number first.

        unsure(epoch) is true for a dirty way whose page may already be
        drained, under drain or held back by the epoch order at the time the
        miss decides.
        """
        ways = self.ways(index)
        invalid = [n for n, way in enumerate(ways) if not way.valid]
        if invalid:
            return invalid[0], "invalid"
        clean = [n for n, way in enumerate(ways) if not way.dirty]
        doubtful = [n for n, way in enumerate(ways)
                    if way.dirty and unsure(way.epoch)]
        firm = [n for n, way in enumerate(ways)
                if way.dirty and not unsure(way.epoch)]
        if not doubtful:
            if clean:
                return clean[0], "clean"
            return firm[0], "dirty"
        if clean and all(n > clean[0] for n in doubtful):
            return clean[0], "clean"
        return VICTIM_UNKNOWN, "unknown"

    def reset(self):
        self.__init__()


# =============================================================================
# Request and media records
# =============================================================================

MEDIA = None


class Request:
    __slots__ = ("tag", "op", "line", "data", "index", "time", "kind",
                 "statuses", "expected", "media_mark", "generation", "set",
                 "page", "model_miss", "unsure_page", "victim_class",
                 "events", "fence_epoch", "covered", "drain_events",
                 "previous", "decoded", "lost", "excluded",
                 "position")

    def __init__(self, tag, op, line, data, index, time):
        self.tag = tag
        self.op = op
        self.line = line
        self.data = data
        self.index = index
        self.time = time
        self.kind = KIND_WRITE_ACK
        self.statuses = {STATUS_OK}
        self.expected = None
        self.media_mark = 0
        self.generation = 0
        self.set = line_set(line)
        self.page = line_page(line)
        self.model_miss = False
        self.unsure_page = False
        self.victim_class = None
        self.events = []
        self.fence_epoch = None
        self.covered = []
        self.drain_events = []
        self.previous = None
        self.decoded = False
        self.lost = None
        self.excluded = False
        self.position = 0


class MediaWrite:
    __slots__ = ("sequence", "line", "data", "time", "acked", "lost",
                 "newest_index")

    def __init__(self, sequence, line, data, time, newest_index):
        self.sequence = sequence
        self.line = line
        self.data = data
        self.time = time
        self.acked = False
        self.lost = False
        self.newest_index = newest_index


class Eviction:
    __slots__ = ("event", "unwritten")

    def __init__(self, event, lines):
        self.event = event
        self.unwritten = set(lines)


# =============================================================================
# Slice model
# =============================================================================


class SliceModel:
    """Host-visible behaviour of one slice, driven by observed transactions.

    Every call takes the time in ps and the log line number, and appends any
    mismatch to self.errors. Requests are applied in host order when they
    are accepted, which is the order the tag pipeline keeps for every line.
    """

    def __init__(self):
        self.errors = []
        self.notes = []
        self.line_number = 0
        self.time = 0
        self.stats = collections.Counter()
        self.in_reset = {domain: False for domain in RESET_DOMAINS}
        self.reset_fall = {domain: None for domain in RESET_DOMAINS}
        self.pending_resets = []
        self.host_index = 0
        self.max_responded_index = -1
        self.host_writes = collections.defaultdict(list)
        self.media_history = collections.defaultdict(list)
        self.media_outstanding = {}
        self.media_floor = {}
        self.media_acked_best = {}
        self.media_sequence = 0
        self.media_reset_seen = False
        self.outstanding = {}
        self.stragglers = {}
        self.last_apb_end = 0
        self.core_reset_times = []
        self._reset_core_state()

    # -------------------------------------------------------------------------
    # Core-domain state
    # -------------------------------------------------------------------------

    def _reset_core_state(self):
        self.generation = getattr(self, "generation", 0) + 1
        self.image = {}
        self.relaxed_sets = set()
        self.relax_all = False
        self.poison_possible = False
        self.cache = TagArray()
        self.set_outstanding = collections.defaultdict(list)
        self.evict_pending = {}
        self.drain_events_by_set = collections.defaultdict(list)
        self.uncovered_writes = []
        self.closing_fences = []
        self.closing_indices = []
        self.fences_persistent = 0
        self.fences = collections.deque()
        self.model_epoch = 0
        self.acked_epoch = -1
        self.log_entries = collections.defaultdict(int)
        self.auto_closed = set()
        self.epoch_exact = True
        self.counters = CounterBook()
        if self.media_reset_seen:
            self.counters.unbounded.update(("DRAIN_LINES", "EVICT_LINES"))
        self.control = 0
        self.control_known = True
        self.ecc_inject = 0
        self.ecc_inject_known = True
        self.armed_seen_clear = False
        self.single_injected = False
        self.double_injected = False
        self.ecc_last = {"ECC_CORRECTED": 0, "ECC_UNCORRECTED": 0}
        self.poison = [0] * 4
        self.poison_known = [True] * 4

    # -------------------------------------------------------------------------
    # Reporting
    # -------------------------------------------------------------------------

    def error(self, text):
        self.errors.append("line %d, %d ps: %s" % (self.line_number, self.time,
                                                     text))

    def note(self, text):
        self.notes.append("line %d, %d ps: %s" % (self.line_number, self.time,
                                                    text))

    def _advance(self, time, line_number):
        self.line_number = line_number
        if time < self.time:
            self.error("time goes back from %d ps" % self.time)
        self._settle_resets(time)
        self.time = max(self.time, time)

    def _settle_resets(self, time, only=None):
        for moment, domain in sorted(self.pending_resets):
            if moment > time and domain != only:
                continue
            self.pending_resets.remove((moment, domain))
            self.in_reset[domain] = True
            saved = self.time
            self.time = moment
            if domain == "core":
                self._core_reset()
            elif domain == "link":
                self._link_reset()
            elif domain == "media":
                self._media_reset()
            self.time = saved

    # -------------------------------------------------------------------------
    # Data image
    # -------------------------------------------------------------------------

    def line_relaxed(self, line):
        return self.relax_all or line_set(line) in self.relaxed_sets

    def _media_values_since(self, line, mark):
        """Media contents a fill may have read since media write mark."""
        history = self.media_history.get(line, [])
        before = [write for write in history if write.sequence < mark]
        values = set()
        for write in reversed(before):
            values.add(write.data)
            if write.acked or not write.lost:
                break
        else:
            values.add(initial_line_data(line))
        for write in history:
            if write.sequence >= mark:
                values.add(write.data)
        return values

    def _any_value(self, line):
        values = {initial_line_data(line)}
        values.update(data for _, data in self.host_writes.get(line, []))
        values.update(write.data for write in self.media_history.get(line, []))
        return values

    def read_candidates(self, line):
        """Values a read accepted now may return, MEDIA for media content."""
        return self.image.get(line, (MEDIA,))

    # -------------------------------------------------------------------------
    # Cache model for the counters
    # -------------------------------------------------------------------------

    def _unsure_epoch(self, epoch):
        return self.acked_epoch < epoch < self.model_epoch or \
            epoch in self.auto_closed

    def _forget_set(self, index):
        if index in self.cache.unknown:
            return
        self.cache.unknown.add(index)
        for event in self.drain_events_by_set.pop(index, []):
            if event.done is None:
                event.low = 0

    def _forget_all(self):
        if self.cache.all_unknown:
            return
        self.cache.all_unknown = True
        for events in self.drain_events_by_set.values():
            for event in events:
                if event.done is None:
                    event.low = 0
        self.drain_events_by_set.clear()
        self.counters.unbounded.update(("DRAIN_LINES", "EVICT_LINES"))

    def _log_entry(self):
        self.log_entries[self.model_epoch] += 1
        live = sum(count for epoch, count in self.log_entries.items()
                   if epoch > self.acked_epoch)
        if live >= LOG_DEPTH and self.model_epoch not in self.auto_closed:
            self.auto_closed.add(self.model_epoch)
            self.epoch_exact = False
            self.counters.unbounded.add("DRAIN_LINES")
            self.note("the epoch log may have filled, so an epoch may close "
                      "without a fence; DRAIN_LINES is checked from below only")

    def _cache_access(self, request):
        index = request.set
        tag = line_tag(request.line)
        write = request.op == OP_WRITE
        cache = self.cache
        known = cache.known(index)
        hit_way = cache.lookup(index, tag) if known else None
        miss_now = known and hit_way is None

        if known:
            for older in self.set_outstanding[index]:
                if older.page == request.page:
                    continue
                if older.model_miss or (older.op == OP_WRITE and
                                        older.unsure_page and miss_now):
                    self._forget_set(index)
                    known = False
                    break

        start = request.time
        if not known:
            request.events.append(self.counters.add("HITS", 0, 1, start))
            request.events.append(self.counters.add("MISSES", 0, 1, start))
            request.model_miss = True
            if write:
                self._log_entry()
            return

        ways = cache.ways(index)
        if hit_way is not None:
            way = ways[hit_way]
            request.unsure_page = bool(way.dirty) and self._unsure_epoch(
                way.epoch)
            request.events.append(self.counters.add("HITS", 1, 1, start))
            # A write to a page dirty in a closed epoch waits for its drain,
            # so it starts a new dirty set in the current epoch.
            if write:
                chunk_bit = 1 << line_chunk(request.line)
                if way.dirty and way.epoch == self.model_epoch:
                    cache.set_dirty(index, hit_way, way.dirty | chunk_bit,
                                    self.model_epoch)
                else:
                    cache.set_dirty(index, hit_way, chunk_bit, self.model_epoch)
                    self._log_entry()
            return

        # A read of an evicted line may still be answered from the writeback
        # buffer without a fill, depending on when its ack came.
        if request.op == OP_READ and request.line in self.evict_pending:
            request.events.append(self.counters.add("MISSES", 0, 1, start))
            request.model_miss = True
            self._forget_set(index)
            return

        victim, victim_class = cache.choose_victim(index, self._unsure_epoch)
        request.model_miss = True
        request.victim_class = victim_class
        request.events.append(self.counters.add("MISSES", 1, 1, start))
        if victim == VICTIM_UNKNOWN:
            self.counters.add("EVICT_LINES", 0, LINES_PER_PAGE, start)
            self._forget_set(index)
            return

        way = ways[victim]
        if way.dirty:
            old_page = (way.tag << 13) | (index << 2) | line_slice(request.line)
            lines = []
            for chunk in range(4):
                if way.dirty & (1 << chunk):
                    lines.extend(chunk_lines(old_page, chunk))
            event = self.counters.add("EVICT_LINES", len(lines), len(lines),
                                      start)
            eviction = Eviction(event, lines)
            for line in lines:
                self.evict_pending[line] = eviction
        cache.set_dirty(index, victim, 0, 0)
        way.valid = True
        way.tag = tag
        if write:
            cache.set_dirty(index, victim, 1 << line_chunk(request.line),
                            self.model_epoch)
            self._log_entry()

    # -------------------------------------------------------------------------
    # Host requests
    # -------------------------------------------------------------------------

    def request(self, time, op, tag, line, data, line_number=0):
        self._advance(time, line_number)
        self.stats["requests"] += 1
        for domain in ("core", "link"):
            if self.in_reset[domain]:
                self.error("request tag %x accepted while rst_%s_n is asserted"
                           % (tag, domain))
        if self.stragglers and not self.in_reset["core"]:
            self.stragglers.clear()
        if tag in self.outstanding:
            self.error("tag %x reused while its request (line %x, accepted "
                       "at %d ps) is outstanding"
                       % (tag, self.outstanding[tag].line,
                          self.outstanding[tag].time))
            return None
        self.stragglers.pop(tag, None)

        request = Request(tag, op, line, data, self.host_index, time)
        self.host_index += 1
        request.generation = self.generation
        request.media_mark = self.media_sequence

        if op == OP_READ:
            request.kind = KIND_READ_DATA
        elif op == OP_FENCE:
            request.kind = KIND_FENCE_ACK
        else:
            request.kind = KIND_WRITE_ACK

        if op not in (OP_READ, OP_WRITE, OP_FENCE):
            request.statuses = {STATUS_DECODE_ERR}
            self.stats["decode errors"] += 1
        elif line_slice(line) != self.control:
            request.statuses = {STATUS_DECODE_ERR}
            self.stats["decode errors"] += 1
        else:
            request.decoded = True

        self.outstanding[tag] = request
        if not request.decoded:
            return request

        if op == OP_FENCE:
            self._fence_request(request)
            return request

        if self.poison_possible:
            request.statuses = {STATUS_OK, STATUS_DATA_ERR}

        self._cache_access(request)
        self.set_outstanding[request.set].append(request)

        if op == OP_READ:
            request.expected = self.read_candidates(line)
        else:
            request.previous = self.image.get(line, (MEDIA,))
            self.image[line] = (data,)
            self.host_writes[line].append((request.index, data))
            self.uncovered_writes.append(request)
        return request

    def _fence_request(self, request):
        if self.poison_possible:
            request.statuses = {STATUS_OK, STATUS_MEDIA_ERR}
        request.fence_epoch = self.model_epoch
        request.covered = self.uncovered_writes
        self.uncovered_writes = []
        request.position = len(self.closing_fences)
        self.closing_fences.append(request)
        self.closing_indices.append(request.index)
        request.events.append(self.counters.add("FENCES", 1, 1, request.time))

        for index, number in sorted(self.cache.dirty_by_epoch.get(
                self.model_epoch, ())):
            if not self.cache.known(index):
                continue
            lines = dirty_line_count(self.cache.ways(index)[number].dirty)
            event = self.counters.add("DRAIN_LINES", lines, lines, request.time)
            request.drain_events.append(event)
            self.drain_events_by_set[index].append(event)
        if self.cache.unknown:
            self.counters.add("DRAIN_LINES", 0,
                              len(self.cache.unknown) * WAYS * LINES_PER_PAGE,
                              request.time)

        # A read that misses may still wait when the fence passes it, and
        # then sees the closed epoch; forget its set unless it took an
        # invalid way.
        for pending in self.outstanding.values():
            if pending.model_miss and pending.op != OP_FENCE and \
                    pending.victim_class != "invalid" and pending.lost is None:
                self._forget_set(pending.set)

        self.model_epoch += 1
        self.fences.append(request)

    # -------------------------------------------------------------------------
    # Host responses
    # -------------------------------------------------------------------------

    def response(self, time, kind, status, tag, data, line_number=0):
        self._advance(time, line_number)
        self.stats["responses"] += 1
        if self.in_reset["link"]:
            self.error("response tag %x given while rst_link_n is asserted"
                       % tag)
        request = self.outstanding.get(tag)
        straggler = False
        if request is None:
            request = self.stragglers.pop(tag, None)
            straggler = request is not None
        if request is None:
            self.error("response tag %x (kind %d, status %s) matches no "
                       "outstanding request" % (tag, kind,
                                                STATUS_TEXT.get(status, status)))
            return
        if not straggler:
            del self.outstanding[tag]
            self.max_responded_index = max(self.max_responded_index,
                                           request.index)
        if request in self.set_outstanding.get(request.set, []):
            self.set_outstanding[request.set].remove(request)

        if kind != request.kind:
            self.error("response tag %x has kind %d, expected %d for op %d"
                       % (tag, kind, request.kind, request.op))
            return
        # A read whose beat 0 was sent when the core reset came is completed
        # from the link side.
        statuses = set(request.statuses)
        cut = request.op == OP_READ and (
            straggler or self.reset_fall["core"] is not None)
        if cut:
            statuses.add(STATUS_MEDIA_ERR)
        if status not in statuses:
            self.error("response tag %x has status %s, expected %s"
                       % (tag, STATUS_TEXT.get(status, status),
                          " or ".join(STATUS_TEXT[s] for s in sorted(statuses))))
            return

        for event in request.events:
            event.done = time

        if status != STATUS_OK or request.op != OP_READ:
            if data != 0 and not (cut and status == STATUS_MEDIA_ERR):
                self.error("response tag %x carries data %x, expected 0"
                           % (tag, data))

        if status == STATUS_DATA_ERR:
            self.relaxed_sets.add(request.set)
            request.excluded = True
            return
        if straggler:
            self.stats["responses after core reset"] += 1
            if status == STATUS_OK and request.op == OP_READ:
                self._check_read(request, data)
            return
        if status == STATUS_DECODE_ERR or (cut and status == STATUS_MEDIA_ERR):
            return

        if request.op == OP_READ:
            self._check_read(request, data)
        elif request.op == OP_FENCE:
            self._fence_ack(request, status, time)

    def _check_read(self, request, data):
        line = request.line
        if self.line_relaxed(line):
            if data not in self._any_value(line):
                self.error("read tag %x of line %x returned %x, which was "
                           "never written to that line" % (request.tag, line,
                                                            data))
            return
        allowed = set()
        for value in request.expected:
            if value is MEDIA:
                allowed.update(self._media_values_since(line,
                                                        request.media_mark))
            else:
                allowed.add(value)
        if data not in allowed:
            if len(allowed) == 1:
                expected = "%x" % next(iter(allowed))
            else:
                expected = "one of " + ", ".join("%x" % v for v in allowed)
            self.error("read tag %x of line %x returned %x, expected %s"
                       % (request.tag, line, data, expected))
            return
        self.stats["reads checked"] += 1
        if request.generation == self.generation and \
                self.image.get(line, (MEDIA,)) == request.expected:
            self.image[line] = (data,)

    def _persistent_through(self, position):
        """First write before closing fence number position not on media."""
        while self.fences_persistent <= position:
            fence = self.closing_fences[self.fences_persistent]
            remaining = []
            for write in fence.covered:
                if write.excluded or self.line_relaxed(write.line):
                    continue
                if self.poison_possible and \
                        self.outstanding.get(write.tag) is write:
                    continue
                if self.media_acked_best.get(write.line, -2) < write.index:
                    remaining.append(write)
            fence.covered = remaining
            if remaining:
                return remaining[0]
            self.fences_persistent += 1
        return None

    def _fence_ack(self, request, status, time):
        if not self.fences or self.fences[0] is not request:
            self.error("fence tag %x acknowledged ahead of an older fence"
                       % request.tag)
            if request in self.fences:
                self.fences.remove(request)
        else:
            self.fences.popleft()

        position = request.position
        if status == STATUS_OK:
            missing = self._persistent_through(position)
            if missing is not None:
                self.error("fence tag %x acknowledged before line %x (write "
                           "%d, tag %x, arrived before the fence) was "
                           "acknowledged by the media"
                           % (request.tag, missing.line, missing.index,
                              missing.tag))
            self.stats["fences checked"] += 1
        for fence in self.closing_fences[self.fences_persistent:position + 1]:
            fence.covered = []
        self.fences_persistent = max(self.fences_persistent, position + 1)

        self.acked_epoch = max(self.acked_epoch, request.fence_epoch)
        self.cache.clean_epochs_up_to(self.acked_epoch)
        for epoch in [m for m in self.log_entries if m <= self.acked_epoch]:
            del self.log_entries[epoch]
        for event in request.drain_events:
            event.done = time

    # -------------------------------------------------------------------------
    # Framing errors
    # -------------------------------------------------------------------------

    def frame_error(self, time, line_number=0):
        self._advance(time, line_number)
        self.stats["frame errors"] += 1
        event = self.counters.add("FRAME_ERRORS", 1, 1, time)
        event.done = time

    # -------------------------------------------------------------------------
    # Media port
    # -------------------------------------------------------------------------

    def media_write(self, time, line, data, line_number=0):
        self._advance(time, line_number)
        self.stats["media writes"] += 1
        if self.in_reset["media"]:
            self.error("media write of line %x while rst_media_n is asserted"
                       % line)
        if line in self.media_outstanding:
            self.error("second write to media line %x while the write at %d ps "
                       "is not acknowledged"
                       % (line, self.media_outstanding[line].time))

        indices = [index for index, value in self.host_writes.get(line, [])
                   if value == data]
        if data == initial_line_data(line):
            indices.append(-1)
        newest = max(indices) if indices else -2
        if not indices:
            self.error("media write of line %x carries %x, which the host "
                       "never wrote to that line" % (line, data))
        elif not self.line_relaxed(line):
            floor = self.media_floor.get(line, -1)
            later = [index for index in indices if index >= floor]
            if not later:
                self.error("media write of line %x carries data of write %d, "
                           "older than write %d already sent to media"
                           % (line, max(indices), floor))
            else:
                self.media_floor[line] = min(later)
                self._check_epoch_order(line, min(later))

        self.media_sequence += 1
        record = MediaWrite(self.media_sequence, line, data, time, newest)
        self.media_history[line].append(record)
        self.media_outstanding[line] = record

        eviction = self.evict_pending.get(line)
        if eviction is not None and line in eviction.unwritten:
            eviction.unwritten.discard(line)
            if not eviction.unwritten and eviction.event.done is None:
                eviction.event.done = time

    def _check_epoch_order(self, line, index):
        position = bisect.bisect_left(self.closing_indices, index) - 1
        if position < self.fences_persistent:
            return
        missing = self._persistent_through(position)
        if missing is not None:
            fence = self.closing_fences[position]
            self.error("media write of line %x carries write %d, which "
                       "arrived after fence tag %x, while line %x (write %d) "
                       "from before the fence is not acknowledged by the media"
                       % (line, index, fence.tag, missing.line, missing.index))

    def media_ack(self, time, line, line_number=0):
        self._advance(time, line_number)
        self.stats["media acks"] += 1
        if self.in_reset["media"]:
            self.error("media ack of line %x while rst_media_n is asserted"
                       % line)
        record = self.media_outstanding.pop(line, None)
        if record is None:
            self.error("media ack of line %x with no write outstanding" % line)
            return
        record.acked = True
        self.media_acked_best[line] = max(self.media_acked_best.get(line, -2),
                                          record.newest_index)
        eviction = self.evict_pending.get(line)
        if eviction is not None and line not in eviction.unwritten:
            del self.evict_pending[line]

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------

    def reset(self, time, domain, level, line_number=0):
        self._advance(time, line_number)
        asserted = level == 0
        if asserted == (self.reset_fall[domain] is not None):
            self.note("rst_%s_n driven to %d again" % (domain, level))
            return
        if asserted:
            self.stats["%s resets" % domain] += 1
            self.reset_fall[domain] = time
            self.pending_resets.append((time + RESET_SETTLE_PS, domain))
            return
        self._settle_resets(time, only=domain)
        self.reset_fall[domain] = None
        self.in_reset[domain] = False

    def _core_reset(self):
        self.core_reset_times.append(self.time)
        for tag, request in self.outstanding.items():
            request.lost = "core"
            self.stragglers[tag] = request
        self.outstanding = {}
        self._reset_core_state()

    def _link_reset(self):
        lost = sorted(self.outstanding.values(), key=lambda r: r.index)
        self.outstanding = {}
        uncertain = collections.defaultdict(list)
        for request in lost:
            request.lost = "link"
            for event in request.events:
                event.low = 0
            for event in request.drain_events:
                event.low = 0
            if request in self.set_outstanding.get(request.set, []):
                self.set_outstanding[request.set].remove(request)
            if not request.decoded:
                continue
            if request.op == OP_FENCE:
                if request in self.fences:
                    self.fences.remove(request)
                self.epoch_exact = False
                self._forget_all()
                continue
            if request.op == OP_WRITE or request.model_miss:
                self._forget_set(request.set)
            if request.op == OP_WRITE and \
                    request.index > self.max_responded_index:
                request.excluded = True
                uncertain[request.line].append(request)

        # The core finishes every request that left the request FIFO, and
        # the FIFO keeps host order, so the writes that took effect are a
        # prefix of the lost ones.
        for line, writes in uncertain.items():
            values = list(writes[0].previous)
            values.extend(write.data for write in writes)
            self.image[line] = tuple(dict.fromkeys(values))
        if lost:
            self.note("link reset dropped %d outstanding requests" % len(lost))

    def _media_reset(self):
        for record in self.media_outstanding.values():
            record.lost = True
        self.media_outstanding = {}
        self.media_reset_seen = True
        self.counters.unbounded.update(("DRAIN_LINES", "EVICT_LINES"))

    # -------------------------------------------------------------------------
    # APB
    # -------------------------------------------------------------------------

    def apb(self, time, write, address, data, error, line_number=0):
        self._advance(time, line_number)
        self.stats["apb accesses"] += 1
        for domain in ("core", "apb"):
            fall = self.reset_fall[domain]
            if fall is not None and time > fall + APB_RESET_SETTLE_PS:
                self.error("APB access completed while rst_%s_n is asserted"
                           % domain)
        start = max(self.last_apb_end, time - APB_ACCESS_LIMIT_PS)
        self.last_apb_end = time
        reset_inside = any(start < moment <= time
                           for moment in self.core_reset_times)

        name = REGISTERS.get(address)
        if name is None:
            if not error:
                self.error("APB access to unmapped address %03x completed "
                           "without pslverr" % address)
            if not write and data != 0:
                self.error("APB read of unmapped address %03x returned %x, "
                           "expected 0" % (address, data))
            return
        if error:
            self.error("APB access to %s completed with pslverr" % name)
            return

        if write:
            self._apb_write(name, data, reset_inside)
        else:
            self._apb_read(name, data, start, time, reset_inside)

    def _apb_write(self, name, data, reset_inside):
        if name == "CONTROL":
            value = data & CONTROL_MASK
            live = list(self.outstanding.values())
            if value != self.control and live:
                self.error("CONTROL.slice_id changed from %d to %d with %d "
                           "requests outstanding, whose decode the model "
                           "cannot order" % (self.control, value, len(live)))
            self.control = value
            self.control_known = not reset_inside
        elif name == "ECC_INJECT":
            self.ecc_inject = data & ECC_INJECT_MASK
            self.ecc_inject_known = not reset_inside
            self.armed_seen_clear = False
            bits = {self.ecc_inject & 0x3F}
            if self.ecc_inject & ECC_INJECT_DOUBLE:
                bits.add((self.ecc_inject >> 8) & 0x3F)
            flipped = len([bit for bit in bits if bit < 39])
            if self.ecc_inject & ECC_INJECT_ARMED:
                if flipped == 2:
                    self.double_injected = True
                    self._poison_possible()
                elif flipped == 1:
                    self.single_injected = True
        elif name.startswith("POISON"):
            number = int(name[-1])
            value = data & POISON_MASK
            old = self.poison[number]
            if not self.poison_known[number]:
                self.relax_all = True
            elif old & POISON_VALID:
                self.relaxed_sets.add(old & 0x7FF)
            self.poison[number] = value
            self.poison_known[number] = not reset_inside
            if value & POISON_VALID:
                self.relaxed_sets.add(value & 0x7FF)
                self._poison_possible()

    def _poison_possible(self):
        if not self.poison_possible:
            self.note("a frame may be poisoned from here on; DATA_ERR and "
                      "fence MEDIA_ERR are accepted and hit and miss counts "
                      "become ranges")
        self.poison_possible = True
        self._forget_all()
        for request in self.outstanding.values():
            if request.decoded and request.op == OP_FENCE:
                request.statuses.add(STATUS_MEDIA_ERR)
            elif request.decoded:
                request.statuses.add(STATUS_DATA_ERR)

    def _apb_read(self, name, data, start, time, reset_inside):
        self.stats["apb reads"] += 1

        def expect(value):
            if data != value:
                self.error("APB read of %s returned %x, expected %x"
                           % (name, data, value))

        if name == "ID":
            expect(ID_VALUE)
        elif name == "CONTROL":
            if self.control_known:
                expect(self.control)
            self.control = data & CONTROL_MASK
            self.control_known = True
        elif name == "STATUS":
            self._check_status(data)
        elif name == "ECC_INJECT":
            if not self.ecc_inject_known:
                self.ecc_inject = data & ECC_INJECT_MASK
                self.ecc_inject_known = True
                return
            expect_fields = self.ecc_inject & ~ECC_INJECT_ARMED
            if data & ~ECC_INJECT_ARMED != expect_fields:
                expect(self.ecc_inject)
            elif data & ECC_INJECT_ARMED and (
                    not self.ecc_inject & ECC_INJECT_ARMED or
                    self.armed_seen_clear):
                self.error("ECC_INJECT.armed reads 1 after it was cleared")
            elif self.ecc_inject & ECC_INJECT_ARMED and \
                    not data & ECC_INJECT_ARMED:
                self.armed_seen_clear = True
        elif name in self.ecc_last:
            allowed = self.single_injected if name == "ECC_CORRECTED" \
                else self.double_injected
            if not allowed and data != 0:
                self.error("%s reads %d with no such error injected"
                           % (name, data))
            elif data < self.ecc_last[name] and not reset_inside:
                self.error("%s went down from %d to %d"
                           % (name, self.ecc_last[name], data))
            self.ecc_last[name] = data
        elif name.startswith("POISON"):
            number = int(name[-1])
            stored = self.poison[number]
            free = not stored & POISON_VALID
            hardware = self.double_injected and free and \
                data & POISON_VALID and not data & ~POISON_MASK
            if self.poison_known[number] and data != stored and not hardware:
                expect(stored)
            self.poison[number] = data & POISON_MASK
            self.poison_known[number] = True
            if data & POISON_VALID:
                self.relaxed_sets.add(data & 0x7FF)
        elif name in COUNTERS:
            self._check_counter(name, data, start, time, reset_inside)

    def _check_status(self, data):
        if data & ~STATUS_FIELDS:
            self.error("STATUS reads %x with reserved bits set" % data)
        epoch = (data >> 4) & 0xF
        closed = (data >> 8) & 7
        if closed > 4:
            self.error("STATUS shows %d closed epochs outstanding, at most 4 "
                       "allowed" % closed)
        if not self.epoch_exact:
            return
        pending = [fence for fence in self.fences]
        first = self.model_epoch - len(pending)
        allowed = {m % 16 for m in range(first, self.model_epoch + 1)}
        if epoch not in allowed:
            self.error("STATUS shows current epoch %d, expected %s"
                       % (epoch, " or ".join(str(m) for m in sorted(allowed))))
        if not pending and closed != 0:
            self.error("STATUS shows %d closed epochs with every fence "
                       "acknowledged" % closed)

    def _check_counter(self, name, data, start, time, reset_inside):
        if reset_inside:
            self.stats["counter reads unchecked"] += 1
            self.note("%s read across a core reset is not checked" % name)
            return
        low, high = self.counters.bounds(name, start, time)
        if high is not None and high >= COUNTER_LIMIT:
            self.stats["counter reads unchecked"] += 1
            return
        if data < low or (high is not None and data > high):
            if high == low:
                self.error("%s reads %d, expected %d" % (name, data, low))
            else:
                self.error("%s reads %d, expected %d to %s"
                           % (name, data, low,
                              "any higher value" if high is None else high))
            return
        if high == low:
            self.stats["counter reads exact"] += 1
        else:
            self.stats["counter reads in range"] += 1

    # -------------------------------------------------------------------------
    # End of run
    # -------------------------------------------------------------------------

    def finish(self):
        for _, domain in list(self.pending_resets):
            self._settle_resets(self.time, only=domain)
        for request in sorted(self.outstanding.values(), key=lambda r: r.index):
            self.error("request tag %x (op %d, line %x, accepted at %d ps) "
                       "got no response" % (request.tag, request.op,
                                            request.line, request.time))
        if self.media_outstanding:
            self.note("%d media writes were not acknowledged by the end"
                      % len(self.media_outstanding))
        return not self.errors
