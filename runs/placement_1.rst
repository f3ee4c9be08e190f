Placement 1
===========

The first placement of both levels, from ``make place`` at commit f948690
(``WINDOW`` 512). Slack is read by the report stage at SS with ideal clocks,
5% OCV derates, 10% on the SRAMs' typical-only views and the SDC's 40 ps
setup uncertainty. Every flop is already an SDFH scan flop and the clock
gates are in, but chains are not stitched and there is no clock tree.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - utilization
     - placed cells
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - SLVT
   * - rtx_slice
     - 131.76 x 131.76
     - 54.2%
     - 36,613
     - +4.3
     - 0
     - +22.1
     - 0.4%
   * - kindia_rtx
     - 315.68 x 277.83
     - spine 29.7%
     - 16,722
     - +142.8
     - 0
     - +12.4
     - 0.0%

Both levels are within the trial netlist's target of -62 ps (5% of the
period). The slice's worst paths, grouped by unit in ``reports/units.rpt``:

::

  endpoints worst_ps  start unit -> end unit
  3         4.3       (rtx_slice) -> u_core.u_window
  24        5.9       u_core -> u_core.u_count.g_bank[1].u_ram_low
  1         9.9       port fb_valid -> (rtx_slice)
  82        11.9      u_core.u_retire -> u_core.u_retire

The worst path runs from a status register through the window's occupancy
compare, a ripple of MAJ cells at the end. The count-bank SRAM inputs carry
the 10% derate of the typical-only SRAM view and come next. At the top the
worst path is ``tx_out_ready`` into the ``tx_sent`` counter (+142.8 ps).

The global placer's congestion estimate left 1.1% of the slice's tiles and
0.36% of the top's over capacity. A one-off global route of an earlier
placement of the same floorplan (not a flow stage, not kept) gave no
overflow at either level.

Not yet run: scan stitching, clock trees, routing, and every sign-off check
after placement. Placed slack on ideal clocks is optimistic, and the slice's
+4.3 ps is thin for what the tree and the router will take.
