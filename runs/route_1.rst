Slice route 1
=============

The first run of the slice from synthesis to GDS through make, with the
flow of commit 59dd67f on the slice RTL of ff3c8e4 (unchanged since). Slack
is at SS for setup and at SS and FF for hold, with 5% OCV and the SDC's
uncertainty, on propagated clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router markers
   * - clock tree
     - 238 s
     - -60.1
     - -399.9
     - -4.6
     -
     -
   * - global route
     - 416 s
     - -43.1
     - -80.9
     - +5.0
     - 0 (26.6% usage)
     -
   * - detailed route, 8 threads
     - 1,064 s
     -
     -
     -
     -
     - 0 after 7 iterations
   * - extracted route
     - 22 s
     - -21.6
     -
     - -2.5
     -
     -
   * - ECO on the routed database
     -
     - -9.5
     -
     - +2.0
     -
     - 0 after reroute
   * - final
     - 89 s
     - -124.6
     - -4,416
     - -2.4
     -
     - 0

The final database has 40,807 cells (5,554 um2 of cell area). The clock
tree hangs below the root gate at about 380 ps mean insertion (extracted),
with the SRAM clock pins on their own buffers off the register tree, and the
worst register clock-pin slew is 56.0 ps at SS. Both scan chains (4,961 and
209 flops) were traced by the flow. The scan shift simulation passed on the
final netlist of an earlier run of the same flow on the slice RTL before
ff3c8e4, not on this run's.

The final report disagrees with the ECO's own analysis (-9.5 ps) by
115 ps, and we have not yet found why. Its worst path is the port data
register enable:

::

  Startpoint: pq_rsp_valid (input port clocked by core_clk)
  Endpoint: pq_rsp_data_q[63]$_SDFFE_PP0P_
     40   53.0   45.2   38.6 1287.2 v wire1367/Y (BUFx16f_ASAP7_75t_R)
    110  102.9   33.6   55.0 1389.9 v place5490/Y (BUFx24_ASAP7_75t_SL)
               430.3  142.5 1532.4 v _53110_/A1 (AO21x1_ASAP7_75t_SL)

The 128 response data registers carry a synchronous reset, so Yosys'
``clockgate`` leaves them as enable multiplexers, and the raw pin valid
fans out to all of them through 142 ps of wire, inside the 437.5 ps that
the slice keeps of a port path. The fix for the next run is to give these
pin registers the fine gate the specification asks for (their enable then
reaches one gate) and to keep them beside their pins. Setup at the final
stage, hold (-2.4 ps) and the top's routing are open. No whole ``signoff``
run has been made on this layout.
