#!/bin/bash
# ECO detailed route with retries on blocked pins
# A route that stops with DRT-1231 runs again with every blocked pin found so far; any other
# failure, or a pin that stays blocked, ends the stage.
log=$BUILD_DIR/logs/eco_route_attempt.log
pins=""
for attempt in 1 2 3 4 5; do
  echo "eco_route: attempt $attempt, blocked pins:${pins:- none}"
  ECO_BLOCKED_PINS="$pins" openroad -exit -no_init flow/eco_route.tcl 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ]; then
    exit 0
  fi
  new=$(grep -o 'Pin [^ ]* does not have access point' "$log" | awk '{print $2}' | sort -u)
  if [ -z "$new" ]; then
    echo "eco_route: failed (exit $status) without DRT-1231"
    exit "$status"
  fi
  for pin in $new; do
    case " $pins " in
      *" $pin "*) echo "eco_route: $pin still blocked"; exit 1 ;;
    esac
    pins="$pins $pin"
  done
done
echo "eco_route: pins still blocked after 5 attempts"
exit 1
