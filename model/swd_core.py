from dataclasses import dataclass, field

LANES = 6
SLOTS = 4
QUEUE_ENTRIES = 4
PAIRS_PER_BEAT = 4
CHUNK_POSITIONS = 16
EDGE_LIMIT = 1_000_000


def always(edge):
    return True


@dataclass
class Layer:
    chunks: int               # C
    passes: int               # P
    mask: int
    bitmaps: list             # per lane, the C chunk values of one pass
    nonzeros: list            # per lane, the N weight bytes of one pass
    acts: list                # C x P chunks of 16 activation bytes

    def enabled(self, lane):
        return (self.mask >> lane) & 1 == 1

    def count(self, lane):
        return sum(bin(value).count("1") for value in self.bitmaps[lane])

    def total(self):
        return self.chunks * self.passes


@dataclass
class Beat:
    lane: int
    chunk: int                # chunk of the layer's stream
    pairs: list               # (weight, activation) in slot order
    last: bool
    fired: int                # edge of the loop cycle
    taken: int = -1


@dataclass
class Run:
    start: int
    done: int = -1
    beats: list = field(default_factory=list)      # in the order taken
    fires: list = field(default_factory=list)      # (edge, lane, chunk, finishing)
    accepted: list = field(default_factory=list)   # write edge of each stream chunk
    freed: list = field(default_factory=list)      # free edge of each layer chunk
    max_queue: int = 0
    room_low: int = 0                              # lane edges with the room flag low

    def lane_beats(self, lane):
        return sorted((beat for beat in self.beats if beat.lane == lane), key=lambda beat: beat.fired)

    def pair_count(self):
        return sum(len(beat.pairs) for beat in self.beats)

    def span(self):
        edges = [beat.taken for beat in self.beats if beat.pairs]
        if not edges:
            return 0
        return max(edges) - min(edges) + 1

    def rate_milli(self):
        span = self.span()
        if span == 0:
            return 0
        return 1_000_000 * self.pair_count() // span


def simulate(layer, start=SLOTS, act_valid=always, pair_ready=always, trailing=(), refill_same_edge=False):
    stream = list(layer.acts) + list(trailing)
    total = layer.total()
    enabled = [lane for lane in range(LANES) if layer.enabled(lane)]
    run = Run(start=start)

    # WINDOW
    data = [None] * SLOTS
    source = [-1] * SLOTS                          # stream index held by each slot
    present = [False] * SLOTS
    finished = [[False] * SLOTS for _ in range(LANES)]
    head = 0
    write = 0
    act_ready = True
    freed = 0
    running = False
    offered = 0

    # LANES
    active = [False] * LANES
    slot = [0] * LANES
    chunk = [0] * LANES
    bits = [0] * LANES
    pointer = [0] * LANES
    fresh = [False] * LANES
    copy = [None] * LANES
    select = [None] * LANES
    queue = [[] for _ in range(LANES)]
    room = [True] * LANES

    edge = 0
    while True:
        if edge > EDGE_LIMIT:
            raise RuntimeError(f"layer did not complete within {EDGE_LIMIT} edges")
        ready = pair_ready(edge)

        # OUTPUT QUEUES
        for lane in range(LANES):
            entries = queue[lane]
            if ready and entries:
                beat = entries.pop(0)
                beat.taken = edge
                run.beats.append(beat)
            if select[lane] is not None:
                entries.append(select[lane])
            if len(entries) > QUEUE_ENTRIES:
                raise AssertionError(f"lane {lane} output queue overflow at edge {edge}")
            run.max_queue = max(run.max_queue, len(entries))

        # CONSUMPTION LOOPS
        next_select = [None] * LANES
        finishing = []
        for lane in enabled:
            current = slot[lane]
            if not active[lane] or not present[current] or finished[lane][current] or not room[lane]:
                continue
            g = chunk[lane]
            if source[current] != g:
                raise AssertionError(f"lane {lane} slot {current} holds chunk {source[current]}, expected {g}")
            if fresh[lane]:
                copy[lane] = data[current]
                fresh[lane] = False

            remaining = bits[lane]
            positions = []
            while remaining and len(positions) < PAIRS_PER_BEAT:
                lowest = remaining & -remaining
                positions.append(lowest.bit_length() - 1)
                remaining ^= lowest
            base = pointer[lane]
            pairs = [(layer.nonzeros[lane][base + j], copy[lane][p]) for j, p in enumerate(positions)]
            pointer[lane] = base + len(positions)
            done = remaining == 0
            pass_end = done and g % layer.chunks == layer.chunks - 1
            run.fires.append((edge, lane, g, done))
            if pairs or pass_end:
                next_select[lane] = Beat(lane, g, pairs, pass_end, edge)

            if not done:
                bits[lane] = remaining
                continue
            finishing.append((lane, current))
            chunk[lane] = g + 1
            if pass_end:
                pointer[lane] = 0
            if g + 1 == total:
                active[lane] = False
            else:
                slot[lane] = (current + 1) % SLOTS
                bits[lane] = layer.bitmaps[lane][(g + 1) % layer.chunks]
                fresh[lane] = True

        # SLOT FREE
        next_present = list(present)
        if running and present[head] and freed < total and all(finished[lane][head] for lane in enabled):
            next_present[head] = False
            for lane in range(LANES):
                finished[lane][head] = False
            run.freed.append(edge)
            freed += 1
            head = (head + 1) % SLOTS
        for lane, current in finishing:
            finished[lane][current] = True

        # SLOT WRITE
        writable = (not next_present[write]) if refill_same_edge else act_ready
        if act_valid(edge) and offered < len(stream) and writable:
            if next_present[write]:
                raise AssertionError(f"slot {write} written while present at edge {edge}")
            data[write] = stream[offered]
            source[write] = offered
            next_present[write] = True
            run.accepted.append(edge)
            offered += 1
            write = (write + 1) % SLOTS
        present = next_present
        act_ready = not present[write]

        # ROOM FLAGS
        select = next_select
        for lane in range(LANES):
            room[lane] = len(queue[lane]) + (select[lane] is not None) <= 2
            if not room[lane]:
                run.room_low += 1

        # START
        if edge == start:
            running = True
            freed = 0
            for lane in enabled:
                active[lane] = True
                slot[lane] = head
                chunk[lane] = 0
                bits[lane] = layer.bitmaps[lane][0]
                pointer[lane] = 0
                fresh[lane] = True

        # COMPLETION
        idle = not any(active) and not any(queue) and all(beat is None for beat in select)
        if running and edge > start and freed == total and idle:
            run.done = edge
            return run
        edge += 1
