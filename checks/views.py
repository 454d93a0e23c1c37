"""Fails when a hand-off view of the routed block is missing, empty or
at odds with the others, or, given the views of another revision, when the
two differ in outline, pins or ports.

usage: views.py VIEWS_FOLDER [--footprint REFERENCE_FOLDER]
"""

import gzip
import re
import struct
import sys
from pathlib import Path

DESIGN = "rxdsp"
CLOCK = "clk_dsp"
CORNERS = ("ss", "tt", "ff")
OUTPUT_BUS = "pcs_data"
SUPPLY_LAYER = "M9"
PHYSICAL_ONLY = ("TAPCELL_", "FILLER")
MODES = ("func", "shift")
PACKED = ("rxdsp.v", "rxdsp.gds")
MODE_CLOCKS = ("clk_dsp", "cfg_clk")
# scan_mode is held at 0 in function mode and at 1 in shift mode
MODE_SELECT = ("scan_mode", {"func": "0", "shift": "1"})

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
    size = None
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                macros.append(words[1])
            elif words[0] == "SIZE":
                size = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "direction": None, "layers": set(), "shapes": []}
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1].rstrip(";")
            elif words[0] == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1].rstrip(";")
            elif words[0] == "LAYER":
                layer = words[1].rstrip(";")
                if in_obstruction:
                    obstructions.add(layer)
                elif pin:
                    pins[pin]["layers"].add(layer)
            elif words[0] == "RECT" and pin and not in_obstruction:
                pins[pin]["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pins[pin]["shapes"].sort()
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
    return macros, size, pins, obstructions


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


# constraints

def sdc_view(path):
    text = path.read_text().replace("\\\n", " ")
    clocks = dict(re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", text))
    cases = {}
    for value, group in re.findall(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{([^}]*)\}\]", text):
        for port in group.split():
            cases[port] = value
    delays = {}
    for kind, line in re.findall(r"^(set_input_delay|set_output_delay)\s+(.*)$", text, re.M):
        bound = "max" if " -max" in line else "min" if " -min" in line else "both"
        for group in re.findall(r"get_ports\s+\{([^}]*)\}", line):
            for port in group.split():
                for side in (("max", "min") if bound == "both" else (bound,)):
                    delays.setdefault((kind, side), set()).add(port)
    bounded = set()
    for line in re.findall(r"^set_max_delay\s+(.*)$", text, re.M):
        for group in re.findall(r"get_ports\s+\{([^}]*)\}", line):
            bounded.update(group.split())
    named = set()
    for group in re.findall(r"get_ports\s+\{([^}]*)\}", text):
        named.update(group.split())
    return text, clocks, cases, delays, bounded, named


def judge_constraints(folder, mode, ports):
    name = f"rxdsp_{mode}.sdc"
    text, clocks, cases, delays, bounded, named = sdc_view(folder / name)
    judge(all(clock in clocks for clock in MODE_CLOCKS),
          f"{name} creates {' and '.join(MODE_CLOCKS)} ({' '.join(sorted(clocks))})")
    judge("set_driving_cell" not in text, f"{name} sets no driving cell")
    select, values = MODE_SELECT
    judge(cases.get(select) == values[mode], f"{name} holds {select} at {values[mode]} ({cases.get(select)})")
    if not ports:
        return
    unknown = sorted(named - set(ports))
    judge(named and not unknown, f"{name} names only netlist ports (unknown {unknown[:5]})")
    # Clocks, ports held by case analysis and the asynchronous resets, which
    # have a maximum delay in place of a budget, need no port delay.
    inputs = {port for port, direction in ports.items() if direction == "input"}
    inputs -= set(MODE_CLOCKS) | set(cases) | bounded
    outputs = {port for port, direction in ports.items() if direction == "output"}
    for kind, wanted in (("set_input_delay", inputs), ("set_output_delay", outputs)):
        for side in ("max", "min"):
            missing = sorted(wanted - delays.get((kind, side), set()))
            judge(not missing, f"{name} gives every port a {side} {kind.split('_')[1]} delay (missing {missing[:5]})")


# layout

GDS_HEADER = 0x0002
GDS_ENDLIB = 0x0400
GDS_STRNAME = 0x0606
GDS_SNAME = 0x1206


def gds_structures(path):
    data = Path(path).read_bytes()
    names = []
    referenced = set()
    at = 0
    last = None
    while at + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, at)
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: record at byte {at} runs past the end")
        if kind == GDS_STRNAME:
            names.append(data[at + 4:at + length].rstrip(b"\0").decode())
        elif kind == GDS_SNAME:
            referenced.add(data[at + 4:at + length].rstrip(b"\0").decode())
        last = kind
        at += length
    if not data or struct.unpack_from(">HH", data, 0)[1] != GDS_HEADER:
        raise ValueError(f"{path}: no header record")
    if last != GDS_ENDLIB:
        raise ValueError(f"{path}: no closing library record")
    return names, [name for name in names if name not in referenced]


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


