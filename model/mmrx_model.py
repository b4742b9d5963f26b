#!/usr/bin/env python3
import argparse
import json
import pathlib
import random
import sys

# codes
SMD_E = 0xD5
SMD_S = (0xE6, 0x4C, 0x7F, 0xB3)
SMD_C = (0x61, 0x52, 0x9E, 0x2A)
FRAGMENT_CODES = SMD_S
SMD_V = 0x07
SMD_R = 0x19
FILL_BYTE = 0x55

COUNTER_NAMES = (
    "ACCEPT", "CRC", "SMD", "RXERR", "RUNT", "OVERSIZE",
    "NOBUF", "POLICE", "ABANDON", "OVERRUN", "VERIFY",
)
CNT = {name: code for code, name in enumerate(COUNTER_NAMES)}
COUNTER_MAX = 0xFFFF

# sizes
LINKS = 8
SEGMENTS = 128
SLOTS_PER_SEGMENT = 8
LINE_BYTES = 16
MIN_FRAME = 64
MAX_FRAME = 1518
VL_ENTRIES = 512
TIME_BITS = 24
TIME_MASK = (1 << TIME_BITS) - 1
FRAME_UNITS = 256
DEFAULT_ABANDON_TICKS = 64
DEFAULT_RECLAIM_LEVEL = 10

# crc-32
CRC_POLYNOMIAL = 0xEDB88320
CRC_PRESET = 0xFFFFFFFF
FCS_RESIDUE = 0xDEBB20E3
MCRC_MASK = 0x0000FFFF


def _crc_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ (CRC_POLYNOMIAL if value & 1 else 0)
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc_update(register, data):
    for byte in data:
        register = (register >> 8) ^ CRC_TABLE[(register ^ byte) & 0xFF]
    return register


# the register update is linear, so the mCRC mask moves the residue by the
# update of the mask bytes alone from a zero register.
MCRC_RESIDUE = FCS_RESIDUE ^ crc_update(0, MCRC_MASK.to_bytes(4, "little"))


def fcs(data):
    return (crc_update(CRC_PRESET, data) ^ 0xFFFFFFFF).to_bytes(4, "little")


def mcrc(data):
    value = crc_update(CRC_PRESET, data) ^ 0xFFFFFFFF ^ MCRC_MASK
    return value.to_bytes(4, "little")


# frames and mPackets

def make_frame(vl, length, seed=0, link=0):
    """An Ethernet frame of `length` bytes with its FCS, VL ID in bytes 4 and 5."""
    generator = random.Random(seed * 1000003 + vl * 131 + length)
    header = bytes([0x03, 0x00, 0x00, 0x00, (vl >> 8) & 0xFF, vl & 0xFF,
                    0x02, 0x00, 0x00, 0x00, link & 0xFF, 0x01, 0x08, 0x00])
    body_length = max(length - 4, 0)
    payload = bytes(generator.randrange(256) for _ in range(max(body_length - len(header), 0)))
    body = (header + payload)[:body_length]
    return body + fcs(body)[:length - body_length]


def preempt(frame, cuts, number=0, first_code=0):
    """Split a frame into (smd, fragment code, content) at the byte offsets in cuts."""
    bounds = [0] + list(cuts) + [len(frame)]
    parts = []
    for index in range(len(bounds) - 1):
        start, end = bounds[index], bounds[index + 1]
        content = frame[start:end]
        if end < len(frame):
            content += mcrc(frame[:end])
        if index == 0:
            parts.append((SMD_S[number], None, content))
        else:
            code = FRAGMENT_CODES[(first_code + index - 1) % 4]
            parts.append((SMD_C[number], code, content))
    return parts


