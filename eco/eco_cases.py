# Band threshold cases

from cases import (BACKGROUND, QUIET, Stream, blank, changes_behind_pass, changes_behind_pass_goals,
                   edges_field, first_band_misses, frame_decisions, paint, settle, workload_field, wrap_field)
from occ_model import COLUMNS, Case, simulate, statistics

THRESHOLDS = (1, 4, 7)
WIDE = (16, 32, 48)
PHASE = 8


def band_vector(width, axis, sign):
    """Return a foreground vector whose band at phase 8 is exactly width pixels."""
    step = sign * (8 * width + 4)
    if axis == "x":
        return (BACKGROUND[0] + step, BACKGROUND[1], 30)
    return (BACKGROUND[0], BACKGROUND[1] + step, 30)


def width_field(widths):
    """Lay objects of the given band widths, across x and y and of both signs."""
    field = blank(3)
    left = 4
    for width in widths:
        for axis in ("x", "y"):
            for sign in (1, -1):
                bottom = 3 if axis == "x" else 2
                paint(field, 0, left, bottom, left + 4, band_vector(width, axis, sign))
                left += 13
    if left > COLUMNS:
        raise ValueError("width_field: objects do not fit in one row")
    return field


# Widths around the threshold

def eco_widths():
    stream = Stream()
    for index, threshold in enumerate(THRESHOLDS):
        stream.packet(phase=PHASE, edge_threshold=2, height=3, luma_frame=index, band_threshold=threshold)
        stream.rows(width_field((threshold - 1, threshold, threshold + 1)))
        settle(stream, 6, revision="eco")

    # Set each upper width bit alone, so that the compare must read every bit
    stream.packet(phase=PHASE, edge_threshold=2, height=3, luma_frame=3, band_threshold=7)
    stream.rows(width_field(WIDE))
    settle(stream, 6, revision="eco")

    # Mix every normal and both classes under a middle threshold
    stream.packet(phase=7, edge_threshold=12, height=3, luma_frame=9, band_threshold=4)
    stream.rows(edges_field())
    return Case("eco_widths", "band widths one below, at and one above thresholds 1, 4 and 7, and 16, 32 and 48",
                stream.beats, latency=6)


# Threshold changes between frames

def static_field():
    field = blank(2, background=(-48, 24, 150))
    paint(field, 1, 100, 2, 106, (0, 0, 30))
    return field


def eco_change():
    stream = Stream()

    # Leave the windows of luma frame 3 resident, then classify frame 4 without windows
    stream.packet(phase=8, edge_threshold=12, height=2, luma_frame=3)
    stream.rows(static_field())
    settle(stream, 10, revision="eco")
    stream.packet(phase=8, edge_threshold=12, height=2, luma_frame=4, band_threshold=7)
    stream.rows(static_field())
    settle(stream, 10, revision="eco")

    # Frame 3 again must fetch anew, since the decisions of frame 4 cleared the tags
    stream.packet(phase=8, edge_threshold=13, height=2, luma_frame=3)
    stream.rows(static_field())
    settle(stream, 10, revision="eco")

    # Send packets straight after the rows, so that each frame ends under the next threshold
    for luma_frame, threshold in ((6, 0), (7, 7), (8, 2)):
        stream.packet(phase=PHASE, edge_threshold=2, height=2, luma_frame=luma_frame,
                      band_threshold=threshold)
        stream.rows(width_field((1, 2, 3, 6))[:2])
    return Case("eco_change", "threshold set, raised and lowered between frames, with and without a quiet gap",
                stream.beats, latency=10)


# Sustained workload with the threshold on

WORKLOAD_THRESHOLD = 4


def workload_case(threshold):
    rows = 14
    stream = Stream()
    stream.packet(phase=6, edge_threshold=16, height=rows, luma_frame=1, band_threshold=threshold)
    stream.rows(workload_field(rows, seed=1))
    return Case("eco_workload", f"sustained workload with band threshold {threshold}",
                stream.beats, latency=16, figure_blocks=rows * COLUMNS)


def eco_workload():
    return workload_case(WORKLOAD_THRESHOLD)


# Core reset with the threshold set

def reset_stream(threshold):
    stream = Stream()
    stream.packet(phase=PHASE, edge_threshold=2, height=3, luma_frame=4, band_threshold=threshold)
    stream.rows(width_field((2, 4, 5, 7)))
    return stream


