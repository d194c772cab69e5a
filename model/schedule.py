import brx_model as bm

FRAME_CYCLES = 512
PASS_CYCLES_MAX = 1150
TABLE_ENTRIES = 4
# one pass running, one waiting for the replay unit and one replaying
IN_FLIGHT_MAX = 3
SLOT_RELEASE_SPREAD = 1
MARGIN_CYCLES = 256


class ScheduleError(Exception):
    pass


def packet_beats(decision):
    return 2 + (decision["length"] + 15) // 16


def replay_beat_count(decision):
    first_word = decision["start"] >> 1
    last_word = (decision["start"] + 4 * decision["length"] - 1) >> 1
    return 3 * (2 + last_word - first_word)


def worst_case_times(records):
    # every pass is taken as running alone for the two-lane bound and then
    # replaying without a stall, so these times bound any real order
    busy_until = 0
    sent_until = 0
    for record in records:
        decision = record["decision"]
        send = record["arrival"] * FRAME_CYCLES
        arrival = max(send, sent_until) + packet_beats(decision)
        sent_until = arrival
        record["arrival_cycle"] = arrival
        if record["outcome"] != "pass":
            continue
        launch = max(arrival, busy_until)
        done = launch + PASS_CYCLES_MAX + replay_beat_count(decision)
        busy_until = done
        sent_until = max(sent_until, launch)
        record["launch_cycle"] = launch
        record["done_cycle"] = done
        record["done_frame"] = -(-done // FRAME_CYCLES) + 1


def check_deadlines(records):
    for record in records:
        decision = record["decision"]
        start = decision["start"]
        if record["outcome"] == "late":
            if bm.frame_diff(record["arrival"], start) <= bm.DEADLINE_FRAMES:
                raise ScheduleError("late decision on channel %d is not late" % decision["channel"])
            continue
        if record["outcome"] != "pass":
            continue
        base = record["arrival"] - bm.frame_diff(record["arrival"], start)
        launch_limit = (base + bm.DEADLINE_FRAMES + 1) * FRAME_CYCLES - MARGIN_CYCLES
        replay_limit = (base + bm.HISTORY_FRAMES - 1) * FRAME_CYCLES
        if record["launch_cycle"] > launch_limit:
            raise ScheduleError("pass on channel %d, start %d may miss its deadline"
                                % (decision["channel"], start))
        if record["done_cycle"] > replay_limit:
            raise ScheduleError("replay on channel %d, start %d may be aborted"
                                % (decision["channel"], start))
        record["launch_slack"] = launch_limit - record["launch_cycle"]
        record["replay_slack"] = replay_limit - record["done_cycle"]


def pick(pending, reserved, decisions):
    issuable = []
    for index in pending:
        channels = set(bm.lane_channels(decisions[index]["channel"]))
        if channels & reserved:
            continue
        blocked = False
        for other in pending:
            if other == index:
                continue
            stronger = (decisions[other]["amplitude"] > decisions[index]["amplitude"]
                        or (decisions[other]["amplitude"] == decisions[index]["amplitude"]
                            and other < index))
            if stronger and channels & set(bm.lane_channels(decisions[other]["channel"])):
                blocked = True
                break
        if not blocked:
            issuable.append(index)
    if not issuable:
        return None
    return min(issuable, key=lambda index: (-decisions[index]["amplitude"], index))


def check_order(records, stall_free=False):
    # explore every interleaving of arrivals, launches and replay ends (bounded by
    # the worst-case times when the ready inputs never stall); the scheduling
    # rule must then always pick the oldest waiting pass, or the replay order
    # would depend on timing
    passes = [record for record in records if record["outcome"] == "pass"]
    decisions = [record["decision"] for record in passes]
    count = len(passes)
    seen = set()
    stack = [(0, 0, 0)]
    while stack:
        state = stack.pop()
        if state in seen:
            continue
        seen.add(state)
        arrived, launched, finished = state
        pending = list(range(launched, arrived))
        reserved = set()
        for index in range(finished, launched):
            reserved |= set(bm.lane_channels(decisions[index]["channel"]))
        moves = []

        if arrived < count and len(pending) < TABLE_ENTRIES:
            earliest = passes[arrived]["arrival"] * FRAME_CYCLES + packet_beats(decisions[arrived])
            if not stall_free or all(passes[index]["done_cycle"] > earliest
                                     for index in range(finished, arrived)):
                moves.append((arrived + 1, launched, finished))

        if pending and launched - finished < IN_FLIGHT_MAX:
            choice = pick(pending, reserved, decisions)
            if choice is not None and choice != launched:
                raise ScheduleError("pass on channel %d may overtake the pass on channel %d"
                                    % (decisions[choice]["channel"], decisions[launched]["channel"]))
            if choice is not None:
                moves.append((arrived, launched + 1, finished))

        if finished < launched:
            moves.append((arrived, launched, finished + 1))

        if not moves and state != (count, count, count):
            raise ScheduleError("passes can deadlock after %d of %d" % (finished, count))
        stack.extend(moves)
    return len(seen)


def check_hazards(block, records, pre_samples):
    for record in records:
        if record["outcome"] != "pass":
            continue
        decision = record["decision"]
        channels = set(bm.lane_channels(decision["channel"]))
        span_first = decision["start"]
        span_last = span_first + 4 * decision["length"] - 1
        for slot in block.acquisitions:
            if slot["channel"] not in channels:
                continue
            acq_first = slot["start"]
            acq_last = acq_first + pre_samples - 1
            if acq_last < span_first or acq_first > span_last:
                continue
            busy_first = slot["event"]
            busy_last = slot["release"] + SLOT_RELEASE_SPREAD
            if busy_last < record["arrival"] or busy_first > record["done_frame"]:
                continue
            raise ScheduleError("pass on channel %d writes the span that the acquisition of "
                                "channel %d, start %d reads"
                                % (decision["channel"], slot["channel"], slot["start"]))


def check_slots(block):
    # a slot is taken to be free again somewhere in frames release - 1 to
    # release + 1; an event that finds no slot surely free but one of these
    # depends on timing
    by_frame = {}
    for event in block.events:
        by_frame.setdefault(event["frame"], []).append(event)
    for frame, events in sorted(by_frame.items()):
        owners = [slot for slot in block.acquisitions if slot["event"] < frame]
        busy = [slot for slot in owners if frame <= slot["release"] + SLOT_RELEASE_SPREAD]
        certain = [slot for slot in busy if frame < slot["release"] - SLOT_RELEASE_SPREAD]
        free = 8 - len(busy)
        if len(events) > free and len(busy) > len(certain):
            raise ScheduleError("slot for the event on channel %d in frame %d depends on timing"
                                % (events[free]["channel"], frame))
    for event in block.events:
        if event["frame"] < 15:
            raise ScheduleError("event on channel %d in frame %d starts before frame 0"
                                % (event["channel"], event["frame"]))
