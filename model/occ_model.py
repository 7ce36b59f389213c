# Anguilla-OCC cycle model

from collections import deque
from dataclasses import dataclass, field
from functools import lru_cache

COLUMNS = 240
PICTURE_WIDTH = 1920
PICTURE_HEIGHT = 1080
ROW_SLOTS = 4
WINDOW_SLOTS = 16
WINDOW_BEATS = 32
PASS_CYCLES = 16
MASK_COMPLETE = 30
QUEUE_ENTRIES = 4
VERTICAL_REACH = 5
RESET_CYCLES = 2
REVISIONS = ("base", "eco")

KIND_VECTOR = 0
KIND_CONFIG = 1

# Axes: offsets (row, column) of a and b, normal when a or b is foreground
AXES = (
    ((0, -1), (0, 1), 0, 4),
    ((-1, 0), (1, 0), 6, 2),
    ((-1, -1), (1, 1), 7, 3),
    ((-1, 1), (1, -1), 5, 1),
)

# Normal codes E, NE, N, NW, W, SW, S, SE as (nx, ny), y growing south
DIRECTIONS = ((1, 0), (1, -1), (0, -1), (-1, -1), (-1, 0), (-1, 1), (0, 1), (1, 1))


def luma(frame, x, y):
    h = (x * 40503 + y * 31161 + frame * 23130) % 65536
    return (h ^ (h >> 7)) % 256


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


# Stream beats

def vector_beat(vx, vy, err):
    payload = (vx & 0x7FF) | (vy & 0x7FF) << 11 | (err & 0x3FF) << 22
    return KIND_VECTOR << 32 | payload


def config_beat(phase, edge_threshold, height, luma_frame, band_threshold=0):
    payload = phase | edge_threshold << 4 | height << 12 | luma_frame << 20 | band_threshold << 24
    return KIND_CONFIG << 32 | payload


def decode_vector(payload):
    return (to_signed(payload, 11), to_signed(payload >> 11, 11), payload >> 22 & 0x3FF)


@dataclass(frozen=True)
class Config:
    phase: int
    edge_threshold: int
    height: int
    luma_frame: int

    @classmethod
    def from_payload(cls, payload):
        return cls(payload & 0xF, payload >> 4 & 0xFF, payload >> 12 & 0xFF, payload >> 20 & 0xF)


def request_address(frame, ty, tx):
    return frame << 20 | ty << 13 | tx << 6


# Classification

@dataclass
class Block:
    row: int
    column: int
    config: Config
    klass: int = 0
    normal: int = 0
    width: int = 0
    mask: int = 0
    windows: tuple = ()
    detail: dict = field(default_factory=dict)

    @property
    def band(self):
        return self.klass >= 2

    def result(self):
        return (self.mask | self.column << 64 | self.row << 72 | self.klass << 80
                | self.normal << 82 | self.width << 85 | self.config.luma_frame << 92)


@lru_cache(maxsize=4096)
def window_pixels(frame, ty, tx):
    return tuple(tuple(luma(frame, 16 * tx + x, 16 * ty + y) for x in range(16)) for y in range(16))


def frame_positions(column, row, vector, phase):
    x0 = 8 * column
    y0 = 8 * row
    previous = (x0 - ((phase * vector[0] + 32) >> 6), y0 - ((phase * vector[1] + 32) >> 6))
    following = (x0 + (((16 - phase) * vector[0] + 32) >> 6), y0 + (((16 - phase) * vector[1] + 32) >> 6))
    return previous, following


def place_window(foreground, background):
    tx = clamp(foreground[0] + 4, 0, PICTURE_WIDTH - 1) >> 4
    ty = clamp(foreground[1] + 4, 0, PICTURE_HEIGHT - 1) >> 4
    fg_x = foreground[0] - 16 * tx
    fg_y = foreground[1] - 16 * ty
    bg_x = background[0] - 16 * tx
    bg_y = clamp(background[1] - 16 * ty, fg_y - VERTICAL_REACH, fg_y + VERTICAL_REACH)
    return (ty, tx), ((fg_x, fg_y), (bg_x, bg_y))


