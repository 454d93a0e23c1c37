#!/usr/bin/env bash
set -euo pipefail

GATESYN=${GATESYN:-gatesyn}
LAYPNR=${LAYPNR:-laypnr}
EQCHECK=${EQCHECK:-eqcheck}
THREADS=${THREADS:-4}
EQUIVALENCE_TIME_LIMIT=${EQUIVALENCE_TIME_LIMIT:-1800}
EQUIVALENCE_MEMORY_GB=${EQUIVALENCE_MEMORY_GB:-6}

fail() {
    echo "equivalence: $*" >&2
    exit 1
}

need() {
    local name
    for name; do
        [ -n "${!name:-}" ] || fail "$name is not set"
    done
}

need_files() {
    local file
    for file; do
        [ -s "$file" ] || fail "missing or empty: $file"
    done
}

# the reference
reference() {
    local out=$1
    need TOP DENSE_TAPS RTL_FILES EQUIVALENCE_CELL_LIBS EQUIVALENCE_MACROS EQUIVALENCE_MACRO_MODELS
    need_files $RTL_FILES $EQUIVALENCE_CELL_LIBS $EQUIVALENCE_MACRO_MODELS
    mkdir -p "$out"
    rm -f "$out/rxdsp_ref.v" "$out/rxdsp_ref.v.boxes" "$out/findings.txt"

    local args=(ref --top "$TOP" -G "DENSE_TAPS=$DENSE_TAPS" --threads "$THREADS"
                --remove-port scan_out --findings "$out/findings.txt" -o "$out/rxdsp_ref.new.v")
    local lib macro
    for lib in $EQUIVALENCE_CELL_LIBS; do
        args+=(--lib "$lib")
    done
    for macro in $EQUIVALENCE_MACROS; do
        args+=(--blackbox "$macro")
    done

    # the macro models only declare the boxes, their bodies are not read
    "$GATESYN" "${args[@]}" $RTL_FILES $EQUIVALENCE_MACRO_MODELS > "$out/reference.log" 2>&1 \
        || { tail -20 "$out/reference.log"; fail "no reference written"; }
    need_files "$out/rxdsp_ref.new.v" "$out/rxdsp_ref.new.v.boxes"
    for macro in $EQUIVALENCE_MACROS; do
        grep -q "^module $macro\b" "$out/rxdsp_ref.new.v.boxes" || fail "$macro is not a box of the reference"
    done

    # The job keeps golden_x free, so the netlist must follow any value that
    # an x of the rtl can take. These lines only show where they are.
    grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' "$out/findings.txt" || true

    mv "$out/rxdsp_ref.new.v.boxes" "$out/rxdsp_ref.v.boxes"
    mv "$out/rxdsp_ref.new.v" "$out/rxdsp_ref.v"
}

# the routed netlist
netlist() {
    local out=$1
    need LAYOUT_DB
    need_files "$LAYOUT_DB"
    mkdir -p "$out"
    rm -f "$out/rxdsp_routed.v" "$out/rxdsp_net.v"

    cat > "$out/write_netlist.tcl" <<'EOF'
source flow/load.tcl

# Masters without a timing view are left out only if they have no signal
# pin, so no cell that carries logic can drop out of the netlist.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
set physical_only {}
dict for {name count} $masters {
    if {[get_lib_cells -quiet */$name] ne ""} {
        continue
    }
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            puts "fail: $name has the signal pin [$mterm getName] and no timing view"
            exit 1
        }
    }
    lappend physical_only $name
    puts "left out: $name $count"
}

write_verilog -remove_cells $physical_only $::env(EQUIVALENCE_NETLIST)
EOF

    STAGE=equivalence PREVIOUS=$LAYOUT_DB EQUIVALENCE_NETLIST=$out/rxdsp_routed.v \
        "$LAYPNR" -exit -no_splash -threads "$THREADS" "$out/write_netlist.tcl" > "$out/netlist.log" 2>&1 \
        || { rm -f "$out/rxdsp_routed.v"; tail -20 "$out/netlist.log"; fail "no netlist written"; }
    need_files "$out/rxdsp_routed.v"
    grep '^left out:' "$out/netlist.log" || true

    # the rtl ties scan_out to zero, the layout drives it from the chains
    drop_port "$out/rxdsp_routed.v" scan_out "$out/rxdsp_net.new.v"
    mv "$out/rxdsp_net.new.v" "$out/rxdsp_net.v"
}

# a copy of a netlist with one output port made a wire
drop_port() {
    python3 - "$@" <<'EOF'
import re
import sys

source, port, copy = sys.argv[1:]
text = open(source).read()
header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"equivalence: {port} is not a port of {source}")
ports = ",\n    ".join(name for name in names if name != port)
text = text[:header.start(1)] + ports + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                      r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"equivalence: no output declaration of {port} in {source}")
open(copy, "w").write(text)
EOF
}