def eco_reset():
    latency = 12
    length = 6
    threshold = 5

    # Find a fill in mid-traffic with windowless blocks on either side of it
    stream = reset_stream(threshold)
    probe = simulate(Case("eco_reset", "", list(stream.beats), latency=latency), revision="eco")
    windowless = [cycle for cycle, _, outcome in probe.decisions if outcome == "windowless"]
    fills = [fill for fill in probe.fills if windowless[0] < fill["request"] < windowless[-1]]
    start = fills[len(fills) // 2]["beats"][9]
    if probe.beat_cycles[-1] >= start:
        raise ValueError("eco_reset: beats still flowing at the reset")

    # Offer the packet when vec_ready is first high again, with another threshold
    gap = start + length + 4 - probe.beat_cycles[-1] - 1
    stream.packet(phase=PHASE, edge_threshold=2, height=3, luma_frame=5, gap=gap, band_threshold=3)
    stream.rows(width_field((2, 3, 4, 6)))
    stream.packet(phase=PHASE, edge_threshold=2, height=1, luma_frame=6)
    stream.rows(width_field((1, 2, 3, 6))[:1])
    return Case("eco_reset", "core reset during a fill with threshold 5, then thresholds 3 and 0",
                stream.beats, latency=latency, core_resets=((start, length),))


# Tag clear after the frame number wraps, with narrow bands only in between

WRAP_THRESHOLD = 7


def eco_wrap():
    stream = Stream()

    # Fetch the windows of luma frame 0, every band at or above the threshold
    stream.packet(phase=8, edge_threshold=10, height=2, luma_frame=0, band_threshold=WRAP_THRESHOLD)
    stream.rows(wrap_field((0, 96, 700)))
    settle(stream, 16, revision="eco")

    # Step through frame numbers 1 to 15 with bands of width 2 at columns 99 and 100
    field = blank(1, background=QUIET)
    paint(field, 0, 100, 1, COLUMNS, (-16, 0, 700))
    for luma_frame in range(1, 16):
        stream.packet(phase=8, edge_threshold=10, height=1, luma_frame=luma_frame,
                      band_threshold=WRAP_THRESHOLD)
        stream.rows(field)
        settle(stream, 16, revision="eco")

    # Return to frame number 0, which now names another picture
    stream.packet(phase=8, edge_threshold=10, height=2, luma_frame=0, band_threshold=WRAP_THRESHOLD)
    stream.rows(wrap_field((0, 96, 700)))
    settle(stream, 16, revision="eco")

    # Change frames with the first block of each waiting in D behind a band of width 8
    changes_behind_pass(stream, WRAP_THRESHOLD)
    return Case("eco_wrap", "frame number 0 again after fifteen frames of narrow bands only",
                stream.beats, latency=16)


CASES = (eco_widths, eco_change, eco_workload, eco_reset, eco_wrap)


# Goals that each case must reach in the model

def outcomes(trace):
    """Return (cycle, block, outcome) of every decision that took its block."""
    return [(cycle, block, outcome) for cycle, block, outcome in trace.decisions
            if outcome in ("taken", "hit", "windowless")]


def eco_widths_goals(case, trace):
    goals = []
    frames = [config for _, config in trace.packets]
    for config, threshold in zip(frames, THRESHOLDS):
        blocks = [(block, outcome) for _, block, outcome in outcomes(trace) if block.config == config]
        for width in (threshold - 1, threshold, threshold + 1):
            if width == 0:
                goals.append((f"threshold {threshold}: width 0 is class 1",
                              any(block.klass == 1 for block, _ in blocks)))
                continue
            for klass in (2, 3):
                picked = [outcome for block, outcome in blocks if block.klass == klass and block.width == width]
                wanted = "windowless" if width < threshold else "hit"
                goals.append((f"threshold {threshold}: width {width} class {klass} {wanted}",
                              bool(picked) and all(outcome == wanted for outcome in picked)))
    wide = [(block, outcome) for _, block, outcome in outcomes(trace) if block.config == frames[3]]
    for width in WIDE:
        picked = [outcome for block, outcome in wide if block.width == width]
        goals.append((f"threshold 7: width {width} hit", bool(picked) and set(picked) == {"hit"}))
    mixed = [(block, outcome) for _, block, outcome in outcomes(trace) if block.config == frames[4]]
    normals = {block.normal for block, outcome in mixed if outcome == "windowless"}
    goals += [
        ("windowless blocks of every normal", normals == set(range(8))),
        ("windowed blocks beside them", any(outcome == "hit" for _, outcome in mixed)),
    ]
    return goals


def eco_change_goals(case, trace):
    frames = [config for _, config in trace.packets]
    packets = [cycle for cycle, _ in trace.packets]
    decided = outcomes(trace)
    first = {}
    for cycle, block, outcome in trace.decisions:
        if block.band:
            first.setdefault(block.config, (cycle, outcome))

    def of(index):
        return [(cycle, block, outcome) for cycle, block, outcome in decided if block.config == frames[index]]

    return [
        ("frame 0 decided before packet 1", all(cycle < packets[1] for cycle, _, _ in of(0))),
        ("frame 1 band blocks all windowless",
         all(outcome == "windowless" for _, block, outcome in of(1) if block.band)),
        ("frame 1 has band blocks", any(block.band for _, block, _ in of(1))),
        ("frame 2 first band block misses, its tags cleared by frame 1",
         first.get(frames[2], (0, ""))[1].startswith("miss")),
        ("frame 3 blocks after packet 4 without windows under threshold 7",
         any(outcome == "windowless" and cycle > packets[4] for cycle, _, outcome in of(3))),
        ("frame 4 blocks after packet 5 with windows under threshold 2",
         any(outcome == "hit" and cycle > packets[5] for cycle, _, outcome in of(4))),
        ("frame 5 mixes both outcomes", {"hit", "windowless"} <= {outcome for _, _, outcome in of(5)}),
    ]


def eco_workload_goals(case, trace):
    base = simulate(workload_case(0), revision="eco")
    figures = statistics(trace)
    return [
        ("every block has a result", len(trace.results) == case.figure_blocks),
        ("a third of band blocks or more without windows",
         figures["windowless_blocks"] * 3 >= figures["band_blocks"]),
        ("fewer fetches than with the threshold off", len(trace.requests) < len(base.requests)),
        ("fewer cycles than with the threshold off", trace.results[-1][0] < base.results[-1][0]),
    ]


def eco_reset_goals(case, trace):
    start, length = case.core_resets[0]
    fills = [fill for fill in trace.fills if fill["request"] <= start]
    beats = len([beat for beat in fills[-1]["beats"] if beat <= start]) if fills else 0
    before = [outcome for cycle, _, outcome in trace.decisions if cycle <= start]
    after = [outcome for cycle, _, outcome in trace.decisions if cycle > start]
    return [
        ("reset inside a fill", 0 < beats < 32),
        ("windowless blocks before the reset", "windowless" in before),
        ("windowless blocks after the reset", "windowless" in after),
        ("windowed blocks after the reset", "hit" in after),
        (f"packet transferred at {start + length + 4}", (start + length + 4) in trace.beat_cycles),
    ]


def eco_wrap_goals(case, trace):
    frames = frame_decisions(trace)
    numbers = [config.luma_frame for _, config in trace.packets]
    opening = [outcome for _, block, outcome in frames[0] if block.band]
    narrow = [[(block.column, block.width, outcome) for _, block, outcome in decisions if block.band]
              for decisions in frames[1:16]]
    return [
        ("frame 0 band blocks all decided with windows, some missing",
         bool(opening) and "windowless" not in opening
         and any(outcome.startswith("miss") for outcome in opening)),
        ("frames 1 to 15 take frame numbers 1 to 15", numbers[1:16] == list(range(1, 16))),
        ("frames 1 to 15 have windowless band blocks of width 2 at columns 99 and 100 only",
         all(sorted(blocks) == [(99, 2, "windowless"), (100, 2, "windowless")] for blocks in narrow)),
        ("frame 16 has frame 0's luma_frame", numbers[16] == numbers[0]),
        ("frame 16 first band decision misses and requests its previous window",
         first_band_misses(trace, frames[16])),
    ] + changes_behind_pass_goals(trace, frames)


def eco_workload_notes(case, trace):
    base = simulate(workload_case(0), revision="eco")
    saved = len(base.requests) - len(trace.requests)
    cycles = (trace.results[-1][0] - trace.first_vector) / case.figure_blocks
    base_cycles = (base.results[-1][0] - base.first_vector) / case.figure_blocks
    return [f"threshold {WORKLOAD_THRESHOLD}: {len(trace.requests)} fetches, {saved} saved of {len(base.requests)}, "
            f"{cycles:.3f} cycles per block against {base_cycles:.3f} with the threshold off"]


GOALS = {
    "eco_widths": eco_widths_goals,
    "eco_change": eco_change_goals,
    "eco_workload": eco_workload_goals,
    "eco_reset": eco_reset_goals,
    "eco_wrap": eco_wrap_goals,
}

NOTES = {
    "eco_workload": eco_workload_notes,
}
