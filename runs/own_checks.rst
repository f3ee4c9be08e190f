Own checks at 284b93c
=====================

The same layouts (slice route 2, top route 1), with the checks of commit
284b93c. Only the three checks below were run again.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - verdict
   * - scan shift (Verilator, zero-delay models from the Liberty functions)
     - all 12 chains: the slice's two alone and the top's ten. Each takes a
       walking one, a walking zero and random bits longer than the chain,
       and every bit came out where expected (5,340 bits through 5,290
       flops on each slice copy's core chain). 3 min 53 s for both levels.
     - pass
   * - four-state reset, top final netlist (Icarus)
     - 5 control outputs, all unknown at the start and none unknown after
       reset. 36 s.
     - pass
   * - flat timing
     - func SS setup -5.5 ps (TNS -25.4 ps), hold +29.0 ps at SS and
       +10.2 ps at FF, shift setup +1038.9 ps. The 1,834 drivers without
       parasitics all have no load: 1,669 clock-tree dummy loads, 64 unused
       SRAM read bits, 101 reserved top inputs, 0 others. No loaded driver
       lacks parasitics.
     - fail (the slice's setup miss)

The scan check is two-state now, so a broken link shows as a wrong 0 or 1
rather than an X; the walking and random patterns catch both. Idle power
and the IR map were not run. Every bad case of ``tests/cases/own_checks``
was caught, including the new loaded net without parasitics.

Own checks at 6de36d6
=====================

The project's own checks (``make own-checks``) on the layouts of slice
route 2 and top route 1, run after both levels' sign-off runs at 6de36d6.
Flat timing and clock skew read the sign-off runs' netlists and
per-corner parasitics.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - verdict
   * - scan shift
     - slice: 5,340 bits through 5,290 flops on ``core_clk`` and 259 through
       209 on ``ring_clk`` come out as sent, on the final netlist. The top's
       ten chains were still simulating when this record was written.
     - slice pass, top not finished
   * - four-state reset
     - slice final netlist: 6 control outputs, all known after reset. The
       top's final netlist was queued behind the scan shift and did not run.
     - slice pass, top not run
   * - flat timing (both netlists, a SPEF for each slice copy, func and
       shift, SS and FF)
     - func SS setup -5.5 ps (TNS -25.4 ps), hold +29.0 ps at SS and
       +10.2 ps at FF; shift met. The check also counts 1,669 drivers without
       parasitics: 337 clock-tree dummy loads and the unused SRAM read bits
       in each slice copy, and the reserved top inputs. None of them has a
       load, and the check does not yet leave such drivers out.
     - fail (the setup miss is the slice's, on the pending list; the
       annotation count is a weakness of the check)
   * - SLVT share
     - 2,544 of 190,267 cells (top and four slices), 1.3%
     - pass (limit 28%)
   * - clock-tree slew
     - no SDC sets a clock-path slew limit, so nothing is judged here. The
       sign-off clocks check holds clock pins to 60 ps at TT and fails at
       the top (153.2 ps).
     - pass, with nothing to judge
   * - clock skew (every register within 62.5 ps of its clock's mean, a
       bound of our own since the specification sets none)
     - slice: 98 registers outside at SS, 20 at TT. Top (flat): 2,550 at
       SS, 1,680 at TT, 851 at FF.
     - fail
   * - utilization
     - slice 58.1% of its core, top 88.1% (spine logic 39.2% of the core
       less the slices). The specification sets no final limit.
     - pass, figures only
   * - idle power against full load
     - the gate-level testbench build of both final netlists was still
       running when this record was written, so there is no figure.
     - not finished
   * - IR map at 1.25 times peak load
     - needs the workload activity that the idle-power run makes.
     - not run

Idle power and the IR map
-------------------------

Both checks were rebuilt at commit dc0abbb and run on the slice route 3 and
top route 3 layouts (``make own-idle-power own-ir-map``, 4 threads). The
RTL testbench's activity (Verilator, SAIF) is mapped onto the final
netlists by register name: 26,111 of 26,148 registers find their RTL
register, and the root clock gates, SRAM outputs and input ports take
theirs. OpenSTA propagates the rest, 95.7% of the pins.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - verdict
   * - idle power (TT, standard cells)
     - idle 4.26 mW, workload 45.45 mW, 9.4%. SRAMs (43.0 mW, estimate)
       are left out of the ratio. 8 minutes with the Verilator build.
     - pass (limit 15%)
   * - IR map at 1.25 times peak, every clock gate open
     - VDD: bumps to slice pins 0.42% plus the slice's own 0.72%, spine
       cells 2.07%. VSS: 0.38% plus 0.97%, spine cells 2.40%. About 5
       minutes.
     - pass (limit 3%), on the top route 3 grid

Weaknesses of both, found by a cross-check on the same layouts:

- Propagated activity overstates power against the sign-off's gate-level
  simulation: 7.24 mW against 4.41 mW for the spine's cells and 6.31 mW
  against 5.18 mW for a slice's, over the whole workload run. Combinational
  power is about twice as high. A full load that is too high makes the
  idle ratio look better: with idle exact it would be about 12%.
- The drop from the bumps to each slice is one voltage that the solver
  gives for the slice's supply terminal. How the solver spreads a block's
  current over its pins was not checked. The worst spine node plus the
  worst slice node reads 2.79% (VDD) and 3.37% (VSS); the check prints the
  sum but judges the two paths apart, since the two worst points lie on
  different paths.
- 37 registers (eight unnamed ones a slice and one ring-frame bit) get
  propagated activity instead of the RTL's.

Clock-tree slew on closure run 8's layouts
==========================================

The clock-slew check used to stop at "no SDC sets a clock-path slew limit"
without reading a pin. It now reads the slew at every pin that a clock
reaches, in every mode and at SS, TT and FF, whether or not a limit applies,
and marks each as a register's or macro's clock pin (OpenSTA's
``all_registers -clock_pins``) or a pin of the tree's buffers, inverters and
gates. It judges against a ``set_max_transition -clock_path`` where an SDC
sets one. Ours set none, so it judges nothing and passes, and says so in its
verdict line. The run below read closure run 8's sign-off netlists and
per-corner parasitics (``OWN_BUILD`` set to that run's build folder), with
the check of commit 900d38a, in about 20 minutes (the copy that ran
differed only in failing, rather than printing, where a level has no tree
pin besides its clock pins, which does not arise here).

.. list-table::
   :header-rows: 1

   * - level (read flat at the top)
     - register and macro clock pins, SS / TT / FF (ps)
     - other tree pins, SS / TT / FF (ps)
     - tree pins over 100 ps at SS
   * - rtx_slice
     - 35.5 / 29.6 / 27.4
     - 177.1 / 175.7 / 179.1
     - the four count-SRAM clock buffers' inputs (164 to 177 ps) and the
       ``ring_clk`` root (144.6 ps)
   * - kindia_rtx with four slices
     - 51.7 / 48.0 / 46.3
     - 177.1 / 175.7 / 179.1
     - 58 pins: the slices' count-SRAM clock buffers (16), the slices' root
       gate outputs and their first buffers (135 ps), the top's buffers
       into each slice (137 ps on ``core_clk``, 132 ps on ``ring_clk``),
       the top's group buffers (up to 146 ps) and its root gate outputs
       (up to 126 ps)

The clock-pin figures at TT equal the sign-off's clocks check on the same
layouts (29.6 ps at the slice, 48.0 ps at the top), which holds those pins
to 60 ps at TT. Inside the trees the slew is much higher. At the slice, the
four count-SRAM clock buffers (BUFx16f) hang on the level-2 tree net
``clknet_2_3_0_core_gclk_regs``, whose driver stands about 96 um south of
them, so four large inputs share one long wire. Nothing limits these pins
today: the requirements ask for this measurement where an SDC sets a
clock-path limit, and the Liberty's 320 ps limit, which the sign-off's
electrical check holds, is met. Setting a clock-path limit would need those
nets buffered at both levels and another closure of both; that was not done
and is listed as open in the README.

The bad case (``tests/cases/own_checks``, a limit of 1 ps) still fails with
"4 clock pins over the limit", and a missing parasitics file with "missing
input".
