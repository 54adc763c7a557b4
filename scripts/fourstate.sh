#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl=rtl
out=build/fourstate/clean
# The wall-clock limit guards against a simulation that hangs; the bench
# bounds its own waits in simulated time. A run takes about 35 s alone on
# the machine of run r20; beside both sign-off runs of make signoff, a
# planted copy of run r20 was still running at 300 s, the earlier limit.
limit=1200
log=
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    --log) log=$2; shift 2 ;;
    *) echo "usage: scripts/fourstate.sh [--rtl DIR] [--out DIR] [--timeout SECONDS] [--log SIM_LOG]" >&2
       exit 2 ;;
  esac
done

fail() {
  echo "fourstate: FAIL: $*" | tee -a "$out/fourstate.log"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"
: > "$out/fourstate.log"

# a given log is only parsed, which the fault test uses on doctored copies
if [ -z "$log" ]; then
  # tools and kit models
  for tool in iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
  done
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
  cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
              asap7sc7p5t_SEQ_RVT_TT_220101.v; do
    [ -f "$cells/$file" ] || fail "kit model $cells/$file not found"
  done

  # Icarus 13 rejects the sequential cell file for the ifnone edge paths of
  # DFFASRHQNx1 but compiles its ICGx1 model, so that module alone is cut out
  # into the build folder. Its altos_latch primitive comes from the INVBUF file.
  awk '/^module ICGx1_ASAP7_75t_R /{keep=1} keep{print} keep && /^endmodule/{exit}' \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/ICGx1_ASAP7_75t_R.v"
  [ "$(grep -c '^module' "$out/ICGx1_ASAP7_75t_R.v")" = 1 ] &&
    tail -n 1 "$out/ICGx1_ASAP7_75t_R.v" | grep -q '^endmodule' ||
    fail "ICGx1_ASAP7_75t_R not found in the kit's sequential cell file"

  # sources from design.json, rtl/ mapped to the chosen folder
  list=$(python3 -c '
import json, sys
files = json.load(open("design.json"))["files"]
if not files:
    sys.exit("design.json lists no files")
for name in files:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)
' "$rtl") || fail "no file list from design.json"
  mapfile -t sources <<< "$list"
  models=("$rtl"/models/*.v)
  for file in "${sources[@]}" "${models[@]}"; do
    [ -f "$file" ] || fail "source $file not found"
  done

  # every flop and memory word must start unknown
  if grep -nw initial "${sources[@]}" "${models[@]}"; then
    fail "initial statement in the design sources"
  fi

  # compile
  start=$SECONDS
  if ! iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
      tb/fourstate_tb.sv "${models[@]}" "${sources[@]}" \
      -l "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
      -l "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
      -l "$out/ICGx1_ASAP7_75t_R.v" > "$out/compile.log" 2>&1; then
    tail -n 20 "$out/compile.log"
    fail "compile errors, see $out/compile.log"
  fi
  echo "fourstate: compiled in $((SECONDS - start)) s, $(grep -c . "$out/compile.log" || true) compiler messages in $out/compile.log" |
    tee -a "$out/fourstate.log"

  # simulate
  log=$out/sim.log
  start=$SECONDS
  status=0
  timeout "$limit" vvp -n "$out/fourstate.vvp" > "$log" 2>&1 || status=$?
  echo "fourstate: simulated in $((SECONDS - start)) s, log in $log" | tee -a "$out/fourstate.log"
  [ $status -ne 124 ] || fail "simulation timed out after $limit s"
  [ $status -eq 0 ] || fail "vvp exited with $status"
fi
[ -f "$log" ] || fail "no simulator log $log"

# every output line parsed, every check reported once, and a consistent verdict
checks="unknown_at_power_up e0 aresetn_at_e0 rise_at_e0 frames_clk_div2 frames_clk_div4
  frames_m_axis_aclk intervals_clk_div2 intervals_clk_div4 intervals_m_axis_aclk reset_taken
  long_reset_quiet short_resets known_clk_div2 known_clk_div4 known_m_axis_aresetn known_m_axis_tvalid known_m_axis_tlast
  known_pready known_pslverr known_irq known_m_axis_aclk known_scan_out apb_read stream"

unparsed=$(grep -Ev '^(CHECK [a-z0-9_]+ (PASS|FAIL)( .*)?|FOURSTATE (PASS|FAIL.*)|[0-9]+\.[0-9]{3} ns: .*|divided clocks first known at .*|[^ ]+fourstate_tb\.sv:[0-9]+: \$finish called at .*)$' \
  "$log" || true)
[ -z "$unparsed" ] || fail "unparsed simulator output: $(head -n 3 <<< "$unparsed")"

failed=0
for check in $checks; do
  count=$(grep -Ec "^CHECK $check (PASS|FAIL)" "$log" || true)
  [ "$count" = 1 ] || fail "check $check reported $count times"
  grep -Eq "^CHECK $check PASS" "$log" || failed=$((failed + 1))
done
reported=$(grep -c '^CHECK ' "$log" || true)
[ "$reported" = "$(wc -w <<< "$checks")" ] || fail "$reported checks reported, expected $(wc -w <<< "$checks")"

verdict=$(grep -E '^FOURSTATE (PASS|FAIL)' "$log" || true)
[ "$(grep -c . <<< "$verdict")" = 1 ] || fail "no single FOURSTATE verdict in $log"
if [ $failed -eq 0 ]; then
  [ "$verdict" = "FOURSTATE PASS" ] || fail "all checks pass but the bench says $verdict"
else
  [[ $verdict == "FOURSTATE FAIL"* ]] || fail "$failed checks fail but the bench says $verdict"
fi

grep -E '^(CHECK|FOURSTATE|divided clocks)' "$log" | tee -a "$out/fourstate.log"
if [ $failed -ne 0 ]; then
  echo "fourstate: FAIL ($failed checks)" | tee -a "$out/fourstate.log"
  exit 1
fi
echo "fourstate: PASS" | tee -a "$out/fourstate.log"
