"""Cycle estimate of a case on the bench, to show that its outcome does not depend on APB speed."""

import math

CLOCK_NS = 8.695
PCLK_NS = 20.0
CAPTURE_DELAY = 6
RESET_SETTLE = 40
COMMIT_MARGIN = 24
CYCLE_LIMIT = 200000


class Estimate:

    def __init__(self, transfer_cycles):
        self.transfer_cycles = transfer_cycles
        self.problems = []
        self.op_delay = {}
        self.commit_margin = []
        self.end_cycle = 0
        self.drops = 0
        self.checked = 0


def estimate(case, transfer_cycles):
    """Steps the stream, the host operations and the dump service one clk cycle at a time.

    The bench is taken to start an operation as soon as its trigger line has been offered and the
    previous transfer has ended, and to spend transfer_cycles on every APB transfer.
    """
    result = Estimate(transfer_cycles)
    lines = case.lines
    ops = case.ops
    dump_words = 2 * case.lags + 1
    capacity = 256 // dump_words
    late_access = math.ceil(6 * PCLK_NS / CLOCK_NS)

    offered = 0
    offer_time = []
    next_offer = lines[0][0]
    paused_after = None

    captures = []
    writer_count = 0
    writing_until = None
    host_count = 0

    op_index = 0
    busy_until = 0
    serve = True
    service = []
    words_read = 0
    release_at = None
    reset_release = None
    reset_kind = None
    accesses_since_reset = 0
    arm_times = {}

    t = 0
    while t < CYCLE_LIMIT:
        # Stream
        if offered < len(lines) and paused_after != offered and t >= next_offer:
            offer_time.append(t)
            if case.line_events[offered] & {"dump", "drop"}:
                captures.append(t + CAPTURE_DELAY)
            offered += 1
            if offered < len(lines):
                next_offer = t + lines[offered][0] + 1

        # Dump writer and banks
        if release_at is not None and t >= release_at:
            host_count = 0
            release_at = None
        while captures and captures[0] <= t:
            captures.pop(0)
            if writer_count >= capacity:
                result.drops += 1
            else:
                writer_count += 1
                writing_until = t + dump_words
        if writing_until is not None and t >= writing_until:
            writing_until = None
        if host_count == 0 and release_at is None and writer_count and writing_until is None:
            host_count = writer_count
            writer_count = 0

        # Host operations first, then the dump service, one transfer at a time
        while t >= busy_until:
            op = ops[op_index] if op_index < len(ops) else None
            ready = op is not None and offered >= op.trigger
            if ready and op.kind == "WAITDUMPS":
                if result.checked >= op.args[0]:
                    op_index += 1
                    continue
                ready = False
            if ready:
                delay = offered - op.trigger
                result.op_delay[op_index] = delay
                if op.max_delay is not None and delay > op.max_delay:
                    result.problems.append(f"{op.text} starts {delay} lines after its trigger")
                op_index += 1
                if op.kind in ("W", "R"):
                    if reset_release is not None:
                        accesses_since_reset += 1
                        if accesses_since_reset == 1 and reset_kind == "core" and t != reset_release:
                            result.problems.append(f"{op.text} is not the first access after the reset")
                        if accesses_since_reset == 2 and t < reset_release + late_access:
                            result.problems.append(f"{op.text} starts too soon after a core reset")
                    busy_until = t + transfer_cycles
                    if op.commit:
                        arm_times[op_index - 1] = busy_until
                    if op.release:
                        release_at = busy_until
                    break
                if op.kind == "RESET":
                    busy_until = t + math.ceil(op.args[1] / CLOCK_NS)
                    if delay or service or host_count:
                        result.problems.append(f"{op.text} meets APB traffic or starts late")
                    if op.args[0] != "apb":
                        if captures or writer_count or writing_until is not None:
                            result.problems.append(f"{op.text} loses a dump")
                        reset_release = busy_until
                        reset_kind = op.args[0]
                        accesses_since_reset = 0
                        if offered < len(lines) and next_offer < busy_until + RESET_SETTLE + 4:
                            result.problems.append(f"{op.text}: a sample follows too soon")
                    break
                if op.kind == "PAUSE":
                    if offered != op.trigger:
                        result.problems.append(f"{op.text} comes after line {offered}")
                    paused_after = op.trigger
                elif op.kind == "RESUME":
                    paused_after = None
                    if offered < len(lines):
                        next_offer = max(next_offer, t + lines[offered][0] + 1)
                elif op.kind == "HOLD":
                    serve = False
                elif op.kind == "SERVE":
                    serve = True
                continue
            if serve and host_count and release_at is None:
                if not service:
                    service = ["bank"] + ["word"] * (2 * dump_words * host_count) + ["release"]
                    words_read = 0
                step = service.pop(0)
                busy_until = t + transfer_cycles
                if step == "word":
                    words_read += 1
                    if words_read % (2 * dump_words) == 0:
                        result.checked += 1
                elif step == "release":
                    release_at = busy_until
            break

        if (offered == len(lines) and op_index == len(ops) and not captures and not writer_count
                and not host_count and t >= busy_until):
            break
        t += 1

    result.end_cycle = t
    if t >= CYCLE_LIMIT:
        result.problems.append("the case does not finish")

    # Commit arming against decision samples
    for index, arm in arm_times.items():
        op = ops[index]
        decisions = [line for line in case.decision_lines if line >= op.trigger]
        if not decisions or decisions[0] >= len(offer_time):
            continue
        margin = offer_time[decisions[0]] - arm
        result.commit_margin.append((index, margin))
        if not op.race and margin < COMMIT_MARGIN:
            result.problems.append(f"{op.text} arms {margin} cycles before its decision sample")
    if result.drops != case.model.banks.drops:
        result.problems.append(f"{result.drops} drops, the model has {case.model.banks.drops}")
    if result.checked != len(case.model.read_dumps):
        result.problems.append(f"{result.checked} dumps read, the model has {len(case.model.read_dumps)}")
    return result
