# ============================================================================
# missing_arc.sed : key_data[0] loses its setup arc
# ============================================================================

/pin("key_data\[0\]")/,/^    }$/ s/timing_type : setup_rising;/timing_type : setup_falling;/
