.. ===========================================================================
.. pin_plan.rst : pin groups of the top and the bank
.. ===========================================================================

=========================
Haleakala-TCAM pin plan
=========================

1 Top level
===========

1.1 Pin groups
--------------

``tcam_slice`` is 639.954 x 285.120 um and has 1,613 signal pins in five
groups, placed along the data flow. The key arrives from the parser on the
west edge and the result leaves for the consumer on the east edge. The
header-vector bus enters on the north edge and leaves on the south edge,
straight below. The clocks, resets, APB port and scan ports share the west
end of the south edge. The supply pins are given in section 3.

The groups are given in the following table, taken from the final DEF of
run ``S13``. Positions are in um
from the south-west corner of the outline to the pin centre, measured along
the edge. Each group runs west to east or south to north in the order of its
ports, with bit 0 of each bus first. The position of every pin is listed in
the pin table of the hand-off views, written by ``make handoff``.

===== ===================== ==== ===== ============= =========== ===========
Edge  Group                 Pins Layer Pitch, um     Start       End
===== ===================== ==== ===== ============= =========== ===========
North header vector in      640  M7    0.896         x = 59.984  x = 632.528
                                       (14 tracks)
South header vector out     640  M7    0.896         x = 59.984  x = 632.528
South clocks, resets, APB   112  M5    0.48          x = 2.988   x = 56.268
      and scan                         (10 tracks)
West  key                   137  M6    0.256         y = 126.608 y = 161.424
                                       (4 tracks)
East  result                84   M6    0.256         y = 133.392 y = 154.640
===== ===================== ==== ===== ============= =========== ===========

Each pin is a rectangle at the edge, with its long side across the edge:
0.032 x 0.070 um on M7, 0.024 x 0.084 um on M5 and 0.070 x 0.032 um on M6.

1.2 Header vector
-----------------

``hv_in[i]`` stands on the north edge at x = 59.984 + 0.896 i um, and
``hv_out[i]`` stands on the south edge at the same x, directly below it.
Bit 0 is therefore at the west end of both edges and bit 639 at the east
end. The bus runs from the ingress pipeline in the north to the traffic
manager in the south. Each bit is registered in the north band beside its
``hv_in`` pin, runs straight south on M7 over the banks and the spine, and
is registered again beside its ``hv_out`` pin, so no bit runs along an edge.
The banks route nothing above M5, and at one M7 track in 14 the bus leaves
room for the via stacks of the supply grid. On the south edge the bus starts
3.716 um east of the last pin of the south-west group.

1.3 South-west group
--------------------

The APB completer, its synchronizers and the reset synchronizers stand at
the west end of the south band, beside these pins. ``clk`` enters at the
corner, and its trunk runs up the west margin to the spine. Chains 0 to 7
finish through the south header-vector station from east to west, so every
chain ends beside its ``scan_out`` pin. The nominal pitch is 0.48 um, and
each pin stands on the M5 track nearest its slot, so single steps run from
0.384 to 0.576 um.

The ports of the group are given in the following table, in order from west
to east (run ``S13``).

=============== ===== ==== =========== ===========
Port            Dir   Pins From x, um  To x, um
=============== ===== ==== =========== ===========
``clk``         in    1    2.988
``rst_n``       in    1    3.468
``apb_pclk``    in    1    3.948
``apb_presetn`` in    1    4.428
``apb_psel``    in    1    4.908
``apb_penable`` in    1    5.388
``apb_pwrite``  in    1    5.868
``apb_paddr``   in    12   6.348       11.628
``apb_pwdata``  in    32   12.108      26.988
``apb_pstrb``   in    4    27.468      28.908
``apb_pprot``   in    3    29.388      30.348
``apb_prdata``  out   32   30.828      45.708
``apb_pready``  out   1    46.188
``apb_pslverr`` out   1    46.668
``scan_en``     in    1    47.148
``scan_mode``   in    1    47.628
``scan_in``     in    9    48.108      51.948
``scan_out``    out   9    52.428      56.268
=============== ===== ==== =========== ===========

1.4 Key and result
------------------

The key port register stands beside the west pins and the result registers
beside the east pins, so the wire between pin and register is a few microns
long, as the key and result budgets require (Haleakala-TCAM timing budgets,
section 2). Both groups are centred on the spine, whose centre line is at
y = 144.045 um. The centre of each group is at y = 144.016 um.

The ports of both groups are given in the following table, in order from
south to north (run ``S13``).

===== ============== ===== ==== =========== ===========
Edge  Port           Dir   Pins From y, um  To y, um
===== ============== ===== ==== =========== ===========
West  ``key_valid``  in    1    126.608
West  ``key_data``   in    120  126.864     157.328
West  ``key_tag``    in    16   157.584     161.424
East  ``res_valid``  out   1    133.392
East  ``res_hit``    out   1    133.648
East  ``res_error``  out   1    133.904
East  ``res_rule``   out   9    134.160     136.208
East  ``res_action`` out   56   136.464     150.544
East  ``res_tag``    out   16   150.800     154.640
===== ============== ===== ==== =========== ===========

