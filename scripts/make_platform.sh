#!/usr/bin/env bash
# Run-time sky130hd platform
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/platform/sky130hd}
stock=${FLOW_HOME:?FLOW_HOME is not set}/platforms/sky130hd
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
rules=$PDK_ROOT/sky130A/libs.tech/openlane
macros="sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8"

# start from the stock platform as links
echo "platform: linking $stock into $out"
rm -rf "$out"
mkdir -p "$(dirname "$out")"
cp -rs "$stock" "$out"
rm "$out/config.mk" "$out/setRC.tcl"

# link the kit's corner libraries
echo "platform: linking slow, typical and fast Liberty"
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
    ln -sf "$cells/lib/sky130_fd_sc_hd__$corner.lib" "$out/lib/"
done

# copy the SRAM Liberty without the 0.04 ns pin transition limit
# The limit is below what any driver reaches at the slow corner and stops
# repair_design there. The SDC sets a max transition of its own instead.
for macro in $macros; do
    source_lib=$srams/lib/${macro}_TT_1p8V_25C.lib
    target_lib=$out/lib/${macro}_TT_1p8V_25C.lib
    limits=$(grep -c 'max_transition *: *0.04 *;' "$source_lib")
    sed '/max_transition *: *0.04 *;/d' "$source_lib" > "$target_lib"
    echo "platform: $macro Liberty, $limits pin transition limits removed"

    # rename a second copy for the fast corner, since OpenSTA keeps one library of a name
    sed "s/^library *( *\([a-zA-Z0-9_]*\) *)/library (\1_fast)/" "$target_lib" > "${target_lib%.lib}_fast.lib"
    if [ "$limits" -eq 0 ] || grep -q 'max_transition *: *0.04 *;' "$target_lib"; then
        echo "platform: FAIL, the pin limit of $macro was not found or not removed" >&2
        exit 1
    fi
done

# copy the SRAM LEF with a gate area on every input pin
# The kit's abstract has no antenna values, so the flow would leave nets into
# the macros unrepaired. 0.06 um2 lets repair_antennas see them.
for macro in $macros; do
    awk '/^ *PIN /{pin=1} pin && /DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; pin=0; next} /DIRECTION/{pin=0} {print}' \
        "$srams/lef/$macro.lef" > "$out/lef/$macro.lef"
    inputs=$(grep -c 'DIRECTION INPUT' "$out/lef/$macro.lef")
    areas=$(grep -c 'ANTENNAGATEAREA 0.06' "$out/lef/$macro.lef")
    echo "platform: $macro LEF, gate area on $areas of $inputs inputs"
    if [ "$inputs" -ne "$areas" ] || [ "$areas" -eq 0 ]; then
        echo "platform: FAIL, not every input of $macro has a gate area" >&2
        exit 1
    fi
done

# list the barred and the clock-only cells from the slow library
library=$cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
names=$(grep -o 'cell *( *"\?sky130_fd_sc_hd__[a-z0-9_]*' "$library" | sed 's/.*(\s*"\?//' | sort -u)
barred=$(echo "$names" | grep -E '__(probe|probec)_|__lpflow_|_0$')
clock_only=$(echo "$names" | grep -E '__(clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+|dlclkp|sdlclkp)_[0-9]+$')
echo "platform: $(echo "$barred" | wc -l) cells barred, $(echo "$clock_only" | wc -l) kept to the clock tree"

# write the cell lists for the OpenROAD stages
{
    echo "# Cell lists, written by scripts/make_platform.sh"
    echo
    echo "# Probe, low-power-flow and drive-0 cells, barred everywhere"
    echo "set barred_cells {"
    echo "$barred" | sed 's/^/    /'
    echo "}"
    echo
    echo "# Clock buffers, inverters, delay buffers and gates, for the clock tree only"
    echo "set clock_cells {"
    echo "$clock_only" | sed 's/^/    /'
    echo "}"
} > "$out/cell_lists.tcl"

