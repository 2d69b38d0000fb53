#!/bin/bash
# A lane variant from synthesis through global route at 4 threads, in a
# checkout of its own (runs/psr_lane_variants.rst).
# Usage: scripts/probes/lane_variant.sh CHECKOUT
# The checkout's build/ should be a folder of its own. A probe for records
# under runs/, not a check: it judges nothing.
set -e -o pipefail
cd "$1"
DU='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'
date +"start %F %T"
make psr_lane-cts NUM_CORES=4
make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/psr_lane/config.mk WORK_HOME=build/psr_lane \
  FLOW_HOME="$FLOW_HOME" NUM_CORES=4 FLOW_VARIANT=base DONT_USE_CELLS="$DU" do-grt
date +"end %F %T"
