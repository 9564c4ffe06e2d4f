#!/bin/bash
# Stand-in for openroad in the test of flow/eco.sh: it acts out each ECO script by the files that
# it writes and the messages that it prints, as told by the files in the build folder:
#   route_fail   routing attempts that stop with FLW-0063 before one routes (default 0)
#   rounds_bad   routed rounds that leave a setup miss and a marker (default 0)
# It counts routing sessions in route_count and repair sessions in repair_count.
script=$3
b=$XTR_BUILD
count() { local n; n=$(cat "$b/$1" 2>/dev/null || echo 0); echo $((n + 1)) > "$b/$1"; echo $((n + 1)); }
case $script in
  flow/eco.tcl)
    n=$(count repair_count)
    echo "eco.tcl on $XTR_ECO_INPUT with $XTR_ECO_MARKERS"
    echo "placed $n" > "$b/eco_placed.odb" ;;
  flow/eco_route.tcl)
    echo "eco_route.tcl with LD_PRELOAD=$LD_PRELOAD"
    n=$(count route_count)
    if [ "$n" -le "$(cat "$b/route_fail" 2>/dev/null || echo 0)" ]; then
      echo "[ERROR FLW-0063] ECO routing stopped on pins without an access point"
      exit 1
    fi
    echo "routed $n" > "$b/eco.odb"
    r=$(cat "$b/routed_count" 2>/dev/null || echo 0); echo $((r + 1)) > "$b/routed_count"
    if [ $((r + 1)) -le "$(cat "$b/rounds_bad" 2>/dev/null || echo 0)" ]; then
      echo "  violation type: Short" > "$b/eco_drc.rpt"
    else
      : > "$b/eco_drc.rpt"
    fi ;;
  flow/eco_report.tcl)
    r=$(cat "$b/routed_count")
    if [ "$r" -le "$(cat "$b/rounds_bad" 2>/dev/null || echo 0)" ]; then
      echo "[INFO FLW-0043] after the ECO: setup -1.5 ps, hold 2.0 ps"
    else
      echo "[INFO FLW-0043] after the ECO: setup 1.5 ps, hold 2.0 ps"
    fi ;;
  *) echo "unexpected script $script"; exit 1 ;;
esac
