#!/usr/bin/env python3
"""Proofs that named mutants of the register-file clock gates change no file
access, or that they do.

Each proof builds a unit of tests/formal/units.sv twice, from the design's RTL
and from a copy with one mutation, and proves with SymbiYosys (PDR) that the
two give equal outputs and equal register-file accesses in every cycle from a
start of zeros, under any inputs. A mutant that is expected to be equal must
prove PASS; one that is expected to differ must fail with a counterexample.
Any other end (an error, a time-out, an undecided proof) fails the check.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tests", "formal")
SCRATCH = os.path.join(ROOT, "build", "formal")

RTL = ["rxdsp_clock_gate.sv", "rxdsp_rf32x46.sv", "rxdsp_rf64x64.sv", "rxdsp_tx_history.sv"]
MODULES = ["rxdsp_clock_gate", "rxdsp_rf32x46", "rxdsp_rf64x64", "rxdsp_tx_history",
           "formal_history_unit", "formal_buffer_unit"]

# name, miter, file, text, replacement, mode, report, expected, what it stands for
#   mode: any (scan_en free) or function (scan_en held low)
#   report: what the file models give, accesses or gates (their clock and
#           enable pins, which shows that a mutant reaches them)
#   expected: equal or differs
STARTED = ("rxdsp_tx_history.sv", "stage_write_next[0] = !rst && started && slot == 3'd4;",
           "stage_write_next[0] = !rst && 1'b1 && slot == 3'd4;")
SLOT = ("rxdsp_tx_history.sv", "stage_write_next[0] = !rst && started && slot == 3'd4;",
        "stage_write_next[0] = !rst && started && 1'b1;")
WRITE_SE = ("rxdsp_rf32x46.sv", ".enable    (write_clock_enable),\n    .scan_en   (scan_en),",
            ".enable    (write_clock_enable),\n    .scan_en   (~scan_en),")
BUFFER_REN = ("rxdsp_rf64x64.sv", ".ren_in    (read_enable),", ".ren_in    (1'b1),")
PROOFS = [
    ("history_unchanged", "history", None, "any", "accesses", "equal",
     "the design against itself, so that the harness itself is sound"),
    ("buffer_unchanged", "buffer", None, "any", "accesses", "equal",
     "the design against itself, so that the harness itself is sound"),
    ("history_started_stuck1", "history", STARTED, "any", "accesses", "equal",
     "sign-off draw mutant 1: started stuck at 1 in the logic of stage_write_next"),
    ("history_started_stuck1_gates", "history", STARTED, "any", "gates", "differs",
     "mutant 1 reaches the write clocks"),
    ("history_slot_stuck1", "history", SLOT, "any", "accesses", "equal",
     "sign-off control mutant 95: 'slot == 3'd4' stuck at 1 in the logic of stage_write_next"),
    ("history_slot_stuck1_gates", "history", SLOT, "any", "gates", "differs",
     "mutant 95 reaches the write clocks"),
    ("window_write_scan_inverted", "history", WRITE_SE, "any", "accesses", "equal",
     "sign-off draw mutant 25: scan_en inverted at the SE pin of a window file's write gate"),
    ("window_write_scan_inverted_gates", "history", WRITE_SE, "any", "gates", "differs",
     "mutant 25 reaches the write clocks"),
    ("buffer_read_enable_stuck1", "buffer", BUFFER_REN, "function", "accesses", "equal",
     "sign-off draw mutant 27: ren_in stuck at 1 behind a buffer's read gate, in function mode"),
    ("buffer_read_enable_stuck1_gates", "buffer", BUFFER_REN, "function", "gates", "differs",
     "mutant 27 reaches the buffer's ren_in pin"),
    ("buffer_read_enable_stuck1_shift", "buffer", BUFFER_REN, "any", "accesses", "differs",
     "mutant 27 with scan_en free: the buffer reads at every edge while scan_en is high"),
    ("window_read_next_bit1_low", "history",
     ("rxdsp_rf32x46.sv", "read_addr_next != read_addr;",
      "{read_addr_next[4:2], 1'b0, read_addr_next[0]} != read_addr;"), "any", "accesses", "differs",
     "sign-off draw mutant 23: bit 1 of the next read address stuck at 0 in the read-gate compare"),
    ("window_write_gate_late", "history",
     ("rxdsp_rf32x46.sv", "write_clock_enable <= write_enable_next;",
      "write_clock_enable <= write_enable;"), "any", "accesses", "differs",
     "a write gate one cycle late, which misses every write"),
    ("buffer_write_gate_scan_low", "buffer",
     ("rxdsp_rf64x64.sv", ".enable    (write_enable),\n    .scan_en   (scan_en),",
      ".enable    (write_enable),\n    .scan_en   (1'b0),"), "function", "accesses", "equal",
     "the buffer's write gate without its test pin, in function mode"),
]

# The history unit connects the files as these lines of the design do. If
# one of them no longer reads so, the unit no longer stands for the design.
WIRING = [
    ("rxdsp_echo.sv", "      .history_write  (history_write[w/3]),", 1),
    ("rxdsp_echo.sv", "      .history_odd    (history_odd[w/3]),", 1),
    ("rxdsp_echo.sv", "      .history_write_next (history_write_next[w/3]),", 1),
    ("rxdsp_echo.sv", "      .history_odd_next   (history_odd_next[w/3]),", 1),
    ("rxdsp_echo.sv", "      .history_addr   (history_addr[5*(w/3) +: 5]),", 1),
    ("rxdsp_echo.sv", "      .history_data   (history_data[46*(w/3) +: 46]),", 1),
    ("rxdsp_echo_window.sv", "    .write_enable      (history_write & ~history_odd),", 1),
    ("rxdsp_echo_window.sv", "    .write_enable_next (history_write_next & ~history_odd_next),", 1),
    ("rxdsp_echo_window.sv", "    .write_enable      (history_write & history_odd),", 1),
    ("rxdsp_echo_window.sv", "    .write_enable_next (history_write_next & history_odd_next),", 1),
    ("rxdsp_echo_window.sv", "    .write_addr        (history_addr),", 2),
    ("rxdsp_echo_window.sv", "    .write_data        (history_data)", 2),
    ("rxdsp_echo_window.sv", "    read_addr_even <= second_word[5:1];", 1),
    ("rxdsp_echo_window.sv", "    .read_addr_next    (second_word[5:1]),", 1),
    ("rxdsp_echo_window.sv", "    read_addr_odd <= first_word[5:1];", 1),
    ("rxdsp_echo_window.sv", "    .read_addr_next    (first_word[5:1]),", 1),
]
# the next-cycle enables go to the files and nowhere else: declared, joined
# to the history and to the windows, and read by the two files' connections
FANOUT = [
    ("rxdsp_echo.sv", "history_write_next", 5),
    ("rxdsp_echo.sv", "history_odd_next", 5),
    ("rxdsp_echo_window.sv", "history_write_next", 3),
    ("rxdsp_echo_window.sv", "history_odd_next", 3),
]


def read(path):
    with open(path) as f:
        return f.read()


def check_wiring(rtl):
    faults = []
    for name, line, count in WIRING:
        found = read(os.path.join(rtl, name)).count(line + "\n")
        if found != count:
            faults.append(f"{name}: '{line.strip()}' occurs {found} times, not {count}")
    for name, word, count in FANOUT:
        found = len(re.findall(r"\b%s\b" % word, read(os.path.join(rtl, name))))
        if found != count:
            faults.append(f"{name}: {word} occurs {found} times, not {count}")
    return faults


def copy_unit(rtl, target, mutant, change):
    os.makedirs(target)
    names = []
    for name in RTL + ["units.sv"]:
        source = os.path.join(HERE if name == "units.sv" else rtl, name)
        text = read(source)
        if change and name == change[0]:
            if text.count(change[1]) != 1:
                raise ValueError(f"the text to change occurs {text.count(change[1])} times in {name}")
            text = text.replace(change[1], change[2])
        if mutant:
            text = re.sub(r"\b(%s)\b" % "|".join(MODULES), r"mutant_\1", text)
        path = os.path.join(target, name)
        with open(path, "w") as f:
            f.write(text)
        names.append(path)
    return names


def prove(proof, rtl, seconds, scratch):
    name, miter, change, mode, report, expected, about = proof
    work = os.path.join(scratch, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    design = copy_unit(rtl, os.path.join(work, "design"), False, None)
    mutant = copy_unit(rtl, os.path.join(work, "mutant"), True, change)
    files = [os.path.join(HERE, "models.sv")] + design + mutant + [os.path.join(HERE, "miter.sv")]
    top = f"formal_{miter}_miter"
    defines = "-D FORMAL" + (" -D FUNCTION_MODE" if mode == "function" else "") \
        + (" -D GATE_LEVELS" if report == "gates" else "")
    with open(os.path.join(work, "proof.sby"), "w") as f:
        f.write(f"""# written by tests/formal/prove.py
