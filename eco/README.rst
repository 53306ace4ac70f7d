.. ===========================================================================
.. README.rst : scripts and patches of earlier ECO releases
.. ===========================================================================

===================
Earlier ECO stages
===================

Two releases were made as ECOs of a routed top: release 1.1, a functional
ECO of release 1.0 that added the action-row error log, and release 2.1, a
metal-only ECO of release 2.0 that added the table lock, the error summary
and REVISION. Later base layouts folded both into the RTL, so no current
layout needs their stages. Their patches, layout scripts, make includes,
checks and sign-off configurations are kept here as they stood at their
release commits, with each file at its path in that commit below the
release's folder. They are outside the build and continuous integration,
and they run only from a checkout of the commit given in the following
table, where they stand at their own paths.

=========== =============== ============ ============================
Folder      Release         Runs at      Make target at that commit
=========== =============== ============ ============================
release_1_1 1.1 (ECO of     5448305      ``make signoff`` (ECO top
            1.0)                         ``tcam_slice_eco``)
release_2_1 2.1 (metal-only e78e18b      ``make signoff`` (ECO top
            ECO of 2.0)                  ``tcam_slice_eco``)
=========== =============== ============ ============================
