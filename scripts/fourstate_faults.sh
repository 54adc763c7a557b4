#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

base=build/fourstate/faults
while [ $# -gt 0 ]; do
  case $1 in
    --out) base=$2; shift 2 ;;
    *) echo "usage: scripts/fourstate_faults.sh [--out DIR]" >&2
       exit 2 ;;
  esac
done
rm -rf "$base"
mkdir -p "$base"

names=()
files=()
programs=()
sizes=()
expects=()
limits=()

# one planted copy of the RTL: name, file, sed program, changed diff lines,
# expected result (a check that fails, or a message of the driver), time
# limit (that of scripts/fourstate.sh unless given)
plant() {
  names+=("$1")
  files+=("$2")
  programs+=("$3")
  sizes+=("$4")
  expects+=("$5")
  limits+=("${6:-1200}")
}

# design faults, each to be caught by a check of the testbench
plant tvalid_reset acs_correct.sv "/^      out_valid_q <= 1'b0;\$/d" 1 "check known_m_axis_tvalid"
plant pready_reset acs_regs.sv "/^    if (apb_reset) begin\$/{n;/^      pready_q <= 1'b0;\$/d}" 1 \
  "check known_pready"
plant release_phase acs_clkgen.sv "s/(release_q == 4'd15) & (phase_q == 2'd2)/(release_q == 4'd15) \& (phase_q == 2'd0)/" \
  2 "check rise_at_e0"
plant counter_unloaded acs_clkgen.sv "s/^  assign load = runon_q\[5\];\$/  assign load = 1'b0;/" 2 "check e0"
plant runon_none acs_clkgen.sv "s/^  assign close = |runon_q\[6:3\];\$/  assign close = request | (|runon_q[6:3]);/" 2 \
  "check reset_taken"
plant counter_forced acs_clkgen.sv "s/^    if (load) begin\$/    if (load | request) begin/" 2 \
  "check intervals_clk_div4"
plant aclk_phase acs_clkgen.sv \
  "s/aclk_q <= div4_enable | (aclk_q & (phase_q == 2'd0));/aclk_q <= (run_q \& (phase_q == 2'd0)) | (aclk_q \& (phase_q == 2'd1));/" \
  2 "check rise_at_e0"
plant release_unheld acs_clkgen.sv "s/^    if (!run_q || request || (|runon_q)) begin\$/    if (!run_q) begin/" 2 \
  "check short_resets"
plant phase_initialized acs_clkgen.sv "s/^  logic \[1:0\] phase_q;\$/  logic [1:0] phase_q = 2'd3;/" 2 \
  "check unknown_at_power_up"

# runs that cannot give a verdict, each to be failed by the driver
plant time_out acs_clkgen.sv "" 0 "message simulation timed out" 10
plant compile_error acs_clock_buf.sv '/^endmodule$/d' 1 "message compile errors"
plant initial_value acs_clkgen.sv "/^  logic       aclk_q;\$/a\\  initial aclk_q = 1'b0;" 1 \
  "message initial statement in the design sources"

for i in "${!names[@]}"; do
  dir=$base/${names[$i]}
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  sed -i "${programs[$i]}" "$dir/rtl/${files[$i]}"
  diff "rtl/${files[$i]}" "$dir/rtl/${files[$i]}" > "$dir/planted.diff" || true
  changed=$(grep -c '^[<>]' "$dir/planted.diff" || true)
  if [ "$changed" != "${sizes[$i]}" ]; then
    echo "fourstate_faults: FAIL: ${names[$i]} changes $changed lines of ${files[$i]}, expected ${sizes[$i]}"
    exit 1
  fi
done

# baseline and planted runs, four at a time, longest first
start=$SECONDS
run() {
  local status=0
  scripts/fourstate.sh --rtl "$2" --out "$base/$1/run" --timeout "$3" > "$base/$1/output.log" 2>&1 ||
    status=$?
  echo $status > "$base/$1/status"
}

