#!/usr/bin/env bash
# Flow checks of one level

set -euo pipefail
level=$1
database=$2
libs=$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_SS_*.lib* \
  $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib | tr '\n' ' ')
CHECK_DB=$database CHECK_LIBS="$libs" CHECK_SDC="constraints/${level}_func.sdc" \
  openroad -no_init -exit scripts/check_flow.tcl
