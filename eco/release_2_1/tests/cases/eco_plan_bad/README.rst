ECO plan and splice bad cases
=============================

``make eco-bad`` runs both checks of the ECO stage on a fault each, and
each must fail on its own fault.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Must fail with
   * - ``wrong_index.sed``
     - The plan's CONTROL decode reads address bit 3 in place of bit 2.
     - ``FAIL differs`` at a response register
   * - spliced net missing
     - One touched net is cut out of the scratch DEF.
     - ``not in the scratch DEF``
