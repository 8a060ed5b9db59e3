#!/bin/sh
# the line-buffer macro turned a quarter (R90, DEF W), which the floorplan check must refuse
set -e
if [ $# -ne 2 ]; then
  echo "usage: $0 PLACED.def BAD.def" >&2
  exit 2
fi
sed -E 's/^( *- u_linebuf[./]u_macro RM_IHPSG13_[A-Za-z0-9_]+ .*\)) (N|S|FN|FS) ;/\1 W ;/' "$1" > "$2"
if cmp -s "$1" "$2"; then
  echo "$0: no line-buffer macro found in $1" >&2
  exit 1
fi
