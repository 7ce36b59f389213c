# Anguilla-OCC test cases

import random

from occ_model import COLUMNS, Case, config_beat, request_address, simulate, statistics, vector_beat

BACKGROUND = (8, -4, 150)


class Stream:
    def __init__(self):
        self.beats = []

    def packet(self, phase, edge_threshold, height, luma_frame, gap=0, band_threshold=0):
        self.beats.append((gap, config_beat(phase, edge_threshold, height, luma_frame, band_threshold)))

    def rows(self, field, gaps=None):
        for row in field:
            for vector in row:
                gap = gaps() if gaps else 0
                self.beats.append((gap, vector_beat(*vector)))

    def vectors(self, vectors, gap=0):
        for vector in vectors:
            self.beats.append((gap, vector_beat(*vector)))

    def raw(self, beat, gap=0):
        self.beats.append((gap, beat))


def blank(rows, background=BACKGROUND):
    return [[background] * COLUMNS for _ in range(rows)]


def paint(field, top, left, bottom, right, vector):
    for row in range(max(top, 0), min(bottom, len(field))):
        for column in range(max(left, 0), min(right, COLUMNS)):
            field[row][column] = vector


def offset(vector, dx, dy, err):
    return (vector[0] + dx, vector[1] + dy, err)


def settle(stream, latency, revision="base"):
    """Hold the source back until every block sent so far has left, with beats of an unknown kind."""
    probe = simulate(Case("probe", "", list(stream.beats), latency=latency), revision=revision)
    cycles = probe.last_cycle - probe.beat_cycles[-1] + 8
    while cycles > 0:
        gap = min(cycles, 4000)
        stream.raw(0x2_0000_0000, gap=gap)
        cycles -= gap + 1


# Sustained workload

def workload_field(rows, seed):
    generator = random.Random(seed)
    pan = (12, -6)
    field = []
    for row in range(rows):
        line = []
        for column in range(COLUMNS):
            drift = column // 60
            line.append((pan[0] + drift + generator.randint(-1, 1),
                         pan[1] + generator.randint(-1, 1),
                         generator.randint(110, 170)))
        field.append(line)

    # Lay foreground objects over the pan
    objects = [
        (1, 12, 5, 60, (-52, 28)),
        (2, 110, 6, 150, (40, -36)),
        (6, 170, 10, 224, (60, 20)),
        (8, 30, 12, 76, (-36, -44)),
        (10, 128, 14, 170, (28, 48)),
    ]
    for top, left, bottom, right, (vx, vy) in objects:
        for row in range(top, min(bottom, rows)):
            for column in range(left, right):
                field[row][column] = (vx + generator.randint(-1, 1), vy + generator.randint(-1, 1),
                                      generator.randint(20, 60))
    return field


def workload():
    rows = 14
    stream = Stream()
    stream.packet(phase=6, edge_threshold=16, height=rows, luma_frame=1)
    stream.rows(workload_field(rows, seed=1))
    return Case("workload", "sustained workload, foreground objects over a panning background",
                stream.beats, latency=16, figure_blocks=rows * COLUMNS)


# Core resets during window fills

def reset_core():
    latency = 12
    result_ready = (7, 2)
    lengths = (5, 9, 3)
    stream = Stream()

    # Open a frame with band blocks well inside row 0
    field = blank(3)
    paint(field, 0, 100, 2, 112, (56, 32, 30))
    stream.packet(phase=8, edge_threshold=12, height=3, luma_frame=4)
    stream.rows(field)

    resets = []
    segments = [
        {"beats_before_reset": 0, "phase": 4, "luma_frame": 9},
        {"beats_before_reset": 10, "phase": 12, "luma_frame": 2},
        {"beats_before_reset": 31, "phase": 8, "luma_frame": 2},
    ]
    for index, segment in enumerate(segments):
        case = Case("reset_core", "", list(stream.beats), latency=latency, result_ready=result_ready,
                    core_resets=tuple(resets))
        trace = simulate(case)
        after = resets[-1][0] + resets[-1][1] if resets else 0
        fills = [fill for fill in trace.fills if fill["request"] > after]
        fill = fills[1] if index == 0 else fills[0]
        wanted = segment["beats_before_reset"]
        start = fill["request"] + latency // 2 if wanted == 0 else fill["beats"][wanted - 1]
        if trace.beat_cycles[-1] >= start:
            raise ValueError("reset_core: beats still flowing at the reset")
        length = lengths[index]
        resets.append((start, length))

        # Offer the packet exactly when vec_ready is first high again
        gap = start + length + 4 - trace.beat_cycles[-1] - 1
        field = blank(2)
        field[0][0] = (48, -40, 20)
        paint(field, 0, 60, 1, 66, (-40, 44, 25))
        stream.packet(phase=segment["phase"], edge_threshold=12, height=2,
                      luma_frame=segment["luma_frame"], gap=gap)
        stream.rows(field)

    # Finish with a full frame after the last reset
    field = blank(3)
    paint(field, 1, 20, 2, 40, (-44, 36, 30))
    stream.packet(phase=10, edge_threshold=12, height=3, luma_frame=7)
    stream.rows(field)
    return Case("reset_core", "core resets after 0, 10 and 31 return beats of a fill",
                stream.beats, latency=latency, result_ready=result_ready, core_resets=tuple(resets))


