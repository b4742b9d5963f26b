#!/usr/bin/env python3
import argparse
import itertools
import json
import sys

LINKS = 8
PACKET_GAP = 8

# An SMD word with rx_err right after the gap gives its start and drop events 9 and 10 cycles after
# the end event of the frame before, and a drop while that frame's last line waits loses the frame.
LAST_LINE_LIMIT = PACKET_GAP + 2

EV_START = 0
EV_END = 1


def port_slots(items):
    # items: ("idle", cycles) or ("packet", kind, payload bytes, final[, extra idle cycles after each word])
    # kind E, S or C; words every other cycle unless extra idle cycles are given, and the shortest gap after
    # eop, as the testbench's fast links send them
    slots = []
    for item in items:
        if item[0] == "idle":
            slots.extend([None] * item[1])
            continue
        kind, payload, final = item[1:4]
        words = 1 + (payload + 3) // 4
        gaps = item[4] if len(item) > 4 else [0] * (words - 1)
        if len(gaps) != words - 1 or min(gaps, default=0) < 0:
            raise ValueError("extra idle cycles do not match the words")
        for word in range(words):
            last = word == words - 1
            slots.append({
                "sop": word == 0,
                "eop": last,
                "bytes": (payload - 1) % 4 if last else 3,
                "kind": kind,
                "final": final,
            })
            if not last:
                slots.extend([None] * (1 + gaps[word]))
        slots.extend([None] * PACKET_GAP)
    return slots


class Receiver:
    def __init__(self):
        self.in_word = None
        self.packet_live = False
        self.packet_express = False
        self.held_valid = False
        self.tail_valid = False
        self.queue = []
        self.output = None

    def evaluate(self):
        word = self.in_word
        sop_word = word is not None and word["sop"]
        data_word = word is not None and not word["sop"] and self.packet_live
        self.pushes = []
        self.next_live = self.packet_live
        self.next_express = self.packet_express
        self.next_held = self.held_valid
        self.next_tail = False
        pass_head = False
        if sop_word:
            if self.packet_live:
                raise ValueError("sop inside an open mPacket")
            if word["eop"]:
                raise ValueError("mPacket without frame bytes")
            self.next_held = False
            self.next_live = True
            self.next_express = word["kind"] == "E"
            if word["kind"] != "C":
                self.pushes.append((self.next_express, EV_START))
        if data_word:
            pass_head = self.held_valid
            if not word["eop"]:
                self.next_held = True
            else:
                if not self.held_valid and word["bytes"] != 3:
                    raise ValueError("short mPacket")
                self.next_live = False
                self.next_held = False
                if word["final"]:
                    self.pushes.append((self.packet_express, EV_END))
                    self.next_tail = True
                elif self.packet_express:
                    raise ValueError("express fragment")
        word_valid = self.tail_valid or (data_word and pass_head)
        if self.tail_valid:
            count = 4
        elif word is not None and word["eop"]:
            count = word["bytes"] + 1
        else:
            count = 4
        event = self.queue[0] if self.queue else None
        self.output = (word_valid, self.packet_express, count, event)
        return self.output

    def update(self, slot):
        self.queue = self.queue[1:] + self.pushes
        self.packet_live = self.next_live
        self.packet_express = self.next_express
        self.held_valid = self.next_held
        self.tail_valid = self.next_tail
        self.in_word = slot


