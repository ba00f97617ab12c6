#!/usr/bin/env bash
# ============================================================================
# 8_gds.sh : DEF to sealed and filled GDS
# ============================================================================

set -uo pipefail

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def_file=${1:-${GDS_DEF:-build/flow/8_final.def}}
out_gds=${2:-${GDS_OUT:-build/flow/8_final.gds}}
work=${3:-${GDS_WORK:-build/gds}}
threads=${GDS_THREADS:-4}
full_drc=${GDS_FULL_DRC:-0}
drc_json=${GDS_DRC_JSON:-}
design=ribwort_rmsc

: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
platform=$FLOW_HOME/platforms/ihp-sg13g2
kit_klayout=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
python=${PYTHON_EXE:-python3}

for file in "$def_file" $drc_json; do
  if [[ ! -f $file ]]; then
    echo "[ERROR] no file $file"
    exit 1
  fi
done
mkdir -p "$work/logs" "$(dirname "$out_gds")"
work=$(realpath "$work")
def_file=$(realpath "$def_file")
out_gds=$(realpath -m "$out_gds")
drc_json=${drc_json:+$(realpath "$drc_json")}
report=$work/gds_report.txt
rm -f "$out_gds" "$report"
cd "$(dirname "$(realpath "$0")")/.."

# ----------------------------------------------------------------------------
# Step runner
# ----------------------------------------------------------------------------

# Each step logs to logs/NAME.log and adds its time to the report
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$work/logs/$name.log" 2>&1
  local status=$?
  printf '%-10s %6d s   %s\n' "$name" $((SECONDS - start)) \
    "$([[ $status -eq 0 ]] && echo ok || echo FAILED)" | tee -a "$report"
  if [[ $status -ne 0 ]]; then
    tail -15 "$work/logs/$name.log"
    echo "[ERROR] step $name failed, log in $work/logs/$name.log"
    exit 1
  fi
}

# ----------------------------------------------------------------------------
# 1 Technology file
# ----------------------------------------------------------------------------

lef_files=$(echo 'source flow/config.tcl; puts [concat [list $tech_lef] $cell_lefs]' | tclsh)
if [[ -z $lef_files ]]; then
  echo "[ERROR] no LEF list from flow/config.tcl"
  exit 1
fi

