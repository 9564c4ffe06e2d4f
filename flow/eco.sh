#!/bin/bash
# Timing ECO stage: runs flow/eco.tcl in rounds, each on the result of the one before, while a round
# that routed leaves a setup or hold miss on its own extraction or a routing violation; at most three
# rounds. The first round starts from the routed database and the routing stage's markers, a later
# one from the last round's database (eco_round<N>.odb) and markers (eco_round<N>_drc.rpt).
# A round repairs and legalizes in flow/eco.tcl, which saves eco_placed.odb, routes the changed nets
# in flow/eco_route.tcl on the allocator named by ROUTE_MALLOC, and reports the result's timing in
# flow/eco_report.tcl. When the router stops on pins without an access point (FLW-0063),
# eco_route.tcl runs again from eco_placed.odb, with the nets on those pins routed again too: at most
# four routing attempts a round. Any other failure ends the stage.
# Environment: XTR_BUILD (the build folder), OPENROAD (the command) and ROUTE_MALLOC (the router's
# allocator, preloaded), with the stage's settings.
# A round that is followed by another leaves eco_round<N>.done, a copy of the stage's key
# (eco.key, the hash of the stage's inputs); a stage started again with the same key, after a stop,
# goes on from the last round so finished, and with another key it starts from the first. Within a
# round, the repaired database is tagged likewise (eco_placed.done), so that a round started again
# with the same key goes straight to its routing.
set -u
build=$XTR_BUILD
log=$build/eco.log
key=$build/eco.key
first=1
for number in 2 1; do
  if [ -f "$key" ] && [ -f "$build/eco_round$number.odb" ] && [ -f "$build/eco_round${number}_drc.rpt" ] \
      && cmp -s "$key" "$build/eco_round$number.done"; then
    first=$((number + 1))
    break
  fi
done
rm -f "$build/eco.odb"
if [ "$first" -eq 1 ]; then
  rm -f "$build"/eco_round*.odb "$build"/eco_round*_drc.rpt "$build"/eco_round*.done
  if [ -f "$build/eco_placed.done" ] && cmp -s <(cat "$key"; echo "round 1") "$build/eco_placed.done"; then
    echo "flow/eco.sh: started again with the same key" >> "$log"
  else
    : > "$log"
  fi
else
  echo "flow/eco.sh: going on after round $((first - 1)) of this key" >> "$log"
fi

# The tag of a repaired database: the stage's key and the round's number
placed_tag() {
  cat "$key"
  echo "round $1"
}

# One round: eco.tcl on the database $1 with the markers $2, both in the build folder, then
# eco_route.tcl and eco_report.tcl on its result; $3 is the round's number. A round started again
# with the same key, after a stop, goes on from its repaired database (eco_placed.odb) where the
# repair had finished, as eco_placed.done tells.
round() {
  local attempt
  if [ -f "$build/eco_placed.odb" ] && [ -f "$build/eco_placed.done" ] \
      && cmp -s <(placed_tag "$3") "$build/eco_placed.done"; then
    echo "flow/eco.sh: going on from the repaired database of round $3" >> "$log"
  else
    rm -f "$build/eco_placed.odb" "$build/eco_placed.done" "$build/eco.odb"
    echo "flow/eco.sh: repair" >> "$log"
    XTR_ECO_INPUT=$1 XTR_ECO_MARKERS=$2 $OPENROAD -exit -no_init flow/eco.tcl >> "$log" 2>&1 || return 1
    # A database passed on without routing (FLW-0041, FLW-0044, FLW-0078) ends the round
    if [ -f "$build/eco.odb" ]; then
      return 0
    fi
    if [ ! -f "$build/eco_placed.odb" ]; then
      echo "flow/eco.sh: the repair wrote neither eco.odb nor eco_placed.odb" >> "$log"
      return 1
    fi
    placed_tag "$3" > "$build/eco_placed.done"
  fi
  rm -f "$build/eco_noaccess.txt" "$build/eco.odb" "$build/eco_drc.rpt"
  for attempt in 1 2 3 4; do
    echo "flow/eco.sh: routing attempt $attempt" >> "$log"
    if LD_PRELOAD=$ROUTE_MALLOC $OPENROAD -exit -no_init flow/eco_route.tcl >> "$log" 2>&1; then
      echo "flow/eco.sh: timing of the result" >> "$log"
      $OPENROAD -exit -no_init flow/eco_report.tcl >> "$log" 2>&1 || return 1
      return 0
    fi
    if ! tail -n 40 "$log" | grep -q 'ERROR FLW-0063'; then
      return 1
    fi
  done
  echo "flow/eco.sh: pins without an access point after $attempt attempts" >> "$log"
  return 1
}

input=route.odb
markers=route_drc.rpt
if [ "$first" -gt 1 ]; then
  input=eco_round$((first - 1)).odb
  markers=eco_round$((first - 1))_drc.rpt
fi
for number in $(seq "$first" 3); do
  echo "flow/eco.sh: round $number on $input and $markers" >> "$log"
  start=$(wc -l < "$log")
  round "$input" "$markers" "$number" || exit 1
  # A round that routed ends with FLW-0043 and the slack of its extraction; one that passed the
  # database on without routing (FLW-0041, FLW-0044, FLW-0078) has nothing for another round to do.
  result=$(tail -n "+$((start + 1))" "$log" | grep 'FLW-0043' | tail -n 1)
  if [ -z "$result" ]; then
    exit 0
  fi
  read -r setup hold < <(echo "$result" | sed -E 's/.*setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps.*/\1 \2/')
  if ! [[ "$setup" =~ ^-?[0-9.]+$ && "$hold" =~ ^-?[0-9.]+$ ]]; then
    echo "flow/eco.sh: slack not read from: $result" >> "$log"
    exit 1
  fi
  if [ ! -f "$build/eco_drc.rpt" ]; then
    echo "flow/eco.sh: round $number wrote no eco_drc.rpt" >> "$log"
    exit 1
  fi
  violations=$(grep -c 'violation type:' "$build/eco_drc.rpt")
  echo "flow/eco.sh: round $number: setup $setup ps, hold $hold ps, $violations routing violations" >> "$log"
  if [ "$violations" -eq 0 ] && awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s >= 0 && h >= 0) }'; then
    exit 0
  fi
  if [ "$number" -lt 3 ]; then
    mv "$build/eco.odb" "$build/eco_round$number.odb"
    mv "$build/eco_drc.rpt" "$build/eco_round${number}_drc.rpt"
    cp "$key" "$build/eco_round$number.done"
    input=eco_round$number.odb
    markers=eco_round${number}_drc.rpt
  fi
done
echo "flow/eco.sh: misses left after three rounds; eco.odb is the last round's result" >> "$log"
exit 0
