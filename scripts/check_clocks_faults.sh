#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
openroad=${OPENROAD:-openroad}
tree_db=${ODB:-build/bootes_acs/cts/bootes_acs.odb}
placed_db=${PLACED_ODB:-build/bootes_acs/place/bootes_acs.odb}
out=${FAULTS_OUT:-build/clock_check/faults}
mkdir -p "$out"

for database in "$tree_db" "$placed_db"; do
  if [[ ! -f $database ]]; then
    echo "faults: $database not found"
    exit 1
  fi
done

# runs the check at SS, and keeps its exit status, log and report
check() {
  local name=$1 database=$2 mode=$3 constraints=${4:-constraints}
  ODB=$database MODE=$mode CORNER=ss CONSTRAINTS=$constraints REPORT=$out/$name.rpt SPEF= OPENROAD=$openroad \
    "$openroad" -exit -no_init scripts/check_clocks.tcl > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
  if [[ ! -s $out/$name.rpt ]]; then
    echo "faults: the $name run wrote no report"
    tail -n 20 "$out/$name.log"
    return 1
  fi
}

# A chain of 24 buffers goes in front of one leaf, in a scratch session. It
# delays that leaf by far more than the spread of any tree. insert_buffer
# crashes without -buffer_name and -net_name, so every buffer and net is named.
plant() {
  cat > "$out/delayed_leaf.tcl" <<EOF
source flow/platform.tcl
suppress_message STA 1212
define_corners ss
foreach lib [corner_libs ss] {
  read_liberty -corner ss \$lib
}
read_db $tree_db
set sink [get_pins {$1}]
set cell [sta::sta_to_db_inst [get_cells -of_objects \$sink]]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set location [list [expr {double([[\$cell getBBox] xMin]) / \$dbu}] [expr {double([[\$cell getBBox] yMin]) / \$dbu}]]
for {set index 0} {\$index < 24} {incr index} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins \$sink -location \$location \
    -buffer_name fault_delay_\$index -net_name fault_net_\$index
}
write_db $out/delayed_leaf.odb
EOF
  rm -f "$out/delayed_leaf.odb"
  "$openroad" -exit -no_init "$out/delayed_leaf.tcl" > "$out/delayed_leaf_plant.log" 2>&1 \
    && [[ -f $out/delayed_leaf.odb ]]
}

# a copy of the constraints with lines added to the shift mode
constrain() {
  local name=$1
  shift
  rm -rf "$out/${name}_constraints"
  cp -r constraints "$out/${name}_constraints"
  printf '%s\n' "$@" >> "$out/${name}_constraints/shift.sdc"
}

# registers with no clock, from the verdict line of a report
unclocked() {
  sed -n 's/^FAIL sinks: \([0-9]*\) registers (\([0-9]*\) clock pins) see no clock.*/\2/p' "$out/$1.rpt"
}

failed=0

# the database as built, whose pairs give the leaf to delay
echo "faults: checking $tree_db as built"
check built "$tree_db" func || exit 1
echo "faults: built database exits $(cat "$out/built.status")"

# A delay chain before a region register that the built run pairs with a
# dump register. The pair must come out at least 300 ps later, which is
# well under the chain's delay, and the crossing verdicts of the check and
# of its hand-off report must cover it in both modes at both corners.
read -r launch leaf < <(awk '$1 == "clk_smp" && $3 == "clk_div2" && $5 ~ /dump_q/ && $7 ~ /g_region/ {
  print $5, $7; exit }' "$out/built_pairs.txt")
if [[ -z ${leaf:-} ]]; then
  echo "faults: the built run pairs no region register with a dump register"
  exit 1
fi
if ! plant "$leaf"; then
  tail -n 20 "$out/delayed_leaf_plant.log"
  echo "faults: delayed_leaf could not be planted"
  exit 1
