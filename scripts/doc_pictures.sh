#!/usr/bin/env bash
# ============================================================================
# doc_pictures.sh : scaled layout pictures for the documents
# ============================================================================
# Run after `make bank-pictures slice-pictures`, and `make
# slice-drop-map` for the drop picture, which needs the sign-off's analysis.
# Needs ImageMagick.
set -euo pipefail
cd "$(dirname "$0")/.."

mkdir -p doc/pictures
convert build/tcam_bank/place.png      -resize 1000x doc/pictures/tcam_bank_3_1_place.png
convert build/tcam_bank/congestion.png -resize 1000x doc/pictures/tcam_bank_3_1_congestion.png
convert build/tcam_slice/place.png     -resize 1000x doc/pictures/tcam_slice_3_1_place.png
convert build/tcam_bank/place.png      -resize 600x  doc/pictures/tcam_bank_3_1_small.png
convert build/tcam_bank/final.png      -resize 1000x doc/pictures/tcam_bank_3_1_final.png
convert build/tcam_slice/final.png     -resize 1000x doc/pictures/tcam_slice_3_1_final.png
cp      build/tcam_slice/floorplan.png                doc/pictures/tcam_slice_3_1_floorplan.png
convert build/tcam_slice/floorplan.png -resize 600x  doc/pictures/tcam_slice_3_1_small.png
convert build/tcam_bank/spares.png     -resize 1000x doc/pictures/tcam_bank_3_1_spares.png
convert build/tcam_slice/spares.png    -resize 1000x doc/pictures/tcam_slice_3_1_spares.png
convert build/tcam_bank/gates.png      -resize 1000x doc/pictures/tcam_bank_3_1_gates.png
convert build/tcam_bank/gates.png      -crop 700x110+480+310 +repage -scale 200% doc/pictures/tcam_bank_3_1_gates_detail.png

# Releases 3.0 and 3.1 write their own names. The pictures of release
# 2.0's levels (tcam_bank_*.png and tcam_slice_*.png without a release) and
# of release 2.1's top (tcam_slice_2_1_*.png) were written by this script
# at those releases' commits, and those that a document names are kept.

if [ -f build/tcam_slice/drop_map.png ]; then
  cp build/tcam_slice/drop_map.png doc/pictures/tcam_slice_3_1_drop.png
else
  echo "doc_pictures: no build/tcam_slice/drop_map.png, tcam_slice_3_1_drop.png not written (make slice-drop-map)"
fi
