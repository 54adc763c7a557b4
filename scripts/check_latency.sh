#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

limit=7
test_name=${TEST:-dr5}
out=build/targets/latency

fail() {
    echo "FAIL $*"
    echo "latency check: fail"
    exit 1
}

if [ $# -gt 1 ]; then
    fail "more than one log given"
fi

# a log given as the argument is judged as it stands, without a run
if [ $# -eq 1 ]; then
    log=$1
else
    for tool in verilator python3 timeout; do
        command -v "$tool" >/dev/null || fail "no $tool on PATH"
    done
    if [ -z "${FLOW_HOME:-}" ]; then
        fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
    fi

    # sources: design and bench from design.json, macro models from the sign-off configuration
    sources=$(python3 - <<'EOF'
import json
import tomllib

design = json.load(open("design.json"))
with open("signoff/bootes_acs.toml", "rb") as handle:
    signoff = tomllib.load(handle)
models = [path for macro in signoff["macro"] for path in macro["model"]]
print(" ".join(models + design["files"] + design["bench"]["files"]))
EOF
) || fail "cannot read the source lists"
    [ -n "$sources" ] || fail "the source lists are empty"

    # The wrappers instantiate kit cells, so the kit's behavioural models are
    # given as libraries, from which only the cells in use are taken.
    libraries=""
    for model in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do
        [ -f "$model" ] || fail "no ASAP7 cell models in $FLOW_HOME/platforms/asap7/verilog/stdcell"
        libraries="$libraries -v $model"
    done

    # build
    mkdir -p "$out/obj"
    log=$out/$test_name.log
    echo "building the bench, log in $out/build.log"
    if ! timeout 600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -j 4 --Mdir "$out/obj" --top-module bootes_acs_tb -o bench \
            --x-initial unique --x-assign unique $libraries $sources > "$out/build.log" 2>&1; then
        tail -n 20 "$out/build.log"
        fail "the bench did not build"
    fi

    # run
    echo "running +test=$test_name, log in $log"
    timeout 120 "$out/obj/bench" +verilator+seed+1 +test="$test_name" > "$log" 2>&1
    status=$?
    if [ $status -eq 124 ]; then
        fail "the bench timed out after 120 s"
    fi
    if [ $status -ne 0 ]; then
        tail -n 20 "$log"
        fail "the bench exited with status $status"
    fi
fi

# judge the log
[ -f "$log" ] || fail "no log $log"
[ -s "$log" ] || fail "log $log is empty"
if grep -q "BENCH FAIL" "$log"; then
    grep -m 1 "^FAIL" "$log"
    fail "the bench failed"
fi
grep -qx "BENCH PASS" "$log" || fail "the bench printed no BENCH PASS"

count=0
worst=0
while IFS= read -r line; do
    if [[ $line =~ ^port\ to\ accumulator\ latency\ ([0-9]+)\ clk_smp\ cycles$ ]]; then
        cycles=${BASH_REMATCH[1]}
        count=$((count + 1))
        echo "measured $cycles clk_smp cycles"
        if [ "$cycles" -gt "$worst" ]; then
            worst=$cycles
        fi
    else
        fail "unparsed latency line: $line"
    fi
done < <(grep -i "latency" "$log")

[ $count -gt 0 ] || fail "no latency line in $log"
if [ "$worst" -gt "$limit" ]; then
    fail "port to accumulator latency $worst clk_smp cycles, limit $limit"
fi
echo "PASS port to accumulator latency $worst clk_smp cycles ($count measurements), limit $limit"
echo "latency check: pass"
