"""Fails when the scan chains of a netlist, traced through their SI pins,
miss a scan flop or differ from the stitched lengths, spare flops aside.
Writes each chain's length as a plusarg for the scan shift bench."""

import re
import sys

CHAINS = 16
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){},]+)\s*\)")
STITCHED = re.compile(r"chains stitched \(chain:length\):((?:\s+\d+:\d+)+)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text.split(";", 1)[1] if text.lstrip().startswith("module") else text
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        cells[name] = (master, dict(PIN.findall(pins)))
    return cells


def stitched_lengths(path):
    with open(path) as handle:
        match = STITCHED.search(handle.read())
    if not match:
        sys.exit(f"FAIL: no stitched chain lengths in {path}")
    return {int(chain): int(length) for chain, length in
            (entry.split(":") for entry in match.group(1).split())}


def is_scan_flop(master):
    return master.startswith("SDFH")


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def trace(chain, cells, loads):
    """Follow one chain from its scan_in net to its scan_out port."""
    net = f"scan_in[{chain}]"
    target = f"scan_out[{chain}]"
    flops = []
    buffers = 0
    inverters = 0
    while True:
        # buffers and inverters on the way to the next stage
        frontier = [(net, 0, 0)]
        ends = []
        seen = set()
        while frontier:
            current, link_buffers, link_inverters = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == target:
                ends.append(("port", None, link_buffers, link_inverters))
            for name, pin in loads.get(current, ()):
                master, pins = cells[name]
                if is_scan_flop(master) and pin == "SI":
                    ends.append(("flop", name, link_buffers, link_inverters))
                elif (is_buffer(master) or is_inverter(master)) and pin == "A" and "Y" in pins:
                    frontier.append((pins["Y"], link_buffers + is_buffer(master),
                                     link_inverters + is_inverter(master)))
        if len(ends) != 1:
            where = f"after {flops[-1]}" if flops else "at scan_in"
            kinds = ", ".join(kind if name is None else name for kind, name, _, _ in ends) or "nothing"
            return None, f"chain {chain} {where} reaches {kinds}"
        kind, name, link_buffers, link_inverters = ends[0]
        buffers += link_buffers
        inverters += link_inverters
        if kind == "port":
            return (flops, buffers, inverters), None
        if name in flops:
            return None, f"chain {chain} loops at {name}"
        flops.append(name)
        net = cells[name][1].get("QN")
        if net is None:
            return None, f"chain {chain} ends at {name}, whose QN is open"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_chains.py NETLIST STITCH_LOG PLUSARGS")
    netlist, stitch_log, plusargs = sys.argv[1:]
    cells = read_netlist(netlist)
    stitched = stitched_lengths(stitch_log)
    if sorted(stitched) != list(range(CHAINS)):
        sys.exit(f"FAIL: the stitch log lists chains {sorted(stitched)}")

    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q"):
                loads.setdefault(net, []).append((name, pin))

    failures = []
    lines = []
    on_chains = set()
    for chain in range(CHAINS):
        result, failure = trace(chain, cells, loads)
        if failure:
            failures.append(failure)
            continue
        flops, buffers, inverters = result
        on_chains.update(flops)
        spares = sum(name.startswith("spare_") for name in flops)
        inverts = (len(flops) + inverters) % 2
        print(f"chain {chain}: {len(flops)} flops ({len(flops) - spares} stitched, {spares} spare), "
              f"{buffers} buffers and {inverters} inverters on the links, "
              f"{'inverting' if inverts else 'not inverting'}")
        # SDFH has only QN, so the chain must invert as its length does
        if inverters % 2:
            failures.append(f"chain {chain} holds an odd number of inverters on its links")
        if len(flops) - spares != stitched[chain]:
            failures.append(f"chain {chain} holds {len(flops) - spares} stitched flops, "
                            f"the layout stitched {stitched[chain]}")
        lines.append(f"+chain_length_{chain}={len(flops)}")

    scan_flops = {name for name, (master, _) in cells.items() if is_scan_flop(master)}
    if not scan_flops:
        failures.append("no scan flops in the netlist")
    off_chains = sorted(scan_flops - on_chains)
    if off_chains and len(failures) == 0:
        failures.append(f"{len(off_chains)} scan flops on no chain, first {off_chains[0]}")
    print(f"{len(scan_flops)} scan flops, {len(on_chains)} on the chains")

    for failure in failures:
        print(f"fail: {failure}")
    if failures:
        print("SCAN CHAIN TRACE FAILED")
        sys.exit(1)
    with open(plusargs, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("SCAN CHAIN TRACE PASSED")


if __name__ == "__main__":
    main()