# Memory reset with core traffic

def reset_mem():
    stream = Stream()

    # Stall the reader on a band run while a slow source fills every slot
    field = blank(2)
    paint(field, 0, 40, 1, 60, (40, 40, 30))
    stream.packet(phase=5, edge_threshold=12, height=2, luma_frame=11)
    stream.rows(field, gaps=lambda: 5)
    field = blank(2)
    paint(field, 1, 150, 2, 154, (-48, 8, 40))
    stream.packet(phase=9, edge_threshold=12, height=2, luma_frame=11, gap=5)
    stream.rows(field, gaps=lambda: 5)

    # Resume behind vec_ready, so the reader then waits for the source
    field = blank(2)
    paint(field, 0, 200, 2, 204, (36, -44, 30))
    stream.packet(phase=12, edge_threshold=12, height=2, luma_frame=12, gap=5)
    stream.rows(field, gaps=lambda: 5)
    return Case("reset_mem", "mem_clk reset in mid-traffic, a slow vector source held by vec_ready",
                stream.beats, latency=16, memory_reset=(3000, 6))


# Back-pressure on both outputs

def backpressure():
    stream = Stream()
    field = blank(3)
    paint(field, 0, 10, 2, 30, (48, -32, 30))
    paint(field, 1, 120, 3, 128, (-40, -40, 20))
    paint(field, 2, 200, 3, 220, (36, 44, 30))
    stream.packet(phase=9, edge_threshold=12, height=3, luma_frame=13)
    stream.rows(field)
    return Case("backpressure", "result and request ready patterns, queue full during passes and fills",
                stream.beats, latency=3, request_ready=(11, 7), result_ready=(20, 19))


# Frame sequencing

def frames():
    stream = Stream()

    # One row longer than its height, band blocks in the last row
    field = blank(4)
    paint(field, 2, 40, 3, 52, (-44, 40, 30))
    paint(field, 0, 200, 1, 204, (40, 8, 30))
    stream.packet(phase=4, edge_threshold=12, height=3, luma_frame=2)
    stream.rows(field)

    # Closed early by a packet inside row 2
    field = blank(3)
    paint(field, 1, 80, 2, 86, (48, 44, 30))
    stream.packet(phase=12, edge_threshold=20, height=4, luma_frame=3)
    stream.rows(field[:2])
    stream.vectors(field[2][:100])
    stream.raw(0x2_0000_0000 | 0x1234)

    # Packet B, row B0, packet C, row C0
    field = blank(1)
    paint(field, 0, 81, 1, 85, (48, 44, 20))
    stream.packet(phase=8, edge_threshold=12, height=5, luma_frame=3)
    stream.rows(field)
    field = blank(2)
    paint(field, 0, 100, 1, 104, (-40, 36, 30))
    stream.packet(phase=0, edge_threshold=8, height=2, luma_frame=5)
    stream.rows(field)

    # Height 1 with extra beats, then height 0
    field = blank(1)
    paint(field, 0, 30, 1, 33, (40, -40, 30))
    stream.packet(phase=15, edge_threshold=12, height=1, luma_frame=6)
    stream.rows(field)
    stream.vectors([(100, 100, 10)] * 30)
    stream.packet(phase=3, edge_threshold=12, height=0, luma_frame=7)
    stream.vectors([(100, 100, 10)] * 50)
    stream.raw(0xF_FFFF_FFFF)

    # Close with a normal frame
    field = blank(2)
    paint(field, 1, 150, 2, 160, (-36, -40, 30))
    stream.packet(phase=6, edge_threshold=12, height=2, luma_frame=7)
    stream.rows(field)
    return Case("frames", "back-to-back frames, early and late packets, heights 1 and 0",
                stream.beats, latency=8)


# Vertical reach, window clamp and picture borders

def reach():
    stream = Stream()
    field = blank(4, background=(0, 0, 150))

    # Vertical spreads of 4, 5, 6 and 10 pixels in both frames at phase 8
    for index, vy in enumerate((32, 40, 48, 80)):
        paint(field, 1, 20 + 12 * index, 2, 24 + 12 * index, (0, vy, 30))

    # Horizontal spreads beyond the window
    paint(field, 2, 80, 3, 83, (96, 0, 30))
    paint(field, 2, 100, 3, 103, (-200, 24, 30))

    # Anchors outside the picture at both sides and the top
    paint(field, 0, 1, 2, 3, (400, 160, 30))
    paint(field, 1, 237, 3, 239, (-400, -200, 30))
    paint(field, 0, 160, 1, 164, (40, 300, 30))
    stream.packet(phase=8, edge_threshold=12, height=4, luma_frame=8)
    stream.rows(field)

    # Phase 15 pushes the previous frame's patches furthest
    field = blank(2, background=(0, 0, 150))
    paint(field, 0, 0, 1, 2, (-300, -64, 30))
    paint(field, 1, 236, 2, 240, (300, 64, 30))
    paint(field, 1, 60, 2, 64, (0, 72, 30))
    stream.packet(phase=15, edge_threshold=12, height=2, luma_frame=9)
    stream.rows(field)
    return Case("reach", "band blocks inside, at and beyond the reach and at picture borders",
                stream.beats, latency=16)


