#!/usr/bin/env bash
# Writes a copy of a placed DEF with every LVT logic cell turned into its SLVT twin, which has the same
# size and pins, so that only the threshold mix changes: generate.sh PLACED.def BAD.def
set -euo pipefail
sed '/^COMPONENTS/,/^END COMPONENTS/ s/\(_ASAP7_75t_\)L\b/\1SL/' "$1" > "$2"
changed=$(grep -c '_ASAP7_75t_SL\b' "$2")
echo "all_slvt: $changed components name an SLVT cell in $2"
