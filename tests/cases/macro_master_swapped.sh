#!/bin/sh
# one macro given another master in place, such as the other part's wide macro, which the floorplan
# check must refuse; the new master must have every pin that the layout connects
set -e
if [ $# -ne 4 ]; then
  echo "usage: $0 PLACED.def BAD.def WRAPPER MASTER" >&2
  exit 2
fi
sed -E "s/^( *- $3[./]u_macro )RM_IHPSG13_[A-Za-z0-9_]+ /\1$4 /" "$1" > "$2"
if cmp -s "$1" "$2"; then
  echo "$0: no macro of $3 found in $1, or it is a $4 already" >&2
  exit 1
fi
