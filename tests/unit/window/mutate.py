#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
HERE = os.path.join(ROOT, "tests", "unit", "window")
SCRATCH = os.path.join(ROOT, "build", "window", "mutants")

# kinds:
#   function    must change an output that a bench compares
#   power       opens a gate in more cycles than needed, so no output changes;
#               only the file clock checks of the unit benches can see it
#   scan        shows only while scan_en is high, as a file clock that stays off
#   equivalent  gives the same file clocks and data as the design
MUTANTS = [
    # window history file
    ("rf_read_inverted", "rxdsp_rf32x46.sv",
     "read_addr_next != read_addr;", "read_addr_next == read_addr;", "function", ""),
    ("rf_read_stuck0", "rxdsp_rf32x46.sv",
     "read_clock_enable <= read_addr_next != read_addr;", "read_clock_enable <= 1'b0;", "function", ""),
    ("rf_read_stuck1", "rxdsp_rf32x46.sv",
     "read_clock_enable <= read_addr_next != read_addr;", "read_clock_enable <= 1'b1;", "power",
     "the file reads its address on every edge, as before the gate"),
    ("rf_read_next_bit1_low", "rxdsp_rf32x46.sv",
     "read_addr_next != read_addr;", "{read_addr_next[4:2], 1'b0, read_addr_next[0]} != read_addr;",
     "function", ""),
    ("rf_read_next_bit4_high", "rxdsp_rf32x46.sv",
     "read_addr_next != read_addr;", "{1'b1, read_addr_next[3:0]} != read_addr;", "function", ""),
    ("rf_read_addr_bit0_low", "rxdsp_rf32x46.sv",
     "read_addr_next != read_addr;", "read_addr_next != {read_addr[4:1], 1'b0};", "function", ""),
    ("rf_read_addr_bit2_high", "rxdsp_rf32x46.sv",
     "read_addr_next != read_addr;", "read_addr_next != {read_addr[4:3], 1'b1, read_addr[1:0]};",
     "function", ""),
    ("rf_read_unregistered", "rxdsp_rf32x46.sv",
     ".enable    (read_clock_enable),", ".enable    (read_addr_next != read_addr),", "function", ""),
    ("rf_read_against_write", "rxdsp_rf32x46.sv",
     "read_addr_next != read_addr;", "read_addr_next != write_addr;", "function", ""),
    ("rf_write_late", "rxdsp_rf32x46.sv",
     "write_clock_enable <= write_enable_next;", "write_clock_enable <= write_enable;", "function", ""),
    ("rf_write_inverted", "rxdsp_rf32x46.sv",
     "write_clock_enable <= write_enable_next;", "write_clock_enable <= !write_enable_next;", "function", ""),
    ("rf_write_stuck0", "rxdsp_rf32x46.sv",
     "write_clock_enable <= write_enable_next;", "write_clock_enable <= 1'b0;", "function", ""),
    ("rf_write_stuck1", "rxdsp_rf32x46.sv",
     "write_clock_enable <= write_enable_next;", "write_clock_enable <= 1'b1;", "power",
     "the macro still writes only with wen_in"),
    ("rf_write_unregistered", "rxdsp_rf32x46.sv",
     ".enable    (write_clock_enable),", ".enable    (write_enable),", "equivalent",
     "write_enable is an AND of bus registers and stands for the whole cycle of the write, "
     "so the latch passes the same value; the enable register only shortens the path"),
    ("rf_gate_enables_swapped", "rxdsp_rf32x46.sv",
     ".enable    (read_clock_enable),", ".enable    (write_clock_enable),", "function", ""),
    ("rf_macro_clocks_swapped", "rxdsp_rf32x46.sv",
     ".rclk      (read_clk),\n    .wclk      (write_clk),",
     ".rclk      (write_clk),\n    .wclk      (read_clk),", "function", ""),
    ("rf_read_clock_free", "rxdsp_rf32x46.sv",
     ".rclk      (read_clk),", ".rclk      (clk),", "power",
     "the file reads its address on every edge, as before the gate"),
    ("rf_write_clock_free", "rxdsp_rf32x46.sv",
     ".wclk      (write_clk),", ".wclk      (clk),", "power",
     "the macro still writes only with wen_in"),
    ("rf_read_scan_low", "rxdsp_rf32x46.sv",
     ".enable    (read_clock_enable),\n    .scan_en   (scan_en),",
     ".enable    (read_clock_enable),\n    .scan_en   (1'b0),", "scan", ""),
    ("rf_write_scan_low", "rxdsp_rf32x46.sv",
     ".enable    (write_clock_enable),\n    .scan_en   (scan_en),",
     ".enable    (write_clock_enable),\n    .scan_en   (1'b0),", "scan", ""),
    ("rf_write_scan_inverted", "rxdsp_rf32x46.sv",
     ".enable    (write_clock_enable),\n    .scan_en   (scan_en),",
     ".enable    (write_clock_enable),\n    .scan_en   (~scan_en),", "power",
     "the write gate stays open in function, and the macro still writes only with wen_in"),
    ("rf_read_scan_high", "rxdsp_rf32x46.sv",
     ".enable    (read_clock_enable),\n    .scan_en   (scan_en),",
     ".enable    (read_clock_enable),\n    .scan_en   (1'b1),", "power",
     "the file reads its address on every edge, as before the gate"),

    # window
    ("win_even_next_from_odd", "rxdsp_echo_window.sv",
     ".read_addr_next    (second_word[5:1]),", ".read_addr_next    (first_word[5:1]),", "function", ""),
    ("win_odd_next_from_even", "rxdsp_echo_window.sv",
     ".read_addr_next    (first_word[5:1]),", ".read_addr_next    (second_word[5:1]),", "function", ""),
    ("win_even_next_registered", "rxdsp_echo_window.sv",
     ".read_addr_next    (second_word[5:1]),", ".read_addr_next    (read_addr_even),", "function", ""),
    ("win_even_next_bit0_low", "rxdsp_echo_window.sv",
     ".read_addr_next    (second_word[5:1]),", ".read_addr_next    ({second_word[5:2], 1'b0}),",
     "function", ""),
    ("win_even_write_parity", "rxdsp_echo_window.sv",
     ".write_enable_next (history_write_next & ~history_odd_next),",
     ".write_enable_next (history_write_next & history_odd_next),", "function", ""),
    ("win_odd_write_parity", "rxdsp_echo_window.sv",
     ".write_enable_next (history_write_next & history_odd_next),",
     ".write_enable_next (history_write_next & ~history_odd_next),", "function", ""),
    ("win_even_write_stage", "rxdsp_echo_window.sv",
     ".write_enable_next (history_write_next & ~history_odd_next),",
     ".write_enable_next (history_write & ~history_odd),", "function", ""),
    ("win_odd_parity_stage", "rxdsp_echo_window.sv",
     ".write_enable_next (history_write_next & history_odd_next),",
     ".write_enable_next (history_write_next & history_odd),", "function", ""),
    ("win_even_write_any", "rxdsp_echo_window.sv",
     ".write_enable_next (history_write_next & ~history_odd_next),",
     ".write_enable_next (history_write_next),", "power",
     "the even file also clocks for the odd file's writes, with wen_in low"),
    ("win_even_scan_low", "rxdsp_echo_window.sv",
     "u_even (\n    .clk               (clk),\n    .scan_en           (scan_en),",
     "u_even (\n    .clk               (clk),\n    .scan_en           (1'b0),", "scan", ""),
    ("win_odd_scan_low", "rxdsp_echo_window.sv",
     ".read_addr         (read_addr_odd),\n    .scan_en           (scan_en),",
     ".read_addr         (read_addr_odd),\n    .scan_en           (1'b0),", "scan", ""),

    # transmit history bus
    ("hist_first_slot", "rxdsp_tx_history.sv",
     "stage_write_next[0] = !rst && started && slot == 3'd4;",
     "stage_write_next[0] = !rst && started && slot == 3'd3;", "function", ""),
    ("hist_first_started", "rxdsp_tx_history.sv",
     "stage_write_next[0] = !rst && started && slot == 3'd4;",
     "stage_write_next[0] = !rst && slot == 3'd4;", "power",
     "differs only in the frame after reset, which writes nothing"),
    ("hist_first_reset_lost", "rxdsp_tx_history.sv",
     "stage_write_next[0] = !rst && started && slot == 3'd4;",
     "stage_write_next[0] = started && slot == 3'd4;", "power",
     "differs only at the edge that applies reset, which writes nothing"),
    ("hist_first_reset_inverted", "rxdsp_tx_history.sv",
     "stage_write_next[0] = !rst && started && slot == 3'd4;",
     "stage_write_next[0] = rst && started && slot == 3'd4;", "function", ""),
    ("hist_first_parity_held", "rxdsp_tx_history.sv",
     "stage_odd_next[0] = slot == 3'd4 ? word[0] : stage_odd[0];",
     "stage_odd_next[0] = stage_odd[0];", "function", ""),
    ("hist_first_parity_inverted", "rxdsp_tx_history.sv",
     "stage_odd_next[0] = slot == 3'd4 ? word[0] : stage_odd[0];",
     "stage_odd_next[0] = slot == 3'd4 ? ~word[0] : stage_odd[0];", "function", ""),
    ("hist_first_parity_word", "rxdsp_tx_history.sv",
     "stage_odd_next[0] = slot == 3'd4 ? word[0] : stage_odd[0];",
     "stage_odd_next[0] = word[0];", "equivalent",
     "the parity counts only with a write coming, which stage 0 has only when slot is 4, "
     "and there both arms are word[0]"),
    ("hist_write_same_stage", "rxdsp_tx_history.sv",
     "stage_write_next[g] = !rst && stage_write[g-1];",
     "stage_write_next[g] = !rst && stage_write[g];", "function", ""),
    ("hist_parity_same_stage", "rxdsp_tx_history.sv",
     "stage_odd_next[g] = stage_odd[g-1];", "stage_odd_next[g] = stage_odd[g];", "function", ""),
    ("hist_write_reset_lost", "rxdsp_tx_history.sv",
     "stage_write_next[g] = !rst && stage_write[g-1];",
     "stage_write_next[g] = stage_write[g-1];", "power",
     "differs only at the edge that applies reset, which writes nothing"),
    ("hist_last_stage_lost", "rxdsp_tx_history.sv",
     "for (int g = 1; g < 4; g++) begin\n      stage_write_next[g]",
     "for (int g = 1; g < 3; g++) begin\n      stage_write_next[g]", "function", ""),
    ("hist_parity_bus_inverted", "rxdsp_tx_history.sv",
     "assign history_odd_next[g] = stage_odd_next[g];",
     "assign history_odd_next[g] = ~stage_odd_next[g];", "function", ""),
    ("hist_write_bus_late", "rxdsp_tx_history.sv",
     "assign history_write_next[g] = stage_write_next[g];",
     "assign history_write_next[g] = stage_write[g];", "function", ""),

    # canceller wiring of the bus
    ("echo_write_next_late", "rxdsp_echo.sv",
     ".history_write_next (history_write_next[w/3]),",
     ".history_write_next (history_write[w/3]),", "function", ""),
    ("echo_parity_next_late", "rxdsp_echo.sv",
     ".history_odd_next   (history_odd_next[w/3]),",
     ".history_odd_next   (history_odd[w/3]),", "function", ""),
    ("echo_first_group_only", "rxdsp_echo.sv",
     ".history_write_next (history_write_next[w/3]),",
     ".history_write_next (history_write_next[0]),", "function", ""),

    # codeword buffer
    ("buf_read_stuck0", "rxdsp_rf64x64.sv",
     ".enable    (read_enable),", ".enable    (1'b0),", "function", ""),
    ("buf_read_stuck1", "rxdsp_rf64x64.sv",
     ".enable    (read_enable),", ".enable    (1'b1),", "power",
     "the macro still reads only with ren_in"),
    ("buf_read_inverted", "rxdsp_rf64x64.sv",
     ".enable    (read_enable),", ".enable    (~read_enable),", "function", ""),
    ("buf_write_stuck0", "rxdsp_rf64x64.sv",
     ".enable    (write_enable),", ".enable    (1'b0),", "function", ""),
    ("buf_write_stuck1", "rxdsp_rf64x64.sv",
     ".enable    (write_enable),", ".enable    (1'b1),", "power",
     "the macro still writes only with wen_in"),
    ("buf_write_inverted", "rxdsp_rf64x64.sv",
     ".enable    (write_enable),", ".enable    (~write_enable),", "function", ""),
    ("buf_gate_enables_swapped", "rxdsp_rf64x64.sv",
     ".enable    (read_enable),", ".enable    (write_enable),", "function", ""),
    ("buf_macro_clocks_swapped", "rxdsp_rf64x64.sv",
     ".rclk      (read_clk),", ".rclk      (write_clk),", "function", ""),
    ("buf_read_port_stuck1", "rxdsp_rf64x64.sv",
     ".ren_in    (read_enable),", ".ren_in    (1'b1),", "scan",
     "in function the read clock pulses only with read_enable, so only shift mode shows it"),
    ("buf_read_scan_low", "rxdsp_rf64x64.sv",
     ".enable    (read_enable),\n    .scan_en   (scan_en),",
     ".enable    (read_enable),\n    .scan_en   (1'b0),", "scan", ""),
    ("buf_write_scan_low", "rxdsp_rf64x64.sv",
     ".enable    (write_enable),\n    .scan_en   (scan_en),",
     ".enable    (write_enable),\n    .scan_en   (1'b0),", "scan", ""),
]

