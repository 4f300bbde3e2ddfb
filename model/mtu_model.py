#!/usr/bin/env python3
"""Reference model of one Hexham-MTU job, with case generation for the top testbench."""

import argparse
import random
import sys
from collections import Counter
from dataclasses import dataclass

ADDRESS_BITS = 40
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1
RECORD_BYTES = 8
BEAT_RECORDS = 8
BEAT_BYTES = RECORD_BYTES * BEAT_RECORDS
TILES = 8
LEAVES = 8
CHANNELS = 4
MAX_RUNS = TILES * LEAVES
RECORD_MASK = (1 << 64) - 1

EVENT_DONE = 1 << 0
EVENT_REFUSED = 1 << 1
EVENT_ABORTED = 1 << 2
EVENT_TAG_ERROR = 1 << 3
EVENT_DROPPED = 1 << 4

ID_VALUE = 0x4D545501


def record_key(record):
    return record >> 32


def make_record(key, row):
    return ((key & 0xFFFFFFFF) << 32) | (row & 0xFFFFFFFF)


@dataclass(frozen=True)
class Descriptor:
    src: int
    dst: int
    run_length: int
    run_count: int


@dataclass(frozen=True)
class WriteBeat:
    channel: int
    tile: int
    address: int
    mask: int
    records: tuple


# descriptor check

def refusal(desc):
    """Reason for refusing a descriptor, or None when the core accepts it."""
    if desc.src & (BEAT_BYTES - 1):
        return "source base not 64-byte aligned"
    if desc.dst & (BEAT_BYTES - 1):
        return "destination base not 64-byte aligned"
    if desc.run_length == 0:
        return "run length 0"
    if desc.run_length % BEAT_RECORDS:
        return "run length not a multiple of 8"
    if desc.run_count == 0:
        return "run count 0"
    if desc.run_count > MAX_RUNS:
        return "run count above 64"
    return None


# addresses

def run_address(desc, run):
    return (desc.src + RECORD_BYTES * desc.run_length * run) & ADDRESS_MASK


def tile_address(desc, tile):
    return (desc.dst + BEAT_BYTES * desc.run_length * tile) & ADDRESS_MASK


def tile_runs(desc, tile):
    first = tile * LEAVES
    return list(range(first, min(first + LEAVES, desc.run_count)))


def run_channel(run):
    return run // (2 * LEAVES)


def run_tag_leaf(run):
    return run % (2 * LEAVES)


