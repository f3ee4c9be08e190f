Trial synthesis
===============

We synthesized the slice at the three legal windows to set ``WINDOW``. Each
run is the flow's synthesis stage (``flow/synth.tcl`` at SS, scan flops and
clock gates in) at commit f948690, with ``WINDOW`` passed to the run.

.. list-table::
   :header-rows: 1

   * - WINDOW
     - cells
     - area (um2, macros included)
     - SDFH flops
     - fakeram_256x64
   * - 512
     - 31,558
     - 8,678
     - 5,170
     - 6
   * - 1,024
     - 39,860
     - 11,194
     - 6,197
     - 8
   * - 2,048
     - 56,544
     - 16,161
     - 8,248
     - 12

The estimate is 25,000 cells a slice, so we set ``WINDOW`` to 512, the
nearest value. That is still 26% over the estimate. The two ``WINDOW``-bit
vectors (SACK bitmap and replay-pending bits) and their read and write
multiplexers make up most of what the window adds, about 8,300 cells from 512
to 1,024. The locked ceiling is 50,000 cells a slice, and the size check
allows 1.5 times that.

The top's own logic is 12,016 cells at the same commit, against its estimate
of 13,000 and a ceiling of 26,000. The block is therefore about 138,000
synthesized cells and 30 macros, against the plan's 113,000 and 38 at
``WINDOW`` 1,024.