def compare_footprint(folder, reference):
    _, size, pins, _ = lef_view(folder / "rxdsp.lef")
    _, reference_size, reference_pins, _ = lef_view(reference / "rxdsp.lef")
    judge(size == reference_size, f"outline equals the reference's ({size}, {reference_size})")
    differ = set(pins) ^ set(reference_pins)
    differ |= {name for name in set(pins) & set(reference_pins) if pins[name] != reference_pins[name]}
    differ = sorted(differ)
    judge(not differ, f"pins, layers and shapes equal the reference's (differ {differ[:5]})")
    ports = netlist_ports(folder / "rxdsp.v")
    reference_ports = netlist_ports(reference / "rxdsp.v")
    differ = sorted(set(ports.items()) ^ set(reference_ports.items()))
    judge(not differ, f"netlist ports equal the reference's (differ {differ[:5]})")


def main(folder, reference=None):
    folder = Path(folder)
    files = ["rxdsp.lef", "rxdsp.v", "rxdsp.gds"]
    files += [f"rxdsp_{mode}.sdc" for mode in MODES]
    files += [f"rxdsp_{corner}.lib" for corner in CORNERS]
    files += [f"rxdsp_{corner}.spef" for corner in CORNERS]
    present = {}
    for name in files:
        path = folder / name
        present[name] = judge(path.is_file() and path.stat().st_size > 0, f"{name} exists and is not empty")

    # packed copies, which are the ones committed
    for name in PACKED:
        path = folder / (name + ".gz")
        if not judge(path.is_file(), f"{name}.gz exists"):
            continue
        try:
            with gzip.open(path) as packed:
                same = present[name] and packed.read() == (folder / name).read_bytes()
        except (OSError, EOFError) as error:
            same = False
            print(f"{path}: {error}")
        judge(same, f"{name}.gz unpacks to {name}")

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
        macros, _, pins, obstructions = lef_view(folder / "rxdsp.lef")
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

    for mode in MODES:
        if present[f"rxdsp_{mode}.sdc"]:
            judge_constraints(folder, mode, ports)

    if present["rxdsp.gds"]:
        try:
            names, tops = gds_structures(folder / "rxdsp.gds")
            judge(tops == [DESIGN], f"GDS has the one top structure {DESIGN} ({' '.join(tops[:5])})")
            print(f"GDS holds {len(names)} structures")
        except ValueError as error:
            judge(False, f"GDS reads to its end ({error})")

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

    if reference is not None:
        reference = Path(reference)
        if judge(all((reference / name).is_file() for name in ("rxdsp.lef", "rxdsp.v")),
                 f"reference views in {reference}") and present["rxdsp.lef"] and present["rxdsp.v"]:
            compare_footprint(folder, reference)

    print("VIEWS CHECK " + ("PASSED" if failures == 0 else "FAILED"))
    return 1 if failures else 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if len(arguments) == 3 and arguments[1] == "--footprint":
        sys.exit(main(arguments[0], arguments[2]))
    if len(arguments) != 1:
        sys.exit(__doc__)
    sys.exit(main(arguments[0]))
