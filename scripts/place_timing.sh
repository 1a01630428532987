#!/usr/bin/env bash
# Slow-corner timing of one level's placed database

set -euo pipefail
database=$1
sdc=$2
libs=$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_SS_*.lib* \
  $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib ${TIMING_EXTRA_LIBS:-} | tr '\n' ' ')
TIMING_DB=$database TIMING_LIBS="$libs" TIMING_SDC=$sdc openroad -no_init -exit scripts/place_timing.tcl
