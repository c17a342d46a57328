001: first synthesis and the lane count
=======================================

The whole RTL was synthesized at commit 83e09f6 for the SS corner at 941 ps, once with
``LANES`` = 3 and once with 4 (``make synth LANES=N``, every threshold voltage, the SRAMs'
typical-only views).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Cell area (um2)
     - Clock estimate
   * - 3
     - 68,855
     - 18,436
     - 18,645.9
     - met, 0 ps to spare
   * - 4
     - 72,278
     - 19,046
     - 19,218.5
     - met, 3 ps to spare

Both counts are far above the planned 50,000 cells as placed, before scan, clock tree and
repair buffers are added. Three lanes come nearer, so ``LANES`` stays 3. The planned size is
corrected in the specification rather than met by cutting function. The largest parts against
their plan are the interpolator, the tables (3,291 flops for two banks of 16 tiles and the
lambda table), the classifier and the 32-entry queue (2,291 flops).

The register count also means that 16 core scan chains of at most 900 flops cannot hold the
core flops. That target is open and listed in the pending list.

Not run: placement of the LANES = 4 netlist. The choice rests on the synthesized counts,
because both are beyond the target by more than the difference between them.
