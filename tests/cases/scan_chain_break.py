"""Writes a copy of a netlist whose 500th flop of scan chain 4 takes SI from
the QN net of the 500th flop of chain 5, so chain 4 loses its first half
and chain 5 forks."""

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "checks" / "scan_shift"))
from scan_chains import read_netlist, trace  # noqa: E402

STAGE = 500


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chain_break.py NETLIST DAMAGED")
    source, damaged = sys.argv[1:]
    cells = read_netlist(source)
    loads = {}
    for name, (_, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q"):
                loads.setdefault(net, []).append((name, pin))

    broken = trace(4, cells, loads)[0][0][STAGE - 1]
    donor = trace(5, cells, loads)[0][0][STAGE - 1]
    donor_net = cells[donor][1]["QN"]

    text = pathlib.Path(source).read_text()
    instance = re.compile(r"(\s" + re.escape(broken) + r"\s*\(.*?\.SI\()([^)]*?)(\s*\))", re.S)
    text, count = instance.subn(lambda match: match.group(1) + donor_net + match.group(3), text, count=1)
    if count != 1:
        sys.exit(f"no SI pin of {broken} found")
    pathlib.Path(damaged).write_text(text)
    print(f"{broken}: SI now on {donor_net}, the QN of {donor}")


if __name__ == "__main__":
    main()