def band_pixels(normal, width):
    nx, ny = DIRECTIONS[normal]
    for py in range(8):
        for px in range(8):
            distance = nx * (2 * px - 7) + ny * (2 * py - 7)
            if 0 < distance <= 2 * width:
                yield px, py


def patch_sad(previous, following, previous_offset, following_offset, px, py, clamps):
    total = 0
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            previous_x = previous_offset[0] + px + dx
            previous_y = previous_offset[1] + py + dy
            following_x = following_offset[0] + px + dx
            following_y = following_offset[1] + py + dy
            if not (0 <= previous_x <= 15 and 0 <= following_x <= 15):
                clamps["x"] += 1
            if not (0 <= previous_y <= 15 and 0 <= following_y <= 15):
                clamps["y"] += 1
            earlier = previous[clamp(previous_y, 0, 15)][clamp(previous_x, 0, 15)]
            later = following[clamp(following_y, 0, 15)][clamp(following_x, 0, 15)]
            total += abs(earlier - later)
    return total


def classify(grid, row, column, config):
    """Classify one block from its 3x3 neighbourhood of (vx, vy, err)."""
    block = Block(row, column, config)

    # Pick the axis
    differences = []
    for (a_row, a_column), (b_row, b_column), _, _ in AXES:
        a = grid[a_row + 1][a_column + 1]
        b = grid[b_row + 1][b_column + 1]
        differences.append(abs(a[0] - b[0]) + abs(a[1] - b[1]))
    axis = max(range(4), key=lambda index: (differences[index], -index))
    block.detail["differences"] = differences
    block.detail["axis"] = axis
    if differences[axis] <= config.edge_threshold:
        return block

    # Pick the foreground side
    (a_row, a_column), (b_row, b_column), a_normal, b_normal = AXES[axis]
    a = grid[a_row + 1][a_column + 1]
    b = grid[b_row + 1][b_column + 1]
    a_foreground = a[2] <= b[2]
    foreground, background = (a, b) if a_foreground else (b, a)
    normal = a_normal if a_foreground else b_normal
    block.detail["foreground_side"] = "a" if a_foreground else "b"
    block.detail["errors"] = (a[2], b[2])
    block.detail["vectors"] = (foreground[:2], background[:2])

    # Project onto the normal
    nx, ny = DIRECTIONS[normal]
    projection = nx * (foreground[0] - background[0]) + ny * (foreground[1] - background[1])
    if normal % 2:
        projection = (3 * projection) >> 2
    factor = 16 - config.phase if projection > 0 else config.phase
    width = min(63, (abs(projection) * factor) >> 6)
    block.detail["projection"] = projection
    block.normal = normal
    if width == 0:
        block.klass = 1
        return block
    block.width = width
    block.klass = 2 if projection > 0 else 3

    # Place the windows of both frames
    fg_previous, fg_next = frame_positions(column, row, foreground, config.phase)
    bg_previous, bg_next = frame_positions(column, row, background, config.phase)
    previous_tile, previous_offsets = place_window(fg_previous, bg_previous)
    next_tile, next_offsets = place_window(fg_next, bg_next)
    previous_frame = config.luma_frame
    next_frame = (config.luma_frame + 1) % 16
    block.windows = ((previous_frame,) + previous_tile, (next_frame,) + next_tile)
    block.detail["spread"] = (bg_previous[1] - fg_previous[1], bg_next[1] - fg_next[1])
    block.detail["offsets"] = (previous_offsets, next_offsets)
    block.detail["anchors"] = ((fg_previous[0] + 4, fg_previous[1] + 4), (fg_next[0] + 4, fg_next[1] + 4))

    # Match both patches of every band pixel
    previous = window_pixels(previous_frame, *previous_tile)
    following = window_pixels(next_frame, *next_tile)
    clamps = {"x": 0, "y": 0}
    mask = 0
    for px, py in band_pixels(normal, width):
        sads = [patch_sad(previous, following, previous_offsets[side], next_offsets[side], px, py, clamps)
                for side in (0, 1)]
        if sads[0] <= sads[1]:
            mask |= 1 << (8 * py + px)
    block.mask = mask
    block.detail["clamps"] = clamps
    return block


