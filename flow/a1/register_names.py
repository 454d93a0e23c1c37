"""Writes a copy of the A1 netlist in which every spare flop that holds a
register of the patched RTL carries that register's name, as the
synthesized netlist of the patched RTL gives it. The names only pair the
registers for the equivalence proof: the copy's function is the netlist's."""

import re
import sys


def instance_names(text):
    return {name.strip().lstrip("\\") for name in
            re.findall(r"^\s*[A-Za-z_]\w*\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", text, re.M)}


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: register_names.py NETLIST SYNTH_NETLIST COPY MAP..")
    netlist_path, synth_path, copy_path = sys.argv[1:4]
    text = open(netlist_path).read()
    synthesized = instance_names(open(synth_path).read())

    pairs = []
    for path in sys.argv[4:]:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 2:
                    sys.exit(f"{path}:{number}: expected a spare flop and a register, got: {line.strip()}")
                pairs.append(tuple(words))
    if not pairs:
        sys.exit("no spare flop holds a register: the maps are empty")

    for spare, register in pairs:
        names = sorted(name for name in synthesized if name.startswith(register + "$_"))
        if len(names) != 1:
            sys.exit(f"{register} is {len(names)} registers in {synth_path}")
        pattern = re.compile(r"^(\s*SDFH\w*\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + names[0] + " " + match.group(2), text)
        if count != 1:
            sys.exit(f"{spare} is {count} flops in {netlist_path}")
        print(f"{spare} holds {names[0]}")

    with open(copy_path, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
