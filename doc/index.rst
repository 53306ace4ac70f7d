.. ===========================================================================
.. index.rst : list of the design documents
.. ===========================================================================

==============================
Haleakala-TCAM documents
==============================

Haleakala-TCAM is the ternary classifier slice of a 51.2 Tb/s switch, built
in ASAP7 at 1.3 GHz (release 3.0). Its documents are the following.

.. toctree::
   :maxdepth: 1

   specification
   interface
   budgets
   pin_plan
   integration
   design_review
   release_notes