2 Rule bank
===========

2.1 Pin group
-------------

``tcam_bank`` is 300.024 x 127.440 um. Its 206 signal pins form one group
in the middle of the spine edge, which is the south edge in the bank's own
frame. Every slot of the top therefore sees its ports face the broadcast
station and the merge at the spine centre.

The group is given in the following table, in the bank's frame, taken from
the final DEF of run ``S13``.

===== ========= ==== ===== ============= =========== ===========
Edge  Ports     Pins Layer Pitch, um     Start       End
===== ========= ==== ===== ============= =========== ===========
South all       206  M5    0.24          x = 120.012 x = 179.772
                           (5 tracks)
===== ========= ==== ===== ============= =========== ===========

The pin placer sets the order inside the group for the shortest wires, so
the buses are interleaved and not in bit order. Where an M5 supply strap
reaches the edge, the step widens to 0.72 um, 22 times in the group. The
group is 60 um wide, wider than the 49.2 um of the Haleakala-TCAM design
specification, section 5.5, because the straps take some of its slots.

The span of each port is given in the following table (run ``S13``). The
position of each bit is in the pin table of the hand-off views.

=============== ===== ==== =========== ===========
Port            Dir   Pins From x, um  To x, um
=============== ===== ==== =========== ===========
``clk``         in    1    147.372
``rst_n``       in    1    157.692
``req_op``      in    2    135.132     136.092
``req_data``    in    128  120.012     179.772
``req_table``   in    2    138.492     138.732
``req_subword`` in    4    144.732     147.132
``req_row``     in    8    136.332     162.012
``req_word``    in    2    138.972     161.532
``rsp_hit``     out   1    161.292
``rsp_rule``    out   7    157.932     161.052
``rsp_rdata``   out   32   139.212     160.332
``scan_en``     in    1    149.292
``scan_mode``   in    1    149.532
``scan_in``     in    8    144.012     150.012
``scan_out``    out   8    150.252     155.292
=============== ===== ==== =========== ===========

2.2 Slots
---------

The upper banks stand in R0 and the lower banks in MX, which mirrors y
alone. The order of the pins along the spine is therefore the same in every
slot, and each group lies about 155 um from the centre of the column gap
(x = 310.068 um), where the broadcast station and the merge stand.

The slots are given in the following table, in the top's frame (run
``S13``). The origin is the lower-left corner of the placed bank.

=========== ========== ====== ================== =========== =========== ===========
Instance    Slot       Orient Origin, um         Pin edge    Pins from x To x
=========== ========== ====== ================== =========== =========== ===========
``u_bank0`` north-west R0     (5.184, 152.550)   y = 152.550 125.196     184.956
``u_bank1`` north-east R0     (314.928, 152.550) y = 152.550 434.940     494.700
``u_bank2`` south-west MX     (5.184, 8.100)     y = 135.540 125.196     184.956
``u_bank3`` south-east MX     (314.928, 8.100)   y = 135.540 434.940     494.700
=========== ========== ====== ================== =========== =========== ===========

3 Supply pins
=============

The supply pins of both levels are straps of their own grids. They are
given in the following table (run ``S13``). Positions are strap centres, in
each level's own frame.

============== ===== ========= ================= ============== ================ ================
Level          Layer Width, um Pitch a rail, um  Straps         VDD, um          VSS, um
============== ===== ========= ================= ============== ================ ================
``tcam_slice`` M9    3.0       8.0               80 VDD, 79 VSS x = 5.0 to 637.0 x = 9.0 to 633.0
``tcam_bank``  M5    0.12      2.7               111 each       x = 0.492 to     x = 0.300 to
                                                                297.492          297.300
============== ===== ========= ================= ============== ================ ================

The top's M9 straps run the full height of the outline, and the hand-off
LEF gives them alone as its supply pins. Their feed from the chip is
described in the Haleakala-TCAM integration datasheet, section 2. In the
bank, 56 straps of each rail run the full height at 5.4 um, and the 55
between them stop at y = 35.74 um, over the logic strip alone. The top's
via stacks land on these straps from its M8 mesh. The bank's abstract gives
each strap as the 1.6 um pieces under the top's M8 straps, centred at
7.495 um plus multiples of 8 um from the bank's spine edge on VDD and at
3.495 um plus multiples of 8 um on VSS, 1,061 and 1,172 pieces in all. The
rest of each strap lies in the abstract's M5 obstruction, because the top's
drop analysis draws a pin shape's current at its centre.
