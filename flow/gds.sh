#!/usr/bin/env bash
# ==========================================================================
# gds.sh : stream the final DEF to GDS with the platform's layer map
# ==========================================================================

set -euo pipefail

build="$(realpath "$FLOW_BUILD")"
platform="$FLOW_HOME/platforms/asap7"

# The technology file's LEF paths count from the DEF's folder, so it is
# written into the build folder beside 6_final.def.
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$build/klayout.lyt" \
    --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
                "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
                "$platform"/lef/{fakeram_256x128,fakeram_256x64,fakeram7_256x32}.lef \
    --reference-dir "$build"

# The fakeram macros ship no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY='fakeram.*'
klayout -zz \
    -rd design_name=sru \
    -rd in_def="$build/6_final.def" \
    -rd in_files="$(echo "$platform"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)" \
    -rd seal_file="" \
    -rd out_file="$build/6_final.gds" \
    -rd tech_file="$build/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
