#!/bin/sh
# det_error[5] of the top's abstract moved 20 um north, off the die edge and under the block's own obstruction,
# where a chip route can no longer reach it
awk '
  /^  PIN det_error\[5\]$/ { inside = 1 }
  inside && $1 == "RECT" { $3 += 20; $5 += 20; $0 = "        " $0 }
  /^  END det_error\[5\]$/ { inside = 0 }
  { print }
' "$1" > "$1.buried" && mv "$1.buried" "$1"
