Kindia-RTX integration notes
============================

Kindia-RTX is the retransmission and replay engine of the NIC's transmit
path. It sits between the QP scheduler and the packet builder on its north
edge and takes feedback from the receive pipeline on its south edge. It is
delivered as one hard block, ``kindia_rtx``, with four hardened copies of
``rtx_slice`` inside, in ASAP7. These notes list what the block needs from
the chip around it. Ports and registers are defined in the interface
document, and sizes and budgets in the specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
     - notes
   * - ``core_clk``
     - 800 MHz
     - 100 MHz
     - the clock of the three streams and their neighbours
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
     - asynchronous to ``core_clk``, and the clock of the ring's neighbours

Both clocks must run whenever either reset is applied or released. The core
takes its configuration from the ring nodes after a core reset, so the block
never becomes ready while ``ring_clk`` is stopped. The stream neighbours
must meet the port budgets given in the specification, section Timing
budgets (560 ps on ``desc_in``, 625 ps on ``fb_in``, 500 ps on ``tx_out``,
half the ring period on the ring). Every port goes straight into, or comes
straight from, a register inside the block.

Resets
------

Both resets are active low and may be asserted and released asynchronously,
in any order, alone or together.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - the block is ready
   * - ``core_rst_n``
     - 100 ns (80 core cycles)
     - within 600 core cycles after release, when ``desc_in_ready`` and
       ``fb_in_ready`` rise
   * - ``ring_rst_n``
     - 40 ns (4 ring cycles)
     - 4 ring cycles after release, for ring frames

A core reset clears all traffic state and leaves the ring registers as
programmed, and the core takes them up again on its own. A ring reset
returns the ring registers to their defaults, and traffic carries on under
the defaults without a pause. Neither reset needs the other, and software
need not reprogram after a core reset.

Configuration
-------------

The block runs under its default configuration from reset, so traffic can
start without any ring access. The defaults enable the timeout scan with a
timeout of 128 x 64 cycles (10.24 us), allow three replays before a packet
is reported failed, set an EWMA gain shift of 2, an ECN penalty of 64, an
RTT shift of 0 and a score aging period of 16 samples, and leave both clock
gate overrides off.

To program the block, software sends frames into ``ring_in`` and takes them
back from ``ring_out``:

1. After the ring reset ends, hold ``ring_in_frame`` low for 4 ring cycles.
2. Read ``id`` at address 0x00 of hops 0 to 4 to check the ring. The top
   answers 0x54 and each slice 0x53.
3. Write the registers, one frame for each byte, with at least one ring cycle
   between frames.
4. Check that each frame comes back with ``done`` set, five ring cycles after
   it went in.
5. Allow 300 ns for the new values to reach the core logic.

For example, to set slice 2's timeout to 0x100 (256 x 64 cycles, 20.48 us)
software writes the two bytes of ``timeout`` at hop 3:

.. list-table::
   :header-rows: 1

   * - frame
     - into ``ring_in``
     - out of ``ring_out``
   * - low byte
     - 0x70 0x02 0x00
     - 0x18 0x02 0x00
   * - high byte
     - 0x70 0x03 0x01
     - 0x18 0x03 0x01

Byte 0 of 0x70 is hop 3 with the write bit set. The top and slices 0 and 1
pass the frame on with the hop reduced by one, slice 2 sees hop 0, writes the
register and sets ``done`` (0x18), and slice 3 passes it unchanged. A read
of the top's ``samples_accepted`` low byte goes in as 0x00 0x10 0x00 and
comes back as 0x08 0x10 followed by the value.

The two bytes of ``timeout`` reach the core in separate handshake rounds, so
the core can run for a short time with a mix of old and new bytes. Clear the
scan enable (bit 0 of ``control``) before changing the timeout and set it
again afterwards. A 16-bit counter is read as two bytes, and it can move
between the two reads. Read the high byte, the low byte and the high byte
again, and repeat if the high byte changed.

Scan
----

The block has ten chains, listed in the interface document, section Scan
chains. Even bits are ``core_clk`` chains and odd bits ``ring_clk`` chains.
For shift, drive ``scan_en`` and ``scan_mode`` to 1 and run both clocks at
100 MHz. In scan mode the reset synchronizers pass the reset pins straight
through and the SRAM enables are held off. Chain flops are ASAP7 SDFH cells,
which invert the data at each stage, so a pattern generator must follow the
inversion. The chain lengths are set by scan insertion. In functional use
both ``scan_en`` and ``scan_mode`` must be tied to 0.

Power grid
----------

The block takes VDD and VSS from a bump array of the chip, at 50 um pitch in
a checkerboard over the whole block, on its M9 straps. The block uses M8 and
M9 for power only, and signal routing stops at M7. Its static IR budget is
2.4% of the supply from the bumps to the cells at peak load, 1.9% at the top
level and 0.5% inside each slice. The chip's drop up to the bumps is outside
that budget and must be added to it at chip level. The planning density is
about 1.2 W/mm² at peak over 0.087 mm², of which 55 mW is the estimate for
the SRAM macros. The workload run on the final netlist sets the real figure.

Hand-off views
--------------

``make`` builds every level from a clean checkout and writes each level's
views under ``build/<level>/`` (``build/kindia_rtx/`` and
``build/rtx_slice/``). ``signoff`` is the sign-off tool, and the hand-off is
taken from one clean build that it has judged at both levels.

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - GDS
     - layout of the block with the slices merged in
   * - LEF
     - abstract with pins, obstructions and the M9 supply straps
   * - Liberty
     - timing model of the block at SS, TT and FF
   * - netlist
     - final Verilog netlist with scan chains
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints for ``func`` and ``shift``

What is still open
------------------

These items are still open:

- the cell count of each level and the chosen ``WINDOW``, and with them the
  die outline, which is planned at about 314 x 276 um
- timing, power and IR figures, and the scan chain lengths
- the bump pad size, which is an estimate until the chip's bump view is
  available, and the alignment of the block's grid with the chip's bump map
- the peak power figure counts the fine clock gates at the workload's
  activity, because the override opens only the root gates
- the block is not signed off
