#!/bin/sh
# Tile ECO rounds on extracted wires

set -eu
: "${PNR:?router command}" "${START:?start database}" "${SPEF:?start parasitics}" "${BUILD:?build folder}"
export DESIGN="${DESIGN:-msu_tile}" SETTINGS="${SETTINGS:-flow/msu_tile.tcl}" BUILD
export ROUNDS="${ROUNDS:-4}"

# Start afresh
mkdir -p "$BUILD"
rm -f "$BUILD/11_eco.odb" "$BUILD"/tile_eco_*

# Make the change, then repair, route and extract until the extracted wires meet both margins,
# for at most ROUNDS rounds in all. The router and the extractor can't read each other's
# databases, so each round's layout passes as DEF.
database=$START
parasitics=$SPEF
round=1
script=tile_power_eco
while :; do
  began=$(date +%s)
  log=$BUILD/tile_eco_$round.log
  ROUND=$round START=$database SPEF=$parasitics $PNR -log "$log" flow/$script.tcl > /dev/null \
    || { tail -5 "$log"; exit 1; }
  grep '^eco:\|^table clock\|worst slack$\|worst slack -\|^leakage' "$log" | grep -v '^eco: slice [0-9], ICG' || :
  if [ -f "$BUILD/11_eco.odb" ]; then
    echo "tile_eco: round $round took $(( $(date +%s) - began )) s"
    break
  fi
  DEF=$BUILD/tile_eco_$round.def SPEF=$BUILD/tile_eco_$round.spef MACRO_LEFS="" \
    openroad -exit -no_splash -threads 4 flow/extract.tcl > "$BUILD/tile_eco_${round}_extract.log" 2>&1 \
    || { tail -5 "$BUILD/tile_eco_${round}_extract.log"; exit 1; }
  echo "tile_eco: round $round took $(( $(date +%s) - began )) s"
  database=$BUILD/tile_eco_$round.odb
  parasitics=$BUILD/tile_eco_$round.spef
  round=$((round + 1))
  script=tile_power_repair
done