# Back-to-back hitting passes

def backtoback():
    stream = Stream()
    field = blank(4, background=(8, 0, 150))
    paint(field, 0, 20, 2, 48, (8, 48, 30))
    paint(field, 0, 140, 2, 168, (12, 40, 30))
    stream.packet(phase=8, edge_threshold=12, height=4, luma_frame=10)
    stream.rows(field)
    return Case("backtoback", "hitting band blocks back to back at the largest vertical spread",
                stream.beats, latency=20)


# Tag clear at a luma frame change

def tagclear():
    stream = Stream()

    # Static foreground, so both frames use the same window coordinates
    field = blank(2, background=(-48, 24, 150))
    paint(field, 1, 100, 2, 106, (0, 0, 30))
    for luma_frame in (3, 4, 3, 3):
        stream.packet(phase=8, edge_threshold=12, height=2, luma_frame=luma_frame)
        stream.rows(field)
    return Case("tagclear", "resident windows of an older luma frame must miss",
                stream.beats, latency=10)


# Tag clear after the frame number wraps

QUIET = (0, 0, 50)


def wrap_field(vector=(0, 64, 700)):
    field = blank(2, background=QUIET)
    paint(field, 1, 0, 2, 20, vector)
    return field


def changes_behind_pass(stream, band_threshold=0):
    """Send frames 9, 10 and 9 back to back, each ending in a band block at column 239."""

    # The first block of each new frame waits in D behind the pass of the band block before it,
    # so its tag clear comes from the frame change held in D, not the one loaded with the block.
    field = blank(1, background=QUIET)
    field[0][COLUMNS - 1] = (64, 0, 700)
    for luma_frame in (9, 10, 9):
        stream.packet(phase=8, edge_threshold=10, height=1, luma_frame=luma_frame,
                      band_threshold=band_threshold)
        stream.rows(field)


def wrap():
    stream = Stream()

    # Fetch the windows of luma frame 6
    stream.packet(phase=8, edge_threshold=10, height=2, luma_frame=6)
    stream.rows(wrap_field())
    settle(stream, 16)

    # Step through the other fifteen frame numbers with class 0 blocks only
    for step in range(1, 16):
        stream.packet(phase=8, edge_threshold=10, height=1, luma_frame=(6 + step) % 16)
        stream.rows(blank(1, background=QUIET))
        settle(stream, 16)

    # Return to frame number 6, which now names another picture
    stream.packet(phase=8, edge_threshold=10, height=2, luma_frame=6)
    stream.rows(wrap_field())
    settle(stream, 16)

    # Change frames with the first block of each waiting in D
    changes_behind_pass(stream)
    stream.packet(phase=8, edge_threshold=10, height=0, luma_frame=9)
    return Case("wrap", "frame number 6 again after fifteen frames without a band block",
                stream.beats, latency=16)


# Beats of unknown kinds

def far_vector(kind):
    """Return a vector far from the background and from its neighbours, one for each kind."""
    return (-300 + 20 * kind, 200 - 10 * kind, 30)


def unknown_kinds(stream, gap=0):
    """Send one beat of each unknown kind 2 to 15, each with the payload of a far vector."""
    for kind in range(2, 16):
        stream.raw(kind << 32 | vector_beat(*far_vector(kind)) & 0xFFFFFFFF, gap=gap)


def kinds():
    stream = Stream()

    # No frame open yet
    unknown_kinds(stream)

    # A frame of two rows with band blocks, and unknown kinds at column 0, inside row 0,
    # between the rows, before the frame's last vector and after it
    field = blank(2)
    paint(field, 0, 60, 2, 66, (-44, 40, 30))
    paint(field, 1, 180, 2, 186, (40, 8, 30))
    stream.packet(phase=8, edge_threshold=12, height=2, luma_frame=4)
    unknown_kinds(stream)
    stream.vectors(field[0][:100])
    unknown_kinds(stream, gap=3)
    stream.vectors(field[0][100:])
    unknown_kinds(stream)
    stream.vectors(field[1][:COLUMNS - 1])
    unknown_kinds(stream)
    stream.vectors(field[1][COLUMNS - 1:])
    unknown_kinds(stream)

    # A frame of one row sent back to back with the first
    field = blank(1)
    paint(field, 0, 20, 1, 24, (36, -40, 30))
    stream.packet(phase=4, edge_threshold=12, height=1, luma_frame=5)
    stream.vectors(field[0][:150])
    unknown_kinds(stream)
    stream.vectors(field[0][150:])
    return Case("kinds", "beats of every unknown kind before, inside and after the rows of a frame",
                stream.beats, latency=8)


