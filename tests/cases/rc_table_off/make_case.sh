#!/usr/bin/env bash
# Writes the RC table described in case.txt: make_case.sh SOURCE_TABLE OUTPUT_TABLE
set -eu
awk 'NR == 1 { print "# Written by tests/cases/rc_table_off/make_case.sh, every layer 30% above the set-up in capacitance"; next }
    $1 == "set_layer_rc" && $2 == "-layer" { $7 = sprintf("%.5e", $7 * 1.3) }
    { print }' "$1" > "$2"
grep -q -- "-capacitance" "$2"
