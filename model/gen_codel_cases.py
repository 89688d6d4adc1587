#!/usr/bin/env python3
"""Write tests/cases/codel_trace.mem, the CoDel trace for the top-level testbench."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tqm_model as model

TARGET = 64
INTERVAL = 4096
MAX_OCCUPANCY = 6
NUDGE_LIMIT = 24

QUEUE_A = 0x003
QUEUE_D = 0x004
QUEUE_E = 0x005
QUEUE_B = 0x0C5
QUEUE_C = 0x1FA
QUEUE_F = 0x006

# F: dequeues at every offset from 1 to 20 cycles after a mark, so that a mark
# seen through a stale next drop time shows up whatever the law's latency
OFFSET_GROUPS = [[1, 2, 3, 4], [5, 6, 7, 8], [9, 10, 11, 12], [13, 14, 15, 16], [17, 18, 19, 20]]

# Each dequeue is (cycle, queue, sojourn, expected mark, exact). Sojourns that
# are not exact may move by a few cycles to keep one enqueue per cycle.
DEQUEUES = [
    # A: enters dropping, marks at drop_next, back-to-back, exit, re-entry
    (300, QUEUE_A, 100, 0, False),
    (2000, QUEUE_A, 80, 0, False),
    (4396, QUEUE_A, 100, 1, False),
    (6000, QUEUE_A, 100, 0, False),
    (8490, QUEUE_A, 100, 0, False),
    (8491, QUEUE_A, 100, 1, False),
    (10539, QUEUE_A, 100, 1, False),
    (10540, QUEUE_A, 100, 0, False),
    (10541, QUEUE_A, 100, 0, False),
    (10542, QUEUE_A, 100, 0, False),
    (10600, QUEUE_A, 100, 0, False),
    (10602, QUEUE_A, 100, 0, False),
    (11000, QUEUE_A, TARGET - 1, 0, True),
    (11100, QUEUE_A, TARGET, 0, True),
    (13000, QUEUE_A, 200, 0, False),
    (15195, QUEUE_A, 100, 0, False),
    (15196, QUEUE_A, 100, 1, False),
    (15197, QUEUE_A, 100, 0, False),
    (17922, QUEUE_A, 100, 0, False),
    (17923, QUEUE_A, 100, 1, False),
    (17925, QUEUE_A, 100, 0, False),
    (17927, QUEUE_A, 100, 0, False),

    # D: below target, interleaved with A in the same slice
    (10543, QUEUE_D, 40, 0, False),
    (10601, QUEUE_D, 40, 0, False),
    (10603, QUEUE_D, 40, 0, False),
    (17924, QUEUE_D, 30, 0, False),
    (17926, QUEUE_D, 30, 0, False),

    # E: marks in the cycle after A, in the same slice
    (301, QUEUE_E, 100, 0, False),
    (4397, QUEUE_E, 100, 1, False),
    (4398, QUEUE_E, 100, 0, False),
    (8492, QUEUE_E, 100, 1, False),
    (8493, QUEUE_E, 100, 0, False),

    # B: served long after its drop_next, marked once
    (303, QUEUE_B, 100, 0, False),
    (4399, QUEUE_B, 100, 1, False),
    (14000, QUEUE_B, 200, 1, False),
    (14001, QUEUE_B, 200, 0, False),
    (14002, QUEUE_B, 200, 0, False),
    (14003, QUEUE_B, 200, 0, False),
    (16047, QUEUE_B, 100, 0, False),
    (16048, QUEUE_B, 100, 1, False),

    # C: boundaries of target, first_above and drop_next, re-entry without delta
    (500, QUEUE_C, TARGET - 1, 0, True),
    (600, QUEUE_C, TARGET, 0, True),
    (4695, QUEUE_C, TARGET, 0, True),
    (4696, QUEUE_C, TARGET, 1, True),
    (8790, QUEUE_C, TARGET, 0, True),
    (8791, QUEUE_C, TARGET - 1, 0, True),
    (8793, QUEUE_C, TARGET, 0, True),
    (12889, QUEUE_C, TARGET, 1, True),
    (16983, QUEUE_C, TARGET, 0, True),
    (16984, QUEUE_C, TARGET, 1, True),
    (16985, QUEUE_C, TARGET, 0, True),
]


def offset_plan(qid, start, sojourn):
    """Dequeues of one queue: enter dropping, then a group of offsets after each mark."""
    state = model.CodelState()
    plan = []

    def dequeue(cycle, mark):
        got = model.codel_dequeue(state, cycle, cycle - sojourn, TARGET, INTERVAL)
        if got != bool(mark):
            raise SystemExit(f"queue {qid:#05x} at {cycle}: CoDel marks {got}, plan intends {mark}")
        plan.append((cycle, qid, sojourn, mark, False))

    dequeue(start, 0)
    mark_cycle = start + INTERVAL
    for group in OFFSET_GROUPS:
        dequeue(mark_cycle, 1)
        for offset in group:
            dequeue(mark_cycle + offset, 0)
        mark_cycle = state.drop_next
    return plan


# one queue in every slice: a mark exactly at drop_next and one cycle before it,
# twice, so that the law's spacing is checked to the cycle in every slice
BOUNDARY_QUEUES = [(slice_number << 6) | 0x30 for slice_number in range(8)]


def boundary_plan(qid, start, sojourn):
    """Dequeues of one queue: enter dropping, then just before and at drop_next twice."""
    state = model.CodelState()
    plan = []

    def dequeue(cycle, mark):
        got = model.codel_dequeue(state, cycle, cycle - sojourn, TARGET, INTERVAL)
        if got != bool(mark):
            raise SystemExit(f"queue {qid:#05x} at {cycle}: CoDel marks {got}, plan intends {mark}")
        plan.append((cycle, qid, sojourn, mark, False))

    dequeue(start, 0)
    dequeue(start + INTERVAL, 1)
    for _ in range(2):
        due = state.drop_next
        dequeue(due - 1, 0)
        dequeue(due, 1)
    return plan


def schedule(dequeues):
    """Place one enqueue for every dequeue and return the enqueue cycles."""
    enqueue_cycles = set()
    last_enqueue = {}
    placed = {}
    for cycle, qid, sojourn, _, exact in sorted(dequeues):
        wanted = cycle - sojourn
        offsets = [0] if exact else [0] + [sign * step for step in range(1, NUDGE_LIMIT) for sign in (-1, 1)]
        for offset in offsets:
            enqueue = wanted + offset
            if enqueue in enqueue_cycles or enqueue <= last_enqueue.get(qid, -1):
                continue
            if (cycle - enqueue >= TARGET) != (sojourn >= TARGET) or cycle - enqueue < 16:
                continue
            break
        else:
            raise SystemExit(f"no free enqueue cycle for the dequeue of queue {qid:#05x} at {cycle}")
        enqueue_cycles.add(enqueue)
        last_enqueue[qid] = enqueue
        placed[(cycle, qid)] = enqueue
    return placed


def build_events(dequeues):
    placed = schedule(dequeues)
    cycles = [cycle for cycle, *_ in dequeues]
    if len(cycles) != len(set(cycles)):
        raise SystemExit("two dequeues in one cycle")

    events = []
    for cycle, qid, *_ in dequeues:
        events.append((cycle, model.OP_DEQUEUE, qid))
        events.append((placed[(cycle, qid)], model.OP_ENQUEUE, qid))
    events.sort(key=lambda event: (event[0], event[1] == model.OP_ENQUEUE))

    # occupancy stays inside the head window
    occupancy = {}
    for cycle, op, qid in events:
        occupancy[qid] = occupancy.get(qid, 0) + (1 if op == model.OP_ENQUEUE else -1)
        if not 0 <= occupancy[qid] <= MAX_OCCUPANCY:
            raise SystemExit(f"queue {qid:#05x} holds {occupancy[qid]} entries at cycle {cycle}")
    if events[0][0] < 0:
        raise SystemExit("trace starts before cycle 0")
    return events


def expected_marks(events, law_latency, time_offset):
    return model.run_trace([(cycle, op, qid, 0) for cycle, op, qid in events],
                           TARGET, INTERVAL, law_latency, time_offset)


def main():
    parser = argparse.ArgumentParser(description="write the CoDel trace for the top-level testbench")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--output", default=os.path.join(root, "tests", "cases", "codel_trace.mem"))
    args = parser.parse_args()

    dequeues = DEQUEUES + offset_plan(QUEUE_F, 700, 100)
    for number, qid in enumerate(BOUNDARY_QUEUES):
        dequeues += boundary_plan(qid, 900 + 3 * number, 100)
    events = build_events(dequeues)
    start = events[0][0]
    events = [(cycle - start, op, qid) for cycle, op, qid in events]
    marks = expected_marks(events, model.LAW_LATENCY_MAX, 0)

    # the marks must not depend on the law's latency or on where time starts
    for law_latency in range(1, model.LAW_LATENCY_MAX + 1):
        for time_offset in (0, 1000, 0x7FFFF000, 0xFFFFC000):
            if expected_marks(events, law_latency, time_offset) != marks:
                raise SystemExit(f"marks change with law latency {law_latency} at time offset {time_offset:#x}")

    intended = [mark for _, _, _, mark, _ in sorted(dequeues)]
    dequeue_lines = [(cycle, qid) for cycle, op, qid in events if op == model.OP_DEQUEUE]
    for (cycle, qid), got, want in zip(dequeue_lines, marks, intended):
        if got != want:
            raise SystemExit(f"queue {qid:#05x} at cycle {cycle}: model marks {got}, scenario intends {want}")

    queues = sorted({qid for _, _, qid in events})
    lines = [
        "// CoDel trace, generated by model/gen_codel_cases.py from the reference model; do not edit",
        f"// TARGET {TARGET}",
        f"// INTERVAL {INTERVAL}",
        "// Write TARGET and INTERVAL after reset, before the first line, and touch no listed queue before it.",
        "// Bits 63:32 cycle from the first line, 31:28 op (1 enqueue, 2 dequeue), 24:16 queue,",
        "// 0 expected deq_rsp_drop of a dequeue. Every transfer must be accepted in its own cycle,",
        "// because the sojourn is the dequeue's cycle minus the enqueue's.",
        f"// queues {' '.join(f'{qid:#05x}' for qid in queues)}",
        f"// {len(events)} lines, {len(dequeue_lines)} dequeues, {sum(marks)} marks, last cycle {events[-1][0]}",
    ]
    mark_iter = iter(marks)
    for cycle, op, qid in events:
        drop = next(mark_iter) if op == model.OP_DEQUEUE else 0
        lines.append(f"{(cycle << 32) | (op << 28) | (qid << 16) | drop:016x}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.output}: {len(events)} lines, {sum(marks)} marks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