# Directed classification

def edges_field():
    background = BACKGROUND
    field = blank(3)
    column = 1

    def place(dx, dy, err):
        nonlocal column
        field[1][column] = offset(background, dx, dy, err)
        column += 5

    # Every normal, both foreground sides, both signs
    place(40, 24, 30)
    place(-40, -24, 30)
    place(40, 24, 300)
    place(-40, -24, 300)
    place(24, -40, 30)
    place(-24, 40, 300)

    # Projection zero, width zero, threshold, saturation, equal errors
    place(0, 60, 30)
    place(5, 7, 30)
    place(6, 7, 30)
    place(2, 11, 30)
    place(600, -500, 30)
    place(-700, 400, 300)
    place(36, 20, background[2])

    # Axis ties: two odd blocks of equal difference around one centre
    for first, second in (((0, 1), (-1, 0)), ((-1, 0), (1, 1)), ((-1, -1), (-1, 1)), ((0, 1), (1, -1))):
        for (row_offset, column_offset), (dx, dy) in ((first, (30, 10)), (second, (10, 30))):
            field[1 + row_offset][column + 1 + column_offset] = offset(background, dx, dy, 40)
        column += 6

    # Borders: first and last columns, first and last rows
    field[1][238] = offset(background, 44, -28, 30)
    field[0][0] = offset(background, -36, 32, 30)
    field[2][220] = offset(background, 32, 32, 300)
    return field


def edges():
    stream = Stream()
    for phase, luma_frame in ((15, 13), (0, 14), (7, 15)):
        stream.packet(phase=phase, edge_threshold=12, height=3, luma_frame=luma_frame)
        stream.rows(edges_field())
    return Case("edges", "directed classification of axes, sides, normals, ties and borders",
                stream.beats, latency=4)


# Random traffic

def random_case():
    generator = random.Random(20261220)
    stream = Stream()

    def gap():
        return generator.choice((0, 0, 0, 0, 0, 1, 2, generator.randint(3, 40)))

    for _ in range(7):
        height = generator.randint(1, 2)
        sent = height + generator.choice((0, 0, 0, 1, -1))
        pan = (generator.randint(-60, 60), generator.randint(-60, 60))
        field = [[(pan[0] + generator.randint(-2, 2), pan[1] + generator.randint(-2, 2),
                   generator.randint(50, 400)) for _ in range(COLUMNS)] for _ in range(max(sent, 1))]
        for _ in range(generator.randint(2, 6)):
            top = generator.randrange(len(field))
            left = generator.randrange(COLUMNS)
            vector = (generator.randint(-500, 500), generator.randint(-300, 300), generator.randint(0, 1023))
            paint(field, top, left, top + generator.randint(1, 2), left + generator.randint(1, 12), vector)
        for _ in range(generator.randint(0, 8)):
            row = generator.randrange(len(field))
            column = generator.randrange(COLUMNS)
            field[row][column] = (generator.randint(-1024, 1023), generator.randint(-1024, 1023),
                                  generator.randint(0, 1023))
        stream.packet(phase=generator.randrange(16), edge_threshold=generator.randint(4, 40),
                      height=height, luma_frame=generator.randrange(16), gap=gap())
        if sent > 0:
            stream.rows(field[:sent], gaps=gap)
        if generator.random() < 0.5:
            stream.vectors(field[0][:generator.randint(1, 200)])
        if generator.random() < 0.3:
            stream.raw(generator.randint(2, 15) << 32 | generator.getrandbits(32), gap=gap())
    stream.packet(phase=0, edge_threshold=0, height=0, luma_frame=0)
    return Case("random", "random vectors, frames, gaps, ready patterns and latency",
                stream.beats, latency=generator.randint(1, 29),
                request_ready=(generator.randint(2, 9), 1), result_ready=(generator.randint(5, 31), 3))


# Window clamp below and right of the picture

def ramp(points, err=150):
    line = []
    for (start, x0, y0), (end, x1, y1) in zip(points, points[1:]):
        for column in range(start, end):
            fraction = (column - start) / (end - start)
            line.append((round(x0 + fraction * (x1 - x0)), round(y0 + fraction * (y1 - y0)), err))
    line.append((points[-1][1], points[-1][2], err))
    return line


