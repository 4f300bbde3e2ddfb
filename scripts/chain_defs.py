#!/usr/bin/env python3
"""Scan chain definitions for the test team, by segment, from the stitch's chain files."""

import argparse
import hashlib
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import read_chains  # noqa: E402


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain file written by scan_stitch.tcl")
    parser.add_argument("--block-chains", action="append", default=[], metavar="MODULE=FILE",
                        help="chain file of a hardened block whose instances the chains pass")
    parser.add_argument("--block-instances", action="append", default=[], metavar="MODULE=PATTERN",
                        help="instances of a block, as a prefix of their names (tile[ for mtu_tile)")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


def segments(chain, groups, blocks, block_of):
    """Runs of members of one kind on one clock, with the scan flops ahead of each and the
    polarity of the bit that leaves it."""
    result = []
    position = 0
    inverted = 0
    for member in chain["members"]:
        kind, name, (port, rise) = member[0], member[1], member[2]
        if kind == "block":
            module = block_of(name)
            inner = blocks.get(module, {}).get(member[3])
            first = f"{name}/{inner['members'][0][1]}" if inner else "-"
            last = f"{name}/{inner['members'][-1][1]}" if inner else "-"
            inverted ^= inner["inverted"] if inner else member[4] % 2
            result.append({"kind": "block", "where": f"{name}:{member[3]}", "count": member[4],
                           "start": position, "port": port, "edge": f"rise@{rise:.2f}",
                           "inverted": inverted, "first": first, "last": last})
            position += member[4]
        elif kind == "latch":
            result.append({"kind": "lockup", "where": "-", "count": 1, "start": position, "port": port,
                           "edge": "open_low", "inverted": inverted, "first": name, "last": name})
        elif result and result[-1]["kind"] == "flops" and result[-1]["port"] == port:
            inverted ^= 1
            result[-1]["count"] += 1
            result[-1]["inverted"] = inverted
            result[-1]["last"] = name
            position += 1
        else:
            inverted ^= 1
            result.append({"kind": "flops", "where": f"group{groups[port]}", "count": 1, "start": position,
                           "port": port, "edge": f"rise@{rise:.2f}", "inverted": inverted, "first": name,
                           "last": name})
            position += 1
    return result


def crossings(chain):
    """Places where a chain passes from one shift clock to another, as (from, to, latched)."""
    found = []
    previous = None
    latched = False
    for member in chain["members"]:
        if member[0] == "latch":
            latched = True
            continue
        if previous is not None and member[2][0] != previous[2][0]:
            found.append((previous[2][0], member[2][0], latched))
        previous = member
        latched = False
    return found


