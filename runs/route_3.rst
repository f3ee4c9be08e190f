Slice route 3 and top route 2
=============================

Slice route 3 took the slice from synthesis to GDS with three changes from
slice route 2: a power grid through the macro channels, supply pins in
pieces, and clock mending in the tree stage. The RTL is the frozen one.
Its ECO stopped, so the slice went to fill from the routed database, and a
whole ``signoff run`` followed. Top route 2 tried the same tree stage at
the top and did not get past it.

Power grid
----------

The slice's north channels (between the count macros, 12 um wide) were
fed only from their south end. The plan kept M5 out of the channels with
obstructions while pdngen ran, and those obstructions also stopped the via
stack from the channel's M3 pair up to M6. The drop rose steadily up the
channel, from 2.5 mV at its mouth to 34.3 mV at the north edge, the same at
every x. The fix drops the obstructions. Two M5 pairs at the core pitch
now run through each channel, and the M3 pair reaches M6 at every M6
strap. This takes about 8 of the 93 M5 tracks of a channel, and the slice
routed with no overflow.

The slice's M6 supply pins are written in pieces of one M6 pitch
(10.8 um). The top's grid analysis feeds a block's current into the middle
of each pin shape, so one pin shape the width of the slice put each
slice's whole current on its centre line. At the top this read 45 mV at
each slice against 17 mV at the spine's own cells (top route 1, with the
bump feed of commit a5c6786).

.. list-table::
   :header-rows: 1

   * - static drop at the workload's power
     - slice route 2
     - slice route 3
   * - VDD
     - 4.92%, channel between the north count macros
     - 1.51%, replay-queue SRAM on the south edge
   * - VSS
     - 4.94%
     - 1.51%

The partition's share is 0.5%, so the rows stay open. The worst place is
now the corner around the replay queue (75, 4).

Clock tree
----------

The tree stage now runs the clock ECO's driver sizing and port-register
balancing before hold repair, with the latency read as the late arrival
without its 5% derate. The midway latency of the earlier ECO mixed the
slow and fast corners, which the repair stages load together. At the tree
stage the worst port register stood 40.4 ps from the mean on placement
parasitics. Sign-off read 73.7 ps at SS on the routed tree (90 of 338 port
registers over 62.5 ps), against 89.4 ps in slice route 2, and TT now
passes. The routed clock wires add what the estimate leaves out, and the
ECO round that would have measured them did not run.

ECO
---

The ECO's detailed route stopped 3 s in::

    [ERROR DRT-1231] Pin u_core.u_ops.failed_word\[52\]$_DFF_P_/D does not have access point

The net was not one that the ECO had changed. The slice now goes to fill
from its routed database, as the top does. The final summary's router count
(586) is that of the stopped ECO's report, which is newer than the route's.
Sign-off's own routing check passes with 0 markers.

Sign-off
--------

``signoff run signoff/rtx_slice.toml``: SIGNOFF FAIL, 26 checks passed,
slack and clocks failed on items that were not yet on the pending list,
ir open. They are on it now.

.. list-table::
   :header-rows: 1

   * - item
     - slice route 2
     - slice route 3
   * - setup, func SS
     - -5.5 ps (retire mask)
     - -2.1 ps (path selection)
   * - hold, FF
     - +4.2 ps
     - -1.1 ps (2 endpoints)
   * - clock-pin slew, TT
     - met
     - 64.6 ps on 3 pins
   * - port skew, SS
     - 89.4 ps
     - 73.7 ps
   * - IR drop, VDD and VSS
     - 4.92%, 4.94%
     - 1.51%, 1.51%
   * - cells
     - 40,614
     - 39,993

The hold and slew misses are what the ECO round fixed in slice route 2.

Cells by kind
-------------

