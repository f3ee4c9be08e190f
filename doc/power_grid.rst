Kindia-RTX power grid
=====================

The block has one supply domain (VDD and VSS) and a grid at each level. A
slice's grid takes the current from its M6 supply pins down to its cells and
SRAMs. The top's grid brings the current from the bump array on M9 down
through M8 and M7 to the slices' M6 pins, and on down to the spine's own
cells and path-table SRAMs. Both grids are drawn by pdngen in the grid stage
of the flow (``flow/rtx_slice/pdn.tcl`` and ``flow/kindia_rtx/pdn.tcl``, with
pitches from each level's ``settings.tcl``). Signal routing stops at M6 in a
slice and at M7 at the top, so M8 and M9 carry power only.

Drop is given as a share of 0.7 V, the supply of the TT corner at which the
``signoff`` power and ir checks run. Every figure below names the run that
made it. Where a grid has changed since its last run, the figure for the new
grid is marked not yet measured.

Slice grid
----------

The slice core is 130.68 um square. M5 runs north to south and M6 east to
west, as in the kit's layer directions.

.. list-table:: Slice straps (per rail)
   :header-rows: 1

   * - layer
     - width (um)
     - spacing in pair (um)
     - pitch (um)
     - where
   * - M1, M2
     - 0.018
     -
     - 0.54 (a rail at every row boundary, alternating)
     - every row
   * - M3
     - 0.09
     - 0.054
     - 45.44 (one macro pair and its channel)
     - three pairs the full height of the core, two of them down the
       middle of the macro channels (x = 63.6 and 109.0 um)
   * - M4
     -
     -
     -
     - the SRAMs' own supply stripes only
   * - M5
     - 0.12
     - 0.072
     - 5.4
     - the whole core, channels included
   * - M5 (replay-queue SRAM)
     - 0.12
     - 0.072
     - 1.08
     - over ``fakeram7_64x28`` only
   * - M6
     - 0.288
     - 0.096
     - 10.8
     - the whole core, 13 straps, which are the supply pins

The M6 straps are the slice's supply pins. They are cut into pieces of one
M6 pitch (10.8 um), 169 per rail, because the top's grid analysis feeds a
block's current into the middle of each pin shape. A single pin the width of
the slice put each slice's whole current on its centre line, which read
45 mV at each slice against 17 mV at the spine's cells in top route 1. The M6 pitch is twice the kit's, which leaves the buses between
the pins and the logic band nine tenths of the M6 tracks. Two M5 pairs at
the core pitch run through each 12 um macro channel and take about 8 of its
93 M5 tracks.

.. list-table:: Slice connections
   :header-rows: 1

   * - layers
     - cuts at a crossing (slice route 3)
     - ohm per cut
   * - M1 to M2 (rails)
     - V1, one row along the rail
     - 17.2
   * - M2 to M5 (rail to strap)
     - stack of V2 (1 x 3), V3 (1 x 2), V4 (1 x 2)
     - 17.2, 17.2, 11.8
   * - M2 to M3 (rail to channel pair)
     - V2, 1 x 2
     - 17.2
   * - M3 to M6 (channel pair to pin)
     - stack of V3 (5 x 1), V4 (5 x 1), V5 (1 x 2)
     - 17.2, 11.8, 11.8
   * - M4 to M5 (SRAM stripe to strap)
     - V4, 1 x 2
     - 11.8
   * - M5 to M6 (strap to pin)
     - V5, 1 x 2
     - 11.8

Since commit 873d098 the replay-queue SRAM has a grid of its own. The macro
is 6 um tall, so only one M6 pair crosses it, and in slice route 3 the core's
M5 pairs gave it two VDD and three VSS crossings with that pair. Its own M5
pairs at a fifth of the core pitch give it 14 crossings a rail (grid stage of
commit 873d098). That grid is also drawn without a halo, because with the
placement halo the core's pairs stopped at the halo's edge and pdngen dropped
their vias to the first row's rail (PDN-0195). Its effect on the drop has not
been measured yet.

Top grid
--------

The die is 317.844 x 279.99 um. M7 and M9 run north to south, M6 and M8
east to west.

.. list-table:: Top straps (per rail)
   :header-rows: 1

   * - layer
     - width (um)
     - spacing in pair (um)
     - pitch (um)
     - where
   * - M1, M2
     - 0.018
     -
     - 0.54
     - the spine's rows (the rows in the channel between the slices are cut
       back to the spine)
   * - M5
     - 0.12
     - 0.072
     - 5.4
     - the spine, 9 straps
   * - M3
     - 0.09
     - 0.054
     - two pairs
     - the row ends on each side of the path-table SRAM column, the whole
       spine's height (commit cd53fcd)
   * - M6
     - 0.288
     - 0.096
     - 10.8
     - the spine
   * - M7
     - 0.544
     - 0.16
     - 10.8
     - the whole die, 30 straps, down to the slices' M6 pins
   * - M8
     - 1.9 (top route 3: 1.6)
     - 1.2 (top route 3: 2.0)
     - 12.5 (top route 3: 25)
     - the whole die
   * - M9
     - 1.9 (top route 3: 1.6)
     - 1.2 (top route 3: 2.0)
     - 12.5 (top route 3: 25)
     - the whole die, the block's supply pins

