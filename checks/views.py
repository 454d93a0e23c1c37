"""Fails when a hand-off view of the routed block is missing, empty or
at odds with the others.

usage: views.py VIEWS_FOLDER
"""

import re
import sys
from pathlib import Path

DESIGN = "rxdsp"
CLOCK = "clk_dsp"
CORNERS = ("ss", "tt", "ff")
OUTPUT_BUS = "pcs_data"
SUPPLY_LAYER = "M9"
PHYSICAL_ONLY = ("TAPCELL_", "FILLER")

failures = 0


def judge(condition, text):
    global failures
    print(("pass: " if condition else "fail: ") + text)
    if not condition:
        failures += 1
    return condition


def expand(name):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, left, right = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if right >= left else -1
    return [f"{base}[{bit}]" for bit in range(left, right + step, step)]


# netlist

def netlist_ports(path):
    ports = {}
    in_module = False
    with open(path) as netlist:
        for line in netlist:
            if not in_module:
                in_module = re.match(rf"\s*module\s+{DESIGN}\b", line) is not None
                continue
            if re.match(r"\s*endmodule", line):
                break
            match = re.match(r"\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", line)
            if not match:
                continue
            for name in match.group(5).split(","):
                name = name.strip()
                if match.group(2):
                    bits = expand(f"{name}[{match.group(3)}:{match.group(4)}]")
                else:
                    bits = [name]
                for bit in bits:
                    ports[bit] = match.group(1)
    if not in_module:
        raise ValueError(f"{path}: no module {DESIGN}")
    return ports


def physical_only_instances(path):
    count = 0
    pattern = re.compile(r"\s*(" + "|".join(PHYSICAL_ONLY) + r")\S*\s")
    with open(path) as netlist:
        for line in netlist:
            if pattern.match(line):
                count += 1
    return count


# abstract

def lef_view(path):
    pins = {}
    obstructions = set()
    macros = []
    pin = None
    in_obstruction = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macros.append(words[1])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "layers": set()}
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1].rstrip(";")
            elif words[0] == "LAYER":
                layer = words[1].rstrip(";")
                if in_obstruction:
                    obstructions.add(layer)
                elif pin:
                    pins[pin]["layers"].add(layer)
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
    return macros, pins, obstructions


# Liberty

TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_body(stream, group, outermost=False):
    for token in stream:
        if token == "}":
            return group
        if token == ";":
            continue
        name = token
        following = next(stream)
        if following == ":":
            value = []
            for part in stream:
                if part == ";":
                    break
                value.append(part)
            group.attributes[name] = " ".join(value).strip('"')
        elif following == "(":
            args = []
            for part in stream:
                if part == ")":
                    break
                if part != ",":
                    args.append(part.strip('"'))
            after = next(stream)
            if after == "{":
                group.groups.append(parse_body(stream, Group(name, args)))
            else:
                group.attributes.setdefault(name, args)
                if after == "}":
                    return group
        else:
            raise ValueError(f"unexpected '{following}' after '{name}'")
    if not outermost:
        raise ValueError("file ends inside a group")
    return group


def liberty(path):
    stream = tokens(Path(path).read_text())
    top = parse_body(stream, Group("file", []), outermost=True)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_pins(cell):
    pins = {}
    for pin in cell.children("pin"):
        for name in expand(pin.args[0]):
            pins[name] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            for name in expand(pin.args[0]):
                pins[name] = pin
    return pins


def table_start(group, table):
    for values in group.children(table):
        numbers = values.attributes.get("values")
        if numbers:
            return float(numbers[0].split(",")[0])
    return None


# The late arc of a clock edge is the timing group without sdf_cond; the
# early one carries it. The figure is each table's first entry, the least
# clock slew and load.
def clock_to_output(pins, bus):
    worst = None
    for name, pin in pins.items():
        if not name.startswith(bus + "["):
            continue
        for timing in pin.children("timing"):
            attributes = timing.attributes
            if attributes.get("related_pin") != CLOCK or attributes.get("timing_type") != "rising_edge":
                continue
            if "sdf_cond" in attributes:
                continue
            for table in ("cell_rise", "cell_fall"):
                value = table_start(timing, table)
                if value is not None and (worst is None or value > worst):
                    worst = value
    return worst


# parasitics

def spef_header(path):
    design = None
    names = {}
    ports = set()
    section = None
    nets = 0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                nets = 1
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = line.split(None, 1)[1].strip().strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0].startswith("*") and not words[0][1:].isdigit():
                section = None
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS":
                ports.add(names.get(words[0], words[0]).replace("\\", ""))
    return design, ports, nets