# Pipeline

@dataclass
class Descriptor:
    config: Config
    row: int
    first: bool
    last: bool


@dataclass
class Entry:
    block: Block
    complete_from: int


class Core:
    """Every core_clk register of the block, as reset clears it."""

    def __init__(self):
        # Ingress
        self.vec_ready = False
        self.buffer = deque()
        self.frame_open = False
        self.config = None
        self.band_threshold = 0
        self.row_count = 0
        self.column = 0
        self.fill_slot = 0
        self.newest_slot = None
        self.words = [[None] * 256 for _ in range(ROW_SLOTS)]
        self.descriptors = [None] * ROW_SLOTS

        # Row reader and front end (N, M, E, B, D)
        self.head = 0
        self.reader_column = None
        self.reader_phase = 0
        self.stages = [None, None, None, None, None]

        # Window tags
        self.tags = {"previous": [None] * WINDOW_SLOTS, "next": [None] * WINDOW_SLOTS}
        self.victims = {"previous": 0, "next": 0}
        self.last_luma_frame = None
        self.pass_start = None

        # Fetch
        self.request_valid = False
        self.request = None
        self.response_ready = False
        self.beats_taken = 0
        self.tag_write = None

        # Results
        self.queue = deque()
        self.output = None

    def row_ready(self, slot):
        descriptor = self.descriptors[slot]
        if descriptor is None:
            return False
        return descriptor.last or self.descriptors[(slot + 1) % ROW_SLOTS] is not None

    def neighbourhood(self, column):
        descriptor = self.descriptors[self.head]
        centre = self.words[self.head][column]
        grid = []
        for row_offset in (-1, 0, 1):
            outside_row = (row_offset < 0 and descriptor.first) or (row_offset > 0 and descriptor.last)
            slot = (self.head + row_offset) % ROW_SLOTS
            line = []
            for column_offset in (-1, 0, 1):
                neighbour_column = column + column_offset
                if outside_row or not 0 <= neighbour_column < COLUMNS:
                    line.append(centre)
                else:
                    line.append(self.words[slot][neighbour_column])
            grid.append(line)
        return grid

    def idle(self, cycle):
        passing = self.pass_start is not None and cycle - self.pass_start < MASK_COMPLETE
        return not (self.buffer or any(self.descriptors) or self.reader_column is not None
                    or any(self.stages) or self.request_valid or self.response_ready
                    or self.tag_write or passing or self.queue or self.output is not None)


class Source:
    def __init__(self, beats):
        self.beats = beats
        self.index = 0
        self.cycles = []
        self.offer_from = beats[0][0] + 1 if beats else None

    def offered(self, cycle):
        if self.index < len(self.beats) and cycle >= self.offer_from:
            return self.beats[self.index][1]
        return None

    def transferred(self, cycle):
        self.cycles.append(cycle)
        self.index += 1
        if self.index < len(self.beats):
            self.offer_from = cycle + self.beats[self.index][0] + 1

    @property
    def done(self):
        return self.index >= len(self.beats)


class Responder:
    def __init__(self, latency):
        self.latency = latency
        self.offer_from = None
        self.sent = 0

    def offered(self, cycle):
        return self.offer_from is not None and cycle >= self.offer_from

    def accepted_request(self, cycle):
        self.offer_from = cycle + self.latency
        self.sent = 0

    def transferred(self, cycle):
        self.sent += 1
        self.offer_from = cycle + 1 if self.sent < WINDOW_BEATS else None

    def drop(self):
        self.offer_from = None


def ready_at(pattern, cycle):
    period, low = pattern
    return not (period and cycle % period < low)


@dataclass
class Case:
    name: str
    summary: str
    beats: list
    latency: int = 16
    request_ready: tuple = (0, 0)
    result_ready: tuple = (0, 0)
    core_resets: tuple = ()
    memory_reset: tuple = (0, 0)
    figure_blocks: int = 0