# measure met1 to met4 RC with OpenRCX at each rule corner
echo "platform: measuring layer RC with the min, nom and max extraction rules"
mkdir -p "$out/rc"
for rule in min nom max; do
    TECH_LEF=$stock/lef/sky130_fd_sc_hd.tlef SC_LEF=$stock/lef/sky130_fd_sc_hd_merged.lef \
        RC_RULES=$rules/rules.openrcx.sky130A.$rule.calibre RC_OUT=$out/rc/$rule.txt \
        openroad -no_init -no_splash -exit -threads 1 "$root/scripts/measure_layer_rc.tcl" > "$out/rc/$rule.log" 2>&1
    grep '^measured' "$out/rc/$rule.log" | sed "s/^/platform: $rule /"
    if [ "$(wc -l < "$out/rc/$rule.txt")" -ne 8 ]; then
        echo "platform: FAIL, the $rule rule measurement is incomplete (see $out/rc/$rule.log)" >&2
        exit 1
    fi
done

# write set_layer_rc for the slow (max rules) and fast (min rules) corners
# Capacitance is the mean of the isolated and the dense victim, which stands
# for half the neighbouring tracks in use. Cut resistances are those that
# sign-off's extraction uses for sky130.
{
    echo "# Layer RC, written by scripts/make_platform.sh from OpenRCX on the kit's rules"
    for pair in slow:max fast:min; do
        corner=${pair%%:*}
        rule=${pair##*:}
        echo
        echo "# Set met1 to met4 at the $corner corner from the $rule rules"
        awk -v corner="$corner" '
            { r[$1] = $3 / 1000.0; c[$1] += $4 / 2.0 }
            END { for (l = 1; l <= 4; l++) { n = "met" l
                printf "set_layer_rc -corner %s -layer %s -resistance %.4e -capacitance %.4e\n", corner, n, r[n], c[n] } }' \
            "$out/rc/$rule.txt"
        echo
        echo "# Keep li1 and met5 as the stock platform sets them"
        echo "set_layer_rc -corner $corner -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02"
        echo "set_layer_rc -corner $corner -layer met5 -capacitance 1.54087E-04 -resistance 1.781e-05"
        echo
        echo "# Set cut resistances"
        echo "set_layer_rc -corner $corner -via mcon -resistance 9.3e-3"
        echo "set_layer_rc -corner $corner -via via -resistance 4.5e-3"
        echo "set_layer_rc -corner $corner -via via2 -resistance 3.41e-3"
        echo "set_layer_rc -corner $corner -via via3 -resistance 3.41e-3"
        echo "set_layer_rc -corner $corner -via via4 -resistance 0.38e-3"
        echo
        echo "# Estimate signals on met2 and met3 and the clock on met3 and met4"
        echo "set_wire_rc -corner $corner -signal -layers {met2 met3}"
        echo "set_wire_rc -corner $corner -clock -layers {met3 met4}"
    done
} > "$out/setRC.tcl"

# write the platform configuration over the stock one
{
    echo "# sky130hd run-time platform, written by scripts/make_platform.sh"
    echo "include $stock/config.mk"
    echo
    echo "# Bar probe, low-power-flow and drive-0 cells; keep clock cells to the tree"
    echo "export DONT_USE_CELLS += \\"
    echo "$barred $clock_only" | tr ' ' '\n' | grep -v '^$' | sort -u | sed 's/$/ \\/; s/^/    /'
    echo
    echo
    echo "# Time at the slow corner, hold at the fast one"
    echo "export LIB_FILES = \$(PLATFORM_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \$(ADDITIONAL_LIBS)"
    echo "export SLOW_LIB_FILES = \$(PLATFORM_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \$(ADDITIONAL_LIBS)"
    echo "export FAST_LIB_FILES = \$(PLATFORM_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \$(ADDITIONAL_LIBS:.lib=_fast.lib)"
    echo "export CORNERS = slow fast"
    echo
    echo "# Route signals on met1 to met4 only"
    echo "export MAX_ROUTING_LAYER = met4"
} > "$out/config.mk"

echo "platform: done, $out"