DECODER_FILES = ["tb/cells/asap7_cells.sv", "tb/models/fakeregfile_64x64.sv", "rtl/rxdsp_gf_pkg.sv",
                 "rtl/rxdsp_clock_gate.sv", "rtl/rxdsp_eco_gate.sv", "rtl/rxdsp_rf64x64.sv"]


def run(command, log, seconds, env=None):
    # each command runs in its own process group, so that a time-out or an
    # interrupt also ends the compiler and simulator under it
    if STOPPING:
        raise RuntimeError("stopped")
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, env=env,
                                   start_new_session=True)
        ACTIVE.add(process)
        try:
            return process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return "time-out"
        except BaseException:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise
        finally:
            ACTIVE.discard(process)


# processes that the workers have started, ended when the script is stopped
ACTIVE = set()
STOPPING = False


def stop_all():
    global STOPPING
    STOPPING = True
    for process in list(ACTIVE):
        try:
            os.killpg(process.pid, signal.SIGTERM)
        except ProcessLookupError:
            pass


def read(path):
    with open(path, errors="replace") as f:
        return f.read()


class BuildFailure(Exception):
    pass


def window_bench(rtl, work, seed):
    status = run([os.path.join(HERE, "run.sh"), "--rtl", rtl, "--work", work, "--only", "window",
                  "--no-faults", str(seed)], os.path.join(work, "window.out"), 900)
    text = read(os.path.join(work, "window.out"))
    if "FAIL: window bench build" in text:
        raise BuildFailure(os.path.join(work, "build.log"))
    found = set()
    match = re.search(r"^(\d+) mismatches", text, re.M)
    if match and int(match.group(1)) > 0:
        found.add("compare")
    if "FAIL: file clocks" in text:
        found.add("clocks")
    if "FAIL: coverage short" in text:
        found.add("coverage")
    if "write to the held read address" in text:
        found.add("assertion")
    if status != 0 and not found:
        found.add(f"window run ({status})")
    return found


