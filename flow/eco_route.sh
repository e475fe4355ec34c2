#!/bin/bash
# Detailed route of a repaired, routed database (the fix stage, the ECO):
# flow/eco_route.tcl, run again while the router stops on pins without an
# access point (DRT-1231).
#
# Each session reads the same input. After a session that stopped with
# DRT-1231, the pins it named join the list that the next session clears
# around (ROUTE_CLEAR_PINS); the last session takes out every signal net's
# wires (ROUTE_CLEAR_ALL), so that no kept wire is left to stop the router.
# A session that fails in any other way, or the last one, fails the route.
#
#   flow/eco_route.sh STAGE_IN STAGE_OUT REPORT_NAME LOG
#
# LOG is the first session's log; each later session's log adds _2, _3, ...
# before .log. The pins go to REPORT_DIR/REPORT_NAME_pins.txt.
set -euo pipefail

# Sessions after the first that clear around the pins named so far; one
# more session then takes out every signal wire
named_sessions=2
last=$((named_sessions + 2))

stage_in=$1
stage_out=$2
report_name=$3
log=$4
report_dir=${REPORT_DIR:-build/flow/reports}
pins=$report_dir/${report_name}_pins.txt
: > "$pins"

for ((session = 1; session <= last; session++)); do
  if ((session == 1)); then
    session_log=$log
  else
    session_log=${log%.log}_$session.log
  fi
  clear_pins=
  clear_all=
  if ((session == last)); then
    clear_all=1
  elif ((session > 1)); then
    clear_pins=$pins
  fi
  echo "eco_route.sh: session $session on $stage_in${clear_pins:+, clearing around the pins in $pins}${clear_all:+, every signal wire taken out}"
  status=0
  STAGE_IN=$stage_in STAGE_OUT=$stage_out REPORT_NAME=$report_name REPORT_DIR=$report_dir \
    ROUTE_CLEAR_PINS=$clear_pins ROUTE_CLEAR_ALL=$clear_all \
    openroad -no_init -exit -log "$session_log" flow/eco_route.tcl || status=$?
  if ((status == 0)); then
    echo "eco_route.sh: session $session routed $stage_out"
    exit 0
  fi
  # The router writes each such pin as: [ERROR DRT-1231] Pin NAME does not have access point
  named=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$session_log" | sort -u)
  if [[ -z $named ]]; then
    echo "eco_route.sh: session $session failed (exit $status) without DRT-1231; see $session_log" >&2
    exit 1
  fi
  echo "eco_route.sh: session $session stopped on pins without access point:"
  echo "$named"
  echo "$named" >> "$pins"
done
echo "eco_route.sh: the router still stopped with every signal wire taken out; see $session_log" >&2
exit 1
