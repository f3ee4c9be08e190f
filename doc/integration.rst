Kindia-RTX integration notes
============================

Kindia-RTX sits in the NIC's transmit path between the QP scheduler and the
packet builder, which face its north edge, and takes feedback from the
receive pipeline on its south edge. It is delivered as one hard block,
``kindia_rtx``, in ASAP7, with four hardened copies of ``rtx_slice`` merged
into its layout. These notes say how the chip places, powers, clocks and
connects it. Ports, fields and registers are defined in the interface
document, and the design and its budgets in the specification. The grid is
described in the power grid document. Every figure names the run that made
it, and figures for which no run exists are marked not yet measured.

Outline and pins
----------------

The block is a rectangle of 317.844 x 279.99 um (88,993 um²), with a core
inset of 1.08 um on every side. The spine, 50 um wide, runs down the middle,
with two slices of 132.84 um square on each side and an 11.9 um channel
between the north and south slices. The two path-table SRAMs stand at the
spine's centre.

.. list-table:: Hard instances (top floorplan)
   :header-rows: 1

   * - instance
     - master
     - lower-left corner (um)
     - orientation
     - place
   * - ``u_slice0``
     - ``rtx_slice``
     - (1.08, 145.92)
     - MY
     - north-west
   * - ``u_slice1``
     - ``rtx_slice``
     - (183.924, 145.92)
     - R0
     - north-east
   * - ``u_slice2``
     - ``rtx_slice``
     - (1.08, 1.152)
     - MY
     - south-west
   * - ``u_slice3``
     - ``rtx_slice``
     - (183.924, 1.152)
     - R0
     - south-east
   * - ``u_path_table.u_bank0.u_macro``
     - ``fakeram_256x128``
     - (150.56, 140.016)
     - R0
     - spine centre, upper bank
   * - ``u_path_table.u_bank1.u_macro``
     - ``fakeram_256x128``
     - (150.56, 53.856)
     - R0
     - spine centre, lower bank

The top floorplan derives these positions from the slice's outline, and
every top layout since top route 3 has them, the layouts of the committed
views included. The abstract carries no instances.

Every signal pin is on the north or south edge, centred on the spine and
alternately on M5 (0.064 x 0.192 um) and M7 (0.064 x 0.704 um). The M7 pins
are 0.32 um apart and each M5 pin sits on an M5 track between two of them,
so neighbouring pins are 0.14 to 0.18 um apart (0.16 um on average). Within
each edge the pins run west to east in name order.

.. list-table:: Signal pins (committed abstract)
   :header-rows: 1

   * - edge
     - pins
     - groups, west to east
     - x range (um)
   * - north
     - 282
     - ``core_clk``, ``core_rst_n``, ``desc_in_*`` (130), ``ring_clk``,
       ``ring_in_*`` (9), ``ring_out_*`` (9), ``ring_rst_n``,
       ``tx_out_*`` (130)
     - 136.35 to 181.36
   * - south
     - 152
     - ``fb_in_*`` (130), ``scan_en``, ``scan_in`` (10), ``scan_mode``,
       ``scan_out`` (10)
     - 146.72 to 170.93

The block routes signals on M1 to M7. The abstract written by
``make handoff`` blocks M1 to M7 over the full height from x = 1.08 to
316.764 um, which leaves the 1.08 um margins at the east and west edges
open. It carries no obstruction on M8 and M9, where it draws only the VDD
and VSS pins. A chip route that crosses the block on M8 or M9 must keep
clear of those straps.

Power
-----

The supply pins are the block's M8 and M9 straps, 1.9 um wide, in VDD and
VSS pairs every 12.5 um over the whole outline. M8 has 22 pairs running east
to west, from y = 11.545 to 279.045 um, and M9 has 25 pairs running north to
south, from x = 5.472 to 310.472 um. In each pair the VDD strap lies 3.1 um
above (M8) or east of (M9) the VSS strap. These are the pins of the committed
abstract.

The chip's bumps must land at the 30 sites below, at 50 um pitch in a
checkerboard, with the pad over the pair of M9 straps that runs under each
site. The chip supplies the pads and their cuts down to M9. The block's
analysis takes a 16 um square pad, which is an estimate until the chip's
bump view exists.

.. list-table:: Bump map, coordinates of bump centres (um)
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 33.922
     - 83.922
     - 133.922
     - 183.922
     - 233.922
     - 283.922
   * - 239.995
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 189.995
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 139.995
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 89.995
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 39.995
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The block's static IR budget is 3% per rail at 1.25 times peak load, from
the bumps to the cells. The chip's own drop up to the bumps is outside it
and must be added at chip level.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - drives
   * - ``core_clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - the three streams and everything but the ring
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - the configuration ring nodes

