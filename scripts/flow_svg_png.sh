#!/bin/bash
# ============================================================================
# flow_svg_png.sh
# Placement picture from SVG to a small PNG
# ============================================================================
#
# usage: scripts/flow_svg_png.sh IN.svg OUT.png [WIDTH]

set -euo pipefail

svg=$1
png=$2
width=${3:-800}

[ -s "$svg" ] || { echo "flow_svg_png: $svg missing or empty" >&2; exit 1; }

if command -v rsvg-convert >/dev/null; then
    rsvg-convert --width "$width" --keep-aspect-ratio --background-color white "$svg" -o "$png"
elif command -v convert >/dev/null; then
    convert -background white -density 72 "$svg" -resize "${width}x" "$png"
else
    echo "flow_svg_png: neither rsvg-convert (librsvg2-bin) nor convert (imagemagick) found" >&2
    exit 1
fi

[ -s "$png" ] || { echo "flow_svg_png: $png not written" >&2; exit 1; }
echo "flow_svg_png: $png"
