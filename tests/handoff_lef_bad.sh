#!/usr/bin/env bash
# Bad-input test of the abstract writer's mesh check (flow/handoff.tcl). 'prepare' copies the final
# database twice: the control as it is, and a copy with one VDD strap taken off M8, whose vias then
# reach M8 off the mesh. After the Makefile has run the writer on each, 'judge' wants the control
# written and the copy refused for that reason.
set -uo pipefail

step=$1
case $step in
  prepare)
    final_odb=$2
    dir=$3
    rm -rf "$dir"
    mkdir -p "$dir/control/out" "$dir/no_strap/out"
    cp "$final_odb" "$dir/control/6_final.odb"
    cat > "$dir/remove_strap.tcl" <<TCL
read_db $final_odb
set removed 0
foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
  foreach box [\$swire getWires] {
    if {![\$box isVia] && [[\$box getTechLayer] getName] eq "M8"} {
      odb::dbSBox_destroy \$box
      set removed 1
      break
    }
  }
  if {\$removed} break
}
if {!\$removed} {
  error "handoff_lef_bad: no VDD strap on M8 to remove"
}
write_db $dir/no_strap/6_final.odb
TCL
    openroad -exit -no_init -threads 4 "$dir/remove_strap.tcl" > "$dir/remove_strap.log" 2>&1 || {
      tail -n 5 "$dir/remove_strap.log"
      echo "handoff_lef_bad: the bad database was not written"
      exit 1
    }
    ;;
  judge)
    dir=$2
    failed=0
    for name in control no_strap; do
      if [[ ! -f $dir/$name.status ]]; then
        echo "handoff_lef_bad: $name: the writer did not run"
        exit 1
      fi
    done
    if [[ $(cat "$dir/control.status") -ne 0 || ! -s $dir/control/out/swd_top.lef ]]; then
      echo "handoff_lef_bad: control: the writer failed on the final database"
      grep -m 3 -E "Error|error" "$dir/control.log"
      failed=1
    else
      echo "handoff_lef_bad: control: as expected, $(grep -o 'M8 obstructed by .*' "$dir/control.log")"
    fi
    if [[ $(cat "$dir/no_strap.status") -eq 0 ]] || ! grep -q "reaches M8 off the mesh straps" "$dir/no_strap.log"; then
      echo "handoff_lef_bad: no_strap: the writer did not refuse a via off the M8 mesh"
      failed=1
    else
      echo "handoff_lef_bad: no_strap: as expected, $(grep -o -m 1 'handoff: a via .*' "$dir/no_strap.log")"
    fi
    if [[ $failed -ne 0 ]]; then
      exit 1
    fi
    echo "handoff_lef_bad: the bad database fails and the control passes"
    ;;
  *)
    echo "usage: $0 prepare FINAL_ODB DIR | judge DIR"
    exit 2
    ;;
esac