def main(folder):
    folder = Path(folder)
    files = ["rxdsp.lef", "rxdsp.v", "rxdsp.sdc", "rxdsp.gds"]
    files += [f"rxdsp_{corner}.lib" for corner in CORNERS]
    files += [f"rxdsp_{corner}.spef" for corner in CORNERS]
    present = {}
    for name in files:
        path = folder / name
        present[name] = judge(path.is_file() and path.stat().st_size > 0, f"{name} exists and is not empty")

    ports = {}
    if present["rxdsp.v"]:
        try:
            ports = netlist_ports(folder / "rxdsp.v")
        except ValueError as error:
            judge(False, str(error))
        judge(len(ports) > 0, f"netlist has {len(ports)} ports")
        judge(CLOCK in ports, f"netlist has the port {CLOCK}")
        count = physical_only_instances(folder / "rxdsp.v")
        judge(count == 0, f"netlist holds no tap or fill cell ({count})")

    if present["rxdsp.lef"]:
        macros, pins, obstructions = lef_view(folder / "rxdsp.lef")
        judge(macros == [DESIGN], f"abstract holds the one macro {DESIGN} ({' '.join(macros)})")
        signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
        if ports:
            missing = sorted(set(ports) - signals)
            extra = sorted(signals - set(ports))
            judge(not missing and not extra,
                  f"abstract pins equal the netlist ports (missing {missing[:5]}, extra {extra[:5]})")
        judge(all(pin["layers"] for name, pin in pins.items() if name in signals), "every signal pin has a layer")
        judge({pin["use"] for pin in supplies.values()} == {"POWER", "GROUND"}, "abstract has a power and a ground pin")
        judge(all(pin["layers"] == {SUPPLY_LAYER} for pin in supplies.values()),
              f"supply pins on {SUPPLY_LAYER} alone")
        judge(SUPPLY_LAYER not in obstructions and obstructions, f"obstructions stop below {SUPPLY_LAYER} ({' '.join(sorted(obstructions))})")

    if present["rxdsp.sdc"]:
        text = (folder / "rxdsp.sdc").read_text()
        judge(re.search(rf"create_clock\s+-name\s+{CLOCK}\b", text) is not None, f"constraints create {CLOCK}")
        judge("set_driving_cell" not in text, "constraints set no driving cell")
        if ports:
            named = set()
            for group in re.findall(r"get_ports\s+\{([^}]*)\}", text):
                named.update(group.split())
            unknown = sorted(named - set(ports))
            judge(named and not unknown, f"constraints name only netlist ports (unknown {unknown[:5]})")

    if present["rxdsp.gds"]:
        with open(folder / "rxdsp.gds", "rb") as gds:
            head = gds.read(4)
        judge(head == b"\x00\x06\x00\x02", "GDS starts with a header record")

    figures = {}
    for corner in CORNERS:
        name = f"rxdsp_{corner}.lib"
        if not present[name]:
            continue
        try:
            library = liberty(folder / name)
        except (ValueError, StopIteration, IndexError) as error:
            judge(False, f"{name} reads as Liberty ({str(error) or 'cut short'})")
            continue
        cells = [cell for cell in library.children("cell") if cell.args == [DESIGN]]
        if not judge(len(cells) == 1, f"{name} has the cell {DESIGN}"):
            continue
        pins = liberty_pins(cells[0])
        if ports:
            missing = sorted(set(ports) - set(pins))
            judge(not missing, f"{name} has every port (missing {missing[:5]})")
            wrong = sorted(port for port, direction in ports.items()
                           if port in pins and pins[port].attributes.get("direction") != direction)
            judge(not wrong, f"{name} pin directions match the netlist (differ {wrong[:5]})")
        clock = pins.get(CLOCK)
        judge(clock is not None and clock.attributes.get("clock") == "true", f"{name} has the clock pin {CLOCK}")
        figures[corner] = clock_to_output(pins, OUTPUT_BUS)
        judge(figures[corner] is not None, f"{name} has {CLOCK} to {OUTPUT_BUS} arcs")
        if figures[corner] is not None:
            print(f"{corner} {CLOCK} to {OUTPUT_BUS} clock-to-output {figures[corner]:.1f} "
                  f"{library.attributes.get('time_unit', '').lstrip('1')}")

    libraries = [folder / f"rxdsp_{corner}.lib" for corner in CORNERS if present[f"rxdsp_{corner}.lib"]]
    if len(libraries) == len(CORNERS):
        texts = [path.read_text() for path in libraries]
        judge(len(set(texts)) == len(texts), "the three Liberty files differ")
    if figures.get("ss") is not None and figures.get("ff") is not None:
        judge(figures["ff"] < figures["ss"], "FF clock-to-output is smaller than SS")

    for corner in CORNERS:
        name = f"rxdsp_{corner}.spef"
        if not present[name]:
            continue
        design, spef_ports, nets = spef_header(folder / name)
        judge(design == DESIGN, f"{name} names the design {DESIGN} ({design})")
        judge(nets > 0, f"{name} has nets")
        if ports:
            judge(spef_ports == set(ports), f"{name} ports equal the netlist ports")

    print("VIEWS CHECK " + ("PASSED" if failures == 0 else "FAILED"))
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1]))
