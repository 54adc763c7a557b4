#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

good=${ODB:-build/bootes_acs/place/bootes_acs.odb}
out=build/targets/faults
rm -rf "$out"
mkdir -p "$out"
misses=0

miss() {
    echo "MISS $*"
    misses=$((misses + 1))
}

# runs a check that must fail, and fail for the expected reason
expect_fail() {
    local name=$1
    local pattern=$2
    shift 2
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        miss "$name: the check passed"
    elif ! grep -q -E -- "$pattern" "$out/$name.log"; then
        tail -n 5 "$out/$name.log"
        miss "$name: the check failed (status $status) without '$pattern'"
    else
        echo "caught $name: $(grep -m 1 -E -- "$pattern" "$out/$name.log")"
    fi
}

check_design() {
    local database=$1
    local stage=$2
    local name=$3
    ODB=$database STAGE=$stage REPORT=$out/$name.rpt openroad -exit -no_init scripts/check_design.tcl
}

# scratch copy of the good database, changed by the Tcl on stdin
plant() {
    local name=$1
    {
        echo "read_db $good"
        echo 'set block [ord::get_db_block]'
        echo 'set db [ord::get_db]'
        cat
        echo "write_db $out/$name.odb"
    } > "$out/$name.tcl"
    if ! openroad -exit -no_init "$out/$name.tcl" > "$out/$name.plant.log" 2>&1 || [ ! -s "$out/$name.odb" ]; then
        tail -n 5 "$out/$name.plant.log"
        miss "$name: the fault could not be planted"
        return 1
    fi
    if ! grep "^planted" "$out/$name.plant.log"; then
        miss "$name: the planting script reported nothing"
        return 1
    fi
}

command -v openroad >/dev/null || { echo "FAIL no openroad on PATH"; exit 1; }
[ -f "$good" ] || { echo "FAIL no database $good"; exit 1; }

# good inputs first, so that each fault below is the only change
if ! check_design "$good" place good > "$out/good.log" 2>&1; then
    cat "$out/good.log"
    echo "FAIL the good database fails the design check"
    exit 1
fi
echo "good database passes: $(grep "^PASS slvt" "$out/good.log")"

cat > "$out/good_bench.log" <<'EOF'
test dr5: 199 script words, 7 spectra
port to accumulator latency 5 clk_smp cycles
port to accumulator latency 5 clk_smp cycles
BENCH PASS
EOF
if ! scripts/check_latency.sh "$out/good_bench.log" > "$out/good_latency.log" 2>&1; then
    cat "$out/good_latency.log"
    echo "FAIL a good bench log fails the latency check"
    exit 1
fi
echo "good bench log passes"

