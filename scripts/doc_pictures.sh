#!/usr/bin/env bash
# ============================================================================
# doc_pictures.sh : scaled layout pictures for the documents
# ============================================================================
# Run after `make bank-pictures slice-pictures`. Needs ImageMagick.
set -euo pipefail
cd "$(dirname "$0")/.."

mkdir -p doc/pictures
convert build/tcam_bank/place.png      -resize 1000x doc/pictures/tcam_bank_place.png
convert build/tcam_bank/congestion.png -resize 1000x doc/pictures/tcam_bank_congestion.png
convert build/tcam_slice/place.png     -resize 1000x doc/pictures/tcam_slice_place.png
convert build/tcam_bank/place.png      -resize 600x  doc/pictures/tcam_bank_small.png
convert build/tcam_bank/final.png      -resize 1000x doc/pictures/tcam_bank_final.png
convert build/tcam_slice/final.png     -resize 1000x doc/pictures/tcam_slice_final.png
convert build/tcam_slice/final.png     -resize 600x  doc/pictures/tcam_slice_small.png
