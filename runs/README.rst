Runs
====

One row per run that decided something. Timing is setup at the SS corner in
the ``func`` mode; the stage's own report unless the record says otherwise.
Figures that rest on the typical-only SRAM model are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Standard cells
     - Record
   * - 01
     - ``1b635e2``
     - synthesis (4 and 3 lanes)
     - +6 / +1 (estimate)
     - n/a
     - not run
     - n/a
     - n/a
     - 55,182 / 53,199
     - r01_first_synthesis.rst
   * - 02
     - ``e62268b``
     - placement
     - -59.9
     - -207.6
     - not run
     - 0 (703 edges over adjusted capacity, all with free tracks)
     - not run
     - 58,562
     - r02_first_placement.rst
   * - 03
     - ``104b573``
     - placement
     - +37.1
     - 0.0
     - not run
     - 0 (456 edges over adjusted capacity, all with free tracks)
     - not run
     - 58,302
     - r03_operand_registers.rst
   * - 04
     - ``003a816``
     - GDS and a whole sign-off run
     - +28.5 (sign-off)
     - 0.0
     - +12.6 func FF; -177.8 shift SS (two ``hresetn`` paths)
     - 0
     - 0 (router)
     - 65,141
     - r04_first_full_pass.rst
