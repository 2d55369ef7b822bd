#!/bin/bash
# ECO detailed route with retries on blocked pins
# A route that stops with DRT-1231 runs again with every blocked pin found so far; any other
# failure, or a pin that stays blocked, ends the stage.
log=$BUILD_DIR/logs/eco_route_attempt.log

# Route again the nets of any violations that the route left (flow/eco_route_repair.tcl)
# The repaired database replaces eco.odb only if its report has fewer violations. A repair
# session that fails leaves eco.odb as it was, and sign-off's routing check reads it.
repair_left_violations() {
  local before after
  before=$(grep -c '^violation type:' "$BUILD_DIR/reports/eco_route_drc.rpt") || true
  if [ -z "$before" ]; then
    echo "eco_route: no violation report"
    return 1
  fi
  if [ "$before" -eq 0 ]; then
    echo "eco_route: no violations left"
    return 0
  fi
  echo "eco_route: $before violations left; routing their nets again"
  rm -f "$BUILD_DIR/eco_repair.odb" "$BUILD_DIR/reports/eco_repair_drc.rpt"
  if ! openroad -exit -no_init flow/eco_route_repair.tcl > "$BUILD_DIR/logs/eco_route_repair.log" 2>&1; then
    echo "eco_route: repair session failed (log in logs/eco_route_repair.log); eco.odb kept"
    return 0
  fi
  after=$(grep -c '^violation type:' "$BUILD_DIR/reports/eco_repair_drc.rpt") || true
  if [ -n "$after" ] && [ "$after" -lt "$before" ]; then
    echo "eco_route: repair left $after violations (was $before); eco.odb replaced"
    mv "$BUILD_DIR/eco_repair.odb" "$BUILD_DIR/eco.odb"
    cp "$BUILD_DIR/reports/eco_route_drc.rpt" "$BUILD_DIR/reports/eco_route_drc_first.rpt"
    cp "$BUILD_DIR/reports/eco_repair_drc.rpt" "$BUILD_DIR/reports/eco_route_drc.rpt"
    cp "$BUILD_DIR/reports/eco_repair_antenna.txt" "$BUILD_DIR/reports/eco_antenna.txt"
  else
    echo "eco_route: repair left ${after:-an unread count of} violations (was $before); eco.odb kept"
  fi
  return 0
}
# A route that stops on DRT-1231 runs once more, routing every signal net again from the ECO's
# global route (ECO_FULL_ROUTE in flow/eco_route.tcl), with the blocked pin's surroundings
# unwired as well. Retrying with one more blocked pin at a time stopped twice in runs R8, R9 and
# R11, three times in R15 and five times in R17, whose attempts each stopped on another pin of the
# capture port, 11 to 30 minutes in.
pins=""
for attempt in 1 2; do
  full=""
  if [ "$attempt" -eq 2 ]; then
    full=1
    echo "eco_route: attempt $attempt routes every signal net again, blocked pins:${pins:- none}"
  else
    echo "eco_route: attempt $attempt"
  fi
  ECO_BLOCKED_PINS="$pins" ECO_FULL_ROUTE=$full openroad -exit -no_init flow/eco_route.tcl 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ]; then
    repair_left_violations
    exit $?
  fi
  new=$(grep -o 'Pin [^ ]* does not have access point' "$log" | awk '{print $2}' | sort -u)
  if [ -z "$new" ]; then
    echo "eco_route: failed (exit $status) without DRT-1231"
    exit "$status"
  fi
  pins="$pins $new"
done
echo "eco_route: the route of every signal net stopped on a blocked pin too"
exit 1