def bottom():
    rows = 135

    # Sweep the background from far down in the next frame to far down in the previous one.
    # Blocks two columns apart differ by less than the threshold, so the sweep has no edge.
    line = ramp([(0, 0, 60), (8, 0, 100), (80, 0, 340), (100, 0, 340), (136, 0, -100), (206, 0, -340),
                 (220, -60, -340), (239, -240, -300)])
    field = [list(line) for _ in range(rows)]

    # Set foreground blocks in row 132 within and beyond the reach
    for index, column in enumerate(range(2, 226, 3)):
        vx, vy, _ = line[column]
        side = 64 if index // 8 % 2 else -64
        field[132][column] = (vx + side, vy - 52 + 16 * (index % 8), 30)
    field[132][40] = (0, 1023, 30)
    field[132][180] = (0, -1024, 30)

    # Move previous-frame anchors past the right edge
    for index, row in enumerate(range(100, 126, 3)):
        field[row][238] = (-40 - 36 * index, -220, 30)

    # Move next-frame anchors past the right edge and the bottom
    paint(field, 124, 231, 131, COLUMNS, (200, 280, 150))
    for index, (row, column) in enumerate(((125, 238), (126, 236), (127, 238), (128, 236), (129, 238))):
        field[row][column] = (20 + 64 * index, 300, 30)

    # Fill the bottom right corner in the previous frame
    field[133][238] = (-150, -250, 30)

    stream = Stream()
    stream.packet(phase=8, edge_threshold=48, height=rows, luma_frame=5)
    stream.rows(field)
    return Case("bottom", "band blocks in the last rows and columns, windows clamped to row 67 and column 119",
                stream.beats, latency=4)


# Front-end stall between differing band blocks