@dataclass
class Trace:
    results: list = field(default_factory=list)
    requests: list = field(default_factory=list)
    fills: list = field(default_factory=list)
    decisions: list = field(default_factory=list)
    passes: list = field(default_factory=list)
    stalls: list = field(default_factory=list)
    events: list = field(default_factory=list)
    counters: dict = field(default_factory=dict)
    beat_cycles: list = field(default_factory=list)
    packets: list = field(default_factory=list)
    first_vector: int = None
    source_held: bool = False
    last_cycle: int = 0

    def count(self, name, amount=1):
        self.counters[name] = self.counters.get(name, 0) + amount


class ModelError(Exception):
    pass


def simulate(case, cycle_limit=1_000_000, stuck_limit=5000, revision="base"):
    """Run a case on one revision of the block and return its port traces."""
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision}")
    trace = Trace()
    source = Source(case.beats)
    trace.beat_cycles = source.cycles
    responder = Responder(case.latency)
    core = Core()
    resets = sorted(case.core_resets)
    last_reset_end = max((start + length + RESET_CYCLES for start, length in resets), default=RESET_CYCLES)
    quiet = 0

    cycle = 0
    while cycle < cycle_limit:
        cycle += 1

        # Hold the core in reset from the cycle after R to R + N + 2
        in_reset = cycle <= RESET_CYCLES
        for start, length in resets:
            if start < cycle <= start + length + RESET_CYCLES:
                in_reset = True
        if in_reset:
            if cycle > RESET_CYCLES and not core.idle(cycle):
                trace.events.append((cycle, "core reset"))
            core = Core()
            responder.drop()
            continue

        progress = step(core, cycle, source, responder, case, trace, revision)
        quiet = 0 if progress else quiet + 1
        if source.done and core.idle(cycle) and cycle > last_reset_end:
            trace.last_cycle = cycle
            return trace
        if quiet > stuck_limit and cycle > last_reset_end:
            raise ModelError(f"{case.name}: no progress since cycle {cycle - quiet}, "
                             f"beat {source.index} of {len(case.beats)}, descriptors {core.descriptors}")
    raise ModelError(f"{case.name}: still running at cycle {cycle_limit}")


