#!/usr/bin/env bash
# Layout picture of one level's database

set -euo pipefail
level=$1
database=$2
picture=$3
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Write the DEF, then draw it with the kit's and the level's LEFs
echo "read_db $database
write_def $work/layout.def
exit" > "$work/write_def.tcl"
openroad -no_init -exit "$work/write_def.tcl" > "$work/write_def.log" 2>&1
lefs="$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef"
for vt in R L SL; do
  lefs="$lefs $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
for sram in fakeram_256x64 fakeram_256x128 fakeregfile_64x64; do
  lefs="$lefs $FLOW_HOME/platforms/asap7/lef/$sram.lef"
done
if [ "$level" = encoder ]; then
  lefs="$lefs build/flow/engine/results/asap7/engine/base/engine.lef"
fi
IMAGE_DEF="$work/layout.def" IMAGE_PNG="$picture" IMAGE_LEFS="$lefs" IMAGE_WIDTH="${IMAGE_WIDTH:-900}" \
  "${PYTHON_EXE:-python3}" scripts/layout_image.py