Every clock-tree pin inside the block, buffers, gates and register pins
alike, is held to 85 ps of transition at SS by the block's constraints
(``set_max_transition -clock_path``), so the chip's clock at ``core_clk``
and ``ring_clk`` should arrive within that as well. In release 1.2's
release run (Release 1.2, section The release run) the slowest tree pin
read 75.2 ps at SS.
The clock latency inside the block, which the timing models carry in
their arcs, read (sign-off's clock-arrival figure for the top) 597 ps at
SS, 453 ps at TT and 372 ps at FF on ``core_clk``, and 376, 284 and
232 ps on ``ring_clk``. Read flat on the release run, the slices'
registers stood 2.9 to 10.3 ps before the top's own at SS.

The two clocks are asynchronous, and the block needs no phase relation
between them. Every path between them ends in a two-flop synchronizer or in
a word held by the ring's handshake. The block's timing assumes 40 ps of
setup and 8 ps of hold uncertainty on each clock. Both clocks must run
whenever either reset is asserted or released, and the core becomes ready
only after it has taken its configuration from the ring, so ``ring_clk`` must
run before ``desc_in_ready`` and ``fb_in_ready`` can rise. Once the block is
ready, ``ring_clk`` may stop while neither reset is asserted. The core keeps
the configuration it last took, and the ring and its status copies go on
when the clock runs again.

Resets
------

Both resets are active low and asynchronous at the pins. They may be
asserted and released in any order, alone or together.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time, both clocks running
     - after release
   * - ``core_rst_n``
     - 100 ns (80 core cycles)
     - ``desc_in_ready`` and ``fb_in_ready`` rise within 600 core cycles
   * - ``ring_rst_n``
     - 40 ns (4 ring cycles)
     - the ring takes a frame that starts at the fifth ring edge after
       release, or later

A core reset leaves the ring registers as programmed, and a ring reset lets
traffic go on under the default configuration, so neither needs the other.
Inside the block each pin reaches only its two-flop synchronizers in
``func``. In ``shift`` the synchronizers are bypassed and each pin reaches
every register of its domain, so the tester must hold both pins through
shift.

Configuration ring
------------------

The ring is wired in this order, one ring cycle per node, so a frame comes
out of ``ring_out`` five ring cycles after it went into ``ring_in``. Frames
and registers are defined in the interface document, section Configuration
ring.

.. list-table::
   :header-rows: 1

   * - hop
     - node
     - place
   * - 0
     - top
     - spine
   * - 1
     - ``u_slice0``
     - north-west
   * - 2
     - ``u_slice1``
     - north-east
   * - 3
     - ``u_slice2``
     - south-west
   * - 4
     - ``u_slice3``
     - south-east

The block runs under its default configuration from reset, so traffic can
start without any ring access.

Scan
----

The block has ten chains, two of the spine and two in each slice, one per
clock. For shift, set ``scan_en`` and ``scan_mode`` to 1 and run both clocks
at 100 MHz. In functional use both must be tied to 0. Chain flops are ASAP7
SDFH cells, whose QN output inverts the data at each stage, so a chain with
odd parity delivers every bit inverted. The lengths come from the chain list
that the final stage writes (``scan_chains.txt``), which traces each chain
through the netlist.

.. list-table::
   :header-rows: 1

   * - bit
     - chain
     - clock
     - flops
     - parity, ``scan_in`` to ``scan_out``
     - run
   * - 0
     - spine
     - ``core_clk``
     - 4,011
     - odd
     - release 1.2, release run
   * - 1
     - spine
     - ``ring_clk``
     - 141
     - odd
     - release 1.2, release run
   * - 2, 4, 6, 8
     - ``u_slice0`` to ``u_slice3``
     - ``core_clk``
     - 5,305 each
     - odd
     - release 1.2, release run
   * - 3, 5, 7, 9
     - ``u_slice0`` to ``u_slice3``
     - ``ring_clk``
     - 209 each
     - odd
     - release 1.2, release run

The longest chain takes 5,305 shift cycles, 53.05 us at 100 MHz, to load.

Port budgets
------------

Each budget is the input or output delay outside the block, counted from the
clock's mean arrival at the block's registers, and applies to the
interface's signals in both directions. Minimum delays are 0. The block is
timed with a ``BUFx2_ASAP7_75t_R`` driving every input and 10 fF on every
output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``, outside the block
     - ``func``, inside the block
     - ``shift``
   * - ``desc_in_*``
     - ``core_clk``
     - 560 ps
     - 690 ps
     - 5 ns
   * - ``fb_in_*``
     - ``core_clk``
     - 625 ps
     - 625 ps
     - 5 ns
   * - ``tx_out_*``
     - ``core_clk``
     - 500 ps
     - 750 ps
     - 5 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 5 ns
     - 5 ns
     - 5 ns
   * - ``scan_in``, ``scan_out``, even bits
     - ``core_clk``
     - 625 ps
     -
     - 5 ns
   * - ``scan_in``, ``scan_out``, odd bits
     - ``ring_clk``
     - 5 ns
     -
     - 5 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - asynchronous
     -
     - 1.25 ns from the pin to the first synchronizer stage
     - 5 ns from the pin to every register

``scan_en`` and ``scan_mode`` are held at 0 in ``func`` and at 1 in
``shift``. The functional ports keep half the shift period in ``shift``,
because the tester holds them through shift.

Hand-off views
--------------

``make handoff`` writes each level's views into ``build/handoff/<level>/``
from the level's routed database, and reads each level and mode back with
``flow/handoff_check.tcl``. The top's timing models take in the slice's.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - corner or mode
     - use
   * - layout
     - ``kindia_rtx.gds``
     -
     - the block with the slices' layout merged in
   * - netlist
     - ``kindia_rtx.v``
     -
     - final Verilog netlist with scan chains
   * - abstract
     - ``kindia_rtx.lef``
     -
     - placement and routing, with the M8 and M9 supply pins
   * - timing models
     - ``kindia_rtx_ss.lib``, ``kindia_rtx_tt.lib``, ``kindia_rtx_ff.lib``
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C)
     - SS for setup and hold, FF for hold, TT for power
   * - parasitics
     - ``kindia_rtx_ss.spef``, ``kindia_rtx_tt.spef``, ``kindia_rtx_ff.spef``
     - one extraction for all three
     - ASAP7 has one set of extraction rules, so the three files are the same
   * - constraints
     - ``kindia_rtx.func.sdc``, ``kindia_rtx.shift.sdc``
     - ``func``, ``shift``
     - the block's own constraints, clocks propagated