def mpacket_words(smd, content, code=None, err_word=None, eop=True):
    """Link words of one mPacket: the SMD word, then the content, 4 bytes a word."""
    header = [smd, FILL_BYTE if code is None else code, FILL_BYTE, FILL_BYTE]
    words = [{"sop": 1, "eop": 0, "err": 0, "bytes": 3,
              "data": int.from_bytes(bytes(header), "little")}]
    for start in range(0, len(content), 4):
        chunk = content[start:start + 4]
        words.append({"sop": 0, "eop": 0, "err": 0, "bytes": len(chunk) - 1,
                      "data": int.from_bytes(chunk, "little")})
    if eop:
        words[-1]["eop"] = 1
    if err_word is not None:
        words[min(err_word, len(words) - 1)]["err"] = 1
    return words


def word_bytes(word):
    count = word["bytes"] + 1 if word["eop"] else 4
    return word["data"].to_bytes(4, "little")[:count]


def descriptor(length, express, link, preempted, vl):
    return (length & 0x7FF) | (int(express) << 11) | ((link & 7) << 12) \
        | (int(preempted) << 15) | ((vl & 0xFFFF) << 16)


# policer

ENTRY_FIELDS = (
    ("enable", 0, 1), ("bag", 1, 3), ("maximum", 4, 12),
    ("cap", 16, 12), ("account", 28, 12), ("stamp", 40, 24),
)


def unpack_entry(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in ENTRY_FIELDS}


def pack_entry(entry):
    word = 0
    for name, low, width in ENTRY_FIELDS:
        word |= (entry.get(name, 0) & ((1 << width) - 1)) << low
    return word


class Policer:
    def __init__(self, exact=True):
        self.table = [0] * VL_ENTRIES
        self.enabled = set()
        self.now = 0
        self.scrub_index = 0
        self.exact = exact

    def credit(self, word):
        entry = unpack_entry(word)
        if not entry["enable"]:
            return entry
        elapsed = (self.now - entry["stamp"]) & TIME_MASK
        units = elapsed >> entry["bag"]
        if entry["account"] + units >= entry["cap"]:
            entry["account"] = entry["cap"]
            entry["stamp"] = self.now
        elif self.exact:
            entry["account"] += units
            entry["stamp"] = (entry["stamp"] + (units << entry["bag"])) & TIME_MASK
        else:
            # stamp set to now on every visit, which drops the ticks short of a unit
            entry["account"] += units
            entry["stamp"] = self.now
        return entry

    def tick(self, count=1):
        # with the exact rule only the last visit of a stretch changes the
        # result, so long stretches visit each enabled entry once.
        while count:
            step = min(count, 4096) if self.exact else 1
            start = self.now
            first = self.scrub_index
            for index in sorted(self.enabled):
                offset = (index - first) % VL_ENTRIES
                if offset < step:
                    last = offset + (step - 1 - offset) // VL_ENTRIES * VL_ENTRIES
                    self.now = (start + last + 1) & TIME_MASK
                    self.table[index] = pack_entry(self.credit(self.table[index]))
            self.now = (start + step) & TIME_MASK
            self.scrub_index = (first + step) % VL_ENTRIES
            count -= step

    def advance_to(self, time):
        if time < self.now:
            raise ValueError(f"time {time} is before the time base ({self.now})")
        self.tick(time - self.now)

    def frame(self, vl, length):
        if vl >= VL_ENTRIES:
            return False
        entry = self.credit(self.table[vl])
        if not entry["enable"]:
            return False
        accept = length <= entry["maximum"] and entry["account"] >= FRAME_UNITS
        if accept:
            entry["account"] -= FRAME_UNITS
        self.table[vl] = pack_entry(entry)
        return accept

    def window_write(self, index, word):
        # credit is applied with the old settings before they change, so that
        # a new cap or BAG never acts on ticks that were not yet credited.
        entry = self.credit(self.table[index])
        new = unpack_entry(word)
        enabling = new["enable"] and not entry["enable"]
        for name in ("enable", "bag", "maximum", "cap"):
            entry[name] = new[name]
        if enabling:
            entry["account"] = entry["cap"]
            entry["stamp"] = self.now
        else:
            entry["account"] = min(entry["account"], entry["cap"])
        self.table[index] = pack_entry(entry)
        if entry["enable"]:
            self.enabled.add(index)
        else:
            self.enabled.discard(index)

    def window_read(self, index):
        return self.table[index]

    def effective(self, index):
        return self.credit(self.table[index])


