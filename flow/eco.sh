#!/bin/bash
# Timing ECO stage: runs flow/eco.tcl, and when the router stops on pins without an access point
# (FLW-0063), runs it again from the database that the first attempt saved before routing, with the
# nets on those pins routed again too. At most four attempts; any other failure ends the stage.
# Environment: XTR_BUILD (the build folder) and OPENROAD (the command), with the stage's settings.
set -u
build=$XTR_BUILD
log=$build/eco.log
rm -f "$build/eco_noaccess.txt" "$build/eco_placed.odb" "$build/eco.odb"
: > "$log"
for attempt in 1 2 3 4; do
  resume=
  if [ "$attempt" -gt 1 ]; then
    resume=1
  fi
  echo "flow/eco.sh: attempt $attempt" >> "$log"
  if XTR_ECO_RESUME=$resume $OPENROAD -exit -no_init flow/eco.tcl >> "$log" 2>&1; then
    exit 0
  fi
  if ! tail -n 40 "$log" | grep -q 'ERROR FLW-0063' || [ ! -f "$build/eco_placed.odb" ]; then
    exit 1
  fi
done
echo "flow/eco.sh: pins without an access point after $attempt attempts" >> "$log"
exit 1
