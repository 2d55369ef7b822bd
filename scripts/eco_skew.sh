#!/bin/bash
# Buffer the early sinks of crossing pairs over the skew target, route their nets and report
# flow/eco_skew.tcl writes the buffered database as eco_skew/eco_skew_ss.odb, repairs hold on it at
# FF in a session of its own into eco_skew/eco_shift.odb, and scripts/eco_route.sh
# routes it there as the ECO route routes eco_shift.odb, with its retries on blocked pins and its
# repair of left violations, into eco_skew/eco.odb. Without such pairs eco_slew.odb stands as it
# is. The result is extracted again, and the stage fails if a pair is over 80 ps; an unchanged
# eco_slew.odb is not read twice, since the first session found no pair over the 72 ps target.
set -e
rm -rf "$BUILD_DIR/eco_skew" "$BUILD_DIR/eco_skew.odb"
mkdir -p "$BUILD_DIR/eco_skew/logs" "$BUILD_DIR/eco_skew/reports"
CORNERS=SS openroad -exit -no_init flow/eco_skew.tcl
if [ -f "$BUILD_DIR/eco_skew/eco_skew_ss.odb" ]; then
  ECO_SKEW_HOLD=1 CORNERS=FF openroad -exit -no_init flow/eco_skew.tcl
  BUILD_DIR="$BUILD_DIR/eco_skew" scripts/eco_route.sh
  cp "$BUILD_DIR/eco_skew/reports/eco_route_drc.rpt" "$BUILD_DIR/reports/eco_skew_route_drc.rpt"
  mv "$BUILD_DIR/eco_skew/eco.odb" "$BUILD_DIR/eco_skew.odb"
else
  cp "$BUILD_DIR/eco_slew.odb" "$BUILD_DIR/eco_skew.odb"
  echo "report: no crossing pair over the target; eco_skew.odb is eco_slew.odb, which the session above read"
  exit 0
fi
ECO_SKEW_CHECK="$BUILD_DIR/eco_skew.odb" CORNERS=SS openroad -exit -no_init flow/eco_skew.tcl