# receiver, one per link

class Receiver:
    IDLE = "IDLE"
    ACTIVE = "ACTIVE"
    DISCARD = "DISCARD"

    def __init__(self, link, block):
        self.link = link
        self.block = block
        self.open = None
        self.state = self.IDLE
        self.number = 0
        self.next_code = 0
        self.context = CRC_PRESET
        self.length = 0
        self.fragments = 0
        self.vl = None
        self.idle_ticks = 0

    def suspended(self):
        open_preemptable = self.open is not None and self.open["class"] == "P"
        return self.state == self.ACTIVE and not open_preemptable

    def word(self, word):
        if word["sop"]:
            if self.open is not None:
                self._error()
            self._start(word)
        elif self.open is None:
            return
        else:
            if word["err"]:
                self._error()
                if word["eop"]:
                    self.open = None
                return
            if self.open["ignore"]:
                if word["eop"]:
                    self.open = None
                return
            for byte in word_bytes(word):
                self.open["bytes"].append(byte)
                if self._length() == MAX_FRAME + 1:
                    self._drop(self.open["class"], "OVERSIZE")
                    self.open["ignore"] = True
                    break
        if word["eop"] and self.open is not None:
            if not self.open["ignore"]:
                self._end()
            self.open = None

    def _length(self):
        earlier = self.length if self.open["class"] == "P" else 0
        return earlier + len(self.open["bytes"])

    def _start(self, word):
        smd = word["data"] & 0xFF
        code = (word["data"] >> 8) & 0xFF
        self.open = {"class": None, "bytes": bytearray(), "ignore": True}
        if smd == SMD_E:
            self.open.update({"class": "E", "ignore": False})
            self.block.start(self.link, True)
        elif smd in SMD_S:
            if self.state == self.ACTIVE:
                self.block.drop(self.link, False, "SMD")
            self.state = self.ACTIVE
            self.number = SMD_S.index(smd)
            self.next_code = 0
            self.context = CRC_PRESET
            self.length = 0
            self.fragments = 1
            self.vl = None
            self.idle_ticks = 0
            self.open.update({"class": "P", "ignore": False, "first": True})
            self.block.start(self.link, False)
        elif smd in SMD_C:
            if self.state == self.IDLE:
                self.block.count(self.link, "SMD")
            elif self.state == self.ACTIVE:
                expected = FRAGMENT_CODES[self.next_code]
                if SMD_C.index(smd) == self.number and code == expected:
                    self.next_code = (self.next_code + 1) % 4
                    self.fragments += 1
                    self.open.update({"class": "P", "ignore": False, "first": False})
                else:
                    self.block.drop(self.link, False, "SMD")
                    self.state = self.DISCARD
        elif smd in (SMD_V, SMD_R):
            self.block.count(self.link, "VERIFY")
        else:
            self.block.count(self.link, "SMD")
        if word["err"] and not self.open["ignore"]:
            self._error()
            return
        if word["eop"] and not self.open["ignore"]:
            # an SMD word alone holds no CRC
            self._drop(self.open["class"], "CRC")
            self.open["ignore"] = True

    def _error(self):
        if not self.open["ignore"]:
            self._drop(self.open["class"], "RXERR")
        self.open["ignore"] = True

    def _drop(self, frame_class, cause):
        self.block.drop(self.link, frame_class == "E", cause)
        if frame_class == "P":
            self.state = self.DISCARD

    def _end(self):
        content = bytes(self.open["bytes"])
        express = self.open["class"] == "E"
        if express:
            register = crc_update(CRC_PRESET, content)
            earlier = 0
            vl = self._vl(content)
            fragments = 1
        else:
            register = crc_update(self.context, content)
            earlier = self.length
            if self.open["first"]:
                self.vl = self._vl(content)
            vl = self.vl
            fragments = self.fragments
        if len(content) < 4:
            self._drop(self.open["class"], "CRC")
            return
        if register == FCS_RESIDUE:
            length = earlier + len(content)
            if not express:
                self.state = self.IDLE
            self.block.data(self.link, express, content, final=True)
            if length < MIN_FRAME:
                self.block.drop(self.link, express, "RUNT")
            else:
                self.block.end(self.link, express, length, vl, fragments >= 2)
        elif register == MCRC_RESIDUE and not express:
            frame_bytes = content[:-4]
            self.context = crc_update(self.context, frame_bytes)
            self.length += len(frame_bytes)
            self.idle_ticks = 0
            self.block.data(self.link, False, frame_bytes, final=False)
        else:
            self._drop(self.open["class"], "CRC")

    @staticmethod
    def _vl(content):
        if len(content) < 6:
            return None
        return content[4] * 256 + content[5]

    def tick(self, abandon_ticks, count=1):
        if not self.suspended():
            return
        self.idle_ticks += count
        if abandon_ticks and self.idle_ticks >= abandon_ticks:
            self.abandon()

    def abandon(self):
        self.block.drop(self.link, False, "ABANDON")
        self.state = self.DISCARD