def buffer_bench(rtl, work, seed):
    status = run([os.path.join(HERE, "run.sh"), "--rtl", rtl, "--work", work, "--only", "buffer", str(seed)],
                 os.path.join(work, "buffer.out"), 900)
    text = read(os.path.join(work, "buffer.out"))
    if "FAIL: buffer bench build" in text:
        raise BuildFailure(os.path.join(work, "buffer.log"))
    found = set()
    match = re.search(r"(\d+) mismatches, (\d+) clock errors", text)
    if match and int(match.group(1)) > 0:
        found.add("buffer compare")
    if match and int(match.group(2)) > 0:
        found.add("clocks")
    if status != 0 and not found:
        found.add(f"buffer run ({status})")
    return found


def decoder_bench(rtl, work):
    files = [os.path.join(ROOT, f) for f in DECODER_FILES if not f.startswith("rtl/")]
    files += [os.path.join(rtl, os.path.basename(f)) for f in DECODER_FILES if f.startswith("rtl/")]
    files += sorted(os.path.join(rtl, f) for f in os.listdir(rtl) if f.startswith("rxdsp_dec_"))
    files += [os.path.join(rtl, "rxdsp_decoder.sv"), os.path.join(ROOT, "tests/unit/decoder/tb_decoder.sv")]
    status = run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                  "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--top-module", "tb_decoder",
                  "-Mdir", os.path.join(work, "decoder"), "-o", "tb_decoder"] + files,
                 os.path.join(work, "decoder_build.log"), 900)
    if status != 0:
        raise BuildFailure(os.path.join(work, "decoder_build.log"))
    cases = os.path.join(ROOT, "tests/cases/decoder/decoder_cases.hex")
    found = set()
    for extra in ([], ["+counter_preset"]):
        log = os.path.join(work, "decoder_run.log")
        status = run([os.path.join(work, "decoder", "tb_decoder"), "+cases=" + cases] + extra, log, 120)
        if status != 0 or not re.search(r"^PASS$", read(log), re.M):
            found.add("decoder")
    return found


