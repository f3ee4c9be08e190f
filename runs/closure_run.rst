Closure runs
============

Each closure run is one ``make NUM_THREADS=8 signoff`` in a clean clone of
the repository with an empty build folder: both levels to GDS (detailed
routing and the ECO at 8 threads), the hand-off views, a whole
``signoff run`` at each level and the own checks. Between runs the misses
were read, their causes found on the run's own databases, and the fixes
tried on trial copies before the next run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - rtx_slice
     - kindia_rtx
     - own checks that failed
   * - 1
     - 9f6c39c (05:27 to 07:14)
     - SIGNOFF PASS (29 passed)
     - SIGNOFF FAIL: ir, electrical, record; open: goals
     - flat timing, clock skew; utilization, idle power and the IR map not run
   * - 2
     - 6ccf6a3 (07:45 to 09:40)
     - SIGNOFF PASS (29 passed)
     - SIGNOFF FAIL: rebuilt, record; open: goals
     - flat timing (-0.7 ps hold at FF), clock skew
   * - 3
     - 6458e45 (09:31 to 11:58)
     - SIGNOFF PASS (29 passed)
     - SIGNOFF FAIL: electrical (328 ps at one clock buffer input); open: goals
     - flat timing (-1.3 ps hold at FF), clock skew (top only)
   * - 4
     - f7eac62 (in a copy of run 3's build folder)
     - as run 3 (byte for byte)
     - placement, routing, power, slack and electrical passed; the whole run was lost with the machine
     - not run
   * - 5
     - 86a1e55 (12:48 to 15:19)
     - SIGNOFF PASS (29 passed)
     - SIGNOFF FAIL: clocks (123 ps of clock slew at TT on 3 pins); open: goals
     - clock skew (top only)
   * - 6
     - 1cb8f83 and a7b88db (14:30 to 17:46, as steps)
     - SIGNOFF PASS (29 passed)
     - SIGNOFF OPEN: goals (transmit rate) only, 30 passed
     - flat timing (-1.5 ps setup at SS on one port path)
   * - 7
     - bd7188a, then 13aa3ed and 08c2299 (18:34 to 21:43, as steps)
     - SIGNOFF PASS (29 passed)
     - SIGNOFF OPEN: goals (transmit rate) only, 30 passed
     - none
   * - 8
     - 08c2299 (20:31 to 23:06, one make signoff)
     - SIGNOFF PASS (29 passed)
     - SIGNOFF OPEN: goals (transmit rate) only, 30 passed
     - none

Run 1
-----

The clone took three commits during the run, each before either
``signoff run`` began, none of them read by a flow stage: the route 7
record, ``runs/signoff.csv`` with the bench's reset first-access figure
(15 cycles at both levels, which the record check lacked), and
``views/`` with the top's timing models from the run's own
``make handoff``.

The slice passed. The top failed three checks::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 2 pins over; worst clkbuf_u_slice3_core_clk/A 0.4348 ns (at most 0.32), clkbuf_u_slice2_core_clk/A 0.4222 ns (at most 0.32)
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 2.059 % (at most 1.9), 14.4 mV at clkbuf_0_core_clk_regs (169.992, 126.63)
    FAIL  record       24 of 26 items passed
            fail cell_area_um2: 3608.2, recorded as 3500 (within 70)
            fail wire_length_um: 2.6254e+05, recorded as 2.6801e+05 (within 5.36e+03)

- Data slew at the slices' clock-pin buffers. The tree stage put the
  branch buffer that feeds the four slices' clock pins
  (``clkbuf_blocks_core_clk``) beside the clock root, at (144.3, 240.0) um,
  and its one net ran about 200 um to the south slices' pin buffers. The
  buffer now stands at the centre of the pins that it feeds (commit
  cd53fcd).
- IR drop. The worst VDD node was the start of the row at x = 169.3 um
  beside the south path-table SRAM, where two BUFx16f of the ungated
  tree's root stand. The M5 strap at x = 169.0 um falls in the SRAM's
  halo, short of the rows, so that row start was fed from the strap at
  x = 174.4 um through 5 um of M1 and M2 rail. An M3 pair now runs at the
  row ends on each side of the path-table SRAM column (commit cd53fcd,
  ``doc/power_grid.rst``).
- Record: the top's cell area and wire length had moved 3.1% and 2.0%
  since they were recorded.

Of the own checks, scan shift (12 chains), four-state reset and SLVT share
(0.8%) passed. Flat timing failed on hold at FF (-8.3 ps, TNS -177 ps),
on paths from the top into ``u_slice3``, whose clock came late through the
slow branch above. Clock skew failed: two count-SRAM clock pins in the
slice at +67 ps of the mean at SS, and 16,339 registers outside the band
in the flat top (latency 509 to 778 ps at SS). The run was stopped before
utilization, idle power and the IR map.

Run 2
-----

The slice's flow was unchanged, and the slice came out exactly as in run 1
(same figures, SIGNOFF PASS). The top passed ir (1.52% VDD, 1.64% VSS),
electrical (worst data slew 285 ps at ``clkbuf_blocks_core_clk/A``) and
DRC. It failed two checks of record keeping only::

    FAIL  rebuilt      1 of 4 items passed
            fail views/kindia_rtx_ss.lib: 1086 entries differ from build/handoff/kindia_rtx/kindia_rtx_ss.lib: kindia_rtx/core_clk/capacitance (8.8843 against 28.6991), ...
    FAIL  record       24 of 26 items passed
            fail cell_area_um2: 3619.8, recorded as 3500 (within 70)
            fail wire_length_um: 2.6119e+05, recorded as 2.6801e+05 (within 5.36e+03)

The committed top views came from run 1, whose clock port drove a branch
buffer beside it. With that buffer moved to the slices' pins, the port sees
28.7 fF and the models' clock arcs changed. Both are renewed from the last
run's own hand-off and sign-off figures (run 3 below).

Own checks: scan shift, four-state reset, SLVT share (0.8%), utilization
(slice 58.3%, top 87.9%, spine 38.2%), clock slew (nothing to judge, as no
SDC sets a clock-path limit) passed; idle power and the IR map ran (see
run 3 for the figures that stand). Two failed:

- Flat timing: hold at FF -0.7 ps, from ``tx_out_ready`` to
  ``tx_sent[0]``. With the slices read flat, the port budgets count from
  a register near the mean of every register, a slice register here at
  341.7 ps, and ``tx_sent[0]`` is clocked at 383.7 ps. The top's sign-off
  on the slice views read +5.2 ps for its worst hold path. The top's ECO
  now keeps 8 ps of hold margin instead of 2 (commit 6458e45).
- Clock skew: 428 registers outside 62.5 ps of the mean at SS (8 at TT, 4
  at FF). By group: 320 ``u_tx_merge`` merge entries and 72 path-table
  request-queue entries late (their gated branches hang below the 13 delay
  buffers that hold the top's tree back to the slices' latency), the
  path-table SRAM ``u_bank1`` and its response registers early (to -105
  ps), ``u_core_reset_sync.stage2`` late (+98 ps), and the slices' count
  SRAMs (+67 ps). The slice's tree stage now hangs an SRAM buffer one
  level up where the SRAM is over 40 ps late and that brings it nearer
  the mean (commit 83c466a). On a trial copy the slice's count SRAMs came
  to +46.6 ps routed (0 registers outside), with 587 hold buffers at
  global route instead of 745 and sign-off setup +9.0 ps, hold +3.7 ps.

Run 3
-----

Run 3 built commit 6458e45 (the slice's SRAM clock buffers one level up,
the top's ECO hold margin at 8 ps) from 09:31. Before either ``signoff
run`` began, the clone took three commits that no flow stage reads:
``runs/signoff.csv`` with the slice's and then the top's layout and timing
figures (``signoff run --only placement,routing,power,slack --record`` on
this run's final layouts; the top's power figure was left as recorded
before, because the power check run alone lacked the slices' sign-off
figures and read 15.0 mW instead of the whole run's 137.5), and
``views/`` with the top's timing models from this run's ``make handoff``.

The slice passed, and so did our clock-skew bound on it (the count SRAMs
came into the band). The top failed one check::

    FAIL  electrical   11 of 13 items passed, 82 s
            fail slew/func/SS: 1 pins over; worst clkbuf_blocks_core_clk/A 0.3282 ns (at most 0.32)

Since run 1 the branch buffer that feeds the slices' clock pins stands at
their centre, (169.4, 154.3) um, and the clock port at (136.3, 279.8) um
drives it straight, over about 160 um of wire; run 2 read 285 ps there
on another placement. The branch is now a chain of buffers at most 60 um
apart, from beside our tree's root to the centre of the slices' pins
(commit 51441c8).

Own checks: scan shift (12 chains), four-state reset, SLVT share (0.6%),
utilization (slice 58.1%, top 87.9%, spine 38.2%) and clock slew (nothing
to judge), idle power (4.33 mW, 9.4% of the 45.80 mW full load) and the IR
map at 1.25 times peak load (VDD 1.31%, VSS 1.41%) passed. Two failed:

- Flat timing: hold at FF -1.3 ps, from ``u_slice3/tx_data[3]`` to
  ``u_tx_merge.merge[3].entry[3][3]``. The entry's gated branch clocks it
  88 ps after the slice register at FF. The top's sign-off on the slice
  views read at least +11.0 ps on every hold path, so flat timing reads
  this path 12 ps worse. The top's ECO now keeps 15 ps of hold margin
  (commit f7eac62).
- Clock skew: the slice passes; the top has 189 registers outside the
  band at SS, 7 at TT and 2 at FF, as described below.

Run 4
-----

Run 4 is commit f7eac62 (the slices' clock branch as a chain of buffers,
the top's ECO hold margin at 15 ps), built in a copy of run 3's build
folder rather than an empty one, to land within the session. ``make
NUM_THREADS=8 gds rtx_slice-views`` redid only what the new commits
touched. The slice reran its tree stage (the script had changed) and then,
because the fresh clone's ``flow/extract.tcl`` was newer than run 3's
parasitics, its extraction and ECO. Its ECO database, final netlist, GDS
and views came out byte for byte as in run 3, so the slice's sign-off
report of run 3 stands for it and was copied into this build folder for
the top's levels and power checks. The top was redone from synthesis. As
in run 3, the top's figures in ``runs/signoff.csv`` and the top's views
were renewed from this layout before its ``signoff run`` (commit 86a1e55).

The chain stands at (143.5, 241.7), (147.3, 197.9) and (169.4, 154.2) um
for ``core_clk``, and the slices' pin buffers now see their clock at 254 ps
at the tree stage instead of 282. With 15 ps of hold margin the top's first
ECO round inserted 1,588 hold buffers (run 3, at 8 ps: 14), and the
second round mended the setup that they cost by Vt swaps.

The top's ``signoff run --only placement,routing,power,slack,electrical``
passed, with no data slew over 320 ps. The machine was replaced while the
top's whole ``signoff run`` was under way, and run 4's build folder went with
it, so run 4 has no whole sign-off of the top and no own checks. Run 5
rebuilt the same flow from an empty folder.

Run 5
-----

Run 5 is commit 86a1e55 (run 4's flow, with run 4's top views and figures
committed), one ``make NUM_THREADS=8 signoff`` in a clean clone with an
empty build folder, from 12:48 to 15:19. Nothing was committed to the clone
during the run. Both levels came out exactly as in runs 3 and 4: the
top's rebuilt and record checks passed against the views and figures taken
from run 4's layout.

The slice passed (29 checks). The top failed one check::

    FAIL  clocks       14 of 16 items passed, 422 s
            fail slew/func/TT: 123.18 ps (at most 60), u_fb_steer.credit1[2]$_SDFF_PP0_/CLK; 3 of 4152 pins over
            fail slew/shift/TT: 123.18 ps (at most 60), u_fb_steer.credit1[2]$_SDFF_PP0_/CLK; 3 of 4152 pins over

The three feedback credit registers stand at the south edge, 123 um below
the driver of ``clknet_3_2_0_core_clk_regs``, a branch net of the ungated
tree. The second ECO round found them late and moved them from their leaf
onto that net, because its check looked only for the nearest pin of the
parent net, which is always the leaf's own input. The ECO now also wants
the parent net's driver within 60 um (commit 1cb8f83).

Own checks: scan shift (12 chains), four-state reset, flat timing (no
negative slack in any mode or corner, with the ECO's 15 ps of hold
margin), SLVT share (0.6%), utilization (slice 58.1%, top 88.1%, spine
38.9%), clock slew (nothing to judge), idle power (4.37 mW, 9.6% of the
45.59 mW full load) and the IR map at 1.25 times peak load (VDD 1.38%,
VSS 1.40%) passed. Clock skew failed at the top: 457 registers outside the band at SS, 1 at TT and 1 at FF, and
its cause is below.

Run 6
-----

Run 6 started from commit 1cb8f83 (the gate-branch balancing and the ECO's
check on the parent net's driver) at 14:30, in a clean clone with an empty
build folder, as ``make NUM_THREADS=8 gds rtx_slice-views`` and then ``make
handoff``. The clone took commit a7b88db (the branch's routed gain) while
the slice was in detailed routing, before any stage of the top had begun;
it reads only the top's settings and the tree stage, whose rerun on the
slice changed nothing. The slice's ``signoff run`` ran beside the top's
routing. Before the top's ``signoff run`` the clone took two commits that
no flow stage reads: ``views/`` from this run's hand-off and the top's
figures in ``runs/signoff.csv`` (``signoff run --only
placement,routing,power,slack --record``). The own checks followed the
top's sign-off. So run 6 is the steps of ``make signoff`` run one by one,
not the single command.

The slice came out as in runs 3 and 5 and passed (29 checks).

The top's tree stage shifted 102 gate branches and leaf clusters, and 38
more after legalization, and left every top register within -29.7 to +33.8
ps of the mean at placement. It put the slices' registers at 631.4 ps and
ours at 639.2 with 3 delay buffers at our root (run 5: 4). Hold repair
at the tree stage inserted 3,910 buffers (run 5: 1,368), global route 439
(run 5: 58), the first ECO round 1,698 (1,588) and the second 32 (70);
both ECO rounds routed clean in one pass. On the extracted routes before
the ECO the top's registers spanned 566.3 to 635.4 ps with the late derate
taken out (run 5: 522.7 to 706.4).

Both levels reached the whole sign-off clean except the goal that
``signoff/pending`` carries. The slice passed (29 checks). The top read
SIGNOFF OPEN: 30 checks passed, among them clocks (clock-pin slew 48.0 ps
at TT, port-register skew 33.5 ps), electrical (252 ps of data slew), ir
(1.44% VDD, 1.71% VSS), drc, lvs, rebuilt and record, and goals was open
on the transmit rate alone (799.6 against 800 Mpps). Setup was +7.8 ps and
hold +17.7 ps at FF.

Own checks: scan shift (12 chains), four-state reset, SLVT share (0.6%),
clock slew (nothing to judge), utilization (slice 58.1%, top 88.0%, spine
38.7%), idle power (4.58 mW, 10.0% of the 45.65 mW full load) and the IR
map at 1.25 times peak load (VDD 1.33%, VSS 1.57%) passed, and so did our
clock-skew bound at both levels for the first time: every one of the flat block's 25,201 registers lay
within 62.5 ps of the mean at each corner (586.4 to 694.8 ps at SS, mean
638.3). In that flat read the top's own registers spanned 594.9 to 667.3
ps at SS, against 553.0 to 749.8 in run 5.

Flat timing failed, by 1.5 ps of setup at SS (TNS -2.7 ps), on one port
path::

    Startpoint: tx_out_ready (input port clocked by core_clk)
    Endpoint: tx_sent[15]$_SDFFE_PP0P_
     500.0 1141.0 ^ input external delay
    ...
          -1.5   slack (VIOLATED)

Read flat, the port budget counts from a register near the mean of every
register, here a slice register at 641.0 ps, and the slices' registers now
lie after the top's (slice means 632 to 648 ps at SS, the top's 629),
where in run 5 they lay 25 ps before. The slices' pins gained 24 ps from
the tree stage to the routed layout in run 6 against 39 in run 5, so the
28 ps allowance overshot by about 10 ps, which the top's own sign-off on
the slice views (+7.8 ps) does not see. Hold read flat stays positive
(+2.2 ps at FF). The fix, a smaller allowance or a setup margin on the
top's port paths as large as that offset, has not been run.

Run 7
-----

Run 6 left one own check failing, flat timing on ``tx_out_ready`` to
``tx_sent[15]``. Its databases showed where the slack went: the first ECO
round started on the extracted route at +23.1 ps of worst setup, and its
hold repair, which then kept no setup margin, took the path to +9.8 ps
(1,698 hold buffers). The top's
sign-off then read +7.8 ps from the top's own reference register
(``fb_data[38]`` at 631.8 ps), and flat timing -1.5 ps from a slice
register at 641.0 ps. The top's ECO now keeps 20 ps of setup in its hold
repair (``eco_hold_setup_margin``, commit bd7188a): its own 10 ps margin and
that offset.

A top trial of commit bd7188a, in a copy of run 6's build folder (the
slice's ECO ran again on the changed script and came out byte for byte as
before), showed that this alone does not hold the path. The first round's
hold buffers are timed without parasitics on their new nets, and the second
round read the path at -16.9 ps on its extraction (TNS -24.6 ps, 20
endpoints); its setup repair mended it by one Vt swap to +10.3 ps, its own
margin. The flow's final timing read +9.0 ps, the top's sign-off
``--only slack`` +8.7 ps and flat timing -2.0 ps at SS. So the top's ECO
also repairs setup to 20 ps (``eco_setup_margin``, commit 13aa3ed); the
slice keeps 10 and 0 as before.

Run 7 started as ``make NUM_THREADS=8 gds rtx_slice-views`` and ``make
handoff`` in a clean clone of commit bd7188a with an empty build folder at
18:34. It was stopped in the top's tree stage at 19:30, the clone took
commit 13aa3ed, and the same two commands ran again: the slice's ECO ran
again on the changed script and came out byte for byte as before, so no
later slice stage ran again, and the top ran from synthesis on commit
13aa3ed's flow. The slice's ``signoff run`` ran beside the top's flow.
Then ``make handoff-views`` and ``signoff run --only
placement,routing,power,slack --record`` on the top's final layout gave
commit 08c2299 (``views/`` and ``runs/signoff.csv``), the clone took it,
and ``make NUM_THREADS=8 signoff`` ran in it at 20:36: it found every flow
stage, the slice's views and the hand-off up to date, and ran ``signoff
run`` at both levels and the own checks.

The top came out as in the trial up to the ECO's second round, which read
the path at -16.9 ps again, found 27 endpoints under its 20 ps margin and
mended them with two Vt swaps; it inserted 34 hold buffers and routed
clean in one pass, like the first round (1,700 hold buffers). The flow's
final timing read +20.6 ps of setup and +18.0 ps of hold.

The slice passed (29 checks); its final database, DEF and netlist are
byte for byte those of run 6 (the GDS and SPEF differ in their dates
only). The top read SIGNOFF OPEN: 30 checks passed, and goals was open
on the transmit rate alone (799.6 against 800 Mpps, ``signoff/pending``). Setup was +20.3
ps at SS on ``tx_out_ready`` to ``tx_sent[15]`` (run 6: +7.8), hold +17.7
ps at FF and +22.9 ps at SS, clock-pin slew 48.0 ps at TT, port-register
skew 33.5 ps, data slew 252 ps, IR drop 1.44% VDD and 1.71% VSS, cell area
3,711 um2.

Own checks: every one passed. Flat timing read +9.6 ps of setup at SS
(``tx_out_ready`` to ``tx_sent[15]``, against -1.5 in run 6) and +2.2 ps
of hold at FF, in both modes. Scan shift (12 chains), four-state reset, SLVT share (0.6%), clock
slew (nothing to judge), our clock-skew bound (the flat block's 25,201
registers within 586.5 to 694.9 ps at SS, mean 638.4), utilization (slice
58.1%, top 88.0%, spine 38.7%), idle power (4.58 mW, 10.0% of the 45.65 mW
full load) and the IR map at 1.25 times peak load (VDD 1.33%, VSS 1.57%)
passed with run 6's figures. From the log::

    flat_result: func SS setup wns 9.6 tns 0.0
    flat_result: func FF hold wns 2.2 tns 0.0
    flat_timing: PASS every mode and corner without negative slack
    SIGNOFF PASS rtx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN kindia_rtx (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, faults

Run 7 is the steps of ``make signoff`` with two commits taken on the way,
as run 6 was, not the single command.

Run 8
-----

Run 8 is one ``make NUM_THREADS=8 signoff`` of commit 08c2299 in a clean
clone with an empty build folder, started at 20:31 and finished at 23:06, with
nothing taken on the way. Both levels came out as in run 7: the final
DEF, netlist and extracted parasitics of both levels are byte for byte run
7's (the SPEF but for its date; the slice's database too, while the top's
database file differs in 958 bytes that its DEF does not show), and so are
the top's hand-off LEF and Liberty files, which its rebuilt check compared
with the committed ``views/``. The slice read SIGNOFF PASS (29
checks) and the top SIGNOFF OPEN (30 checks passed, goals open on the
transmit rate alone), with run 7's figures, and every own check passed
with them too. From the log::

    SIGNOFF PASS rtx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN kindia_rtx (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, faults
    flat_result: func SS setup wns 9.6 tns 0.0
    flat_result: func FF hold wns 2.2 tns 0.0
    own checks:
    scan_shift: PASS 12 chains on rtx_slice (build/work_v/rtx_slice/final.v), kindia_rtx (build/work_v/kindia_rtx/final.v)
    reset_x: PASS rtx_slice kindia_rtx on synth final netlists
    flat_timing: PASS every mode and corner without negative slack
    slvt_share: PASS 1163 SLVT of 186225 cells (top + 4 x slice) is 0.6%, limit 28%
    clock_slew: PASS no SDC sets a clock-path slew limit (set_max_transition -clock_path) in ...
    clock_skew: PASS every register within 5% of its clock's period of the mean latency, rtx_slice kindia_rtx, func, corners SS TT FF
    utilization: PASS rtx_slice 58.1%, kindia_rtx 88.0% (spine 38.7%), no limit set
    idle_power: PASS idle 4.577 mW is 10.0% of full load 45.646 mW (standard cells, TT), limit 15%; ...
    ir_map: PASS VDD 1.33%, VSS 1.57% at 1.25 times peak load (worst of the slice and spine paths), limit 3%

The layout pictures and IR maps in ``runs/`` come from run 8.

Run 9
-----

Run 9 is one ``make NUM_THREADS=8 signoff`` of commit 94e1737 in a clean
clone with an empty build folder, started at 00:22 and finished at 03:17
(the CI run of the same commit shared the machine for its first 15
minutes). Against run 8 it changes only the own clock-slew check, which now
reads every clock-tree pin in each mode at SS, TT and FF where it used to
stop for want of a clock-path limit, and the records. The final DEF and
netlist of both levels are byte for byte run 8's, so every sign-off figure
is run 8's. From the log::

    SIGNOFF PASS rtx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN kindia_rtx (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, faults
    flat_result: func SS setup wns 9.6 tns 0.0
    flat_result: func FF hold wns 2.2 tns 0.0
    flat_result: shift SS setup wns 1067.5 tns 0.0
    scan_shift: PASS 12 chains on rtx_slice (build/work_v/rtx_slice/final.v), kindia_rtx (build/work_v/kindia_rtx/final.v)
    reset_x: PASS rtx_slice kindia_rtx on synth final netlists
    flat_timing: PASS every mode and corner without negative slack
    slvt_share: PASS 1163 SLVT of 186225 cells (top + 4 x slice) is 0.6%, limit 28%
    clock_slew: PASS no SDC sets a clock-path slew limit, nothing judged; every clock-tree pin read in 4 modes x 3 corners, 276180 pin readings, worst 179.1 ps at u_slice3/clkbuf_sram_u_core_u_count_g_bank__1___u_ram_low_u_macro/A in kindia_rtx.shift at FF
    clock_skew: PASS every register within 5% of its clock's period of the mean latency, rtx_slice kindia_rtx, func, corners SS TT FF
    utilization: PASS rtx_slice 58.1%, kindia_rtx 88.0% (spine 38.7%), no limit set
    idle_power: PASS idle 4.577 mW is 10.0% of full load 45.646 mW (standard cells, TT), limit 15%; ...
    ir_map: PASS VDD 1.33%, VSS 1.57% at 1.25 times peak load (worst of the slice and spine paths), limit 3%

The clock-slew check's figures by level and corner, and what the tree pins
over 100 ps are, stand in ``runs/own_checks.rst`` (section Clock-tree slew
on closure run 8's layouts); run 9 read the same figures.

Trials on the top's skew after run 3
------------------------------------

A trial top on that trial slice (commit 83c466a, 6 threads) still had 189
registers outside the band at SS, by group: 68 ``u_tx_merge`` skid
registers, 27 path-table way tags and 31 path-table back-end registers
early, 59 request-queue entries late. The top's own registers spanned 580
to 792 ps against a block mean of 682 ps; each slice copy's mean lay
within 8 ps of it. The groups differ between runs 2 and the trial, so
this is not one branch placed badly.

Two trials held every register of the top in the window, as the tree
stage and the ECO already do for port registers. Neither was adopted.

- A, in the tree stage: on placement parasitics the top's registers were
  already within 55.1 ps of their mean (13 more delay buffers than for
  port registers alone), so the tree stage cannot see the spread that the
  routed clock nets show. Hold repair then took 2,418 buffers instead of
  1,356. Stopped at global route.
- B, in the ECO on the extracted routes: round 1 moved 54 registers up a
  level and gave 323 a delay buffer, and routed clean. On its own
  extraction round 2 read -91.5 ps of hold at FF, still 95.4 ps of
  arrival spread from the mean, and 1,569 new hold buffers, which left 80
  router markers after four passes. Stopped.

Trial A was read then as showing that the tree stage could not see the
spread, and trial B that an ECO could not mend it. Run 5's databases showed
instead that the spread is there at the tree stage, by clock gate, as the
next section says.

The top's registers beyond the band, from run 5
-----------------------------------------------

Run 5's databases showed where the spread starts. The top's own registers
were already 211 ps apart on the tree stage's placement parasitics, in
groups by clock gate: every register behind one fine gate sat within a few
picoseconds of the others, and the groups lay up to 60 ps either side of
the mean. The tree builder balances each fine gate's branch against the
free tree with delay buffers of its own, by its own delay model: the
path-table request queues' gates hang on the free tree below 15 of them
(+60 ps), the way tags' gates below the root gate with 2 (-58 ps), and 20
leaf clusters straight below the root gate came out 85 to 115 ps early.
Global routing and the extracted routes kept each group's offset within 10
ps, so the tree stage sees the spread, and can mend it there.

.. list-table:: Top registers' clock arrival at SS (ps, late derate removed), run 5
   :header-rows: 1

   * - parasitics
     - earliest
     - latest
     - registers beyond 62.5 ps of the top's own mean
   * - placement, tree stage
     - 522.0
     - 733.4
     - 77
   * - global route
     - 531.8
     - 721.3
     - 55
   * - extracted routes
     - 522.7
     - 706.4
     - 13

The tree stage now shifts each fine gate's branch, then each leaf cluster,
as a whole onto the registers' mean, one buffer a round on fresh
estimates, until every group lies within 30 ps: an early group gets a
delay buffer ahead of its clock pin, a late one loses one of those or
takes its clock from a buffer of its own further up its chain. It runs
again after legalization (commit 1cb8f83). Registers keep their leaves,
unlike trials A and B, so the leaf nets are routed as before. On run 5's
placement a trial put every top register within -29.7 to +33.9 ps of the
mean at the tree stage, with 102 shifts and 38 more after legalization.
An earlier trial, at 35 ps and without the pass after legalization (6
threads), spread the top's registers over 107 ps on its extracted routes,
against 184 ps in run 5, but its first ECO round inserted 1,852 hold
buffers and left 311 router markers (shorts and spacing on M2 along the
spine) even after every net was routed again, so it was stopped there.

Flat timing also showed that the slices' registers were 25 ps earlier than
the top's (means 625 and 650 ps at SS), while the tree stage had put them 3
ps later. The slices' clock pins went from 254 ps at the tree stage to 215
ps once routed, while the top's own mean moved from 656 to 650: the
branch's long wires read faster once routed. The tree stage now allows
the branch 28 ps of that gain (commit a7b88db).
