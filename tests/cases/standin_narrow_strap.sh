#!/bin/sh
# the VSS strap of the top's abstract at x = 1451.84 narrowed to 1 um, too narrow for a TopVia2 of the chip's grid
sed -i '/^  PIN VSS$/,/^  END VSS$/ s/^\( *RECT  *\)1450\.74 \([0-9.]*\) 1452\.94 /\11451.34 \2 1452.34 /' "$1"
