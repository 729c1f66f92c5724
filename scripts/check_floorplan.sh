#!/bin/sh
# Floorplan and scan target check

odb=${1:-build/flow/results/ihp-sg13g2/oriole_qm/base/3_place.odb}
pins=${2:-flow/oriole_qm.pins}
echo "check_floorplan: $odb against $pins"
ORIOLE_ODB=$odb ORIOLE_PINS=$pins exec openroad -no_init -no_splash -exit "$(dirname "$0")/check_floorplan.tcl"
