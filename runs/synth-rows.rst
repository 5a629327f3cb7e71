.. ----------------------------------------------------------------------
.. synth-rows.rst    Choice of the row count from the first synthesis
.. ----------------------------------------------------------------------

===============================
Run synth-rows: Row Count
===============================

The row count R sets the size of the correlator array and is chosen as the
value of 4, 8 or 16 whose placed cell count lies nearest 50,000. The RTL of
commit 580a485 was synthesized at the slow corner with LVT cells and the
project's synthesis script, once at R = 8 and once at R = 16, with only the
``ROWS`` value of ``cse_pkg`` changed. R = 4 was not synthesized, because
R = 8 already lies below the target.

The synthesis figures are given below. The area includes the nine macros
(16,008 um2).

.. table:: Synthesis by row count

   =====  ======  =========  ==========  ================================
   R      Cells   Registers  Area (um2)  Estimated slack at 1,000 ps
   =====  ======  =========  ==========  ================================
   8      41,607  12,761     22,719      +6 ps (map bank update loop)
   16     58,611  17,063     25,349      +8 ps (MAC accumulator)
   =====  ======  =========  ==========  ================================

The earlier RTL of 16:52 placed 42,687 cells at R = 8 from 40,934
synthesized cells, 4.3% more. Clock tree and hold repair add more cells
after placement. R = 8 therefore lands a few thousand cells under 50,000
and R = 16 about 10,000 over it, so R stays 8.

The R = 16 design also ran through the scratch unit benches and top-level
scenarios that were used while the RTL was written. All passed apart from
one scenario whose expected ID value holds R = 8, and the window latency
was 92 cycles over the pass time. The choice therefore rests on size alone.