The rows beside the path-table SRAMs begin and end in the macros' halo. The
M5 strap at x = 169.0 um falls in the halo, short of the rows, so the row
starts at x = 169.3 um were fed from the strap at x = 174.4 um through 5 um
of M1 and M2 rail. Two BUFx16f of the ungated clock tree's root stood at
one of them in the closure run and read the top's worst drop, 14.4 mV
(2.06%, against the top's 1.9%). Commit cd53fcd adds an M3 pair at the row
ends on each side of the SRAM column (x = 148.2 and 169.3 um), joined to
the rails (M2 to M3) and to the M6 straps (M3 to M6), as the slice's channel
pairs are.

Commit 8f051c0 doubled the M8 and M9 pairs to four a bump pitch and widened
them towards the deck's 2 um limit. The offsets are taken modulo the pitch,
so the pairs start at the core's edge and one pair stays under every
bump. No run has used this grid yet.

.. list-table:: Top connections
   :header-rows: 1

   * - layers
     - cuts at a crossing (top route 3)
     - ohm per cut
   * - M1 to M2, M2 to M5, M5 to M6 (spine)
     - as in the slice
     - as in the slice
   * - M4 to M5 (path-table SRAM stripes)
     - V4, 1 x 2
     - 11.8
   * - M2 to M3, M3 to M6 (row-end pairs, commit cd53fcd)
     - as in the slice
     - as in the slice
   * - M6 to M7 (spine straps and slice pins)
     - V6, 4 x 7 at a cut pitch of 0.078 um
     - 8.2
   * - M7 to M8
     - V7, 21 x 7
     - 8.2
   * - M8 to M9
     - V8, 14 x 14 at a cut pitch of 0.114 um (at most 8 x 8 since
       commit 8f051c0)
     - 6.3

The cut pitches on V6 and V8 are wider than pdngen's default, because the
kit's deck wants more room between those cuts. The grid stage sets a
resistance on M8 and M9 with ``set_layer_rc``, since the kit gives them none
and ``check_power_grid`` needs one. Sign-off ignores those values and uses
its own.

Bumps
-----

The grid stage places a VDD and VSS checkerboard at 50 um pitch, centred on
the die, and writes it to ``bumps.txt`` in the build folder. The die takes
six columns and five rows, 15 bumps a rail. VDD sits where the row and
column numbers add up to an even number, starting with VDD at the south-west
bump (33.922, 39.995). Same-rail bumps are 100 um apart along a row or a
column and 71 um apart on the diagonal. The integration notes give the whole
map.

The kit has no bump view, so the pad is taken as 16 um square (an
estimate). ``signoff/kindia_rtx_bumps.tcl`` writes the ir check's feed
points, ``signoff/kindia_rtx.bumps.toml``, from the grid database and the
bump list. Each bump feeds the M9 straps of its own rail under its pad, over
the whole pad, in squares as wide as the strap, because the solver has nodes
only where vias land and a single point at the bump's centre can miss them
all. The script fails if any bump has no strap of its rail under it. The
file now holds 135 points a rail (nine 1.9 um squares per bump), generated
from the 8f051c0 grid. Top route 3 ran with 150 points a rail (ten 1.6 um
squares).

Current and budget
------------------

The currents below come from the ``signoff`` power check on
``test=workload`` at TT, the peak-load run, with I = P / 0.7 V. The top
counts each slice at the power of the slice's own run. The SRAM figures are
estimates. The check takes each SRAM's power from the kit's Liberty and adds
the per-macro estimate of the limits file on top (1.5 mW for
``fakeram_256x64``, 0.5 mW for ``fakeram7_64x28``, 2.5 mW for
``fakeram_256x128``).

.. list-table:: Power and current at peak load
   :header-rows: 1

   * - region
     - power (mW)
     - run
     - current at peak (mA)
     - current at 1.25 x peak (mA)
     - density at 1.25 x peak (uA/um²)
   * - block
     - 136.7
     - top route 3
     - 195.3
     - 244.1
     - 2.74 over 88,993 um²
   * - spine (cells 4.4, path-table SRAMs 9.6)
     - 14.0
     - top route 3
     - 20.1
     - 25.1
     - 1.80 over the spine's 50 x 279 um
   * - slice (cells 5.2, SRAMs 25.5)
     - 30.7
     - slice route 3
     - 43.8
     - 54.8
     - 3.10 over 17,646 um²
   * - one count or PSN SRAM
     - 3.8
     - slice route 3
     - 5.4
     - 6.8
     - 9.6 over 702 um²
   * - replay-queue SRAM
     - 2.8
     - slice route 3
     - 4.0
     - 5.0
     - 56 over 88 um²

The replay queue draws 18 times the slice's average density, and the
slice's worst drop sits there.

Release 1.1 changes only when a slice starts its operations, not how many
it starts over a long stretch, so the peak load and its currents stay as
above. Release 1.2's workload moves the path scores, so the response bus
and the path sums switch, and sign-off takes its power over the workload's
steady state alone. Release 1.2's release run read 33.1 mW for the slice
and 151.8 mW for the block that way, and IR drops of 0.427% in the slice
and 1.78% at the top, within their shares (Release 1.2, section The
release run).

The limit is 3% per rail at 1.25 times peak load. Static drop is linear in
current, so that is 2.4% at the peak-load workload, which is the power at
which ``signoff`` measures. The drop of the top (bumps to slice pins) and
that of a slice (pins to cells) add along the same path, so the 2.4% is
shared out between them in the limits files.

.. list-table:: IR budget per rail
   :header-rows: 1

   * - share
     - at peak (``ir_drop_pct``)
     - mV at peak
     - at 1.25 x peak
     - mV at 1.25 x peak
   * - whole block
     - 2.4%
     - 16.8
     - 3.0%
     - 21.0
   * - top, bumps to slice pins
     - 1.9%
     - 13.3
     - 2.375%
     - 16.6
   * - slice, pins to cells
     - 0.5%
     - 3.5
     - 0.625%
     - 4.4

The top gets most of the budget because it carries the whole block's
current, and that current enters through 15 bumps a rail that stand 71 um
apart. A slice carries under a quarter of it and has a supply pin piece every
10.8 um in both directions over its whole area, so no cell is more than a
few microns of strap from a pin. Note that the slice analysis takes every M6
pin piece as an ideal source, so the drop along the M6 pieces is seen only
in the top's analysis.

Sizing the straps
-----------------

We check each layer with one simple model. A strap of resistance r per um
is fed at both ends, a length 2L apart, and draws a current j per um evenly
along its length. The drop at its middle is then j r L² / 2. The strap's
resistance is the sheet resistance over its width, with the sheet
resistances that the ``signoff`` ir check sets.

.. list-table:: Resistances used by the ir check
   :header-rows: 1

   * - layer
     - resistance
   * - M1, M2, M3
     - 1.268, 0.832, 0.654 ohm per square
   * - M4, M5, M6
     - 0.487, 0.463, 0.38 ohm per square
   * - M7, M8, M9
     - 0.401 ohm per square
   * - V1, V2, V3
     - 17.2 ohm per cut
   * - V4, V5
     - 11.8 ohm per cut
   * - V6, V7
     - 8.2 ohm per cut
   * - V8, V9
     - 6.3 ohm per cut

Worked example, one M9 strap at the top
   The worst point for VDD is a VSS bump site, 50 um from the nearest VDD
   bumps along both M8 and M9, so L = 50 um. At 1.25 x peak the slices draw
   3.10 uA/um². Each rail has one strap per pitch on each layer, and we take
   M8 and M9 to share the current evenly. With the grid of commit 8f051c0
   (1.9 um every 12.5 um):

   - j = 3.10 uA/um² x 12.5 um / 2 = 19.4 uA/um
   - r = 0.401 / 1.9 = 0.211 ohm/um
   - drop = 19.4 uA/um x 0.211 ohm/um x (50 um)² / 2 = 5.1 mV at 1.25 x
     peak, 4.1 mV (0.58%) at peak

   The same sum for the grid of top route 3 (1.6 um every 25 um) gives
   12.1 mV at 1.25 x peak and 9.7 mV (1.39%) at peak, which is most of the
   15.9 mV that top route 3 measured. The model leaves out the spreading of
   current between straps in two directions, so it is an estimate and not a
   bound. With the new grid it leaves about 9 mV of the top's 13.3 mV at
   peak for M7, the cuts and the spine's lower layers.

The other layers come out as follows at 1.25 x peak, with the same model.

.. list-table:: Strap estimates at 1.25 x peak load
   :header-rows: 1

   * - strap
     - fed every
     - j (uA/um)
     - r (ohm/um)
     - drop (mV)
   * - top M7, over a slice
     - 12.5 um (the M8 pairs), 25 um in top route 3
     - 33.5
     - 0.737
     - 0.48, 1.93 in top route 3
   * - slice M5, slice average
     - 10.8 um (the M6 pins)
     - 16.7
     - 3.86
     - 0.94
   * - slice M5, over a count SRAM
     - 10.8 um
     - 51.8
     - 3.86
     - 2.9
   * - slice M1 and M2 rails together
     - 5.4 um (the M5 pairs)
     - 0.37
     - 27.9
     - 0.04

The cuts add little where straps cross in numbers. At the top, a slice's
54.8 mA at 1.25 x peak spreads over about 160 crossings of M7 with its M6
pins, 0.34 mA on 28 cuts each (0.29 ohm), which is 0.1 mV. At the slice's
average density its rails and straps stay near 1 mV in all. What fills a
slice's share is the current of the SRAMs, which their M4 stripes hand to
the M5 straps over a small area.

Worked example, the replay-queue SRAM (commit 873d098)
   At peak the macro draws 3.96 mA. In slice route 3 its VDD current
   reached the M6 pair through two M5 crossings of two V5 cuts each, 4 cuts
   in parallel, 11.8 / 4 = 2.95 ohm. Had all the current taken that path the
   cuts alone would drop 11.7 mV. Slice route 3 measured 10.6 mV there,
   below that, because some current also reaches the macro through the
   rails and the straps round it. With 14 crossings of two cuts
   the cuts give 11.8 / 28 = 0.42 ohm, 1.7 mV at peak. Each of the 14 M5
   straps then carries 0.28 mA up to 5 um from the M6 pair across the
   macro's eight M4 stripes, which adds up to 2.5 mV, and the 104 V4
   crossings add 0.2 mV. That puts the macro at 4.4 mV or less at peak,
   against the slice's 3.5 mV. The sum ignores every parallel path, so the
   real drop is lower, but it may still be over the share. The release run
   measured 3.58 mV, just over it.

Static drop as measured
-----------------------

Each figure is the worst static drop of the ``signoff`` ir check on the
peak-load workload's power, at peak and not scaled.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - VDD
     - VSS
     - worst place
   * - slice
     - slice route 2
     - 4.92% (34.4 mV)
     - 4.94% (34.6 mV)
     - the channel between the north count SRAMs
   * - slice
     - slice route 3
     - 1.51% (10.6 mV)
     - 1.51% (10.5 mV)
     - the replay-queue SRAM, (75.0, 4.2)
   * - slice
     - release run (grid of commit 873d098)
     - 0.511% (3.58 mV)
     - 0.515% (3.6 mV)
     - the replay-queue SRAM, (75.0, 4.2)
   * - top
     - top route 1 (bump feed of commit a5c6786)
     - 6.67%
     - 6.71%
     - at the slices, whose pins were one shape each
   * - top
     - top route 3
     - 2.27% (15.9 mV)
     - 2.13% (14.9 mV)
     - ``core_clk`` delay buffer at (170.0, 149.9) and a gated-clock
       buffer at (134.7, 140.4), in the spine midway between M9 pairs
   * - top
     - top trial E (grid of commit 8f051c0, slice route 3 views)
     - 0.92% (6.45 mV)
     - 0.87% (6.12 mV)
     - ``core_clk`` root delay buffers, (170.0, 149.9)
   * - top
     - release run
     - 1.74% (12.2 mV)
     - 1.42% (9.9 mV)
     - ``core_clk`` root delay buffers

In top route 3 the node that the analysis reports for each slice read 11.9
to 13.6 mV (VDD) and 12.6 to 13.2 mV (VSS). Both levels are over their
shares. Added together, slice route 3 and top route 3 give 3.78% (VDD) at
peak, which would be 4.7% at 1.25 x peak against the 3% limit. That sum
is ours and not a run. In the release run the top is inside its 1.9%
share, and the slice is 0.011 points over its 0.5%.

IR maps at 1.25 x peak load
---------------------------

The IR map check of ``make own-checks`` scales the workload's power by 1.25,
solves each rail at both levels and draws the maps. Note that it gives each
SRAM the per-macro estimate alone, while the ``signoff`` ir check adds the
estimate to the Liberty's power, so the two will not read the same current.

On release 1.2's release run the check read, at 1.25 x peak with every clock
gate open (release 1.1's release run read 1.22% and 1.32% at the spine's
worst node, with every path score at 0):

.. list-table::
   :header-rows: 1

   * - rail
     - bumps to slice pins
     - slice pins to cells
     - sum
     - spine's worst node
     - verdict (limit 3%)
   * - VDD
     - 0.26%
     - 0.94%
     - 1.20%
     - 1.26%
     - pass
   * - VSS
     - 0.24%
     - 0.90%
     - 1.14%
     - 1.23%
     - pass

The spine's worst node plus the slice's worst reads 2.20% (VDD) and 2.13%
(VSS). The check prints that sum and does not judge it, since the two
points lie on different paths.

``runs/kindia_rtx_ir_VDD.png`` and ``runs/kindia_rtx_ir_VSS.png`` are the
top's maps on M1, and ``runs/rtx_slice_ir_VDD.png`` and
``runs/rtx_slice_ir_VSS.png`` the slice's (release 1.2's release run).
