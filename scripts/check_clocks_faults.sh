#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
openroad=${OPENROAD:-openroad}
tree_db=${ODB:-build/bootes_acs/cts/bootes_acs.odb}
placed_db=${PLACED_ODB:-build/bootes_acs/place/bootes_acs.odb}
out=build/clock_check/faults
mkdir -p "$out"

for database in "$tree_db" "$placed_db"; do
  if [[ ! -f $database ]]; then
    echo "faults: $database not found"
    exit 1
  fi
done

# runs the check in func at SS, and keeps its exit status, log and report
check() {
  local name=$1 database=$2
  ODB=$database MODE=func CORNER=ss REPORT=$out/$name.rpt \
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

failed=0

# the database as built, whose pairs give the leaf to delay
echo "faults: checking $tree_db as built"
check built "$tree_db" || exit 1
echo "faults: built database exits $(cat "$out/built.status")"

# A delay chain before a region register that the built run pairs with a
# dump register. The pair must come out at least 300 ps later, which is
# well under the chain's delay, and the crossing verdict must cover it.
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
check delayed_leaf "$out/delayed_leaf.odb" || exit 1
pair() {
  awk -v launch="$launch" -v leaf="$leaf" '$5 == launch && $7 == leaf { print $4 }' "$out/$1_pairs.txt"
}
before=$(pair built)
after=$(pair delayed_leaf)
crossing=$(sed -n 's/^FAIL crossing skew clk_smp and clk_div2 \([0-9.]*\) ps.*/\1/p' "$out/delayed_leaf.rpt")
status=$(cat "$out/delayed_leaf.status")
if [[ $status -ne 0 && -n $before && -n $after && -n $crossing ]] \
    && grep -q '^FAIL skew clk_div2 ' "$out/delayed_leaf.rpt" \
    && awk -v before="$before" -v after="$after" -v crossing="$crossing" \
      'BEGIN { exit !(after >= before + 300 && crossing >= after) }'; then
  echo "faults: delayed_leaf caught, exit $status, $launch -> $leaf $before -> $after ps"
  grep -E '^FAIL (skew clk_div2|crossing skew clk_smp and clk_div2) ' "$out/delayed_leaf.rpt"
else
  echo "faults: delayed_leaf NOT caught, exit $status, pair ${before:-none} -> ${after:-none} ps," \
    "crossing skew ${crossing:-none} ps"
  failed=1
fi

# the placed database, whose clocks have no tree
check no_tree "$placed_db" || exit 1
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

if [[ $failed -ne 0 ]]; then
  exit 1
fi
echo "faults: all caught"