def echo_bench(rtl, work):
    # the echo bench takes its RTL from beside itself, so it runs in a small tree
    tree = os.path.join(work, "tree")
    os.makedirs(os.path.join(tree, "tests", "unit"), exist_ok=True)
    for name in ("rtl", "tb"):
        link = os.path.join(tree, name)
        if not os.path.lexists(link):
            os.symlink(rtl if name == "rtl" else os.path.join(ROOT, "tb"), link)
    echo = os.path.join(tree, "tests", "unit", "echo")
    if not os.path.isdir(echo):
        shutil.copytree(os.path.join(ROOT, "tests", "unit", "echo"), echo)
    env = dict(os.environ, ECHO_UNIT_DIR=os.path.join(work, "echo"))
    status = run([os.path.join(echo, "run.sh")], os.path.join(work, "echo.out"), 900, env)
    text = read(os.path.join(work, "echo.out"))
    if "FAIL: build" in text:
        raise BuildFailure(os.path.join(work, "echo", "build.log"))
    return {"echo"} if status != 0 else set()


BENCHES = {
    "rxdsp_rf32x46.sv": "window",
    "rxdsp_echo_window.sv": "window",
    "rxdsp_tx_history.sv": "window",
    "rxdsp_rf64x64.sv": "buffer",
    "rxdsp_echo.sv": "echo",
}