# Each cell LEF has its GDS in the gds folder beside its lef folder
gds_files=""
for lef in ${lef_files#* }; do
  gds=${lef/\/lef\//\/gds\/}
  gds=${gds%.lef}.gds
  if [[ ! -f $gds ]]; then
    echo "[ERROR] no GDS for $lef (looked for $gds)"
    exit 1
  fi
  gds_files+="$gds "
done

# The .lyt holds LEF paths relative to the DEF's folder, and KLayout reads
# them from there. A DEF read from another folder streams with its LEF vias
# and cells missing, which the stream and pin steps check for.
step tech "$python" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sg13g2.lyt" --output "$work/klayout.lyt" \
  --lef-files $lef_files --reference-dir "$(dirname "$def_file")" \
  --map-files "$platform/sg13g2.map"

# ----------------------------------------------------------------------------
# 2 Stream and merge
# ----------------------------------------------------------------------------

GDS_ALLOW_EMPTY=$(sed -n 's/^export GDS_ALLOW_EMPTY *= *//p' "$platform/config.mk")
export GDS_ALLOW_EMPTY

stream() {
  klayout -zz -rd design_name=$design -rd in_def="$def_file" -rd in_files="$gds_files" \
    -rd seal_file="" -rd out_file="$work/1_stream.gds" -rd tech_file="$work/klayout.lyt" \
    -rd layer_map="$platform/sg13g2.map" -r "$FLOW_HOME/util/def2stream.py" || return 1
  # The placement blockages have no layer in the map, and that is expected
  local bad
  bad=$(grep -E 'ERROR|Error|Warning' "$work/logs/stream.log" \
    | grep -v "No mapping for purpose 'BLOCKAGE'")
  if [[ -n $bad ]]; then
    echo "$bad" | sort | uniq -c | sort -rn | head -20
    echo "[ERROR] stream printed errors or unexpected warnings"
    return 1
  fi
}
step stream stream

# ----------------------------------------------------------------------------
# 3 Pins and vias
# ----------------------------------------------------------------------------

# Pins stream to datatype 2 and port names to 25, the kit's pin and text
# purposes, so no copy to another datatype is made.
pins() {
  klayout -zz -r flow/gds_pins.py -rd def="$def_file" -rd gds="$1" \
    -rd lef="${lef_files%% *}" -rd report="$work/$2"
}
step pins pins "$work/1_stream.gds" pins_stream.txt

# ----------------------------------------------------------------------------
# 4 Seal ring
# ----------------------------------------------------------------------------

read -r die_x die_y die_width die_height < <(awk '
  /^UNITS DISTANCE MICRONS/ { units = $4 }
  /^DIEAREA/ { printf "%.3f %.3f %.3f %.3f\n", $3 / units, $4 / units,
    ($7 - $3) / units, ($8 - $4) / units }' "$def_file")
if [[ -z ${die_height:-} ]]; then
  echo "[ERROR] no UNITS or DIEAREA in $def_file"
  exit 1
fi

# sealring.py hands its width to the PCell's w, which is the Y size, so the
# die height goes in as width.
seal() {
  PDK=ihp-sg13g2 KLAYOUT_PATH=$kit_klayout klayout -n sg13g2 -zz \
    -r "$kit_klayout/tech/scripts/sealring.py" -rd width="$die_height" -rd height="$die_width" \
    -rd offset_x="$die_x" -rd offset_y="$die_y" \
    -rd input="$work/1_stream.gds" -rd output="$work/2_seal.gds" || return 1
  [[ -f $work/2_seal.gds ]]
}
step seal seal

# ----------------------------------------------------------------------------
# 5 Fill
# ----------------------------------------------------------------------------

# The kit's script fills the metals and top metals only. Its Activ and
# GatPoly fill is too slow for a die of this size, so gds_fill.py does those
# and replaces the kit's Metal2 and Metal3 fill with a denser one.
metal_fill() {
  PDK=ihp-sg13g2 KLAYOUT_PATH=$kit_klayout klayout -n sg13g2 -zz \
    -r "$kit_klayout/tech/scripts/filler.py" -rd output_file="$work/3_metal_fill.gds" \
    -rd no_activ "$work/2_seal.gds" || return 1
  [[ -f $work/3_metal_fill.gds ]]
}
step metal_fill metal_fill

step feol_fill klayout -zz -r flow/gds_fill.py -rd input="$work/3_metal_fill.gds" \
  -rd output="$out_gds" -rd report="$work/fill.txt"

step final pins "$out_gds" pins_final.txt

# ----------------------------------------------------------------------------
# 6 Full DRC
# ----------------------------------------------------------------------------

drc=$kit_klayout/tech/drc/run_drc.py
json_option=${drc_json:+--drc_json=$drc_json}

# Markers are listed, not judged: the full deck flags routing and cells too
full_drc() {
  rm -rf "$work/drc"
  "$python" "$drc" --path="$out_gds" --topcell=$design --mp="$threads" --density_thr=1 \
    --disable_extra_rules --no_density --run_dir="$work/drc"
  local rdb
  rdb=$(ls "$work"/drc/*.lyrdb 2> /dev/null)
  if [[ -z $rdb ]] || grep -q "exception" "$work"/drc/drc_run_*.log; then
    echo "[ERROR] run_drc.py gave no result database or a table crashed"
    return 1
  fi
  grep -ho "<category>[^<]\+</category>" $rdb \
    | sed "s/<category>'\?\([^<']*\)'\?<\/category>/\1/" | sort | uniq -c | sort -rn > "$work/drc_markers.txt"
  cat "$work/drc_markers.txt"
}
if [[ $full_drc == 1 ]]; then
  step full_drc full_drc
fi

# ----------------------------------------------------------------------------
# 7 Density
# ----------------------------------------------------------------------------

# run_drc.py exits 1 on any marker, so the markers are read here instead.
# Rule names with a dot are quoted in the result database, others are not.
density() {
  rm -rf "$work/density"
  "$python" "$drc" --path="$out_gds" --topcell=$design --density_only \
    --density_thr="$threads" --run_dir="$work/density" $json_option
  local log
  log=$(ls "$work"/density/*_density.log 2> /dev/null)
  if [[ -z $log ]] || ! grep -q "Density Report" "$log"; then
    echo "[ERROR] no density report from run_drc.py"
    return 1
  fi
  sed -n 's/.*: \([A-Za-z0-9]* *Density % = .*\)/\1/p' "$log" > "$work/density.txt"
  if [[ $(wc -l < "$work/density.txt") -ne 10 ]]; then
    echo "[ERROR] expected 10 layer lines in the density report"
    return 1
  fi
  grep -ho "<category>[^<]\+</category>" "$work"/density/*.lyrdb \
    | sed "s/<category>'\?\([^<']*\)'\?<\/category>/\1/" | sort | uniq -c > "$work/density_markers.txt"
  cat "$work/density.txt"
  if [[ -s $work/density_markers.txt ]]; then
    cat "$work/density_markers.txt"
    echo "[ERROR] density rules violated"
    return 1
  fi
}
# The sign-off DRC judges density. This run serves fill work (GDS_DENSITY=1).
if [[ ${GDS_DENSITY:-0} == 1 ]]; then
  step density density
fi

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

{
  echo
  echo "DEF       $def_file"
  echo "GDS       $out_gds"
  echo
  cat "$work/fill.txt"
  if [[ ${GDS_DENSITY:-0} == 1 ]]; then
    echo
    cat "$work/density.txt"
  fi
} | tee -a "$report"