fi
echo "faults: delayed_leaf planted before $leaf"
check delayed_leaf "$out/delayed_leaf.odb" handoff || exit 1
pair() {
  awk -v launch="$launch" -v leaf="$leaf" '$5 == launch && $7 == leaf { print $4 }' "$out/$1_pairs.txt"
}
before=$(pair built)
after=$(pair delayed_leaf_func_ss)
crossing=$(sed -n 's/^FAIL crossing skew clk_smp and clk_div2 \([0-9.]*\) ps.*/\1/p' "$out/delayed_leaf_func_ss.rpt")
status=$(cat "$out/delayed_leaf.status")
handoff=$(grep -c '^FAIL \(func\|shift\) \(ss\|ff\) crossing skew clk_smp and clk_div2 ' "$out/delayed_leaf.rpt")
if [[ $status -ne 0 && -n $before && -n $after && -n $crossing && $handoff -eq 4 ]] \
    && grep -q '^FAIL skew clk_div2 ' "$out/delayed_leaf_func_ss.rpt" \
    && awk -v before="$before" -v after="$after" -v crossing="$crossing" \
      'BEGIN { exit !(after >= before + 300 && crossing >= after) }'; then
  echo "faults: delayed_leaf caught, exit $status, $launch -> $leaf $before -> $after ps"
  grep -E '^FAIL (skew clk_div2|crossing skew clk_smp and clk_div2) ' "$out/delayed_leaf_func_ss.rpt"
  grep '^FAIL .* crossing skew clk_smp and clk_div2 ' "$out/delayed_leaf.rpt"
else
  echo "faults: delayed_leaf NOT caught, exit $status, pair ${before:-none} -> ${after:-none} ps," \
    "crossing skew ${crossing:-none} ps, $handoff of 4 hand-off verdicts"
  failed=1
fi

# the placed database, whose clocks have no tree
check no_tree "$placed_db" func || exit 1
status=$(cat "$out/no_tree.status")
missing=""
for clock in clk_smp clk_div2 clk_div4 pclk; do
  grep -q "^FAIL tree $clock " "$out/no_tree.rpt" || missing="$missing $clock"
done
if [[ $status -ne 0 && -z $missing ]]; then
  echo "faults: no_tree caught, exit $status"
  grep '^FAIL tree ' "$out/no_tree.rpt"
else
  echo "faults: no_tree NOT caught, exit $status, no tree failure for:$missing"
  failed=1
fi

# The clk_div4 root gate held closed in shift, its enable and test enable
# at 0. Every clk_div4 leaf of the built run must then count as unclocked.
constrain closed_gate 'set_case_analysis 0 [get_pins u_clkgen.u_div4_gate.u_cell/ENA]' \
  'set_case_analysis 0 [get_ports test_mode]'
check closed_gate "$tree_db" shift "$out/closed_gate_constraints" || exit 1
status=$(cat "$out/closed_gate.status")
leaves=$(awk '$1 == "clk_div4" && $2 ~ /^[0-9]+$/ { print $2; exit }' "$out/built.rpt")
lost=$(unclocked closed_gate)
if [[ $status -ne 0 && -n $leaves && -n $lost && $lost -ge $leaves ]]; then
  echo "faults: closed_gate caught, exit $status, $lost clock pins unclocked for $leaves clk_div4 leaves"
  grep '^FAIL sinks: ' "$out/closed_gate.rpt"
else
  echo "faults: closed_gate NOT caught, exit $status, ${lost:-no} unclocked clock pins for ${leaves:-no} clk_div4 leaves"
  failed=1
fi

# scan_en held at 1 in shift, which holds the test enable of every clock
# gate inside the units
constrain scan_enable_held 'set_case_analysis 1 [get_ports scan_en]'
check scan_enable_held "$tree_db" shift "$out/scan_enable_held_constraints" || exit 1
status=$(cat "$out/scan_enable_held.status")
lost=$(unclocked scan_enable_held)
if [[ $status -ne 0 && -n $lost && $lost -gt 0 ]]; then
  echo "faults: scan_enable_held caught, exit $status, $lost clock pins unclocked"
  grep '^FAIL sinks: ' "$out/scan_enable_held.rpt"
else
  echo "faults: scan_enable_held NOT caught, exit $status, ${lost:-no} unclocked clock pins"
  failed=1
fi

if [[ $failed -ne 0 ]]; then
  exit 1
fi
echo "faults: all caught"