def step(core, cycle, source, responder, case, trace, revision="base"):
    """Advance every register by one core_clk cycle."""

    # Sample the handshakes at this edge
    offered = source.offered(cycle)
    vec_transfer = core.vec_ready and offered is not None
    request_transfer = core.request_valid and ready_at(case.request_ready, cycle)
    response_transfer = core.response_ready and responder.offered(cycle)
    result_ready = ready_at(case.result_ready, cycle)
    result_transfer = core.output is not None and result_ready

    # Count the queue filling up behind a pass or a fill
    if len(core.queue) >= QUEUE_ENTRIES:
        if core.pass_start is not None and cycle - core.pass_start < MASK_COMPLETE:
            trace.count("queue_full_during_pass")
    if len(core.queue) >= QUEUE_ENTRIES - 1 and core.output is not None and core.response_ready:
        trace.count("queue_held_during_fill")

    # Decide the block in D
    # The band threshold revision takes a band narrower than the threshold
    # like a block without a band, with a mask of 0.
    block = core.stages[-1]
    windowless = (revision == "eco" and block is not None and block.band
                  and block.width < core.band_threshold)
    windowed = block is not None and block.band and not windowless
    taken = False
    new_entry = None
    new_request = None
    clear_tags = False
    decided = False
    if block is not None:
        passing = core.pass_start is not None and 1 <= cycle - core.pass_start < PASS_CYCLES
        fetching = core.request_valid or core.response_ready or core.tag_write is not None
        full = len(core.queue) >= QUEUE_ENTRIES
        if passing or fetching or full:
            if full:
                trace.count("queue_full_waits")
                block.detail["queue_wait"] = True
        else:
            # A frame number names a new picture after 16 input frames, so any
            # decision with another luma_frame than the one before empties the
            # window store, windowless decisions included.
            decided = True
            clear_tags = core.last_luma_frame != block.config.luma_frame
            if clear_tags:
                trace.count("tag_clears")
                trace.events.append((cycle, f"tags cleared for luma_frame {block.config.luma_frame}"))
            if windowless:
                taken = True
                block.mask = 0
                new_entry = Entry(block, cycle + 1)
                trace.decisions.append((cycle, block, "windowless"))
            elif not block.band:
                taken = True
                new_entry = Entry(block, cycle + 1)
                trace.decisions.append((cycle, block, "taken"))
            else:
                previous_window, next_window = block.windows
                previous_hit = not clear_tags and previous_window in core.tags["previous"]
                next_hit = not clear_tags and next_window in core.tags["next"]
                if previous_hit and next_hit:
                    taken = True
                    new_entry = Entry(block, cycle + MASK_COMPLETE)
                    trace.decisions.append((cycle, block, "hit"))
                    trace.passes.append((cycle, block))
                elif not previous_hit:
                    new_request = ("previous", previous_window)
                    trace.decisions.append((cycle, block, "miss previous"))
                else:
                    new_request = ("next", next_window)
                    trace.decisions.append((cycle, block, "miss next"))
    enabled = block is None or taken
    if not enabled:
        trace.stalls.append((cycle, block, tuple(core.stages[:-1]), core.descriptors[core.head],
                             core.reader_column, core.reader_phase))

    # Run the row reader and move the front end
    releases = []
    finished = None
    if enabled:
        if core.reader_column is None:
            if core.row_ready(core.head):
                core.reader_column = 0
                core.reader_phase = 1
            elif core.descriptors[core.head] is not None and trace.source_held:
                trace.count("reader_waits")
        elif core.reader_phase < 3:
            core.reader_phase += 1
        else:
            descriptor = core.descriptors[core.head]
            column = core.reader_column
            grid = core.neighbourhood(column)
            finished = classify(grid, descriptor.row, column, descriptor.config)
            finished.detail["first"] = descriptor.first
            finished.detail["last"] = descriptor.last
            if column < COLUMNS - 1:
                core.reader_column = column + 1
                core.reader_phase = 0
            else:
                if not descriptor.first:
                    releases.append((core.head - 1) % ROW_SLOTS)
                if descriptor.last:
                    releases.append(core.head)
                core.head = (core.head + 1) % ROW_SLOTS
                core.reader_column = None
        core.stages = [finished] + core.stages[:-1]

    # Take the head beat of the skid buffer
    if core.buffer:
        beat = core.buffer[0]
        kind = beat >> 32
        payload = beat & 0xFFFFFFFF
        take = True
        if kind == KIND_CONFIG:
            if core.newest_slot is not None and core.descriptors[core.newest_slot] is not None:
                core.descriptors[core.newest_slot].last = True
            core.config = Config.from_payload(payload)
            core.band_threshold = payload >> 24 & 7
            core.frame_open = True
            core.row_count = 0
            core.column = 0
            core.newest_slot = None
            trace.packets.append((cycle, core.config))
        elif kind != KIND_VECTOR or not core.frame_open or core.row_count >= core.config.height:
            trace.count("dropped_beats")
            if kind != KIND_VECTOR:
                if not core.frame_open:
                    state = "closed"
                elif core.row_count >= core.config.height:
                    state = "complete"
                else:
                    state = "open"
                trace.count(f"dropped_kind_{kind}_{state}")
        elif core.descriptors[core.fill_slot] is None:
            core.words[core.fill_slot][core.column] = decode_vector(payload)
            core.column += 1
            if core.column == COLUMNS:
                row = core.row_count
                core.descriptors[core.fill_slot] = Descriptor(core.config, row, row == 0,
                                                              row == core.config.height - 1)
                core.newest_slot = core.fill_slot
                core.fill_slot = (core.fill_slot + 1) % ROW_SLOTS
                core.row_count += 1
                core.column = 0
        else:
            take = False
        if take:
            core.buffer.popleft()
    if offered is not None and not core.vec_ready:
        trace.count("source_waits")
        trace.source_held = True
    if vec_transfer:
        core.buffer.append(offered)
        source.transferred(cycle)
        if trace.first_vector is None and offered >> 32 == KIND_VECTOR:
            trace.first_vector = cycle
    core.vec_ready = len(core.buffer) < 2

    # Release the reader's slots
    for slot in releases:
        core.descriptors[slot] = None
        if core.newest_slot == slot:
            core.newest_slot = None

    # Write a finished fill's tag
    if core.tag_write is not None:
        pair, tag = core.tag_write
        core.tags[pair][core.victims[pair]] = tag
        core.victims[pair] = (core.victims[pair] + 1) % WINDOW_SLOTS
        core.tag_write = None

    # Move the request and its return beats
    if request_transfer:
        pair, tag = core.request
        trace.requests.append((cycle, request_address(*tag)))
        trace.fills.append({"request": cycle, "pair": pair, "tag": tag, "beats": []})
        core.request_valid = False
        core.response_ready = True
        core.beats_taken = 0
        responder.accepted_request(cycle)
    elif core.request_valid:
        trace.count("request_waits")
    if response_transfer:
        trace.fills[-1]["beats"].append(cycle)
        responder.transferred(cycle)
        core.beats_taken += 1
        if core.beats_taken == WINDOW_BEATS:
            core.response_ready = False
            core.tag_write = core.request
    if clear_tags:
        core.tags = {"previous": [None] * WINDOW_SLOTS, "next": [None] * WINDOW_SLOTS}
        core.victims = {"previous": 0, "next": 0}
    if decided:
        core.last_luma_frame = block.config.luma_frame
    if new_request is not None:
        core.request_valid = True
        core.request = new_request
    if taken and windowed:
        core.pass_start = cycle

    # Move the result queue and the output register
    if result_transfer:
        trace.results.append((cycle, core.output))
    elif core.output is not None:
        trace.count("result_waits")
    head_complete = core.queue and core.queue[0].complete_from <= cycle
    if head_complete and (core.output is None or result_transfer):
        core.output = core.queue.popleft().block.result()
    elif result_transfer:
        core.output = None
    if new_entry is not None:
        core.queue.append(new_entry)

    return (vec_transfer or request_transfer or response_transfer or result_transfer
            or finished is not None or taken or new_request is not None)