class Stage:
    # control of the staging unit, class 0 preemptable and 1 express
    def __init__(self):
        self.offset = [0, 0]
        self.complete = [False, False]
        self.slot = [0, 0]
        self.dead = [True, True]
        self.flush = [False, False]
        self.full_valid = False
        self.full_express = 0
        self.full_last = False
        self.full_slot = 0
        self.side_valid = False
        self.side_class = 0
        self.word_class_last = 0

    def request(self, inputs):
        word_valid, word_express, count, event = inputs
        self.inputs = inputs
        self.start_now = [event is not None and event[1] == EV_START and int(event[0]) == c for c in (0, 1)]
        self.end_now = [event is not None and event[1] == EV_END and int(event[0]) == c for c in (0, 1)]
        self.alive = [self.start_now[c] or not self.dead[c] for c in (0, 1)]
        return self.full_valid, self.full_slot & 1, self.full_last, self.full_express

    def waiting(self):
        # a line ready behind the one in the request register
        return self.side_valid or self.flush[0] or self.flush[1] or self.complete[self.word_class_last]

    def evaluate(self, grant):
        word_valid, word_express, count, event = self.inputs
        start_now, end_now, alive = self.start_now, self.end_now, self.alive
        word_class = int(word_express)
        word_take = word_valid and alive[word_class]
        word_offset = 0 if start_now[word_class] else self.offset[word_class]
        held_line = not start_now[word_class] and self.complete[word_class]
        word_slot = 0 if start_now[word_class] else self.slot[word_class]
        word_slot_next = 2 if word_slot == 0 else word_slot + 1
        word_end = word_offset + count
        spill = not held_line and 16 < word_end
        exact = not held_line and word_end == 16
        word_move = word_take and (held_line or spill)
        offset_after = word_end & 15

        offset_now = [0 if start_now[c] else self.offset[c] for c in (0, 1)]
        complete_now = [not start_now[c] and self.complete[c] for c in (0, 1)]
        if word_take:
            offset_now[word_class] = offset_after
            complete_now[word_class] = exact
        flush_want = [alive[c] and not start_now[c] and (self.flush[c] or end_now[c]) for c in (0, 1)]

        parked = [self.side_valid and self.side_class == c for c in (0, 1)]
        flush_ready = [flush_want[c] and not parked[c] for c in (0, 1)]
        full_free = not self.full_valid or grant
        load_move = word_move and full_free
        park_now = word_move and not full_free and not self.side_valid
        overrun_now = word_move and not full_free and self.side_valid
        unpark_word = load_move and parked[word_class]
        unpark_idle = (self.side_valid and alive[self.side_class] and not start_now[self.side_class]
                       and full_free and not word_valid)
        if word_valid:
            load_class = word_class
        elif self.side_valid:
            load_class = self.side_class
        else:
            load_class = int(flush_want[1])
        other = not word_move and not unpark_idle and full_free
        load_flush = [other and flush_ready[c] and load_class == c for c in (0, 1)]
        full_load = load_move or unpark_idle or load_flush[0] or load_flush[1]

        self.lost = []
        if overrun_now:
            self.lost.append(("overrun", word_class))
        for c in (0, 1):
            if start_now[c] and (self.flush[c] or parked[c]):
                self.lost.append(("start while the last line waits", c))
        self.loaded = full_load

        # next state
        full_slot_next = word_slot if word_valid else self.slot[load_class]
        next_full_valid = full_load or (self.full_valid and not grant and not (
            overrun_now and self.full_express == word_class and not self.full_last))
        unpark = [(unpark_idle and self.side_class == c) or (unpark_word and word_class == c) for c in (0, 1)]
        next_side_valid = park_now or (self.side_valid and not any(unpark) and alive[self.side_class]
                                       and not start_now[self.side_class])
        next_side_class = word_class if park_now else self.side_class
        for c in (0, 1):
            flushed = load_flush[c]
            moved = (load_move and word_class == c) or (unpark_idle and self.side_class == c)
            offset_next = offset_now[c]
            complete_next = complete_now[c]
            slot_next = 0 if start_now[c] else self.slot[c]
            dead_next = not alive[c]
            flush_next = flush_want[c] and not flushed
            if moved:
                slot_next = 2 if self.slot[c] == 0 else self.slot[c] + 1
            if moved and word_class == c and word_valid:
                slot_next = word_slot_next
            if park_now and word_class == c:
                complete_next = True
            if unpark_idle and self.side_class == c:
                complete_next = False
            if overrun_now and word_class == c:
                dead_next = True
            if not alive[c] or flushed:
                offset_next = 0
                complete_next = False
            self.offset[c] = offset_next
            self.complete[c] = complete_next
            self.slot[c] = slot_next
            self.dead[c] = dead_next
            self.flush[c] = flush_next
        if full_load:
            self.full_express = load_class
            self.full_last = not (word_move or unpark_idle)
            self.full_slot = full_slot_next
        self.full_valid = next_full_valid
        self.side_valid = next_side_valid
        self.side_class = next_side_class
        if word_valid:
            self.word_class_last = word_class