def benches(rtl, work, changed, seed):
    if BENCHES[changed] == "window":
        return window_bench(rtl, work, seed)
    if BENCHES[changed] == "buffer":
        return buffer_bench(rtl, work, seed) | decoder_bench(rtl, work)
    return echo_bench(rtl, work)


def verdict(kind, found):
    functional = found - {"clocks"}
    if kind == "function":
        return ("caught", True) if found else ("SURVIVED", False)
    if kind == "scan":
        return ("caught in shift mode", True) if found else ("SURVIVED", False)
    if kind == "power":
        if functional:
            return ("caught by a functional check, not power only", False)
        if found:
            return ("power only, seen by the clock check", True)
        return ("SURVIVED", False)
    if found:
        return ("caught, so not equivalent", False)
    return ("survived, equivalent", True)


def main():
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(1))
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="mutant names")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=1, help="mutants run side by side")
    args = parser.parse_args()

    if args.jobs < 1:
        print(f"FAIL: --jobs {args.jobs} is not a count")
        return 1
    chosen = [m for m in MUTANTS if not args.only or m[0] in args.only]
    if not chosen:
        print("FAIL: no mutant chosen")
        return 1
    rtl_files = [f for f in os.listdir(os.path.join(ROOT, "rtl")) if f.endswith(".sv")]
    start = time.time()

    # every bench must pass on the design itself
    clean = os.path.join(SCRATCH, "design")
    shutil.rmtree(clean, ignore_errors=True)
    os.makedirs(clean)
    groups = {}
    for m in chosen:
        groups.setdefault(BENCHES[m[1]], m[1])
    try:
        for changed in sorted(groups.values()):
            found = benches(os.path.join(ROOT, "rtl"), clean, changed, args.seed)
            if found:
                print(f"FAIL: the benches for {changed} fail on the design itself: {', '.join(sorted(found))}")
                return 1
    except BuildFailure as failure:
        print(f"FAIL: a bench did not build on the design itself, see {failure}")
        return 1

    # Each mutant builds and runs in a folder of its own, so several run side
    # by side; the table keeps the order of the list.
    def plant(mutant):
        name, changed, old, new, kind, reason = mutant
        work = os.path.join(SCRATCH, name)
        shutil.rmtree(work, ignore_errors=True)
        rtl = os.path.join(work, "rtl")
        os.makedirs(rtl)
        for f in rtl_files:
            shutil.copy(os.path.join(ROOT, "rtl", f), rtl)
        text = read(os.path.join(rtl, changed))
        if text.count(old) != 1:
            return None, f"FAIL: {name}: the text to change occurs {text.count(old)} times in {changed}"
        with open(os.path.join(rtl, changed), "w") as f:
            f.write(text.replace(old, new))
        began = time.time()
        try:
            found = benches(rtl, work, changed, args.seed)
        except BuildFailure as failure:
            return None, f"FAIL: {name} did not build, see {failure}"
        result, expected = verdict(kind, found)
        row = (name, changed, kind, ", ".join(sorted(found)) or "-", result, reason, expected)
        return row, (f"{name:28} {kind:10} {', '.join(sorted(found)) or '-':28} {result}  "
                     f"({time.time() - began:.0f} s)")

    results = {}
    failed = False
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs)
    try:
        futures = {pool.submit(plant, m): m[0] for m in chosen}
        for future in concurrent.futures.as_completed(futures):
            row, line = future.result()
            print(line, flush=True)
            if row is None:
                failed = True
            else:
                results[futures[future]] = row
                failed |= not row[6]
    except BaseException:
        pool.shutdown(wait=False, cancel_futures=True)
        stop_all()
        raise
    pool.shutdown()
    rows = [results[m[0]][:6] for m in chosen if m[0] in results]

    print()
    print(f"{'mutant':28} {'file':22} {'kind':10} {'failing checks':28} verdict")
    for name, changed, kind, found, result, reason in rows:
        print(f"{name:28} {changed:22} {kind:10} {found:28} {result}")
    print()
    for name, changed, kind, found, result, reason in rows:
        if reason:
            print(f"{name}: {reason}")
    caught = sum(1 for row in rows if row[4] in ("caught", "caught in shift mode"))
    print(f"\n{len(rows)} mutants, {caught} caught, "
          f"{sum(1 for row in rows if row[4].startswith('power'))} power only, "
          f"{sum(1 for row in rows if row[4].startswith('survived, equivalent'))} equivalent, "
          f"{time.time() - start:.0f} s")
    if failed:
        print("FAIL: unexpected survivors or mutants that did not apply")
        return 1
    print("PASS: every mutant caught or explained")
    return 0


if __name__ == "__main__":
    sys.exit(main())