def event_lines(trace):
    """List decisions, transfers and resets in cycle order, for debugging a mismatch."""
    lines = [(cycle, f"packet {config}") for cycle, config in trace.packets]
    lines += [(cycle, text) for cycle, text in trace.events]
    for cycle, block, outcome in trace.decisions:
        lines.append((cycle, f"decide row {block.row} column {block.column} class {block.klass} "
                             f"normal {block.normal} width {block.width} windows {block.windows} {outcome}"))
    for fill in trace.fills:
        lines.append((fill["request"], f"request {fill['pair']} {fill['tag']}, beats at "
                                       f"{fill['beats'][:1]} to {fill['beats'][-1:]}"))
    for cycle, data in trace.results:
        lines.append((cycle, f"result {data:024x}"))
    return [f"{cycle:7d} {text}" for cycle, text in sorted(lines, key=lambda line: line[0])]


def figure(case, trace):
    """Cycles per block from the first vector beat to the last result."""
    if not case.figure_blocks or not trace.results:
        return None
    return (trace.results[-1][0] - trace.first_vector) / case.figure_blocks


def statistics(trace):
    """Band share and misses per band block of the decided blocks."""
    blocks = [block for _, block, outcome in trace.decisions if outcome in ("taken", "hit", "windowless")]
    band = [block for block in blocks if block.band]
    misses = sum(1 for _, _, outcome in trace.decisions if outcome.startswith("miss"))
    return {
        "blocks": len(blocks),
        "band_blocks": len(band),
        "windowless_blocks": sum(1 for _, _, outcome in trace.decisions if outcome == "windowless"),
        "band_share": len(band) / len(blocks) if blocks else 0.0,
        "misses": misses,
        "misses_per_band_block": misses / len(band) if band else 0.0,
    }