# the proof
prove() {
    local work=$1 reference=$2 netlist=$3
    need TOP EQUIVALENCE_JOB EQUIVALENCE_CELL_LIBS EQUIVALENCE_HINTS
    need_files "$EQUIVALENCE_JOB" "$reference" "$reference.boxes" "$netlist" $EQUIVALENCE_CELL_LIBS
    [ -d "$EQUIVALENCE_HINTS" ] || fail "no stages folder $EQUIVALENCE_HINTS"

    # The checker refuses paths through a symbolic link and inputs in its
    # working folder, so it runs in the real folder with the inputs below.
    mkdir -p "$work"
    work=$(realpath "$work")
    rm -rf "$work/inputs" "$work/hints" "$work/job.yaml" "$work/run.log" "$work/eqcheck.log" "$work/report.json"
    mkdir -p "$work/inputs" "$work/hints"
    cp "$reference" "$work/inputs/rxdsp_ref.v"
    cp "$reference.boxes" "$work/inputs/rxdsp_ref.v.boxes"
    cp "$netlist" "$work/inputs/rxdsp_net.v"

    # The stages name the macros that only the reference declares, and the
    # checker leaves out a stage it cannot read, so each gets the boxes.
    local stage
    for stage in "$EQUIVALENCE_HINTS"/*; do
        case $stage in
            *.v) cat "$stage" "$reference.boxes" > "$work/hints/${stage##*/}" ;;
            *.v.gz) { gzip -dc "$stage"; cat "$reference.boxes"; } | gzip -1 > "$work/hints/${stage##*/}" ;;
            *) cp -r "$stage" "$work/hints/" ;;
        esac
    done

    # job
    local libs="" lib
    for lib in $EQUIVALENCE_CELL_LIBS; do
        libs+="${libs:+, }'$(realpath "$lib")'"
    done
    sed -e "s|@TOP@|$TOP|g" \
        -e "s|@LIBS@|$libs|" \
        -e "s|@THREADS@|$THREADS|" \
        -e "s|@TIME_LIMIT@|$EQUIVALENCE_TIME_LIMIT|" \
        -e "s|@MEMORY_GB@|$EQUIVALENCE_MEMORY_GB|" \
        "$EQUIVALENCE_JOB" > "$work/job.yaml"
    ! grep -n '@[A-Z_]*@' "$work/job.yaml" || fail "unfilled fields in the job"

    # The checker's own budget ends a long search with no answer; the timeout
    # stands behind it in case the checker itself hangs.
    local status=0
    (cd "$work" && timeout --kill-after=60 $((EQUIVALENCE_TIME_LIMIT + 300)) \
        "$EQCHECK" --config job.yaml > run.log 2>&1) || status=$?

    # verdict
    python3 - "$work/report.json" "$status" <<'EOF' || status=$?
import json
import sys

path, status = sys.argv[1], int(sys.argv[2])
try:
    report = json.load(open(path))
except (OSError, ValueError) as error:
    print(f"report: none ({error})")
    sys.exit(5 if status == 0 else status)
resources = report.get("resources", {})
print(f"run: {resources.get('wall_s', 0):.0f} s, {resources.get('peak_rss_mb', 0)} MB peak")
print(f"verdict: {report.get('verdict')} (exit {report.get('exit_code')})")
for line in report.get("assumes", []):
    print(f"assumes: {line}")
if report.get("why"):
    print(f"difference: {report['why']}" if status == 1 else f"why: {report['why']}")
if status == 0 and (report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0):
    sys.exit(5)
sys.exit(status)
EOF
    case $status in
        0) echo "EQUIVALENCE PASSED" ;;
        1) echo "EQUIVALENCE FAILED: not equivalent" ;;
        2) echo "EQUIVALENCE FAILED: no answer" ;;
        124|137) echo "EQUIVALENCE FAILED: timed out" ;;
        *) tail -5 "$work/run.log"; echo "EQUIVALENCE FAILED: the check could not run (exit $status)" ;;
    esac
    return $status
}

step=${1:-}
[ $# -gt 0 ] && shift
case $step in
    reference) [ $# -eq 1 ] || fail "usage: $0 reference FOLDER"; reference "$@" ;;
    netlist) [ $# -eq 1 ] || fail "usage: $0 netlist FOLDER"; netlist "$@" ;;
    prove) [ $# -eq 3 ] || fail "usage: $0 prove FOLDER REFERENCE NETLIST"; prove "$@" ;;
    *) fail "usage: $0 reference|netlist|prove ..." ;;
esac
