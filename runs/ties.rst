=================
Shared tie cells
=================

Every IHP flop has a reset pin, so each register without a reset has its
RESET_B tied high. The SRAMs add about 200 tied inputs a bank (A_BM and the
BIST pins). The stock tie repair in the floorplan gives every one of these
loads a cell of its own, and the repair after global placement then merges
some of them by neighbourhood.

Cause
=====

Run ``ties-stock`` (LANES = 4, stock repair) inserted one cell per load in the
floorplan, 7,927 tiehi and 2,125 tielo cells, of which the repair after global
placement removed 6,158 whose loads a neighbour could serve. The run record
of that placement reads::

                                  instances       area um2
  cells                               78248        1373192
  ties                                 3886          28203

Fix
===

The stock repair is skipped (SKIP_REPAIR_TIE_FANOUT = 1) and
``flow/ties.tcl`` shares the ties in two passes. After the floorplan the loads
are grouped by name, eight to a cell, so that the bits of one register share
a cell during global placement. After the last global placement they are
grouped again by place, along a snake of 20 um stripes, and a group is closed
at eight loads or at a load more than 60 um from its first one. Each cell is
put at the middle of its loads and marked dont_touch, because the repair would
otherwise merge or buffer the shared nets. On the 6,514 tiehi loads of
LANES = 3 a reach of 40 um gave 1,457 cells, 60 um 1,079 and 80 um 959,
against 815 at eight loads each, so 60 um was kept.

Results
=======

Both runs start from the same netlist (LANES = 4, 7,927 tiehi and 2,117 tielo
loads) and end at detailed placement.

================  ===========  ===========  =============  ================
run               tie cells    instances    cell area um2  utilization
================  ===========  ===========  =============  ================
ties-stock        3,886        78,261       1,373,192      56.2%
lanes-4           1,601        75,865       1,355,239      55.8%
================  ===========  ===========  =============  ================

The instance count falls by 2,396. The repair after placement still counts a
few hundred of the shared ties as holding too many pins or too much wire and
leaves them as they are (the message is quoted in the tools' notes). The tie
cells carry no capacitance or slew limit in the slow Liberty, so this was not
pursued further.

A later change puts a group that ties macro pins just outside the macro's
keep-out on the side the pins face, and moves the second pass behind the last
global placement. Before that, such cells were legalized across the top bank
and their nets ran round its west end.
