#!/bin/sh
# Unit ECO rounds on extracted wires

set -eu
: "${PNR:?router command}" "${START:?start database}" "${SPEF:?start parasitics}" "${BUILD:?build folder}"
: "${TILE_LEF:?tile abstract}"
export DESIGN="${DESIGN:-msu}" SETTINGS="${SETTINGS:-flow/msu.tcl}" BUILD
export ROUNDS="${ROUNDS:-4}"

# Start afresh
mkdir -p "$BUILD"
rm -f "$BUILD/11_eco.odb" "$BUILD"/unit_eco_*

# Repair, route and extract until the extracted wires meet both margins, for at most ROUNDS
# repair rounds. The router and the extractor can't read each other's databases, so each
# round's layout passes as DEF.
database=$START
parasitics=$SPEF
round=1
while :; do
  began=$(date +%s)
  log=$BUILD/unit_eco_$round.log
  ROUND=$round START=$database SPEF=$parasitics $PNR -log "$log" flow/unit_power_eco.tcl > /dev/null \
    || { tail -5 "$log"; exit 1; }
  grep '^unit_eco:' "$log"
  if [ -f "$BUILD/11_eco.odb" ]; then
    echo "unit_eco: round $round took $(( $(date +%s) - began )) s"
    break
  fi
  DEF=$BUILD/unit_eco_$round.def SPEF=$BUILD/unit_eco_$round.spef MACRO_LEFS=$TILE_LEF \
    openroad -exit -no_splash -threads 4 flow/extract.tcl > "$BUILD/unit_eco_${round}_extract.log" 2>&1 \
    || { tail -5 "$BUILD/unit_eco_${round}_extract.log"; exit 1; }
  echo "unit_eco: round $round took $(( $(date +%s) - began )) s"
  database=$BUILD/unit_eco_$round.odb
  parasitics=$BUILD/unit_eco_$round.spef
  round=$((round + 1))
done

# Sum up the changes of every round
cat "$BUILD"/unit_eco_*.changes > "$BUILD/11_eco_changes.tsv" 2>/dev/null || : > "$BUILD/11_eco_changes.tsv"
awk -F'\t' -v rounds=$((round - 1)) '
  $1 == "added" { added[$2] = 1 }
  $1 == "resized" && !($2 in added) { resized[$2] = 1 }
  $1 == "rerouted" { nets[$2] = 1 }
  END { printf "unit_eco: %d cells added, %d resized and %d nets routed again in %d repair rounds\n",
    length(added), length(resized), length(nets), rounds }' "$BUILD/11_eco_changes.tsv"