# Fill and decap must not count as cells. The final database will hold
# them, so a filled copy must give the good copy's counts.
plant filled <<'EOF'
filler_placement {DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
puts "planted fill"
EOF
if [ $? -eq 0 ]; then
    check_design "$out/filled.odb" final filled > "$out/filled.log" 2>&1
    counts=$(grep "^standard cells" "$out/good.log" | sed 's/fill and decap [0-9]*, //')
    filled_counts=$(grep "^standard cells" "$out/filled.log" | sed 's/fill and decap [0-9]*, //')
    if ! grep -q "^PASS slvt_share" "$out/filled.log" || grep -q "fill and decap 0," "$out/filled.log" \
            || [ -z "$counts" ] || [ "$counts" != "$filled_counts" ]; then
        cat "$out/filled.log"
        miss "filled: fill or decap changed the counts"
    else
        echo "filled copy counts as the good one: $(grep "^standard cells" "$out/filled.log")"
    fi
fi

# SLVT twins swapped in until they are 40% of the cells
plant slvt_swap <<'EOF'
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
foreach inst [$block getInsts] {
  if {$slvt >= 0.4 * $cells} {
    break
  }
  if {[regexp {^(.+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr slvt
    }
  }
}
puts "planted $slvt SLVT of $cells cells"
EOF
[ $? -eq 0 ] && expect_fail slvt_swap "^FAIL slvt_share" check_design "$out/slvt_swap.odb" final slvt_swap

# every sixth standard cell removed, which takes utilization below the start
plant cells_removed <<'EOF'
set index 0
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    # cells on a don't-touch net (the forwarded clock's) cannot be removed
    set fixed [$inst isDoNotTouch]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        set fixed 1
      }
    }
    if {[incr index] % 6 == 0 && !$fixed} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "planted $removed cells removed"
EOF
[ $? -eq 0 ] && expect_fail cells_removed "^FAIL utilization" check_design "$out/cells_removed.odb" place cells_removed

# a cell whose master names no threshold flavour
plant odd_master <<'EOF'
set library [odb::dbLib_create $db odd_cells [$db getTech] /]
set master [odb::dbMaster_create $library ODD_CELL]
$master setWidth 54
$master setHeight 270
$master setType CORE
$master setFrozen
odb::dbInst_create $block $master odd_instance
puts "planted ODD_CELL"
EOF
[ $? -eq 0 ] && expect_fail odd_master "^ERROR masters of no known threshold flavour: ODD_CELL" \
    check_design "$out/odd_master.odb" place odd_master

# a database without a block
cat > "$out/no_block.tcl" <<EOF
read_lef \$::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
write_db $out/no_block.odb
EOF
if openroad -exit -no_init "$out/no_block.tcl" > "$out/no_block.plant.log" 2>&1; then
    expect_fail no_block "^ERROR .* holds no block" check_design "$out/no_block.odb" place no_block
else
    miss "no_block: the fault could not be planted"
fi

# inputs that cannot be read
expect_fail missing_database "^ERROR cannot read" check_design "$out/absent.odb" place missing_database
expect_fail wrong_stage "^ERROR STAGE is route" check_design "$good" route wrong_stage

# latency logs: over the limit, empty, absent, without the figure, unparsed, failed, cut short
printf '%s\n' "port to accumulator latency 8 clk_smp cycles" "BENCH PASS" > "$out/latency_high.bench.log"
: > "$out/latency_empty.bench.log"
printf '%s\n' "test dr5: 199 script words, 7 spectra" "BENCH PASS" > "$out/latency_none.bench.log"
printf '%s\n' "port to accumulator latency five clk_smp cycles" "BENCH PASS" > "$out/latency_text.bench.log"
printf '%s\n' "port to accumulator latency 5 clk_smp cycles" "FAIL at 12.000 ns: beat 0" "BENCH FAIL" \
    > "$out/latency_bench_fail.bench.log"
printf '%s\n' "port to accumulator latency 5 clk_smp cycles" > "$out/latency_cut.bench.log"
expect_fail latency_high "^FAIL port to accumulator latency 8 clk_smp cycles, limit 7" \
    scripts/check_latency.sh "$out/latency_high.bench.log"
expect_fail latency_empty "^FAIL log .* is empty" scripts/check_latency.sh "$out/latency_empty.bench.log"
expect_fail latency_absent "^FAIL no log" scripts/check_latency.sh "$out/latency_absent.bench.log"
expect_fail latency_none "^FAIL no latency line" scripts/check_latency.sh "$out/latency_none.bench.log"
expect_fail latency_text "^FAIL unparsed latency line" scripts/check_latency.sh "$out/latency_text.bench.log"
expect_fail latency_bench_fail "^FAIL the bench failed" scripts/check_latency.sh "$out/latency_bench_fail.bench.log"
expect_fail latency_cut "^FAIL the bench printed no BENCH PASS" scripts/check_latency.sh "$out/latency_cut.bench.log"

# the real bench on a run that measures no latency
expect_fail latency_other_run "^FAIL no latency line" env TEST=dr1 scripts/check_latency.sh

if [ $misses -gt 0 ]; then
    echo "target faults: $misses missed"
    exit 1
fi
echo "target faults: every fault caught"
