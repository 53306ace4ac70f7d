.. ===========================================================================
.. README.rst : GDS files that the mask comparison must judge
.. ===========================================================================

=======================
Mask comparison cases
=======================

These cases are made at each run from release 2.0's GDS of the top by
``make_bad.py``, and no GDS file is kept in the checkout. Most cases are
clips of 20 by 20 um around the lowest-named standard cell of the top, so
that each comparison takes a few seconds. The clip without any edit is the
reference of every case. ``make handoff-eco-bad`` compares each case with
the reference and fails unless each gives its verdict with the lines that
its row of ``cases.tsv`` names. The cases are listed in the following table.

============== ======= =============================================== ==========================================
Case           Verdict Content                                         Lines required in the log
============== ======= =============================================== ==========================================
moved_cell     fail    the standard cell moved by 0.216 um along its   ``FAIL`` on a base layer with an XOR
                       row                                             area, and the summary naming it
unreadable     fail    the first MiB of the whole GDS                  ``cannot be read``
no_top         fail    a GDS without any cell                          ``has no top cell``
unknown_layer  fail    a bar on layer 63/0, which the layer table of   ``FAIL`` on 63/0, ``not in the layer
                       the script does not hold                        table``
added_m3       pass    an M3 bar of 0.072 by 2 um in the top           M3 changed by the bar's own area, and
                                                                       ``1 layer changed`` in the summary
============== ======= =============================================== ==========================================

The bar is put where it adds area to M3, and its added area is written
into the required line, so the case also checks the XOR area itself.

With ``--standin FILE``, the script writes a whole copy of the GDS with one
such bar instead, which is the GDS of the stand-in ECO folder that
``make handoff-eco-standin`` builds.
