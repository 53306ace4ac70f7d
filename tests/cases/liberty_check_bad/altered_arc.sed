# ============================================================================
# altered_arc.sed : key_data[0] hold at 999 ps for rising data
# ============================================================================

# The first value of the first table after the hold arc's type is the
# rising constraint at zero clock and data transition, which the check reads.
/pin("key_data\[0\]")/,/^    }$/ {
  /timing_type : hold_rising;/,/values(/ s/values("[-0-9.]*/values("999/
}