``scripts/cell_breakdown.tcl`` on the final database against the
synthesized netlist (32,237 cells):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
   * - hold buffers
     - 4,280
     - 312.0
   * - repair buffers
     - 1,971
     - 207.8
   * - clock buffers
     - 780
     - 250.2
   * - clock dummy loads
     - 353
     - 43.9
   * - port buffers
     - 359
     - 26.7
   * - taps (not counted in cells)
     - 2,660
     - 77.6

Of the hold buffers, 1,907 sit between input ports and registers and 1,669
in front of SRAM inputs. The first come from the ports' minimum input
delay of 0 at the mean clock arrival, against port registers clocked late;
balancing those registers is the cause to work on. The second come from
the SRAMs' hold need at their pins.

Top route 2
-----------

The top ran the same tree stage, with a leaf cluster diameter of 15 um
instead of 25, the new grid (M8 and M9 pairs at 25 um), M7 pins 0.704 um
long and repair_design with a wire-length limit of 100 um. Hold repair at
the tree stage ran out of buffers::

    [INFO RSZ-0046] Found 6799 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4415 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst endpoints were scan inputs in the feedback steering and the
transmit merge (-85 to -104 ps before repair). The port balancing had
added 139 delay buffers, because its mean counted the slices' clock pins,
which stand for registers a whole tree further on; the slices are now left
out of it. Four more tree-stage runs took one change away at a time:

.. list-table::
   :header-rows: 1

   * - attempt
     - differs from top route 1 in
     - endpoints inside the 30 ps margin
   * - B
     - tree-stage mending, diameter 15, wire-length limit, grid, pins
     - 6,810
   * - C
     - wire-length limit, grid, pins, slice route 3 views
     - 7,269
   * - E
     - grid, pins, slice route 3 views
     - 7,221 (6,732 on the old views)
   * - F
     - slice route 3 views only (grid, pins and repair as in top route 1)
     - 6,910

Every one stopped at the buffer limit, F included, so none of the changes
is the cause. These runs used 6 or 7 threads and top route 1 another
count, so placement differs. Top route 1 got through with 1,193 hold
buffers. The margin of 30 ps puts about 7,000 endpoints into repair on
placement parasitics, so top route 3 repairs hold at the tree and
global-route stages with 15 ps (its sign-off kept 19.1 ps of the 30 in top
route 1).

Top route 3
-----------

With the hold margin at 15 ps the tree stage's hold repair inserted 3,860
buffers and finished (3,459 endpoints inside the margin). Global route read
+9.2 ps setup and +14.5 ps hold, and detailed routing left 0 markers. The
top went to fill from its routed database, and a whole ``signoff run``
followed on the slice route 3 views.

.. list-table::
   :header-rows: 1

   * - item
     - top route 1
     - top route 3
   * - setup, func SS
     - -5.2 ps on 6 endpoints
     - +9.3 ps
   * - hold
     - +19.1 ps
     - +3.2 ps (SS), +4.1 ps (FF)
   * - data pins over 320 ps
     - 74, worst 453 ps
     - 9, worst 372 ps
   * - clock-pin slew at TT
     - 153.2 ps on 28 pins
     - 110.4 ps on 39 pins
   * - port skew at SS
     - 63.0 ps
     - 99.9 ps (2 of 986 registers)
   * - IR drop, VDD and VSS
     - 6.67%, 6.71% (bump feed of a5c6786)
     - 2.27%, 2.13%
   * - M7.W.3 markers
     - 434
     - 0
   * - cells (without taps and fill)
     - 27,811
     - 22,413, of them 4,727 hold buffers

The worst drop is now in the spine's clock buffers, midway between M9
pairs, not at the slices. The flow's final timing (+14.5 ps setup, +2.6 ps
hold at FF) and sign-off's (+9.3 ps, +4.1 ps) differ by 5 ps in setup; the
flow reads one extraction for both corners with both loaded, and sign-off
extracts each corner and loads one at a time. The two were not compared
path by path. The record check failed on the cell area because this run was not
made with ``--record``. ``signoff run --only placement,size --record`` on
the same layout then wrote the new figures (3,403.5 um2 of cells) to
runs/signoff.csv.
