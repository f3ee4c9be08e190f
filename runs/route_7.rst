Route 7
=======

Route 7 went after the misses that routes 5 and 6 left in the clocks
check at both levels (clock-pin slew at TT, the top's port-register skew),
the top's M4.W.3 markers at the slice copies, and a hold miss that its own
first ECO round made. It ran in copies of the repository: the slice from
route 5's scan database (the slice grid as it was before commit 9b2a573),
the top from route 6's scan database on route 5's slice views, each at 6
threads, with the tree-stage and ECO scripts of commits a8ef993 and b62db52.
Its judgements are ``signoff run --only clocks,slack,electrical`` on each
trial database, each with its own ``--out``. They are not a clean run.

Leaf buffers far from their registers
-------------------------------------

Route 5's slice read 68.2 ps of clock-pin slew at TT on 10 count-holder
registers. Their leaf net ran 71 um, 35 um of it on M2 and 29 um on M3,
from a BUFx16f at (56.7, 87.6) um to registers at x = 105 to 111 um. The
tree builder had left that buffer there: on route 5's tree-stage database
13 leaf buffers of the count holders' gated trees stood 41 to 80 um from
their nearest register. The builder assigns each register to a tap of its
H-tree for one gated net, and where the registers of one gated net are
clumped unevenly (the 128 holder registers of one count row), it gives
some taps registers from the far side of the tree. The tree stage's
estimate of those nets had read under 52 ps, so it only split them, and
the split copies hung on the drivers' outputs, which lengthened the wire.
At the top the same held for the path-table way registers (82.2 ps at TT,
one leaf driving 12 way registers over 89 um of wire) and for one intake
register 110 um from the other loads of its leaf, beside a sibling leaf.

The tree stage now, straight after the tree builder, moves each register
to the nearest leaf buffer on the same input net as its own leaf where
that is more than 10 um nearer, and then moves every leaf buffer (and the
builder's dummy loads on it) onto the centre of its registers, twice
(``centre_leaf_buffers`` in ``flow/clock_eco.tcl``). On route 5's slice
placement 137 registers changed leaf and leaf buffers moved 1,521 um in
all; the farthest register from its leaf buffer went from 80 to 33 um, and
no leaf driver was slow any more, so the tree stage split nothing (8 splits
before). At the top 236 registers changed leaf and 2 leaf drivers were
split instead of 4.

Which registers are port registers
----------------------------------

The top's port skew was 88.5 ps at SS on ``tx_sent[6]``, which the tree
stage and the ECO had never balanced: their search for port registers
followed only buffers and inverters from the ports and found 227, where
sign-off counts 986. ``tx_sent`` reaches its output through an enable
mux. The search now follows any logic and stops at registers, macros and
blocks. It finds 1,474 registers at the top and 716 in the slice
(sign-off: 986 and 338), a superset, so a few more registers than needed
are held in the window. The tree stage then moved 16 port registers up,
gave 16 a branch and added 166 delay buffers at the top.

Reading the constraints defines the sign-off helper's own
``mean_clock_arrival``, which replaced the flow's procedure of the same
name once the tree-stage script was sourced before the constraints were
read (the trial stopped on it). The flow's procedure is now
``own_register_mean_arrival``.

The top's ECO hold miss
-----------------------

After one ECO round the top read -4.6 ps of hold at FF, on one scan path
(``samples_accepted[8]`` to ``samples_accepted[6]/SI``). The ECO had given
``samples_accepted[6]`` a delay buffer to bring it into the port window,
and its hold repair had judged that buffer's new nets without extracted
parasitics. A second round on the first round's extraction added 4 hold
buffers, routed clean and read +5.3 ps at sign-off. The top now takes two
ECO rounds (``fill_input_kindia_rtx`` in the Makefile).

M4.W.3 at the replay-queue SRAM
-------------------------------

Route 6's top drew 348 M4.W.3 markers (an M4 shape's vertical width may
not be an even multiple of 24 nm) at the slice copies' replay-queue SRAM.
Each is the M4 of a via from the slice grid's 0.312 um M5 pairs to the
macro's M4 supply pins: with three or more cuts across the pair pdngen
draws that M4 as the whole crossing, 0.312 by 0.096 um, and the macro's
own layout is empty, so the 96 nm shape stands alone. With two cuts
(``-max_columns 2``, commit 9b2a573) it is 0.104 by 0.024 um, as under
the 0.12 um pairs of the release run, which drew no marker. This was read
on the power-grid stage's database (the via's shapes), not yet through a
routed GDS; route 7's trials still had the old grid.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice, route 5
     - slice, route 7
     - top, route 6
     - top, route 7
   * - setup slack at SS
     - +10.4 ps
     - +9.8 ps
     - +9.4 ps
     - +16.7 ps
   * - hold slack at FF
     - +0.5 ps
     - +5.1 ps
     - +5.4 ps
     - -4.6 ps after one ECO round, +5.3 ps after two
   * - clock-pin slew at TT (limit 60 ps)
     - 68.2 ps, 10 pins over
     - 29.9 ps
     - 82.2 ps, 13 pins over
     - 58.1 ps; 40.7 ps with the ECO's split
   * - port-register skew (limit 62.5 ps)
     - 38.1 ps at SS
     - 38.9 ps at SS
     - 88.5 ps at SS, 4 registers over
     - 50.4 ps at SS
   * - data slew and capacitance
     - pass
     - pass
     - pass
     - pass
   * - hold buffers (tree stage, global route, ECO)
     - 4,644, 753, 21
     - 4,603, 745, 15
     - 3,902, 752, 53
     - 4,190, 589, 42 and 4
   * - cells after the ECO
     - 40,987
     - 40,926
     - 23,001
     - 23,313 (23,319 with the ECO's split)

Sign-off logs: clocks, slack and electrical pass at both levels (the
slice's ``--out`` on route 5's placement, the top's after its second ECO
round); the only failures there were the pending rows for these checks,
which route 7 made stale, and which commit b62db52 removed.

The top's last slow clock pin
-----------------------------

With two ECO rounds the top's worst clock pin read 58.1 ps at TT, 1.9 ps
inside the limit, behind a leaf BUFx16f (``clkbuf_4_0__f__14642_``, path-table
way registers) that the ECO could only leave as it was, since it sized
clock drivers and did not split them. The first of two ECO rounds may now
split such a driver (``eco_clock_splits`` in the top's settings), since the
second round sees the split nets extracted. On the same routed top the first
round split that one driver, added 47 hold buffers and routed clean; the
second added 4 hold buffers and changed no clock. Sign-off then read
40.7 ps at TT (the flow's own figure at SS went from 62.6 to 46.3 ps),
port skew 50.3 ps at SS, setup +16.2 ps and hold +5.3 ps, and passed
clocks, slack and electrical.

Flat timing
-----------

``scripts/signoff_flat_timing.sh`` on route 7's top (after the ECO's
split) with the slice whose views that top was built on (route 5's, its
sign-off netlist and parasitics) passed: setup +13.8 ps at SS, hold
+0.2 ps at FF, in func and shift. Run against route 7's slice instead,
whose clock tree differs from the views the top was timed with, it read
-6.7 ps on 1 slice-to-top path; that pairing is not a design, and it is
not taken.

What is left
------------

- Flat hold passed by 0.2 ps on route 5's slice. Route 7's slice holds
  +5.1 ps alone, so the next clean run should read more margin flat.
- Neither trial ran the IR, DRC or power checks; the slice grid's new
  vias and the IR drop of the replay-queue SRAM wait for the clean run.
