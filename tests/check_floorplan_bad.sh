#!/usr/bin/env bash
set -uo pipefail

odb=${1:?usage: check_floorplan_bad.sh PLACED.odb CONFIG.mk OUTPUT_DIR}
config=${2:?}
work=${3:?}
here=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"

check() {
  SWD_CHECK_ODB=$1 SWD_CHECK_CONFIG=$2 openroad -exit -no_init "$here/scripts/check_floorplan.tcl" > "$3" 2>&1
}

# GOOD INPUTS
if ! check "$odb" "$config" "$work/good.log"; then
  grep FAIL "$work/good.log"
  echo "check_floorplan_bad: the placed design itself fails"
  exit 1
fi

# SIGNALS ALLOWED ONTO M8
sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M8/' "$config" > "$work/config_m8.mk"

# ONE SRAM MOVED OUT OF ITS PAIR
cat > "$work/move_sram.tcl" <<TCL
read_db $odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[\$inst getMaster] isBlock] && [regexp {u_hi} [\$inst getName]]} {
    set box [\$inst getBBox]
    \$inst setPlacementStatus PLACED
    \$inst setLocation [expr {[\$box xMin] + 4000}] [\$box yMin]
    puts "moved [\$inst getName] 4 um east"
    break
  }
}
write_db $work/moved_sram.odb
TCL
openroad -exit -no_init "$work/move_sram.tcl" > "$work/move_sram.log" 2>&1

# BM1 MOVED UNDER NZ2, CLOSING THE LOWER ROW'S OPENING
cat > "$work/move_bitmap.tcl" <<TCL
read_db $odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[\$inst getMaster] isBlock] && [regexp {g_bm.*1.*u_(lo|hi)} [\$inst getName]]} {
    set box [\$inst getBBox]
    \$inst setPlacementStatus PLACED
    \$inst setLocation [expr {[\$box xMin] + 39474}] [\$box yMin]
    puts "moved [\$inst getName] 39.474 um east"
  }
}
write_db $work/moved_bitmap.odb
TCL
openroad -exit -no_init "$work/move_bitmap.tcl" > "$work/move_bitmap.log" 2>&1

status=0
for case in "config_m8:$odb:$work/config_m8.mk" "moved_sram:$work/moved_sram.odb:$config" \
            "moved_bitmap:$work/moved_bitmap.odb:$config"; do
  IFS=: read -r name case_odb case_config <<< "$case"
  if check "$case_odb" "$case_config" "$work/$name.log"; then
    echo "check_floorplan_bad: $name passed, but must fail"
    status=1
  else
    echo "check_floorplan_bad: $name fails as it must:"
    grep FAIL "$work/$name.log" | sed 's/^/    /'
  fi
done
exit $status
