#!/usr/bin/env bash
# GDS from the final DEF
set -euo pipefail

def_file=$1
platform=$2
gds_file=$3
folder=$(dirname "$def_file")

# check the inputs
for file in "$def_file" "$platform/sky130hd.lyt" "$platform/lef/sky130_fd_sc_hd.tlef" \
    "$platform/gds/sky130_fd_sc_hd.gds" "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds"; do
    if [ ! -e "$file" ]; then
        echo "write_gds: FAIL, $file is missing"
        exit 1
    fi
done

# Write the layer technology with LEF paths counted from the DEF's folder,
# since KLayout reads them from there and drops the vias of a LEF that it
# cannot find, with a warning only.
echo "write_gds: technology for $def_file"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/sky130hd.lyt" \
    --output "$folder/klayout.lyt" \
    --lef-files "$platform/lef/sky130_fd_sc_hd.tlef" "$platform/lef/sky130_fd_sc_hd_merged.lef" \
        "$platform/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef" "$platform/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef" \
    --reference-dir "$folder"

# merge the cells' and SRAMs' layouts under the DEF
echo "write_gds: streaming $gds_file"
sram_gds=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds
rm -f "$gds_file"
klayout -zz -rd design_name=bukhara_tre \
    -rd in_def="$def_file" \
    -rd in_files="$platform/gds/sky130_fd_sc_hd.gds $sram_gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds $sram_gds/sky130_sram_1kbyte_1rw1r_8x1024_8.gds" \
    -rd seal_file="" \
    -rd out_file="$gds_file" \
    -rd tech_file="$folder/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$folder/write_gds.log"

# Fail on any warning about a missing LEF or cell, and on a missing GDS.
if grep -E -i "(could not|cannot|can't) (find|open|read)|no such file|\[ERROR\]|missing" "$folder/write_gds.log"; then
    echo "write_gds: FAIL, see the lines above"
    exit 1
fi
if [ ! -s "$gds_file" ]; then
    echo "write_gds: FAIL, no GDS written"
    exit 1
fi
echo "write_gds: wrote $gds_file ($(du -h "$gds_file" | cut -f1))"
