Placement 2
===========

Both levels placed again after the steering and credit change, from
``make place`` in a clean clone at commit ff3c8e4 (``WINDOW`` 512), with the
same flow and settings as placement 1.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells
     - utilization
     - WNS (ps)
     - hold (ps)
   * - rtx_slice, placement 1
     - 31,558
     - 36,613
     - 54.2%
     - +4.3
     - +22.1
   * - rtx_slice, placement 2
     - 33,030
     - 38,084
     - 54.7%
     - +4.8
     - +22.0
   * - kindia_rtx, placement 1
     - 12,016
     - 16,722
     - spine 29.7%
     - +142.8
     - +12.4
   * - kindia_rtx, placement 2
     - 15,462
     - 20,263
     - spine 33.3%
     - +104.6
     - +13.5

The fourth op slot added about 1,500 cells to each slice, and the steering
buffer and deeper merge queues about 3,400 to the top, which is now 19%
over its 13,000-cell estimate and well under its ceiling. The slice's worst
paths moved to the count-bank SRAM inputs, whose one more holder adds a mux
level to the address:

::

  endpoints worst_ps  start unit -> end unit
  19        4.8       u_core -> u_core.u_count.g_bank[0].u_ram_low
  9         5.2       u_core -> u_core.u_count.g_bank[0].u_ram_high
  370       5.5       u_core -> u_core.u_count

The top's worst path is now ``fb_in_valid`` into the root enable flop. The
16-entry steering selection, which a stand-alone run of that module put at
1,203 ps, meets timing here with more than 100 ps to spare. Both levels stay
within the -62 ps target on ideal clocks. The clock tree and routing are not
part of this run.
