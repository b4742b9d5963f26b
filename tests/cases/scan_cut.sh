#!/bin/sh
# Copies a stitched netlist with the scan input of its first scan flop driven from scan_en,
# which cuts that chain in shift mode.
set -e
sed '0,/\.SCD([^)]*)/s//.SCD(scan_en)/' "$1" > "$2"
! cmp -s "$1" "$2"
