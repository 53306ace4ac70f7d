#!/usr/bin/env bash
# ============================================================================
# doc_pictures.sh : scaled layout pictures for the documents
# ============================================================================
# Run after `make bank-pictures slice-pictures eco-pictures`, and `make
# slice-drop-map` for the drop picture, which needs the sign-off's analysis.
# Needs ImageMagick.
set -euo pipefail
cd "$(dirname "$0")/.."

mkdir -p doc/pictures
convert build/tcam_bank/place.png      -resize 1000x doc/pictures/tcam_bank_place.png
convert build/tcam_bank/congestion.png -resize 1000x doc/pictures/tcam_bank_congestion.png
convert build/tcam_slice/place.png     -resize 1000x doc/pictures/tcam_slice_place.png
convert build/tcam_bank/place.png      -resize 600x  doc/pictures/tcam_bank_small.png
convert build/tcam_bank/final.png      -resize 1000x doc/pictures/tcam_bank_final.png
convert build/tcam_slice/final.png     -resize 1000x doc/pictures/tcam_slice_final.png
cp      build/tcam_slice/floorplan.png                doc/pictures/tcam_slice_floorplan.png
convert build/tcam_slice/floorplan.png -resize 600x  doc/pictures/tcam_slice_small.png
convert build/tcam_bank/spares.png     -resize 1000x doc/pictures/tcam_bank_spares.png
convert build/tcam_slice/spares.png    -resize 1000x doc/pictures/tcam_slice_spares.png

# Release 2.1's top, after make eco
convert build/tcam_slice_eco/final.png      -resize 1000x doc/pictures/tcam_slice_2_1_final.png
cp      build/tcam_slice_eco/eco_spares.png               doc/pictures/tcam_slice_2_1_spares.png
convert build/tcam_slice_eco/eco_spares_west.png -resize 800x doc/pictures/tcam_slice_2_1_spares_west.png

if [ -f build/tcam_slice/drop_map.png ]; then
  cp build/tcam_slice/drop_map.png doc/pictures/tcam_slice_drop.png
else
  echo "doc_pictures: no build/tcam_slice/drop_map.png, tcam_slice_drop.png left as it is (make slice-drop-map)"
fi