def read_requests(desc):
    """Beats that the design must request, per channel, as (leaf, beat index, address, tag beat bits)."""
    requests = {channel: [] for channel in range(CHANNELS)}
    for run in range(desc.run_count):
        base = run_address(desc, run)
        for beat in range(desc.run_length // BEAT_RECORDS):
            address = (base + BEAT_BYTES * beat) & ADDRESS_MASK
            requests[run_channel(run)].append((run_tag_leaf(run), beat, address, beat % 4))
    return requests


def read_run(memory, desc, run):
    base = run_address(desc, run)
    return [memory[(base + RECORD_BYTES * index) & ADDRESS_MASK] for index in range(desc.run_length)]


# merge

class KeyGroups:
    """Expected merged output as a list of (key, multiset of records), one entry per distinct key."""

    def __init__(self, records):
        self.groups = []
        for record in sorted(records):
            key = record_key(record)
            if self.groups and self.groups[-1][0] == key:
                self.groups[-1][1][record] += 1
            else:
                self.groups.append((key, Counter([record])))

    def __len__(self):
        return sum(sum(counter.values()) for _, counter in self.groups)

    def canonical(self):
        """One legal output order: ascending 64-bit value."""
        return [record for _, counter in self.groups for record in sorted(counter.elements())]

    def check(self, output):
        """Compare an output order-free among equal keys; returns a list of faults."""
        faults = []
        position = 0
        for key, counter in self.groups:
            count = sum(counter.values())
            chunk = output[position:position + count]
            if len(chunk) < count:
                faults.append(f"output ends at record {len(output)}, expected {len(self)}")
                return faults
            wrong_key = [index for index, record in enumerate(chunk) if record_key(record) != key]
            if wrong_key:
                index = position + wrong_key[0]
                faults.append(f"record {index}: key {record_key(output[index]):08x}, expected {key:08x}")
                return faults
            if Counter(chunk) != counter:
                faults.append(f"records {position} to {position + count - 1}: row IDs of key {key:08x} differ")
                return faults
            position += count
        if len(output) != position:
            faults.append(f"output has {len(output)} records, expected {position}")
        return faults


def merge_tile(memory, desc, tile):
    records = []
    for run in tile_runs(desc, tile):
        data = read_run(memory, desc, run)
        if any(record_key(a) > record_key(b) for a, b in zip(data, data[1:])):
            raise ValueError(f"run {run} is not sorted")
        records.extend(data)
    return KeyGroups(records)


# write side

def write_beats(desc, records, tile):
    """Write beats of one tile for an output given in any legal order."""
    beats = []
    base = tile_address(desc, tile)
    for index in range(0, len(records), BEAT_RECORDS):
        chunk = tuple(records[index:index + BEAT_RECORDS])
        mask = (1 << len(chunk)) - 1
        address = (base + RECORD_BYTES * index) & ADDRESS_MASK
        beats.append(WriteBeat(tile // 2, tile, address, mask, chunk))
    return beats


def check_write_beats(desc, expected, beats, tile):
    """Check a tile's write beats (address, mask, records) against its KeyGroups; returns faults."""
    faults = []
    base = tile_address(desc, tile)
    output = []
    for index, beat in enumerate(beats):
        if beat.channel != tile // 2:
            faults.append(f"beat {index}: channel {beat.channel}, expected {tile // 2}")
        address = (base + BEAT_BYTES * index) & ADDRESS_MASK
        if beat.address != address:
            faults.append(f"beat {index}: address {beat.address:010x}, expected {address:010x}")
        remaining = len(expected) - BEAT_RECORDS * index
        mask = (1 << max(0, min(BEAT_RECORDS, remaining))) - 1
        if beat.mask != mask:
            faults.append(f"beat {index}: mask {beat.mask:02x}, expected {mask:02x}")
        output.extend(beat.records[j] for j in range(BEAT_RECORDS) if (beat.mask >> j) & 1 and j < len(beat.records))
    faults.extend(expected.check(output))
    return faults


@dataclass
class JobResult:
    outcome: str
    events: int
    tiles: dict
    beats: dict


def run_job(memory, desc):
    """Outcome, events and expected output of one job started from an idle engine."""
    if refusal(desc):
        return JobResult("refused", EVENT_REFUSED, {}, {})
    tiles = {}
    beats = {}
    for tile in range(TILES):
        expected = merge_tile(memory, desc, tile)
        tiles[tile] = expected
        beats[tile] = write_beats(desc, expected.canonical(), tile)
    return JobResult("done", EVENT_DONE, tiles, beats)


def tile_complete(result, tile, accepted_beats):
    """A tile is complete once every beat it writes is accepted; a tile with no records writes nothing."""
    return accepted_beats == len(result.beats.get(tile, []))


# host registers

class HostModel:
    """Descriptor queue, events, interrupt and done count as seen over AHB-Lite."""

    QUEUE_DEPTH = 2

    def __init__(self):
        self.reset()

    def reset(self):
        self.queue = []
        self.events = 0
        self.irq_enable = 0
        self.done_count = 0
        self.running = False

    def submit(self, desc):
        if len(self.queue) == self.QUEUE_DEPTH:
            self.events |= EVENT_DROPPED
            return False
        self.queue.append(desc)
        return True

    def start_next(self):
        if self.running or not self.queue:
            return None
        self.running = True
        return self.queue.pop(0)

    def finish(self, outcome):
        self.running = False
        if outcome == "done":
            self.events |= EVENT_DONE
            self.done_count = (self.done_count + 1) & 0xFFFF
        elif outcome == "refused":
            self.events |= EVENT_REFUSED
        elif outcome == "aborted":
            self.events |= EVENT_ABORTED

    def write_events(self, value, arriving=0):
        self.events = (self.events & ~value & 0x1F) | arriving

    def status(self):
        return int(len(self.queue) == self.QUEUE_DEPTH) | (len(self.queue) << 1) | (int(self.running) << 3)

    def irq(self):
        return int(bool(self.events & self.irq_enable))


# memory images

def sorted_run(generator, length, mode, run, job):
    if mode == "random":
        keys = sorted(generator.getrandbits(32) for _ in range(length))
    elif mode == "duplicates":
        choices = [0, 1, 2, 3, 5, 8, 0xFFFFFFFE, 0xFFFFFFFF]
        keys = sorted(generator.choice(choices) for _ in range(length))
    elif mode == "interleaved":
        keys = [LEAVES * index + run % LEAVES for index in range(length)]
    else:
        raise ValueError(mode)
    return [make_record(key, (job << 24) | (run << 16) | index) for index, key in enumerate(keys)]


def fill_memory(memory, generator, desc, mode, job):
    for run in range(desc.run_count):
        base = run_address(desc, run)
        for index, record in enumerate(sorted_run(generator, desc.run_length, mode, run, job)):
            memory[(base + RECORD_BYTES * index) & ADDRESS_MASK] = record


# case files

CASE_JOBS = [
    (Descriptor(0x12_3456_7000, 0x12_8000_0000, 24, 12), "duplicates"),
    (Descriptor(0x12_3456_8000, 0xFF_FFFF_F800, 8, 64), "random"),
    (Descriptor(0x12_3456_7000, 0x12_9000_0000, 12, 8), "random"),
]


def beat_records(records):
    value = 0
    for index, record in enumerate(records):
        value |= record << (64 * index)
    return value


def generate_case(seed):
    generator = random.Random(seed)
    memory = {}
    jobs = []
    for job, (desc, mode) in enumerate(CASE_JOBS):
        if not refusal(desc):
            fill_memory(memory, generator, desc, mode, job)
        jobs.append(desc)
    results = [run_job(memory, desc) for desc in jobs]
    return jobs, memory, results


def case_lines(jobs, memory, results):
    job_lines = []
    for desc, result in zip(jobs, results):
        word = (1 << 120) | (desc.src << 80) | (desc.dst << 40) | (desc.run_length << 16) | (desc.run_count << 8) | result.events
        job_lines.append(f"{word:032x}")

    memory_lines = []
    beats = sorted({address & ~(BEAT_BYTES - 1) for address in memory})
    for beat in beats:
        records = [memory.get((beat + RECORD_BYTES * j) & ADDRESS_MASK, 0) for j in range(BEAT_RECORDS)]
        word = (1 << 552) | (beat << 512) | beat_records(records)
        memory_lines.append(f"{word:0140x}")

    write_lines = []
    for job, result in enumerate(results):
        for tile in range(TILES):
            for beat in result.beats.get(tile, []):
                word = (1 << 568) | (job << 560) | (beat.mask << 552) | (beat.address << 512) | beat_records(beat.records)
                write_lines.append(f"{word:0144x}")
    return job_lines, memory_lines, write_lines


def write_case(directory, name, seed):
    jobs, memory, results = generate_case(seed)
    command = f"python3 model/mtu_model.py --case {name} --seed {seed} --out {directory}"
    files = {}
    for suffix, lines, fields in zip(
        ("jobs", "memory", "writes"),
        case_lines(jobs, memory, results),
        (
            "valid 127:120, src 119:80, dst 79:40, run length 39:16, run count 15:8, events 7:0",
            "valid 559:552, beat address 551:512, records 511:0",
            "valid 575:568, job 567:560, mask 559:552, address 551:512, records 511:0",
        ),
    ):
        path = f"{directory.rstrip('/')}/{name}_{suffix}.hex"
        with open(path, "w") as handle:
            handle.write(f"// generated by: {command}\n")
            handle.write(f"// fields: {fields}\n")
            for line in lines:
                handle.write(line + "\n")
        files[suffix] = path
    return files


def read_case(paths):
    """Parse case files back into jobs, memory and per-job write beats."""
    def words(path):
        with open(path) as handle:
            return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]

    jobs = []
    for word in words(paths["jobs"]):
        desc = Descriptor((word >> 80) & ADDRESS_MASK, (word >> 40) & ADDRESS_MASK, (word >> 16) & 0xFFFFFF, (word >> 8) & 0xFF)
        jobs.append((desc, word & 0xFF))
    memory = {}
    for word in words(paths["memory"]):
        beat = (word >> 512) & ADDRESS_MASK
        for j in range(BEAT_RECORDS):
            memory[(beat + RECORD_BYTES * j) & ADDRESS_MASK] = (word >> (64 * j)) & RECORD_MASK
    writes = {}
    for word in words(paths["writes"]):
        job = (word >> 560) & 0xFF
        mask = (word >> 552) & 0xFF
        address = (word >> 512) & ADDRESS_MASK
        records = tuple((word >> (64 * j)) & RECORD_MASK for j in range(BEAT_RECORDS) if (mask >> j) & 1)
        writes.setdefault(job, []).append((address, mask, records))
    return jobs, memory, writes


# self-test

class SelfTest:
    def __init__(self, corrupt):
        self.corrupt = corrupt
        self.passed = 0
        self.failed = 0

    def run(self, name, function):
        try:
            function()
        except AssertionError as error:
            self.failed += 1
            print(f"FAILED {name}: {error}")
        else:
            self.passed += 1
            print(f"PASSED {name}")

    def merged(self, memory, desc, tile):
        expected = merge_tile(memory, desc, tile)
        output = expected.canonical()
        if self.corrupt and len(output) > 2:
            output[0], output[-1] = output[-1], output[0]
        return expected, output


def test_refusal():
    good = Descriptor(0x1000, 0x2000, 8, 64)
    assert refusal(good) is None
    assert refusal(Descriptor(0x1000, 0x2000, 40, 1)) is None
    for bad in (
        Descriptor(0x1000, 0x2000, 12, 8),
        Descriptor(0x1000, 0x2000, 0, 8),
        Descriptor(0x1000, 0x2000, 8, 0),
        Descriptor(0x1000, 0x2000, 8, 65),
        Descriptor(0x1008, 0x2000, 8, 8),
        Descriptor(0x1000, 0x2020, 8, 8),
        Descriptor(0x1001, 0x2000, 8, 8),
    ):
        assert refusal(bad) is not None, f"{bad} accepted"


def test_addresses():
    desc = Descriptor(ADDRESS_MASK + 1 - 3 * BEAT_BYTES, 0x40, 16, 9)
    assert run_address(desc, 0) == ADDRESS_MASK + 1 - 3 * BEAT_BYTES
    assert run_address(desc, 2) == 0x40
    assert tile_address(desc, 1) == 0x40 + 64 * 16
    assert tile_runs(desc, 0) == list(range(8))
    assert tile_runs(desc, 1) == [8]
    assert tile_runs(desc, 2) == []
    requests = read_requests(desc)
    assert sum(len(items) for items in requests.values()) == 9 * 2
    assert requests[0][0] == (0, 0, run_address(desc, 0), 0)
    assert requests[0][1] == (0, 1, (run_address(desc, 0) + 64) & ADDRESS_MASK, 1)
    assert read_requests(Descriptor(0, 0, 8, 64))[3][-1][0] == 15


def make_test_job(seed, desc, mode):
    generator = random.Random(seed)
    memory = {}
    fill_memory(memory, generator, desc, mode, 1)
    return memory


def test_merge(check):
    def body():
        for mode in ("random", "duplicates", "interleaved"):
            desc = Descriptor(0x4000, 0x100000, 16, 20)
            memory = make_test_job(3, desc, mode)
            for tile in range(TILES):
                expected, output = check.merged(memory, desc, tile)
                assert len(output) == 16 * len(tile_runs(desc, tile))
                keys = [record_key(record) for record in output]
                assert keys == sorted(keys), f"{mode} tile {tile} not sorted"
                assert Counter(output) == Counter(r for run in tile_runs(desc, tile) for r in read_run(memory, desc, run))
                assert expected.check(output) == []
    return body


def test_checker_order_free():
    records = [make_record(5, 1), make_record(5, 2), make_record(7, 3), make_record(9, 4), make_record(9, 5)]
    groups = KeyGroups(records)
    assert groups.check([records[1], records[0], records[2], records[4], records[3]]) == []
    assert len(groups.groups) == 3


def test_checker_rejects():
    records = [make_record(5, 1), make_record(5, 2), make_record(7, 3), make_record(9, 4)]
    groups = KeyGroups(records)
    assert groups.check([records[2], records[0], records[1], records[3]]), "unsorted output passed"
    assert groups.check(records[:3]), "short output passed"
    assert groups.check(records + [records[3]]), "long output passed"
    assert groups.check([records[0], records[0], records[2], records[3]]), "duplicated record passed"
    assert groups.check([records[0], make_record(5, 9), records[2], records[3]]), "wrong row ID passed"


def test_write_beats():
    desc = Descriptor(0x8000, 0xFF_FFFF_FF80, 8, 10)
    memory = make_test_job(5, desc, "random")
    result = run_job(memory, desc)
    assert result.outcome == "done" and result.events == EVENT_DONE
    assert len(result.beats[0]) == 8
    assert len(result.beats[1]) == 2
    assert all(not result.beats[tile] for tile in range(2, TILES))
    assert result.beats[0][2].address == 0x00_0000_0000
    assert result.beats[1][0].address == (0xFF_FFFF_FF80 + 64 * 8) & ADDRESS_MASK
    assert all(beat.mask == 0xFF for tile in range(TILES) for beat in result.beats[tile])
    for tile in range(TILES):
        assert check_write_beats(desc, result.tiles[tile], result.beats[tile], tile) == []
        assert tile_complete(result, tile, len(result.beats[tile]))
    assert not tile_complete(result, 1, 1)
    partial = write_beats(desc, result.tiles[0].canonical()[:12], 0)
    assert partial[1].mask == 0x0F
    bad_address = [WriteBeat(0, 0, beat.address ^ 0x40, beat.mask, beat.records) for beat in result.beats[0]]
    assert check_write_beats(desc, result.tiles[0], bad_address, 0), "wrong address passed"
    bad_mask = [WriteBeat(0, 0, beat.address, 0x7F, beat.records) for beat in result.beats[0]]
    assert check_write_beats(desc, result.tiles[0], bad_mask, 0), "wrong mask passed"
    assert run_job(memory, Descriptor(0x8000, 0x10, 8, 10)).outcome == "refused"


def test_host():
    host = HostModel()
    assert host.status() == 0
    first = Descriptor(0, 0x1000, 8, 1)
    assert host.submit(first)
    assert host.start_next() == first
    assert host.status() == 8
    assert host.submit(first) and host.submit(first)
    assert host.status() == 0b1101
    assert not host.submit(first)
    assert host.events == EVENT_DROPPED
    host.irq_enable = EVENT_DONE
    assert host.irq() == 0
    host.finish("done")
    assert host.irq() == 1 and host.done_count == 1
    host.write_events(EVENT_DONE, arriving=EVENT_DONE)
    assert host.events & EVENT_DONE, "event set with a clear was lost"
    host.write_events(EVENT_DONE | EVENT_DROPPED)
    assert host.events == 0 and host.irq() == 0
    host.done_count = 0xFFFF
    host.start_next()
    host.finish("done")
    assert host.done_count == 0


def test_case_round_trip():
    import tempfile
    with tempfile.TemporaryDirectory() as directory:
        paths = write_case(directory, "model_case", 11)
        jobs, memory, writes = read_case(paths)
        assert [desc for desc, _ in jobs] == [desc for desc, _ in CASE_JOBS]
        assert [events for _, events in jobs] == [EVENT_DONE, EVENT_DONE, EVENT_REFUSED]
        for job, (desc, events) in enumerate(jobs):
            if events != EVENT_DONE:
                assert job not in writes
                continue
            for tile in range(TILES):
                expected = merge_tile(memory, desc, tile)
                base = tile_address(desc, tile)
                beats = [WriteBeat(tile // 2, tile, address, mask, records)
                         for address, mask, records in writes[job]
                         if (address - base) & ADDRESS_MASK < BEAT_BYTES * desc.run_length]
                faults = check_write_beats(desc, expected, beats, tile)
                assert not faults, f"job {job} tile {tile}: {faults[0]}"


def self_test(corrupt):
    check = SelfTest(corrupt)
    check.run("refusal", test_refusal)
    check.run("addresses", test_addresses)
    check.run("merge", test_merge(check))
    check.run("checker_order_free", test_checker_order_free)
    check.run("checker_rejects", test_checker_rejects)
    check.run("write_beats", test_write_beats)
    check.run("host", test_host)
    check.run("case_round_trip", test_case_round_trip)
    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--corrupt", action="store_true", help="swap two output records to show the self-test failing")
    parser.add_argument("--case", default="model_case")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.corrupt)
    if not args.out:
        parser.error("give --self-test or --out DIRECTORY")
    for path in write_case(args.out, args.case, args.seed).values():
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