def table(rows):
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def main():
    args = parse_args()
    design, period, clocks, chains = read_chains(args.chains)
    blocks = {}
    sources = [f"{Path(args.chains).name} of {design} (sha256 {digest(args.chains)})"]
    for entry in args.block_chains:
        module, _, path = entry.partition("=")
        block_design, _, _, block_chains = read_chains(path)
        if block_design != module:
            sys.exit(f"chain_defs: {path} is for {block_design}, not {module}")
        blocks[module] = block_chains
        sources.append(f"{Path(path).name} of {module} (sha256 {digest(path)})")
    prefixes = [entry.partition("=")[::2] for entry in args.block_instances]

    def block_of(instance):
        for module, prefix in prefixes:
            if instance.startswith(prefix):
                return module
        return next(iter(blocks), None) if len(blocks) == 1 else None

    # Clocks in the order of their rising edges; group g shifts on the g-th
    ordered = sorted(clocks.items(), key=lambda item: (item[1], item[0]))
    groups = {port: number for number, (port, _) in enumerate(ordered)}
    sdc_names = {}
    for line in Path(args.chains).read_text().splitlines():
        words = line.split()
        if words and words[0] == "clock":
            sdc_names[words[1]] = words[2]

    # Block lengths as the chains pass them must match the block's own file
    problems = []
    for index, chain in sorted(chains.items()):
        for member in chain["members"]:
            if member[0] != "block":
                continue
            module = block_of(member[1])
            inner = blocks.get(module, {}).get(member[3])
            if blocks and (inner is None or inner["length"] != member[4]):
                problems.append(f"chain {index}: {member[1]} chain {member[3]} is {member[4]} long here, "
                                f"{inner['length'] if inner else 'missing'} in the block's file")

    # Each chain's segments must add up to its length and polarity
    split = {index: segments(chain, groups, blocks, block_of) for index, chain in chains.items()}
    for index, chain in sorted(chains.items()):
        flops = sum(segment["count"] for segment in split[index] if segment["kind"] != "lockup")
        if flops != chain["length"] or split[index][-1]["inverted"] != chain["inverted"]:
            problems.append(f"chain {index}: the segments give length {flops} and inverted "
                            f"{split[index][-1]['inverted']}, the chain file {chain['length']} and "
                            f"{chain['inverted']}")
    if problems:
        sys.exit("chain_defs: " + "\n".join(problems))

    # Phase crossings, each behind a lockup latch where the next clock rises later
    passes = [(index, *crossing) for index, chain in sorted(chains.items()) for crossing in crossings(chain)]
    unlatched = [f"chain {index}: {before} to {after}" for index, before, after, latched in passes
                 if clocks[after] > clocks[before] and not latched]
    if unlatched:
        sys.exit("chain_defs: a chain passes to a later shift clock with no lockup latch: "
                 + ", ".join(unlatched))
    if passes:
        crossing_note = [f"# Chains pass to another shift clock in {len(passes)} place(s). Where the next clock rises",
                         "# later, a lockup latch listed among the segments holds the bit."]
    else:
        crossing_note = ["# No chain crosses a phase: every cell of a chain shifts on the same clock, so no lockup",
                         "# latch is needed."]

    flops = sum(m[0] == "flop" for c in chains.values() for m in c["members"])
    latches = sum(m[0] == "latch" for c in chains.values() for m in c["members"])
    lengths = [c["length"] for c in chains.values()]
    lines = [
        f"# Generated by scripts/chain_defs.py from the chain files of flow/scripts/scan_stitch.tcl; do not edit.",
        f"# Sources: {', '.join(sources)}",
        "#",
        f"# Scan chains of {design} by segment, in shift order from scan_in to scan_out.",
        f"# Shift mode holds test_mode = 1 and scan_en = 1, with every clock below at a {period:g} ns period.",
        "# A flops or block segment shifts on the rising edge of its clock (edge rise@T, T in ns from the",
        "# start of the shift cycle). A lockup latch (edge open_low) is transparent while the clock of the",
        "# segment before it is low, so the next segment still takes the old bit. A block segment is one",
        "# chain of a hardened block (instance:chain), with the first and last flop of that chain.",
        "# ASAP7 scan flops have only an inverted output, so where inverted is 1 the bit leaves scan_out",
        "# complemented. Length counts scan flops, the block chains included, and is the number of shift",
        "# cycles from scan_in to scan_out. A segment's count is its number of cells; a lockup latch adds",
        "# no shift cycle. A segment's start is the number of scan flops ahead of it in the chain, and its",
        "# inverted is 1 where the bit that leaves its last cell is the complement of the bit at scan_in.",
        "# Each clock rises at rise_ns and falls at fall_ns, both taken within the cycle, so a clock whose",
        "# fall_ns is below its rise_ns is high across the cycle boundary. Capture holds test_mode = 1 and",
        "# scan_en = 0 and drives every clock port below from one clock, capture_clk, rising at 0.",
    ] + crossing_note + [
        "",
        f"design {design}",
        f"period_ns {period:g}",
        f"chains {len(chains)}",
        f"length_min {min(lengths)}",
        f"length_max {max(lengths)}",
        f"own_scan_flops {flops}",
        f"lockup_latches {latches}",
        f"phase_crossings {len(passes)}",
        "",
    ]
    lines += table([["clock", "port", "sdc_clock", "group", "rise_ns", "fall_ns"]]
                   + [["clock", port, sdc_names[port], groups[port], f"{rise:.2f}",
                       f"{(rise + period / 2) % period:.2f}"] for port, rise in ordered])
    lines.append("")
    chain_rows = [["chain", "index", "scan_in", "scan_out", "length", "inverted", "latches", "in_clock",
                   "out_clock"]]
    for index, chain in sorted(chains.items()):
        members = chain["members"]
        chain_rows.append(["chain", index, chain["scan_in"], chain["scan_out"], chain["length"],
                           chain["inverted"], chain["latches"], members[0][2][0], members[-1][2][0]])
    lines += table(chain_rows)
    lines.append("")
    segment_rows = [["segment", "chain", "order", "kind", "where", "count", "start", "clock", "edge", "inverted",
                     "first", "last"]]
    for index in sorted(chains):
        for order, segment in enumerate(split[index]):
            segment_rows.append(["segment", index, order, segment["kind"], segment["where"],
                                 segment["count"], segment["start"], segment["port"], segment["edge"],
                                 segment["inverted"], segment["first"], segment["last"]])
    lines += table(segment_rows)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"chain_defs: {args.output}: {len(chains)} chains, {len(segment_rows) - 1} segments")
    return 0


if __name__ == "__main__":
    sys.exit(main())