def round_robin(requests, last):
    for index in itertools.chain(range(last + 1, LINKS), range(0, last + 1)):
        if requests[index]:
            return index
    return None


class WritePath:
    # grant of one line per bank per cycle, free segments and live contexts assumed
    # waiting: a line with another line of its link ready behind it first, then round robin
    # age: the link whose backlog is oldest first; waiting-age: waiting lines first, then by age
    def __init__(self, order="waiting-age"):
        self.order = order
        self.last_winner = [0, 0]
        self.granted = [False] * LINKS
        # links from the oldest backlog to the youngest
        self.rank = list(range(LINKS))

    def arbitrate(self, requests, waiting):
        grants = [False] * LINKS
        age_order = self.order in ("age", "waiting-age")
        for bank in (0, 1):
            on_bank = [valid and line_bank == bank for valid, line_bank, _, _ in requests]
            if self.order in ("waiting", "waiting-age"):
                urgent = [on_bank[link] and waiting[link] for link in range(LINKS)]
            elif self.order == "last-first":
                urgent = [on_bank[link] and (requests[link][2] or self.granted[link]) for link in range(LINKS)]
            else:
                urgent = [False] * LINKS
            candidates = urgent if any(urgent) else on_bank
            if age_order:
                winner = next((link for link in self.rank if candidates[link]), None)
            else:
                winner = round_robin(candidates, self.last_winner[bank])
            if winner is not None:
                grants[winner] = True
                self.last_winner[bank] = winner
        self.granted = grants
        if age_order:
            # a link that still asks and was not served, or was served with another line ready behind
            # it, keeps its place; idle links follow in their order, then the links served and left idle
            def group(link):
                valid = requests[link][0]
                if valid and (not grants[link] or waiting[link]):
                    return 0
                if valid and grants[link]:
                    return 2
                return 1
            self.rank = sorted(self.rank, key=group)
        return grants


def simulate(schedules, order="waiting-age", extra=40):
    slots = [port_slots(items) for items in schedules]
    length = max(len(s) for s in slots) + extra
    receivers = [Receiver() for _ in range(LINKS)]
    stages = [Stage() for _ in range(LINKS)]
    path = WritePath(order)
    since = [None] * LINKS
    ended = {}
    worst = [0, 0]
    worst_line = None
    worst_last = 0
    losses = []
    lines = 0
    for cycle in range(length):
        inputs = [receiver.evaluate() for receiver in receivers]
        requests = [stage.request(inputs[link]) for link, stage in enumerate(stages)]
        waiting = [stage.waiting() for stage in stages]
        grants = path.arbitrate(requests, waiting)
        for link, stage in enumerate(stages):
            event = inputs[link][3]
            if event is not None and event[1] == EV_END:
                ended[(link, int(event[0]))] = cycle
            valid, bank, last, express = requests[link]
            if grants[link] and last and (link, int(express)) in ended:
                lag = cycle - ended.pop((link, int(express)))
                worst_last = max(worst_last, lag)
                if lag > LAST_LINE_LIMIT:
                    losses.append({"cycle": cycle, "link": link, "class": "express" if express else "preemptable",
                                   "kind": "last line after the next frame's drop"})
            if valid and since[link] is None:
                since[link] = cycle
            if grants[link]:
                wait = cycle - since[link]
                lines += 1
                if wait > worst[bank]:
                    worst[bank] = wait
                    worst_line = {"cycle": cycle, "link": link, "bank": bank, "wait": wait,
                                  "last": last, "express": bool(express)}
                since[link] = None
            stage.evaluate(grants[link])
            for kind, line_class in stage.lost:
                losses.append({"cycle": cycle, "link": link, "class": "express" if line_class else "preemptable",
                               "kind": kind})
            if stage.lost and since[link] is not None and not stage.full_valid:
                since[link] = None
        for link, receiver in enumerate(receivers):
            receiver.update(slots[link][cycle] if cycle < len(slots[link]) else None)
    return {"worst_wait": worst, "worst_line": worst_line, "worst_last": worst_last, "losses": losses,
            "lines": lines}


