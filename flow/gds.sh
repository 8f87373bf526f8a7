#!/bin/bash
# streams the final DEF with the kit's cell, pad and SRAM layouts, then adds the seal ring and fill
set -euo pipefail

work=$FLOW_WORK
mkdir -p $work/klayout
cp $PLATFORM_DIR/lef/sg13g2_tech.lef $work/klayout/klayout_tech.lef

# layer technology
# The .lyt names its LEF files relative to the DEF's folder, so the DEF is read from the work folder.
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
    --template $PLATFORM_DIR/sg13g2.lyt \
    --output $work/klayout/klayout.lyt \
    --lef-files $work/klayout/klayout_tech.lef $PLATFORM_DIR/lef/sg13g2_stdcell.lef $ADDITIONAL_LEFS \
    --reference-dir $work \
    --map-files $PLATFORM_DIR/sg13g2.map

# merge
# The SRAMs' bit-cell kit cells are empty in their abstracts and are allowed to be.
GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
klayout -zz -rd design_name=$DESIGN_NAME \
    -rd in_def=$work/6_final.def \
    -rd in_files="$PLATFORM_DIR/gds/sg13g2_stdcell.gds $ADDITIONAL_GDS" \
    -rd seal_file="" \
    -rd out_file=$work/6_merged.gds \
    -rd tech_file=$work/klayout/klayout.lyt \
    -rd layer_map=$PLATFORM_DIR/sg13g2.map \
    -r $FLOW_HOME/util/def2stream.py

# seal ring
# The ring takes the whole die outline and is placed in the top cell.
die=$($PYTHON_EXE - $work/6_final.def <<'PY'
import re, sys
text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
box = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
print((box[2] - box[0]) / units, (box[3] - box[1]) / units)
PY
)
read width height <<< "$die"
PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
klayout -n sg13g2 -zz -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
    -rd width=$width -rd height=$height -rd input=$work/6_merged.gds -rd output=$work/6_sealed.gds

# metal and active fill, in the top cell
klayout -b -r flow/fill.py -rd input=$work/6_sealed.gds -rd output=$work/6_final.gds -rd top=$DESIGN_NAME -rd threads=4
test -s $work/6_final.gds
