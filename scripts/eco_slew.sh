#!/bin/bash
# Buffer the slow loads of the routed ECO, route their nets and report what is left
# flow/eco_slew.tcl writes the buffered database as eco_slew/eco_shift.odb, and scripts/eco_route.sh
# routes it there as the ECO route routes eco_shift.odb, with its retries on blocked pins and its
# repair of left violations, into eco_slew/eco.odb. Without slow loads eco.odb stands as it is.
# The result is extracted again and its slow loads reported; an unchanged eco.odb is not read
# twice, since the first session's report holds its slow loads.
set -e
rm -rf "$BUILD_DIR/eco_slew" "$BUILD_DIR/eco_slew.odb"
mkdir -p "$BUILD_DIR/eco_slew/logs" "$BUILD_DIR/eco_slew/reports"
CORNERS=SS openroad -exit -no_init flow/eco_slew.tcl
if [ -f "$BUILD_DIR/eco_slew/eco_shift.odb" ]; then
  BUILD_DIR="$BUILD_DIR/eco_slew" scripts/eco_route.sh
  cp "$BUILD_DIR/eco_slew/reports/eco_route_drc.rpt" "$BUILD_DIR/reports/eco_slew_route_drc.rpt"
  mv "$BUILD_DIR/eco_slew/eco.odb" "$BUILD_DIR/eco_slew.odb"
else
  cp "$BUILD_DIR/eco.odb" "$BUILD_DIR/eco_slew.odb"
  echo "report: no slow loads; eco_slew.odb is eco.odb, whose loads the session above read"
  exit 0
fi
ECO_SLEW_CHECK="$BUILD_DIR/eco_slew.odb" CORNERS=SS openroad -exit -no_init flow/eco_slew.tcl
