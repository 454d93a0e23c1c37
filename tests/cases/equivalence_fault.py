"""Writes a copy of a gate netlist in which one gate before a pin has two
inputs swapped: the nearest gate, walking back from the pin up to the
registers and macros, of a kind whose function changes when they trade
nets."""

import collections
import re
import sys

# pin pairs whose swap changes the function
SWAPS = {
    "AO21": ("A1", "B"),
    "AOI21": ("A1", "B"),
    "OA21": ("A1", "B"),
    "OAI21": ("A1", "B"),
    "AO22": ("A1", "B1"),
    "AOI22": ("A1", "B1"),
    "OA22": ("A1", "B1"),
    "OAI22": ("A1", "B1"),
    "AO211": ("A1", "B"),
    "OA211": ("A1", "B"),
    "AOI211": ("A1", "B"),
    "AO221": ("A1", "C"),
    "AOI221": ("A1", "C"),
    "AO32": ("A1", "B1"),
    "AO33": ("A1", "B1"),
    "OA33": ("A1", "B1"),
    "AO331": ("A1", "C"),
    "OA331": ("A1", "C1"),
    "AO332": ("A1", "C1"),
    "OA332": ("A1", "C1"),
}
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
STOPS = ("SDF", "DFF", "ICG", "fakeregfile")

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + NAME + r")\s*\((.*?)\);", re.M | re.S)
NET = NAME + r"(?:\[\d+\])?"
PIN = re.compile(r"\.(\w+)\(\s*(" + NET + r"|\{[^}]*\})\s*\)")


def read_cells(text):
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            if net.startswith("{"):
                # a bus pin lists its nets from the top bit down
                nets = [bit.strip() for bit in re.findall(NET, net[1:-1])]
                for index, bit in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net.strip()
        cells[name.strip().lstrip("\\")] = (master, pins, match.span(3))
    return cells


def kind(master):
    return re.sub(r"x\d.*$", "", master.split("_ASAP7")[0])


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: equivalence_fault.py NETLIST COPY INSTANCE/PIN")
    source, copy, target = sys.argv[1:]
    instance, _, target_pin = target.rpartition("/")
    text = open(source).read()
    cells = read_cells(text)
    if target_pin not in cells.get(instance, (None, {}))[1]:
        sys.exit(f"no pin {target} with one net in {source}")

    drivers = {}
    for name, (master, pins, _) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name

    queue = collections.deque([cells[instance][1][target_pin]])
    seen = set()
    while queue:
        net = queue.popleft()
        name = drivers.get(net)
        if name is None or name in seen:
            continue
        seen.add(name)
        master, pins, (start, end) = cells[name]
        if master.startswith(STOPS):
            continue
        pair = SWAPS.get(kind(master))
        if pair and pins.get(pair[0]) and pins.get(pair[1]) and pins[pair[0]] != pins[pair[1]]:
            first, second = pair
            body = text[start:end]
            body = body.replace(f".{first}({pins[first]})", "\0first", 1)
            body = body.replace(f".{second}({pins[second]})", f".{second}({pins[first]})", 1)
            body = body.replace("\0first", f".{first}({pins[second]})", 1)
            if body == text[start:end]:
                sys.exit(f"pins of {name} not rewritten")
            open(copy, "w").write(text[:start] + body + text[end:])
            print(f"{name} ({master}): {first} now on {pins[second]}, {second} on {pins[first]}")
            return
        queue.extend(net for pin, net in sorted(pins.items()) if pin not in OUTPUTS)
    sys.exit(f"no gate with a swap that counts before {target}")


if __name__ == "__main__":
    main()
