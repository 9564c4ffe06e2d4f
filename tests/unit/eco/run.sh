#!/bin/sh
# Test of the ECO stage's control (flow/eco.sh) with a stand-in for openroad: rounds, routing
# attempts after FLW-0063, the stop after three rounds, and the restart after a stop from the last
# finished round and from a finished repair. Each case checks the sessions run and the files left.
# With BREAK=1 the stage is run with a key that differs from the one of its finished repair, and the
# restart case must then fail.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/unit/eco}
fails=0

stage() {
  (cd "$root" && XTR_BUILD=$1 OPENROAD=$here/fake_openroad.sh ROUTE_MALLOC=/nonexistent/jemalloc.so \
    bash flow/eco.sh) > "$1/stage.out" 2>&1
}
fresh() {
  rm -rf "$out/$1"
  mkdir -p "$out/$1"
  echo "key of the case" > "$out/$1/eco.key"
  echo "$out/$1"
}
expect() {
  if [ "$2" = "$3" ]; then
    echo "pass: $1"
  else
    echo "FAIL: $1: got '$2', expected '$3'"
    fails=$((fails + 1))
  fi
}

# one round that meets everything
b=$(fresh met)
stage "$b"; expect "met: stage status" $? 0
expect "met: repairs" "$(cat "$b/repair_count")" 1
expect "met: routing sessions" "$(cat "$b/route_count")" 1
expect "met: result" "$(cat "$b/eco.odb")" "routed 1"
expect "met: router on the preloaded allocator" "$(grep -c 'LD_PRELOAD=/nonexistent/jemalloc.so' "$b/eco.log")" 1

# two stops on pins without an access point, then a route
b=$(fresh noaccess)
echo 2 > "$b/route_fail"
stage "$b"; expect "noaccess: stage status" $? 0
expect "noaccess: repairs" "$(cat "$b/repair_count")" 1
expect "noaccess: routing sessions" "$(cat "$b/route_count")" 3

# four stops: the stage fails
b=$(fresh noaccess4)
echo 4 > "$b/route_fail"
stage "$b"; expect "noaccess4: stage fails" $? 1

# misses after every round: three rounds, the last round's result kept
b=$(fresh misses)
echo 3 > "$b/rounds_bad"
stage "$b"; expect "misses: stage status" $? 0
expect "misses: repairs" "$(cat "$b/repair_count")" 3
expect "misses: rounds kept" "$(ls "$b" | grep -c '^eco_round[12].odb$')" 2
expect "misses: result" "$(cat "$b/eco.odb")" "routed 3"
expect "misses: second round input" "$(grep -c 'eco.tcl on eco_round1.odb with eco_round1_drc.rpt' "$b/eco.log")" 1

# a stop after round 1 and the repair of round 2: the restart routes round 2 without repairing
b=$(fresh restart)
echo 1 > "$b/rounds_bad"
stage "$b"
# the state at the stop: round 1 finished, round 2 repaired
rm -f "$b/repair_count" "$b/route_count" "$b/eco.odb"
echo "placed 2" > "$b/eco_placed.odb"
{ cat "$b/eco.key"; echo "round 2"; } > "$b/eco_placed.done"
if [ "${BREAK:-}" = 1 ]; then
  echo "another key" > "$b/eco.key"
  cp "$b/eco.key" "$b/eco_round1.done"
  echo "placed 2" > "$b/eco_placed.odb"
fi
stage "$b"; expect "restart: stage status" $? 0
expect "restart: repairs" "$(cat "$b/repair_count" 2>/dev/null || echo 0)" 0
expect "restart: routing sessions" "$(cat "$b/route_count")" 1
expect "restart: goes on" "$(grep -c 'going on from the repaired database of round 2' "$b/eco.log")" 1

if [ "$fails" -gt 0 ]; then
  echo "eco stage control: $fails failed"
  exit 1
fi
echo "eco stage control: all passed"