[options]
mode prove
timeout {seconds}

[engines]
abc pdr

[script]
read_slang {defines} --top {top} {' '.join(files)}
prep -top {top}
memory_map
opt_clean
setundef -zero -init
""")
    began = time.time()
    log = os.path.join(work, "sby.log")
    with open(log, "w") as out:
        try:
            subprocess.run(["sby", "-f", "proof.sby"], cwd=work, stdout=out,
                           stderr=subprocess.STDOUT, timeout=seconds + 60, check=False)
        except subprocess.TimeoutExpired:
            return "TIMEOUT", "", time.time() - began
    status_file = os.path.join(work, "proof", "status")
    status = read(status_file).split()[0] if os.path.exists(status_file) else "ERROR"
    detail = ""
    if status == "FAIL":
        failed = [line for line in read(log).splitlines() if "failed assertion" in line]
        trace = os.path.join(work, "proof", "engine_0", "trace.vcd")
        if not failed or not os.path.exists(trace):
            status = "ERROR"
        else:
            detail = failed[0].split("failed assertion", 1)[1].strip()
            detail = re.sub(r"at \S*/([\w.]+\.sv)", r"at \1", detail)
    return status, detail, time.time() - began


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--only", nargs="*", help="proof names")
    parser.add_argument("--seconds", type=int, default=600, help="time limit of each proof")
    parser.add_argument("--work", default=SCRATCH, help="folder of the proofs")
    args = parser.parse_args()

    if shutil.which("sby") is None:
        print("FAIL: sby not found")
        return 1
    chosen = [p for p in PROOFS if not args.only or p[0] in args.only]
    if not chosen:
        print("FAIL: no proof chosen")
        return 1
    faults = check_wiring(args.rtl)
    for fault in faults:
        print(f"FAIL: wiring: {fault}")
    if faults:
        return 1

    failed = False
    rows = []
    for proof in chosen:
        name, miter, _, mode, report, expected, about = proof
        try:
            status, detail, seconds = prove(proof, os.path.abspath(args.rtl), args.seconds,
                                            os.path.abspath(args.work))
        except ValueError as error:
            status, detail, seconds = "ERROR", str(error), 0.0
        if expected == "equal":
            good = status == "PASS"
            verdict = "proved equal" if good else f"not proved equal ({status})"
        else:
            good = status == "FAIL"
            verdict = "differs, counterexample" if good else f"no counterexample ({status})"
        failed |= not good
        rows.append((name, miter, mode, expected, verdict, detail, about))
        print(f"{name:34} {mode:9} {report:9} {expected:8} {verdict:28} {seconds:5.0f} s  {detail}",
              flush=True)

    print()
    for name, miter, mode, expected, verdict, detail, about in rows:
        print(f"{name}: {about}")
    print(f"\n{len(rows)} proofs, {sum(1 for r in rows if r[4] == 'proved equal')} proved equal, "
          f"{sum(1 for r in rows if r[4].startswith('differs'))} with the expected counterexample")
    if failed:
        print("FAIL: a proof ended otherwise than expected")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