mkdir -p "$base/baseline"
for i in "${!names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n || true
  done
  run "${names[$i]}" "$base/${names[$i]}/rtl" "${limits[$i]}" &
  if [ $i = 1 ]; then
    run baseline rtl 1200 &
  fi
done
wait
echo "fourstate_faults: runs done in $((SECONDS - start)) s"

# the baseline must reach a verdict in which every target check passes
missed=0
baseline=$base/baseline/run/sim.log
if ! grep -q '^FOURSTATE ' "$baseline" 2> /dev/null; then
  echo "fourstate_faults: FAIL: baseline gave no verdict"
  tail -n 5 "$base/baseline/output.log"
  exit 1
fi
for expect in "${expects[@]}"; do
  if [[ $expect == check\ * ]] && ! grep -q "^CHECK ${expect#check } PASS" "$baseline"; then
    echo "fourstate_faults: FAIL: ${expect#check } already fails on the unchanged RTL"
    missed=$((missed + 1))
  fi
done

# doctored copies of the baseline log, each to be refused by the parser
doctor() {
  mkdir -p "$base/$1"
  sed "$2" "$baseline" > "$base/$1/sim.log"
  names+=("$1")
  expects+=("message $3")
  local status=0
  scripts/fourstate.sh --log "$base/$1/sim.log" --out "$base/$1/run" > "$base/$1/output.log" 2>&1 ||
    status=$?
  echo $status > "$base/$1/status"
}

doctor stray_line '$a WARNING: fourstate_tb.sv:1: stray simulator line' "unparsed simulator output"
doctor missing_check '/^CHECK stream /d' "check stream reported 0 times"
doctor no_verdict '/^FOURSTATE /d' "no single FOURSTATE verdict"
if grep -q '^FOURSTATE PASS' "$baseline"; then
  doctor false_verdict 's/^FOURSTATE PASS$/FOURSTATE FAIL 1 of 25 checks/' "but the bench says"
else
  doctor false_verdict 's/^FOURSTATE FAIL.*/FOURSTATE PASS/' "but the bench says"
fi

# every planted fault and doctored log must fail, and fail for its own reason
for i in "${!names[@]}"; do
  name=${names[$i]}
  expect=${expects[$i]}
  output=$base/$name/output.log
  sim=$base/$name/run/sim.log
  status=$(cat "$base/$name/status")
  if [ "$status" = 0 ]; then
    echo "$name: MISSED, the run passes"
    missed=$((missed + 1))
  elif [[ $expect == check\ * ]]; then
    check=${expect#check }
    if ! grep -Eq '^fourstate: FAIL \([0-9]+ checks\)$' "$output"; then
      echo "$name: MISSED, the run broke: $(grep -m1 'fourstate: FAIL' "$output" || tail -n 1 "$output")"
      missed=$((missed + 1))
    elif ! grep -q "^CHECK $check FAIL" "$sim"; then
      echo "$name: MISSED, $check does not fail"
      missed=$((missed + 1))
    else
      echo "$name: caught by $check: $(grep -m1 "^CHECK $check FAIL" "$sim" | cut -d' ' -f4-)"
      echo "  failing checks: $(grep '^CHECK .* FAIL' "$sim" | cut -d' ' -f2 | tr '\n' ' ')"
    fi
  else
    message=${expect#message }
    if grep -q "^fourstate: FAIL: .*$message" "$output"; then
      echo "$name: refused: $(grep -m1 '^fourstate: FAIL: ' "$output" | cut -d' ' -f3- | cut -c1-100)"
    else
      echo "$name: MISSED, expected \"$message\": $(tail -n 1 "$output")"
      missed=$((missed + 1))
    fi
  fi
done

if [ $missed -ne 0 ]; then
  echo "fourstate_faults: FAIL ($missed missed)"
  exit 1
fi
echo "fourstate_faults: PASS (${#names[@]} of ${#names[@]} caught)"
