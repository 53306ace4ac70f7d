.. ===========================================================================
.. README.rst : used-spare lists that the spare list must refuse
.. ===========================================================================

==================
Used-spare cases
==================

``used_spares.tsv`` lists three spare cells of the APB area of release
2.0's top, in the form that the ECO stage writes, with each pin named with
the net that it has in release 2.0. It is good on release 2.0's own DEF,
and it is also the used list of the stand-in ECO folder.

``make_bad.py`` writes the cases at each run from that list and release
2.0's DEF, with a table of the line of ``spare_use_list.py`` and the fault
that must be named below it. ``make handoff-eco-bad`` runs the list on each
case against release 2.0's spare list and DEF. The cases are listed in the
following table.

=========== ======= ================================================ =================================
Case        Verdict Content                                          Line of the check
=========== ======= ================================================ =================================
good        pass    the list as it is                                ``pass  used cells``
wrong_net   fail    the first listed pin named with the net of       ``FAIL  used cells``, naming the
                    another listed pin                               pin and both nets
not_spare   fail    a logic cell of the top added to the list with   ``FAIL  used cells``, naming the
                    its own nets                                     cell
unlisted    fail    a copy of the DEF in which an unused spare's     ``FAIL  rewired pins``, naming
                    input is moved from its group's low tie to the   the pin and both nets
                    high one
=========== ======= ================================================ =================================
