#!/usr/bin/env python3
"""Scan chains of a stitched netlist: traced through its cells, then flushed in simulation.

A chain runs from scan_in[k] to scan_out[k] through scan flip-flops (SCD to Q), buffers
and lockup latches. At the core level the partitions are black boxes: the trace passes
a partition from its scan_in[i] pin to its scan_out[i] pin and checks that chain k uses
pins i = (k - 8) % 8 of partition (k - 8) // 8, and the flush replaces each partition
by a shift register of 8p + i + 1 stages.
"""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

LEVELS = {"ecal_part": (8, 0), "calo_core": (40, 8)}
PARTITION = "ecal_part"
PARTITION_STAGES = 8


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0] if " " in text else text[1:]
    return re.sub(r"\s+", "", text)


def split_top_level(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return parts


def bits_of(expression):
    """Nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [net_name(part) for part in split_top_level(expression[1:-1])]
    return [net_name(expression)]


class Netlist:
    def __init__(self, path, top):
        text = strip_comments(pathlib.Path(path).read_text())
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
        if not match:
            raise SystemExit(f"{path}: no module {top}")
        body = match.group(1)
        self.ports = {}
        self.cells = {}
        self.loads = {}
        for statement in body.split(";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if declaration:
                direction, _, high, low, name = declaration.groups()
                if high is None:
                    self.ports[name] = direction
                else:
                    for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{index}]"] = direction
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                self.add_cell(f"assign {left.strip()}", "assign", {"A": [net_name(right)], "X": [net_name(left)]})
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance or instance.group(1) in ("wire", "reg", "module"):
                continue
            master, name, pins = instance.groups()
            connections = {}
            for pin in split_top_level(pins):
                pin_match = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", pin, re.S)
                if pin_match and pin_match.group(2).strip():
                    connections[pin_match.group(1)] = bits_of(pin_match.group(2))
            self.add_cell(net_name(name), master, connections)

    def add_cell(self, name, master, connections):
        self.cells[name] = (master, connections)
        for pin, nets in connections.items():
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "scan_out") and master != PARTITION:
                continue
            for index, net in enumerate(nets):
                self.loads.setdefault(net, []).append((name, pin, len(nets) - 1 - index))

    def output(self, name, pin, index=0):
        nets = self.cells[name][1].get(pin)
        return nets[len(nets) - 1 - index] if nets else None


def kind_of(master):
    if re.search(r"__(inv|clkinv|clkinvlp|bufinv|clkbufinv)_", master):
        return "inverter"
    if master == "assign" or re.search(r"__(buf|clkbuf|clkdlybuf|dlygate|dlymetal|probec)", master):
        return "buffer"
    if re.search(r"__dlx[tb]", master):
        return "latch"
    return None


def next_links(netlist, net):
    """Chain elements reached from a net through buffers and inverters, with the inversion on the way."""
    found, seen, frontier = [], {net}, [(net, 0)]
    while frontier:
        current, inverted = frontier.pop()
        if current.startswith("scan_out[") and netlist.ports.get(current) == "output":
            found.append(("port", current, inverted))
        for name, pin, index in netlist.loads.get(current, []):
            master, connections = netlist.cells[name]
            if "SCD" in connections and pin == "SCD":
                found.append(("flop", name, inverted))
            elif master == PARTITION and pin == "scan_in":
                found.append(("partition", (name, index), inverted))
            elif kind_of(master) == "latch" and pin == "D" and name.startswith("scan_lockup"):
                found.append(("latch", name, inverted))
            elif kind_of(master) in ("buffer", "inverter") and pin == "A":
                target = netlist.output(name, "X") or netlist.output(name, "Y")
                if target and target not in seen:
                    seen.add(target)
                    frontier.append((target, inverted ^ (kind_of(master) == "inverter")))
    return found


def trace(netlist, chain, level_chains, own_chains):
    """Flops, partition pins and faults of one chain."""
    faults = []
    flops = 0
    partitions = []
    inverted = 0
    net = f"scan_in[{chain}]"
    members = []
    for _ in range(100000):
        links = next_links(netlist, net)
        if len(links) != 1:
            places = ", ".join(f"{kind} {what}" for kind, what, _ in links) or "nothing"
            faults.append(f"chain {chain}: after {flops} flops, net {net} reaches {places}")
            return flops, partitions, members, faults
        kind, what, flip = links[0]
        inverted ^= flip
        if kind == "port":
            if what != f"scan_out[{chain}]":
                faults.append(f"chain {chain}: ends at {what}")
            if inverted:
                faults.append(f"chain {chain}: arrives inverted")
            return flops, partitions, members, faults
        if kind == "flop":
            flops += 1
            members.append(what)
            net = netlist.output(what, "Q") or netlist.output(what, "Q_N")
            inverted ^= netlist.output(what, "Q") is None
        elif kind == "latch":
            net = netlist.output(what, "Q")
        else:
            name, index = what
            partitions.append((name, index))
            expected = (f"u_part{(chain - own_chains) // PARTITION_STAGES}", (chain - own_chains) % PARTITION_STAGES)
            if chain < own_chains or (name, index) != expected:
                faults.append(f"chain {chain}: passes {name}.scan_in[{index}], expected "
                              f"{'no partition' if chain < own_chains else f'{expected[0]}.scan_in[{expected[1]}]'}")
            net = netlist.output(name, "scan_out", index)
        if net is None:
            faults.append(f"chain {chain}: {what} drives nothing on the chain")
            return flops, partitions, members, faults
    faults.append(f"chain {chain}: no end after 100000 steps")
    return flops, partitions, members, faults


def flush(args, chains, cycles, netlist_path, out):
    command = [*shlex.split(args.simulator), netlist_path, str(args.testbench), *args.stub, f"+cycles={cycles}"]
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"scan flush: the simulation ran past {args.timeout} s")
    (out / "flush.log").write_text(run.stdout + run.stderr)
    sent, seen = {}, {}
    for line in run.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] in ("SENT", "SEEN"):
            (sent if words[0] == "SENT" else seen)[int(words[1])] = words[2]
    if run.returncode != 0 or "FLUSH DONE" not in run.stdout or len(sent) != chains or len(seen) != chains:
        raise SystemExit(f"scan flush: the simulation did not finish, see {out / 'flush.log'}")
    return sent, seen


def measured_length(sent, seen, least_pattern):
    """Cycles from scan_in to scan_out, and the bits that arrived intact after them."""
    for length in range(len(seen) - least_pattern + 1):
        tail = seen[length:]
        if all(seen_bit == sent_bit for seen_bit, sent_bit in zip(tail, sent)):
            return length, len(tail)
    return None, 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs the bench, with the cell models and any delays")
    parser.add_argument("--testbench", default="tb/scan_flush_tb.sv")
    parser.add_argument("--stub", action="append", default=[], help="stand-ins for the core level's blocks")
    parser.add_argument("--sed", help="edit a copy of the netlist with this sed script first")
    parser.add_argument("--pattern", type=int, default=256, help="bits that must arrive intact on every chain")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist_path = args.netlist
    if args.sed:
        netlist_path = str(out / "edited.v")
        with open(netlist_path, "w") as edited:
            subprocess.run(["sed", "-f", args.sed, args.netlist], stdout=edited, check=True)

    chains, own_chains = LEVELS[args.level]
    netlist = Netlist(netlist_path, args.level)
    scan_flops = {name for name, (master, connections) in netlist.cells.items() if "SCD" in connections}
    faults = []
    expected = {}
    placed = {}
    for chain in range(chains):
        flops, partitions, members, chain_faults = trace(netlist, chain, chains, own_chains)
        faults += chain_faults
        stages = sum(8 * int(name[len("u_part"):]) + index + 1 for name, index in partitions)
        expected[chain] = flops + stages
        for member in members:
            if member in placed:
                faults.append(f"chain {chain}: {member} is also on chain {placed[member]}")
            placed[member] = chain
    missing = scan_flops - set(placed)
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    cycles = max(expected.values()) + args.pattern + 8
    sent, seen = flush(args, chains, cycles, netlist_path, out)
    lines = []
    for chain in range(chains):
        length, intact = measured_length(sent[chain], seen[chain], args.pattern)
        lines.append(f"chain {chain:2}: traced {expected[chain]:4}, flushed "
                     f"{'-' if length is None else length:>4}, {intact} bits intact")
        if length is None:
            faults.append(f"chain {chain}: no pattern of {args.pattern} bits arrived intact at scan_out[{chain}]")
        elif length != expected[chain]:
            faults.append(f"chain {chain}: flushed in {length} cycles, traced {expected[chain]} stages")

    report = "\n".join(lines + [f"{len(scan_flops)} scan flops, {len(placed)} on chains"] + faults)
    (out / "chains.txt").write_text(report + "\n")
    print(report)
    verdict = "PASS" if not faults else "FAIL"
    print(f"SCAN FLUSH {verdict} {args.level} {args.netlist}: {chains} chains, {len(faults)} faults")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
