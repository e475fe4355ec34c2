#!/bin/bash
# The route driver of the fix stage and the ECO (flow/eco_route.sh) against
# a stand-in for openroad that stops with DRT-1231 as the router does, so
# that its sessions, their settings and its exit status are checked without
# a routed database. ECO_ROUTE_DRIVER names another copy of the driver.
set -uo pipefail
cd "$(dirname "$0")/../.."
driver=${ECO_ROUTE_DRIVER:-flow/eco_route.sh}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/bin" "$work/reports"

# The stand-in records each session's settings; it routes in the session
# that FAKE_ROUTES names, stops on another error with FAKE_OTHER, and
# otherwise stops with DRT-1231 on a pin named after the session.
cat > "$work/bin/openroad" <<'STUB'
#!/bin/bash
log=$4
session=$(( $(wc -l < "$FAKE_SESSIONS") + 1 ))
echo "$session pins=${ROUTE_CLEAR_PINS:-} all=${ROUTE_CLEAR_ALL:-} in=$STAGE_IN out=$STAGE_OUT log=$(basename "$log")" >> "$FAKE_SESSIONS"
: > "$log"
[[ ${FAKE_ROUTES:-} == "$session" ]] && exit 0
if [[ -n ${FAKE_OTHER:-} ]]; then echo '[ERROR DRT-0001] another error' >> "$log"; exit 1; fi
echo "[ERROR DRT-1231] Pin u_a/r\\[$session\\]\$_DFF_P_/SE does not have access point" >> "$log"
echo 'Error: eco_route.tcl, 14 DRT-1231' >> "$log"
exit 1
STUB
chmod +x "$work/bin/openroad"

errors=0
check() {
  local name=$1 expected_status=$2 expected_sessions=$3; shift 3
  : > "$work/sessions"
  local status=0
  env PATH="$work/bin:$PATH" FAKE_SESSIONS="$work/sessions" REPORT_DIR="$work/reports" "$@" \
    bash "$driver" in.odb out.odb 6_5_fix "$work/route.log" > "$work/out.txt" 2>&1 || status=$?
  local got
  got=$(cat "$work/sessions")
  if [[ $status -ne $expected_status || $got != "$expected_sessions" ]]; then
    echo "FAIL $name: exit $status (expected $expected_status), sessions:"
    echo "$got"
    echo "expected:"
    echo "$expected_sessions"
    errors=$((errors + 1))
  else
    echo "pass $name"
  fi
}

p=$work/reports/6_5_fix_pins.txt
check "routes at once" 0 "1 pins= all= in=in.odb out=out.odb log=route.log" FAKE_ROUTES=1
check "routes after one stop" 0 "1 pins= all= in=in.odb out=out.odb log=route.log
2 pins=$p all= in=in.odb out=out.odb log=route_2.log" FAKE_ROUTES=2
if [[ $(cat "$p") != 'u_a/r\[1\]$_DFF_P_/SE' ]]; then echo "FAIL pins file: $(cat "$p")"; errors=$((errors + 1)); fi
check "routes with every wire out" 0 "1 pins= all= in=in.odb out=out.odb log=route.log
2 pins=$p all= in=in.odb out=out.odb log=route_2.log
3 pins=$p all= in=in.odb out=out.odb log=route_3.log
4 pins= all=1 in=in.odb out=out.odb log=route_4.log" FAKE_ROUTES=4
if [[ $(wc -l < "$p") -ne 3 ]]; then echo "FAIL pins file after three stops: $(cat "$p")"; errors=$((errors + 1)); fi
check "never routes" 1 "1 pins= all= in=in.odb out=out.odb log=route.log
2 pins=$p all= in=in.odb out=out.odb log=route_2.log
3 pins=$p all= in=in.odb out=out.odb log=route_3.log
4 pins= all=1 in=in.odb out=out.odb log=route_4.log"
check "another error" 1 "1 pins= all= in=in.odb out=out.odb log=route.log" FAKE_OTHER=1

if ((errors)); then
  echo "eco_route_driver: $errors failures"
  exit 1
fi
echo "eco_route_driver: all pass"