def stall_run(field, row, left, count):
    lift = 64
    for index in range(count):
        # Alternate two slowly drifting vectors, so that neighbours differ widely while blocks
        # two apart differ by less than lift. The diagonals then at most tie with the vertical
        # axis, which wins the tie.
        shift = (140 if index % 2 else -140) + 8 * (index - count // 2)
        background = (20 + shift, 30 - shift, 200)
        column = left + index
        field[row - 1][column] = (background[0] + lift, background[1] + lift, 30)
        field[row][column] = (background[0] + lift // 2, background[1] + lift // 2, 120)
        field[row + 1][column] = background


def stall():
    stream = Stream()

    # Lay a run of band blocks in row 11 that miss both windows
    field = blank(13, background=(0, 0, 150))
    stall_run(field, 11, 100, 40)

    # End the frame and start the next with band blocks
    field[11][238] = (-300, 260, 40)
    field[12][239] = (260, -200, 20)
    stream.packet(phase=6, edge_threshold=80, height=13, luma_frame=2)
    stream.rows(field)
    field = blank(2, background=(-24, 16, 150))
    paint(field, 0, 1, 2, 2, (220, 180, 40))
    stream.packet(phase=11, edge_threshold=80, height=2, luma_frame=7)
    stream.rows(field)
    return Case("stall", "band blocks that differ in every vector and window field, each waiting on misses",
                stream.beats, latency=6)


CASES = (workload, reset_core, reset_mem, backpressure, frames, reach, backtoback, tagclear, edges,
         random_case, bottom, stall, wrap, kinds)


# Goals that each case must reach in the model

def decided(trace):
    return [block for _, block, outcome in trace.decisions if outcome in ("taken", "hit")]


def first_decisions(trace):
    seen = {}
    for cycle, block, outcome in trace.decisions:
        seen.setdefault(id(block), (cycle, block, outcome))
    return list(seen.values())


def workload_goals(case, trace):
    figures = statistics(trace)
    return [
        ("band share between 0.2 and 0.3", 0.2 <= figures["band_share"] <= 0.3),
        ("misses per band block between 0.8 and 1.3", 0.8 <= figures["misses_per_band_block"] <= 1.3),
        ("every block has a result", len(trace.results) == case.figure_blocks),
    ]


def reset_core_goals(case, trace):
    goals = []
    counts = []
    for start, length in case.core_resets:
        fills = [fill for fill in trace.fills if fill["request"] <= start]
        counts.append(len([beat for beat in fills[-1]["beats"] if beat <= start]) if fills else None)
        goals.append((f"packet transferred at {start + length + 4}", (start + length + 4) in trace.beat_cycles))
        misses = [cycle for cycle, _, outcome in trace.decisions if cycle > start and outcome.startswith("miss")]
        goals.append((f"request after the reset at {start} leaves the cycle after its decision",
                      bool(misses) and any(cycle == misses[0] + 1 for cycle, _ in trace.requests)))
    goals.append(("resets after 0, 10 and 31 return beats", counts == [0, 10, 31]))
    return goals


def reset_mem_goals(case, trace):
    start, length = case.memory_reset
    core_span = trace.last_cycle * 7.518 / 6.666
    return [
        ("memory reset inside the core traffic", 0 < start and start + length + 100 < core_span),
        ("vector source held by vec_ready", trace.counters.get("source_waits", 0) > 0),
        ("reader waits for a row after the source was held", trace.counters.get("reader_waits", 0) > 0),
    ]


def backpressure_goals(case, trace):
    counters = trace.counters
    return [
        ("queue full during a pass", counters.get("queue_full_during_pass", 0) > 0),
        ("three entries and a held output during a fill", counters.get("queue_held_during_fill", 0) > 0),
        ("band block misses after waiting for a full queue",
         any(outcome.startswith("miss") and block.detail.get("queue_wait")
             for _, block, outcome in trace.decisions)),
        ("request held by fetch_req_ready", counters.get("request_waits", 0) > 0),
        ("result held by res_ready", counters.get("result_waits", 0) > 0),
    ]


def frames_goals(case, trace):
    rows = {}
    for block in decided(trace):
        rows.setdefault(block.config, set()).add(block.row)
    configs = [config for _, config in trace.packets]
    expected = [{0, 1, 2}, {0, 1}, {0}, {0, 1}, {0}, set(), {0, 1}]
    goals = [(f"frame {index} classifies rows {sorted(want)}", rows.get(config, set()) == want)
             for index, (config, want) in enumerate(zip(configs, expected))]
    one_row = [block for block in decided(trace) if block.config == configs[2]]
    goals.append(("row B0 is first and last", all(b.detail["first"] and b.detail["last"] for b in one_row)))
    late = False
    for index, (cycle, _) in enumerate(trace.packets[1:], start=1):
        older = configs[index - 1]
        late |= any(moment > cycle and block.config == older and outcome.startswith("miss")
                    for moment, block, outcome in trace.decisions)
    goals.append(("packet taken while the previous frame waits for a fill", late))
    goals.append(("beats dropped", trace.counters.get("dropped_beats", 0) > 0))
    return goals


def reach_goals(case, trace):
    band = [block for block in decided(trace) if block.band]
    goals = []
    for frame, name in ((0, "previous"), (1, "next")):
        spreads = {abs(block.detail["spread"][frame]) for block in band}
        for value, label in ((4, "inside"), (5, "at"), (6, "beyond")):
            goals.append((f"{name} frame spread {value} ({label} the reach)", value in spreads))
        goals.append((f"{name} frame spread of 8 or more", any(value >= 8 for value in spreads)))
    windows = [window for block in band for window in block.windows]
    anchors = [anchor for block in band for anchor in block.detail["anchors"]]
    goals += [
        ("window column 0", any(window[2] == 0 for window in windows)),
        ("window column 119", any(window[2] == 119 for window in windows)),
        ("window row 0", any(window[1] == 0 for window in windows)),
        ("anchor left of the picture", any(anchor[0] < 0 for anchor in anchors)),
        ("anchor right of the picture", any(anchor[0] > 1919 for anchor in anchors)),
        ("anchor above the picture", any(anchor[1] < 0 for anchor in anchors)),
        ("patch clamped at a window side", any(block.detail["clamps"]["x"] for block in band)),
        ("patch clamped at a window top or bottom", any(block.detail["clamps"]["y"] for block in band)),
    ]
    return goals


def backtoback_goals(case, trace):
    wide = [cycle for cycle, block in trace.passes
            if min(abs(spread) for spread in block.detail["spread"]) >= 5]
    pairs = sum(1 for earlier, later in zip(wide, wide[1:]) if later - earlier == 16)
    exact = [block for _, block in trace.passes if {abs(s) for s in block.detail["spread"]} == {5}]
    return [
        ("at least 20 passes 16 cycles apart at spread 5 or more", pairs >= 20),
        ("passes at spread exactly 5 in both frames", len(exact) > 0),
    ]


def tagclear_goals(case, trace):
    frames = [config for _, config in trace.packets]
    per_frame = [[(block, outcome) for _, block, outcome in first_decisions(trace)
                  if block.config == config and block.band] for config in frames]
    first_next = {block.windows[1] for block, _ in per_frame[0]}
    first_windows = {window for block, _ in per_frame[0] for window in block.windows}
    crossed = [outcome for block, outcome in per_frame[1] if block.windows[0] in first_next]
    returning = [outcome for block, outcome in per_frame[2] if set(block.windows) <= first_windows]
    return [
        ("second frame first looks up a window resident in the other pair and misses",
         bool(crossed) and crossed[0] == "miss previous"),
        ("third frame first looks up the first frame's windows and misses",
         bool(returning) and returning[0] == "miss previous"),
        ("fourth frame hits the third frame's windows",
         any(outcome == "hit" for _, outcome in per_frame[3])),
    ]


def edges_goals(case, trace):
    blocks = decided(trace)
    edge = [block for block in blocks if block.klass > 0]
    band = [block for block in blocks if block.band]
    goals = []
    for normal in range(8):
        for klass in (2, 3):
            goals.append((f"normal {normal} class {klass}",
                          any(block.normal == normal and block.klass == klass for block in band)))
    for axis in range(4):
        for side in "ab":
            goals.append((f"axis {axis} foreground {side}",
                          any(block.detail["axis"] == axis and block.detail["foreground_side"] == side
                              for block in edge)))
    threshold = {block.config.edge_threshold for block in blocks}.pop()
    goals += [
        ("tie between axes", any(block.detail["differences"].count(max(block.detail["differences"])) > 1
                                 for block in edge)),
        ("tie in err", any(block.detail["errors"][0] == block.detail["errors"][1] for block in edge)),
        ("difference equal to the threshold",
         any(max(block.detail["differences"]) == threshold and block.klass == 0 for block in blocks)),
        ("projection zero", any(block.detail["projection"] == 0 for block in edge)),
        ("width zero with a projection", any(block.klass == 1 and block.detail["projection"] for block in edge)),
        ("width saturated at 63", any(block.width == 63 for block in band)),
        ("band blocks at phase 0", any(block.config.phase == 0 for block in band)),
        ("band blocks at phase 15", any(block.config.phase == 15 for block in band)),
        ("band block in row 0", any(block.row == 0 for block in band)),
        ("band block in the last row", any(block.detail["last"] for block in band)),
        ("band block in column 0", any(block.column == 0 for block in band)),
        ("band block in column 239", any(block.column == 239 for block in band)),
    ]
    return goals


def random_goals(case, trace):
    counters = trace.counters
    return [
        ("band blocks", statistics(trace)["band_blocks"] > 20),
        ("dropped beats", counters.get("dropped_beats", 0) > 0),
        ("request held by fetch_req_ready", counters.get("request_waits", 0) > 0),
        ("result held by res_ready", counters.get("result_waits", 0) > 0),
    ]


def bottom_goals(case, trace):
    band = [block for block in decided(trace) if block.band]
    goals = [("no band block above row 99", all(block.row >= 99 for block in band))]
    for frame, name in ((0, "previous"), (1, "next")):
        below = [block for block in band if block.windows[frame][1] == 67]
        rows = [block.detail["offsets"][frame] for block in below]
        starts = {min(foreground[1], background[1]) - 1 for foreground, background in rows}
        right = [block for block in band if block.windows[frame][2] == 119]
        foreground_columns = {block.detail["offsets"][frame][0][0] for block in right}
        background_columns = {block.detail["offsets"][frame][1][0] for block in right}
        goals += [
            (f"{name} frame anchor below line 1079",
             any(block.detail["anchors"][frame][1] > 1079 for block in below)),
            (f"{name} frame start rows 12 to 28 in window row 67", set(range(12, 29)) <= starts),
            (f"{name} frame start row beyond 64 in window row 67", any(start > 64 for start in starts)),
            (f"{name} frame foreground and background rows beyond 16 in window row 67",
             any(min(foreground[1], background[1]) > 16 for foreground, background in rows)),
            (f"{name} frame anchor right of column 1919",
             any(block.detail["anchors"][frame][0] > 1919 for block in right)),
            (f"{name} frame foreground column 17 to 24 in window column 119",
             bool(foreground_columns & set(range(17, 25)))),
            (f"{name} frame foreground column beyond 24 in window column 119",
             any(x > 24 for x in foreground_columns)),
            (f"{name} frame background column beyond 16 in window column 119",
             any(x > 16 for x in background_columns)),
            (f"{name} frame window at row 67 and column 119",
             any(block.windows[frame][2] == 119 for block in below)),
        ]
    return goals


def band_fields(block):
    foreground, background = block.detail["vectors"]
    fields = {"foreground vx": foreground[0], "foreground vy": foreground[1],
              "background vx": background[0], "background vy": background[1]}
    for frame, name in ((0, "previous"), (1, "next")):
        (foreground_x, foreground_y), (background_x, background_y) = block.detail["offsets"][frame]
        fields.update({f"{name} ty": block.windows[frame][1], f"{name} tx": block.windows[frame][2],
                       f"{name} foreground x": foreground_x, f"{name} foreground y": foreground_y,
                       f"{name} background x": background_x, f"{name} background y": background_y})
    return fields


def stall_goals(case, trace):
    order = decided(trace)
    pairs = [(earlier, later) for earlier, later in zip(order, order[1:]) if earlier.band and later.band]
    differing = [(earlier, later) for earlier, later in pairs
                 if all(value != band_fields(later)[name] for name, value in band_fields(earlier).items())]

    # Collect blocks that wait in D after a miss, with the next block in N or the reader
    missed = {id(block) for _, block, outcome in trace.decisions if outcome.startswith("miss")}
    waiting = set()
    upstream_empty = True
    for _, block, upstream, descriptor, column, _ in trace.stalls:
        upstream_empty &= not any(upstream[1:])
        if id(block) not in missed:
            continue
        if upstream[0] is not None:
            waiting.add((id(block), upstream[0].config, upstream[0].row, upstream[0].column))
        elif descriptor is not None and column is not None:
            waiting.add((id(block), descriptor.config, descriptor.row, column))

    def behind(pair):
        earlier, later = pair
        return (id(earlier), later.config, later.row, later.column) in waiting

    crossing = [pair for pair in pairs if pair[0].config != pair[1].config]
    return [
        ("30 consecutive band pairs differ in every field", len(differing) >= 30),
        ("the earlier block of each waits on a miss while N or the reader holds the later",
         all(behind(pair) for pair in differing)),
        ("band blocks on both sides of a frame change, the earlier waiting on a miss",
         any(behind(pair) for pair in crossing)),
        ("M, E and B hold no block while D waits", upstream_empty),
    ]


def frame_decisions(trace):
    """Return the decisions of each frame in packet order."""

    # Frames can carry equal configurations, so tell them apart by identity
    decisions = {}
    for entry in trace.decisions:
        decisions.setdefault(id(entry[1].config), []).append(entry)
    return [decisions.get(id(config), []) for _, config in trace.packets]


def first_band_misses(trace, decisions):
    band = [entry for entry in decisions if entry[1].band]
    if not band:
        return False
    cycle, block, outcome = band[0]
    requested = dict(trace.requests).get(cycle + 1)
    return outcome == "miss previous" and requested == request_address(*block.windows[0])


def opens_with_clear_in_d(trace, decisions):
    if not decisions:
        return False
    cycle, block, outcome = decisions[0]
    waited = any(stalled is block for _, stalled, *_ in trace.stalls)
    cleared = any(moment == cycle and text.startswith("tags cleared") for moment, text in trace.events)
    return outcome == "taken" and block.klass == 0 and waited and cleared


def changes_behind_pass_goals(trace, frames):
    return [
        ("frames 18 and 19 open with a class 0 block that waits in D and clears the tags",
         opens_with_clear_in_d(trace, frames[18]) and opens_with_clear_in_d(trace, frames[19])),
        ("frame 19 first band decision misses and requests its previous window",
         first_band_misses(trace, frames[19])),
    ]


def wrap_goals(case, trace):
    frames = frame_decisions(trace)
    numbers = [config.luma_frame for _, config in trace.packets]
    opening = [entry for entry in frames[0] if entry[1].band]
    opening_windows = {window for _, block, _ in opening for window in block.windows}
    opening_fetched = {fill["tag"] for fill in trace.fills
                       if opening and opening[0][0] <= fill["request"] <= opening[-1][0]}
    return [
        ("frame 0 has class 3 band blocks in both rows, block (0, 0) among them",
         {block.row for _, block, _ in opening} == {0, 1}
         and all(block.klass == 3 for _, block, _ in opening)
         and any(block.row == 0 and block.column == 0 for _, block, _ in opening)),
        ("frame 0 fetches every window of its band blocks",
         bool(opening_windows) and opening_fetched == opening_windows),
        ("frames 1 to 15 take the fifteen other frame numbers",
         sorted(numbers[1:16]) == sorted(set(range(16)) - {numbers[0]})),
        ("frames 1 to 15 decide 240 blocks each, all of class 0",
         all(len(decisions) == COLUMNS and all(block.klass == 0 for _, block, _ in decisions)
             for decisions in frames[1:16])),
        ("frame 16 has frame 0's luma_frame", numbers[16] == numbers[0]),
        ("frame 16 first band decision misses and requests its previous window",
         first_band_misses(trace, frames[16])),
    ] + changes_behind_pass_goals(trace, frames)


def kinds_goals(case, trace):
    frames = frame_decisions(trace)
    counts = trace.counters

    def dropped(state, least):
        return all(counts.get(f"dropped_kind_{kind}_{state}", 0) >= least for kind in range(2, 16))

    goals = [
        ("each unknown kind dropped before the first packet", dropped("closed", 1)),
        ("each unknown kind dropped four times while frame 0 takes rows and once in frame 1",
         dropped("open", 5)),
        ("each unknown kind dropped after frame 0's last row", dropped("complete", 1)),
        ("no other beat dropped", counts.get("dropped_beats", 0) == 14 * 7),
        ("two frames open", len(trace.packets) == 2),
    ]
    for index, rows in enumerate((2, 1)):
        decisions = [block for _, block, outcome in frames[index] if outcome in ("taken", "hit")]
        goals.append((f"frame {index} decides {rows * COLUMNS} blocks over rows {list(range(rows))}",
                      len(decisions) == rows * COLUMNS
                      and {block.row for block in decisions} == set(range(rows))))
        goals.append((f"frame {index} has band blocks in every row",
                      {block.row for block in decisions if block.band} == set(range(rows))))
    return goals


GOALS = {
    "workload": workload_goals,
    "reset_core": reset_core_goals,
    "reset_mem": reset_mem_goals,
    "backpressure": backpressure_goals,
    "frames": frames_goals,
    "reach": reach_goals,
    "backtoback": backtoback_goals,
    "tagclear": tagclear_goals,
    "edges": edges_goals,
    "random": random_goals,
    "bottom": bottom_goals,
    "stall": stall_goals,
    "wrap": wrap_goals,
    "kinds": kinds_goals,
}