The timing models are made from the functional constraints without
``set_driving_cell``, so the chip applies its own drivers. In the hand-off
constraints each budget names the register at the mean clock arrival as its
reference pin. ``make handoff`` builds the views of both levels, and
the release runs of releases 1.1 and 1.2 ran it. The top's committed
timing models in ``views/`` were made on release 1.2's trial 9, and the
release run rebuilt them unchanged (Release 1.2, section The release run).
The committed abstract is the one that release 1.1's run and every run
since built, since each found it equal to its own, and the outline, pin, obstruction and supply
figures in these notes are read from it.

Power figures
-------------

These come from the ``signoff`` power check on ``test=workload`` at TT
(peak load, every root clock gate held open, over the run's steady state),
and from the own idle-power and IR-map checks, all on release 1.2's
release run (Release 1.2, section The release run). The SRAM figures are
estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - block at peak load
     - 151.8 mW, 217 mA per rail at 0.7 V
   * - each slice
     - 33.1 mW
   * - spine, with the path-table SRAMs
     - 19.5 mW
   * - standard cells at idle against full load
     - 5.59 mW against 51.23 mW (10.9%)
   * - static drop at peak, top share (1.9%)
     - 1.78% VDD, 1.73% VSS
   * - static drop at peak, slice share (0.5%)
     - 0.427% VDD, 0.383% VSS
   * - IR map at 1.25 x peak load, spine's worst node
     - 1.26% VDD, 1.23% VSS

What the block needs from the chip
----------------------------------

- Inputs driven at least as strongly as a ``BUFx2_ASAP7_75t_R`` at the pin,
  and no more than 10 fF on any output. Otherwise the port budgets must be
  timed again with the chip's own drivers and loads.
- Stream neighbours that meet the outside budgets above, counted from the
  block's mean clock arrival as its timing models give it.
- ``core_clk`` and ``ring_clk`` running through every reset, and resets no
  shorter than the minimum lengths.
- ``scan_en`` and ``scan_mode`` tied to 0 in functional use, and the ten
  chains connected to the chip's scan network with their parity.
- Bumps and pads at the 30 sites of the bump map, on the block's M9 straps,
  with the chip's drop up to the bumps budgeted outside the block's 3%.

Open items
----------

The layouts to integrate are those of release 1.2, one clean run of
commit 064d14a in which both levels are signed off (SIGNOFF PASS and
``signoff run --release`` at both). Release 1.2 repairs the slice's
timeout scan and replay engine and rebuilds both levels' clock trees, and
its abstract is that of release 1.1 (section Hand-off views). A packet is
now reported failed once its retry count is at or above ``retry_limit``,
and the timeout scan pushes nothing once its enable is cleared, as the
interface document says. One behaviour at ``tx_out``, new in release 1.1,
remains: a slice that catches up can send descriptors faster than
one in four cycles, and one slice's descriptors can leave in consecutive
cycles, which the interface document already allows.

The block reaches 800 Mpps on the testbench's peak-load workload, in which
the four slices send to a shared set of 48 destinations. When no
destination is sent to by two slices, the path-quality answers are never
shared and the block gives 778 to 791 Mpps on the same load (design review
C1, ``make shared-rows``). Only the shared case has been measured at the
full rate.