# lock-step family: one link resumes a preempted frame straight after an express frame, and the
# other seven send the same frame together at a chosen cycle
VICTIM_START = 40


def family():
    for victim in (7, 3):
        for fragment in (48, 45, 46, 47):
            for express in (68, 84):
                for kind in ("E", "S"):
                    for length in range(64, 101):
                        for offset in range(VICTIM_START + 10, VICTIM_START + 70):
                            yield victim, fragment, express, kind, length, offset


def family_schedule(victim, fragment, express, kind, length, offset):
    resumed = [("idle", VICTIM_START), ("packet", "S", fragment + 4, False), ("packet", "E", express, True),
               ("packet", "C", 100, True)]
    other = [("idle", offset), ("packet", kind, length, True)]
    return [resumed if link == victim else other for link in range(LINKS)]


def sweep_part(arguments):
    order, part, parts = arguments
    worst = [0, 0]
    worst_case = None
    worst_last = 0
    lost = []
    count = 0
    for index, case in enumerate(family()):
        if index % parts != part:
            continue
        count += 1
        result = simulate(family_schedule(*case), order=order, extra=30)
        worst_last = max(worst_last, result["worst_last"])
        if result["losses"]:
            lost.append((case, result["losses"][0]))
        for bank in (0, 1):
            if result["worst_wait"][bank] > worst[bank]:
                worst[bank] = result["worst_wait"][bank]
                if worst[bank] >= max(worst):
                    worst_case = (case, result["worst_line"])
    return count, worst, worst_case, worst_last, lost


def sweep(order, threads):
    import multiprocessing
    with multiprocessing.Pool(threads) as pool:
        parts = pool.map(sweep_part, [(order, part, threads) for part in range(threads)])
    count = sum(part[0] for part in parts)
    worst = [max(part[1][bank] for part in parts) for bank in (0, 1)]
    worst_case = max((part for part in parts if part[2]), key=lambda part: max(part[1]))[2]
    worst_last = max(part[3] for part in parts)
    lost = sorted(loss for part in parts for loss in part[4])
    return count, worst, worst_case, worst_last, lost


def replay(name, order, expect_loss):
    # one schedule from a file: {"schedule": [items of each link], "order": ...}
    with open(name) as schedule_file:
        record = json.load(schedule_file)
    order = order or record.get("order", "waiting")
    result = simulate(record["schedule"], order=order)
    print(f"grant order {order}: schedule {name}")
    print(f"worst wait: bank 0 {result['worst_wait'][0]} cycles, bank 1 {result['worst_wait'][1]} cycles")
    print(f"latest last line: {result['worst_last']} cycles after its end event (limit {LAST_LINE_LIMIT})")
    print(f"lines lost: {len(result['losses'])}")
    for loss in result["losses"]:
        print(f"  {json.dumps(loss)}")
    failed = bool(result["losses"]) != expect_loss
    print("staging replay " + ("failed" if failed else "passed"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--order", choices=("waiting", "last-first", "round-robin", "age", "waiting-age"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--expect-loss", action="store_true")
    parser.add_argument("--replay", metavar="FILE")
    arguments = parser.parse_args()
    if arguments.replay:
        return replay(arguments.replay, arguments.order, arguments.expect_loss)
    order = arguments.order or "waiting-age"
    count, worst, worst_case, worst_last, lost = sweep(order, arguments.threads)
    print(f"grant order {order}: {count} schedules")
    print(f"worst wait: bank 0 {worst[0]} cycles, bank 1 {worst[1]} cycles")
    print(f"latest last line: {worst_last} cycles after its end event (limit {LAST_LINE_LIMIT})")
    print(f"longest wait in schedule {json.dumps(worst_case[0])}: {json.dumps(worst_case[1])}")
    print(f"schedules that lose a line: {len(lost)}")
    for case, loss in lost[:5]:
        print(f"  {json.dumps(case)}: {json.dumps(loss)}")
    failed = bool(lost) != arguments.expect_loss
    print("staging search " + ("failed" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