# buffer, tracker, policer and queue

def segments_for_lines(lines):
    if lines == 0:
        return 0
    last_slot = 0 if lines == 1 else lines
    return last_slot // SLOTS_PER_SEGMENT + 1


class Context:
    def __init__(self):
        self.live = False
        self.dead = False
        self.segments = 0
        self.data = bytearray()


class Block:
    def __init__(self, abandon_ticks=DEFAULT_ABANDON_TICKS,
                 reclaim_level=DEFAULT_RECLAIM_LEVEL, fabric="drain", exact=True):
        self.abandon_ticks = abandon_ticks
        self.reclaim_level = reclaim_level
        self.fabric = fabric
        self.policer = Policer(exact=exact)
        self.receivers = [Receiver(link, self) for link in range(LINKS)]
        self.contexts = {(link, express): Context()
                         for link in range(LINKS) for express in (False, True)}
        self.free = SEGMENTS
        self.held = []
        self.frames = []
        self.counters = [[0] * len(COUNTER_NAMES) for _ in range(LINKS)]
        self.log = []

    # receiver events

    def count(self, link, cause):
        value = self.counters[link][CNT[cause]]
        self.counters[link][CNT[cause]] = min(value + 1, COUNTER_MAX)
        self.log.append((link, cause))

    def start(self, link, express):
        context = self.contexts[(link, express)]
        if context.live and not context.dead:
            self.free += context.segments
        context.live = True
        context.dead = False
        context.segments = 0
        context.data = bytearray()

    def drop(self, link, express, cause):
        context = self.contexts[(link, express)]
        if not context.live or context.dead:
            return
        self.free += context.segments
        context.segments = 0
        context.dead = True
        self.count(link, cause)

    def data(self, link, express, content, final):
        context = self.contexts[(link, express)]
        if not context.live or context.dead:
            return
        context.data += content
        size = len(context.data)
        if final:
            lines = -(-size // LINE_BYTES)
        else:
            lines = (size - 1) // LINE_BYTES if size else 0
        needed = segments_for_lines(lines)
        while context.segments < needed:
            if self.free < 2:
                self.drop(link, express, "NOBUF")
                return
            self.free -= 1
            context.segments += 1

    def end(self, link, express, length, vl, preempted):
        context = self.contexts[(link, express)]
        if not context.live or context.dead:
            return
        context.live = False
        accept = vl is not None and self.policer.frame(vl, length)
        if not accept:
            self.free += context.segments
            self.count(link, "POLICE")
            return
        frame = {
            "link": link, "express": express, "length": length,
            "vl": vl, "preempted": preempted,
            "desc": descriptor(length, express, link, preempted, vl),
            "data": bytes(context.data),
        }
        self.frames.append(frame)
        self.count(link, "ACCEPT")
        if self.fabric == "stall":
            self.held.append(context.segments)
        else:
            self.free += context.segments
        context.segments = 0

    # time, buffer and software

    def tick(self, count=1):
        self.policer.tick(count)
        for receiver in self.receivers:
            receiver.tick(self.abandon_ticks, count)
        self.reclaim()

    def advance_to(self, time):
        if time < self.policer.now:
            raise ValueError(f"time {time} is before the time base ({self.policer.now})")
        self.tick(time - self.policer.now)

    def reclaim(self):
        if self.free >= self.reclaim_level:
            return
        for receiver in self.receivers:
            if receiver.suspended():
                receiver.abandon()

    def drain(self):
        self.free += sum(self.held)
        self.held = []
        self.fabric = "drain"

    def word(self, link, word):
        self.receivers[link].word(word)


# case files

def case_frames(case):
    frames = {}
    for name, spec in case.get("frames", {}).items():
        if "hex" in spec:
            frames[name] = bytes.fromhex(spec["hex"])
        else:
            frames[name] = make_frame(spec["vl"], spec["length"],
                                      spec.get("seed", 0), spec.get("link", 0))
    return frames


def step_words(step, frames):
    """Link words of an mPacket step."""
    if "words" in step:
        return [{"sop": w[0], "eop": w[1], "err": w[2], "bytes": w[3],
                 "data": int(w[4], 16)} for w in step["words"]]
    smd = step["smd"]
    if isinstance(smd, str):
        smd = {"E": SMD_E, "V": SMD_V, "R": SMD_R}.get(smd) or \
            (SMD_S[int(smd[1])] if smd[0] == "S" else SMD_C[int(smd[1])])
    code = step.get("code_byte")
    if "code" in step:
        code = FRAGMENT_CODES[step["code"]]
    content = b""
    if "frame" in step:
        frame = frames[step["frame"]]
        start, end = step.get("part", [0, len(frame)])
        content = frame[start:end]
        if end < len(frame) and step.get("mcrc", True):
            content += mcrc(frame[:end])
    if "hex" in step:
        content = bytes.fromhex(step["hex"])
    if "fill" in step:
        content = bytes([0xAA]) * step["fill"]
    if "flip" in step:
        damaged = bytearray(content)
        damaged[step["flip"]] ^= 0x01
        content = bytes(damaged)
    return mpacket_words(smd, content, code, step.get("err_word"), step.get("eop", True))


def table_word(spec):
    return pack_entry({"enable": spec.get("enable", 1), "bag": spec.get("bag", 0),
                       "maximum": spec.get("maximum", MAX_FRAME),
                       "cap": spec.get("cap", 4095),
                       "account": spec.get("account", 0), "stamp": spec.get("stamp", 0)})


def run_case(case):
    config = case.get("config", {})
    block = Block(config.get("abandon_ticks", DEFAULT_ABANDON_TICKS),
                  config.get("reclaim_level", DEFAULT_RECLAIM_LEVEL),
                  config.get("fabric", "drain"))
    frames = case_frames(case)
    for spec in config.get("table", []):
        block.policer.window_write(spec["vl"], table_word(spec))
    reads = []
    for step in case["steps"]:
        if "at" in step:
            block.advance_to(step["at"])
        if "ticks" in step:
            block.tick(step["ticks"])
        if "link" in step:
            for word in step_words(step, frames):
                block.word(step["link"], word)
            block.reclaim()
        if "window_write" in step:
            spec = step["window_write"]
            word = int(spec["word"], 16) if "word" in spec else table_word(spec)
            block.policer.window_write(spec["vl"], word)
        if "window_read" in step:
            index = step["window_read"]
            entry = block.policer.effective(index)
            reads.append({"vl": index, "stored": block.policer.window_read(index),
                          "effective": entry})
        if step.get("drain"):
            block.drain()
    return block, frames, reads


def check_case(case):
    """Run a case and compare with its expected frames and counters."""
    block, frames, reads = run_case(case)
    expect = case["expect"]
    problems = []
    got = [(f["link"], f["express"]) for f in block.frames]
    wanted = [(f["link"], f["express"]) for f in expect.get("frames", [])]
    if len(got) != len(wanted):
        problems.append(f"{len(got)} frames out, {len(wanted)} expected")
    for frame, spec in zip(block.frames, expect.get("frames", [])):
        data = frames[spec["frame"]]
        if frame["link"] != spec["link"] or frame["express"] != spec["express"]:
            problems.append(f"frame {spec['frame']}: link or class differs")
        if frame["data"] != data:
            problems.append(f"frame {spec['frame']}: data differs")
        vl = data[4] * 256 + data[5]
        want = descriptor(len(data), spec["express"], spec["link"],
                          spec.get("preempted", False), vl)
        if frame["desc"] != want:
            problems.append(f"frame {spec['frame']}: descriptor {frame['desc']:#010x}, "
                            f"expected {want:#010x}")
    for link in range(LINKS):
        wanted_counts = expect.get("counters", {}).get(str(link), {})
        for name in COUNTER_NAMES:
            value = block.counters[link][CNT[name]]
            if value != wanted_counts.get(name, 0):
                problems.append(f"link {link} counter {name} is {value}, "
                                f"expected {wanted_counts.get(name, 0)}")
    for read, spec in zip(reads, expect.get("reads", [])):
        for name, value in spec.items():
            if name != "vl" and read["effective"][name] != value:
                problems.append(f"read of VL {read['vl']}: {name} is "
                                f"{read['effective'][name]}, expected {value}")
    if len(reads) != len(expect.get("reads", [])):
        problems.append("number of table reads differs")
    if "free" in expect and block.free != expect["free"]:
        problems.append(f"free segments {block.free}, expected {expect['free']}")
    return problems


def export_case(case, out):
    """Write a case as plain lines for a testbench to read with $fscanf.

    Stimulus lines come in order: config, table (a window write before
    traffic), at (wait for that tick, counted from the table writes), ticks,
    word (link sop eop err bytes data), gap (the mPacket on that link ends),
    window_write, window_read and drain.  Expected lines follow: frame (link,
    express, descriptor, bytes) in commit order, which binds only within one
    link and class, read (configuration and the account credited to the
    read's tick) and counter (link, code, value).
    """
    frames = case_frames(case)
    config = case.get("config", {})
    out.write(f"config abandon_ticks {config.get('abandon_ticks', DEFAULT_ABANDON_TICKS)}\n")
    out.write(f"config reclaim_level {config.get('reclaim_level', DEFAULT_RECLAIM_LEVEL)}\n")
    out.write(f"config fabric {config.get('fabric', 'drain')}\n")
    for spec in config.get("table", []):
        out.write(f"table {spec['vl']} {table_word(spec):016x}\n")
    for step in case["steps"]:
        if "at" in step:
            out.write(f"at {step['at']}\n")
        if "ticks" in step:
            out.write(f"ticks {step['ticks']}\n")
        if "link" in step:
            for word in step_words(step, frames):
                out.write(f"word {step['link']} {word['sop']} {word['eop']} {word['err']} "
                          f"{word['bytes']} {word['data']:08x}\n")
            out.write(f"gap {step['link']}\n")
        if "window_write" in step:
            spec = step["window_write"]
            word = int(spec["word"], 16) if "word" in spec else table_word(spec)
            out.write(f"window_write {spec['vl']} {word:016x}\n")
        if "window_read" in step:
            out.write(f"window_read {step['window_read']}\n")
        if step.get("drain"):
            out.write("drain\n")
    block, _, reads = run_case(case)
    for frame in block.frames:
        out.write(f"frame {frame['link']} {int(frame['express'])} {frame['desc']:08x} "
                  f"{frame['data'].hex()}\n")
    for read in reads:
        entry = read["effective"]
        out.write(f"read {read['vl']} enable {entry['enable']} bag {entry['bag']} "
                  f"maximum {entry['maximum']} cap {entry['cap']} account {entry['account']}\n")
    for link in range(LINKS):
        for code, value in enumerate(block.counters[link]):
            out.write(f"counter {link} {code} {value}\n")


# selftest

def _check(condition, message, failures):
    if not condition:
        failures.append(message)


def selftest_crc(failures):
    _check(crc_update(CRC_PRESET, b"123456789") ^ 0xFFFFFFFF == 0xCBF43926,
           "CRC-32 check value of '123456789'", failures)
    generator = random.Random(1)
    for _ in range(200):
        data = bytes(generator.randrange(256) for _ in range(generator.randrange(1, 200)))
        _check(crc_update(CRC_PRESET, data + fcs(data)) == FCS_RESIDUE,
               "FCS residue", failures)
        _check(crc_update(CRC_PRESET, data + mcrc(data)) == MCRC_RESIDUE,
               "mCRC residue", failures)
        value = int.from_bytes(mcrc(data), "little")
        _check((value ^ MCRC_MASK) ^ 0xFFFFFFFF == crc_update(CRC_PRESET, data),
               "saved context from the mCRC", failures)
    _check(MCRC_RESIDUE != FCS_RESIDUE, "residues differ", failures)


def selftest_round_trip(failures):
    generator = random.Random(2)
    for trial in range(300):
        length = generator.randrange(MIN_FRAME, MAX_FRAME + 1)
        count = generator.randrange(1, 7)
        cuts = sorted(generator.sample(range(8, length - 4), count - 1))
        block = Block()
        frame = make_frame(generator.randrange(500), length, trial)
        block.policer.window_write(frame[4] * 256 + frame[5], table_word({}))
        number = generator.randrange(4)
        express = make_frame(510, 64, trial + 1)
        block.policer.window_write(510, table_word({}))
        parts = preempt(frame, cuts, number)
        for index, (smd, code, content) in enumerate(parts):
            for word in mpacket_words(smd, content, code):
                block.word(0, word)
            if index < len(parts) - 1 and generator.randrange(2):
                for word in mpacket_words(SMD_E, express):
                    block.word(0, word)
        preemptable = [f for f in block.frames if not f["express"]]
        _check(len(preemptable) == 1 and preemptable[0]["data"] == frame
               and preemptable[0]["preempted"] == (count >= 2),
               f"round trip of {length} bytes in {count} fragments", failures)
        _check(block.counters[0][CNT["ACCEPT"]] == len(block.frames)
               and sum(block.counters[0]) == len(block.frames),
               "round trip counts only accepted frames", failures)
        _check(block.free == SEGMENTS, "round trip returns every segment", failures)


def _bag_run(exponent, exact, frames=12, visits=True, phase=0):
    """Frames exactly one BAG apart on VL 3, the cap one frame and one unit."""
    policer = Policer(exact=exact)
    bag_ticks = FRAME_UNITS << exponent
    policer.advance_to(phase)
    policer.window_write(3, table_word({"bag": exponent, "maximum": 200,
                                        "cap": FRAME_UNITS + 1}))
    accepted = 0
    for count in range(frames):
        time = phase + count * bag_ticks
        if visits:
            policer.advance_to(time)
        else:
            policer.now = time
        accepted += policer.frame(3, 100)
    return accepted


def selftest_policer(failures):
    for exponent in range(8):
        accepted = _bag_run(exponent, exact=True)
        _check(accepted == 12, f"exact BAG, exponent {exponent}: {accepted} of 12", failures)
        quiet = _bag_run(exponent, exact=True, visits=False)
        _check(quiet == 12, f"exact BAG without visits, exponent {exponent}", failures)
    # the rejected rule loses credit to truncation once the BAG is over 512 ticks
    lossy = _bag_run(7, exact=False)
    _check(lossy < 12, f"stamp-to-now rule is expected to refuse frames ({lossy} of 12)",
           failures)

    # one tick early is refused, the BAG after that is accepted
    policer = Policer()
    policer.window_write(9, table_word({"bag": 2, "cap": FRAME_UNITS}))
    _check(policer.frame(9, 64), "first frame on a full account", failures)
    policer.advance_to((FRAME_UNITS << 2) - 1)
    _check(not policer.frame(9, 64), "frame one tick before the BAG", failures)
    policer.advance_to(FRAME_UNITS << 2)
    _check(policer.frame(9, 64), "frame at the BAG", failures)

    # refusals
    policer = Policer()
    policer.window_write(5, table_word({"maximum": 100}))
    _check(not policer.frame(5, 101), "frame over the maximum", failures)
    _check(policer.effective(5)["account"] == 4095,
           "refused frame keeps the account", failures)
    _check(not policer.frame(6, 64), "disabled VL", failures)
    _check(policer.window_read(6) == 0, "disabled entry unchanged", failures)
    _check(not policer.frame(VL_ENTRIES, 64), "VL ID beyond the table", failures)

    # review C4: a stale copy written back restores no credit
    policer = Policer()
    policer.window_write(1, table_word({"bag": 7, "cap": 2 * FRAME_UNITS}))
    stale = policer.window_read(1)
    _check(policer.frame(1, 64) and policer.frame(1, 64), "two frames on the cap", failures)
    policer.tick(10)
    policer.window_write(1, stale)
    _check(policer.effective(1)["account"] < FRAME_UNITS, "stale write restores no credit",
           failures)
    _check(not policer.frame(1, 64), "frame after the stale write is refused", failures)

    # a raised cap or a shorter BAG acts only on later ticks
    policer = Policer()
    policer.window_write(2, table_word({"bag": 7, "cap": FRAME_UNITS}))
    policer.frame(2, 64)
    policer.tick(400)
    before = policer.effective(2)["account"]
    policer.window_write(2, table_word({"bag": 0, "cap": 4 * FRAME_UNITS}))
    after = policer.effective(2)["account"]
    _check(before == 400 >> 7 and after == before + 400 % 128,
           "settings change credits past ticks at the old rate", failures)

    # credit after the stamp wraps
    policer = Policer()
    policer.advance_to(TIME_MASK - 100)
    policer.window_write(4, table_word({"bag": 0, "cap": 2 * FRAME_UNITS}))
    policer.frame(4, 64)
    policer.frame(4, 64)
    policer.tick(356)
    _check(policer.effective(4)["account"] == 356, "credit across the wrap", failures)


def selftest_cases(failures, directory):
    files = sorted(directory.glob("model_*.json"))
    _check(files, f"no case files in {directory}", failures)
    for path in files:
        case = json.loads(path.read_text())
        for problem in check_case(case):
            failures.append(f"{path.name}: {problem}")
    return len(files)


def selftest(directory):
    failures = []
    selftest_crc(failures)
    selftest_round_trip(failures)
    selftest_policer(failures)
    count = selftest_cases(failures, directory)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"mCRC residue {MCRC_RESIDUE:#010x}, FCS residue {FCS_RESIDUE:#010x}")
    print(f"{count} case files")
    print(f"selftest {'failed' if failures else 'passed'} ({len(failures)} failures)")
    return 1 if failures else 0


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--cases", default=str(root / "tests" / "cases"))
    parser.add_argument("--residue", action="store_true")
    parser.add_argument("--run", metavar="CASE")
    parser.add_argument("--export", metavar="CASE")
    arguments = parser.parse_args()
    if arguments.residue:
        print(f"fcs_residue {FCS_RESIDUE:#010x}")
        print(f"mcrc_residue {MCRC_RESIDUE:#010x}")
        return 0
    if arguments.run:
        problems = check_case(json.loads(pathlib.Path(arguments.run).read_text()))
        for problem in problems:
            print(f"FAIL {problem}")
        print("case failed" if problems else "case passed")
        return 1 if problems else 0
    if arguments.export:
        export_case(json.loads(pathlib.Path(arguments.export).read_text()), sys.stdout)
        return 0
    if arguments.selftest:
        return selftest(pathlib.Path(arguments.cases))
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
