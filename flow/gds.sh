#!/bin/bash
# Stream a level's GDS
set -euo pipefail
level=$1
build=build/$level
platform=$PWD/build/platform/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

# List the level's views
case $level in
  abf_engine)
    srams="RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"
    blocks_lef=""
    blocks_gds=""
    ;;
  abf)
    srams="RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"
    blocks_lef="$PWD/build/abf_engine/views/abf_engine.lef"
    blocks_gds="$PWD/build/abf_engine/final.gds"
    ;;
  *)
    echo "gds: unknown level $level" >&2
    exit 1
    ;;
esac
lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $blocks_lef"
gds="$platform/gds/sg13g2_stdcell.gds $blocks_gds"
for name in $srams; do
  lefs="$lefs $sram/lef/$name.lef"
  gds="$gds $sram/gds/$name.gds"
done
for file in $lefs $gds $build/final.def; do
  [ -f "$file" ] || { echo "gds: $file is missing" >&2; exit 1; }
done

# Write the technology with absolute LEF paths
# KLayout reads a .lyt's LEF paths from the DEF's folder, and a GDS streamed
# with paths it can't find loses its vias with only a warning.
echo "gds: $level technology"
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sg13g2.lyt" --output "$build/klayout.lyt" \
  --lef-files $lefs --reference-dir "$build" --map-files "$platform/sg13g2.map"

# Merge the cells into the routed DEF
# The SRAMs' bit-cell kit holds cells that are empty by design.
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
echo "gds: $level stream"
rm -f "$build/final.gds" "$build/final_unfilled.gds"
klayout -zz -rd design_name="$level" -rd in_def="$build/final.def" -rd in_files="$gds" \
  -rd seal_file="" -rd out_file="$build/final_unfilled.gds" -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="$platform/sg13g2.map" -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$build/gds.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || { echo "gds: stream failed" >&2; rm -f "$build/final_unfilled.gds"; exit 1; }
if grep -q "^\[ERROR\]" "$build/gds.log"; then
  echo "gds: stream reported errors" >&2
  rm -f "$build/final_unfilled.gds"
  exit 1
fi

# List the wires of the nets with little setup slack at slow
# The fill keeps further from them, because no timing of the flow or of
# sign-off counts the fill. On the engine, grounded fill took up to 0.63 ns
# from paths under 0.8 ns, where the flow's setup band is 0.10 ns.
echo "gds: $level fill keep-out"
threads=${FLOW_THREADS:-6}
rm -f "$build/fill_keepout.txt"
LEVEL=$level CORNER=slow taskset -c "${FLOW_CPUS:-0-$((threads - 1))}" "${OPENROAD:-openroad}" -no_init \
  -threads "$threads" -exit flow/tcl/fill_keepout.tcl 2>&1 | tee "$build/fill_keepout.log" \
  || { echo "gds: fill keep-out failed" >&2; rm -f "$build/fill_keepout.txt"; exit 1; }
[ -f "$build/fill_keepout.txt" ] || { echo "gds: fill keep-out wrote no $build/fill_keepout.txt" >&2; exit 1; }

# Add the fill that the block owns, in the level's top cell
# The hand-off GDS, and the one that sign-off reads, is the filled one. At the
# top the engines come with their own fill from the engine's final.gds.
echo "gds: $level fill"
set -o pipefail
"${PYTHON_EXE:-python3}" flow/fill.py "$build/final_unfilled.gds" "$build/final_filled.gds" --top "$level" \
  --keepout "$build/fill_keepout.txt" 2>&1 \
  | tee "$build/fill.log" || { echo "gds: fill failed" >&2; rm -f "$build/final_filled.gds"; exit 1; }

# Fix the dates that the stream and the fill wrote, so that one database
# gives one file
"${PYTHON_EXE:-python3}" flow/gds_dates.py "$build/final_unfilled.gds" || exit 1
"${PYTHON_EXE:-python3}" flow/gds_dates.py "$build/final_filled.gds" || { rm -f "$build/final_filled.gds"; exit 1; }
mv "$build/final_filled.gds" "$build/final.gds"
echo "gds: wrote $build/final.gds"
