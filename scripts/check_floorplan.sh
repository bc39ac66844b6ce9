#!/usr/bin/env bash
# ============================================================================
# check_floorplan.sh : floorplan and scan check of both placed levels
# ============================================================================
set -u

cd "$(dirname "$0")/.."
build=${BUILD:-build}

exec openroad -python -no_init -exit -threads 4 scripts/check_floorplan.py \
  --top "$build/iloilo/5_place.def" \
  --partition "$build/training/5_place.def" \
  --lef "$build/training/training.lef" \
  --settings flow/common/settings.tcl flow/iloilo/config.tcl flow/training/config.tcl \
  "$@"
