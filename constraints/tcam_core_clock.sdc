# ============================================================================
# tcam_core_clock.sdc : functional period of the core clock
# ============================================================================

# The 1.3 GHz grade of release 3.0, in ps. Every constraint of the functional
# modes that follows the period (the clock, the reset pins' bound and the
# crossings' bound) is derived from this figure, and the project's scripts
# read the period from the clock that the constraints create.
set core_period 769.23
