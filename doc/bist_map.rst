BIST map
========

One March C- controller, ``u_bist`` in ``cca_top``, tests all 24 memories in
parallel. Its command reaches channelizer c through the register stage
``u_bist_pipeline<c>``, placed beside it, and each memory's collar compares
its own reads and keeps a sticky fail flag (``bist_fail`` in the collar).
The channelizer registers its six flags at its ``bist_fail`` port, the
pipeline registers them again, and the controller takes them when the run
is done. ``BIST_FAIL`` (0x028) then holds bit 6c + k for memory k of
channelizer c. The procedure and the register fields are in the interface
specification, section "BIST", and the APB sequence in the integration
notes, section "BIST sequence".

The paths below are those of the RTL hierarchy. In the routed netlists the
hierarchy inside a partition is flattened with dots: memory
``u_channelizer0/u_lag/u_macro`` is instance ``u_lag.u_macro`` of
``build/channelizer/final.v`` inside instance ``u_channelizer0`` of
``build/cca_top/final.v``, and its fail flag is the flop
``u_lag_collar.bist_fail``. Every macro instance and collar flag below was
found under these names in the routed netlists that the whole sign-off
runs read (3ff3f00 for the partitions, 59a16cf for the top), and again in
those of the release 1.0 run (1d800e5). Release 1.1 changed no RTL; in
its channelizer netlist (8b6c318) the six macro instance names were found
again, and the collar flags were not looked up.

.. list-table::
   :header-rows: 1

   * - fail bit
     - pipeline
     - collar
     - macro instance
     - macro, use
     - words tested
     - runs that show the bit
   * - 0
     - ``u_bist_pipeline0``
     - ``u_channelizer0/u_delay_line_collar``
     - ``u_channelizer0/u_delay_line/u_macro``
     - ``fakeregfile_64x64``, delay line
     - 0 to 63
     - ``bist_fault_all``, and alone in the per-memory runs
   * - 1
     - ``u_bist_pipeline0``
     - ``u_channelizer0/u_lag_collar``
     - ``u_channelizer0/u_lag/u_macro``
     - ``fakeram7_256x32``, lag
     - 0 to 255
     - ``bist_fault_all``, and alone in the per-memory runs
   * - 2
     - ``u_bist_pipeline0``
     - ``u_channelizer0/u_product_bank0_collar``
     - ``u_channelizer0/u_product_bank0/u_macro``
     - ``fakeram_256x64``, product bank 0
     - 0 to 255
     - ``bist_fault_all``, and alone in the per-memory runs
   * - 3
     - ``u_bist_pipeline0``
     - ``u_channelizer0/u_product_bank1_collar``
     - ``u_channelizer0/u_product_bank1/u_macro``
     - ``fakeram_256x64``, product bank 1
     - 0 to 255
     - ``bist_fault_all``, and alone in the per-memory runs
   * - 4
     - ``u_bist_pipeline0``
     - ``u_channelizer0/u_correlation_sums_collar``
     - ``u_channelizer0/u_correlation_sums/u_macro``
     - ``fakeregfile_32x46``, running sums 0 (C)
     - 0 to 31
     - ``bist_fault_all``, and alone in the per-memory runs
   * - 5
     - ``u_bist_pipeline0``
     - ``u_channelizer0/u_power_sums_collar``
     - ``u_channelizer0/u_power_sums/u_macro``
     - ``fakeregfile_32x46``, running sums 1 (P, E)
     - 0 to 31
     - ``bist_fault_all``, and alone in the per-memory runs
   * - 6
     - ``u_bist_pipeline1``
     - ``u_channelizer1/u_delay_line_collar``
     - ``u_channelizer1/u_delay_line/u_macro``
     - ``fakeregfile_64x64``, delay line
     - 0 to 63
     - ``bist_fault_all``, and alone in the per-memory runs
   * - 7
     - ``u_bist_pipeline1``
     - ``u_channelizer1/u_lag_collar``
     - ``u_channelizer1/u_lag/u_macro``
     - ``fakeram7_256x32``, lag
     - 0 to 255
     - ``bist_fault_all``, and alone in the per-memory runs
   * - 8
     - ``u_bist_pipeline1``
     - ``u_channelizer1/u_product_bank0_collar``
     - ``u_channelizer1/u_product_bank0/u_macro``
     - ``fakeram_256x64``, product bank 0
     - 0 to 255
     - ``bist_fault_all``, and alone in the per-memory runs
   * - 9
     - ``u_bist_pipeline1``
     - ``u_channelizer1/u_product_bank1_collar``
     - ``u_channelizer1/u_product_bank1/u_macro``
     - ``fakeram_256x64``, product bank 1
     - 0 to 255
     - ``bist_fault_all``, and alone in the per-memory runs
   * - 10
     - ``u_bist_pipeline1``
     - ``u_channelizer1/u_correlation_sums_collar``
     - ``u_channelizer1/u_correlation_sums/u_macro``
     - ``fakeregfile_32x46``, running sums 0 (C)
     - 0 to 31
     - ``bist_fault_all``, and alone in the per-memory runs
   * - 11
     - ``u_bist_pipeline1``
     - ``u_channelizer1/u_power_sums_collar``
     - ``u_channelizer1/u_power_sums/u_macro``
     - ``fakeregfile_32x46``, running sums 1 (P, E)
     - 0 to 31
     - ``bist_fault_all``, and alone in the per-memory runs
   * - 12
     - ``u_bist_pipeline2``
     - ``u_channelizer2/u_delay_line_collar``
     - ``u_channelizer2/u_delay_line/u_macro``
     - ``fakeregfile_64x64``, delay line
     - 0 to 63
     - ``bist_fault_all``, and alone in the per-memory runs
   * - 13
     - ``u_bist_pipeline2``
     - ``u_channelizer2/u_lag_collar``
     - ``u_channelizer2/u_lag/u_macro``
     - ``fakeram7_256x32``, lag
     - 0 to 255
     - ``bist_fault`` alone, ``bist_fault_all``, and the per-memory runs
   * - 14
     - ``u_bist_pipeline2``
     - ``u_channelizer2/u_product_bank0_collar``
     - ``u_channelizer2/u_product_bank0/u_macro``
     - ``fakeram_256x64``, product bank 0
     - 0 to 255
     - ``bist_fault_all``, and alone in the per-memory runs
   * - 15
     - ``u_bist_pipeline2``
     - ``u_channelizer2/u_product_bank1_collar``
     - ``u_channelizer2/u_product_bank1/u_macro``
     - ``fakeram_256x64``, product bank 1
     - 0 to 255
     - ``bist_fault_all``, and alone in the per-memory runs
   * - 16
     - ``u_bist_pipeline2``
     - ``u_channelizer2/u_correlation_sums_collar``
     - ``u_channelizer2/u_correlation_sums/u_macro``
     - ``fakeregfile_32x46``, running sums 0 (C)
     - 0 to 31
     - ``bist_fault_all``, and alone in the per-memory runs
   * - 17
     - ``u_bist_pipeline2``
     - ``u_channelizer2/u_power_sums_collar``
     - ``u_channelizer2/u_power_sums/u_macro``
     - ``fakeregfile_32x46``, running sums 1 (P, E)
     - 0 to 31
     - ``bist_fault_all``, and alone in the per-memory runs
   * - 18
     - ``u_bist_pipeline3``
     - ``u_channelizer3/u_delay_line_collar``
     - ``u_channelizer3/u_delay_line/u_macro``
     - ``fakeregfile_64x64``, delay line
     - 0 to 63
     - ``bist_fault_all``, and alone in the per-memory runs
   * - 19
     - ``u_bist_pipeline3``
     - ``u_channelizer3/u_lag_collar``
     - ``u_channelizer3/u_lag/u_macro``
     - ``fakeram7_256x32``, lag
     - 0 to 255
     - ``bist_fault_all``, and alone in the per-memory runs
   * - 20
     - ``u_bist_pipeline3``
     - ``u_channelizer3/u_product_bank0_collar``
     - ``u_channelizer3/u_product_bank0/u_macro``
     - ``fakeram_256x64``, product bank 0
     - 0 to 255
     - ``bist_fault_all``, and alone in the per-memory runs
   * - 21
     - ``u_bist_pipeline3``
     - ``u_channelizer3/u_product_bank1_collar``
     - ``u_channelizer3/u_product_bank1/u_macro``
     - ``fakeram_256x64``, product bank 1
     - 0 to 255
     - ``bist_fault_all``, and alone in the per-memory runs
   * - 22
     - ``u_bist_pipeline3``
     - ``u_channelizer3/u_correlation_sums_collar``
     - ``u_channelizer3/u_correlation_sums/u_macro``
     - ``fakeregfile_32x46``, running sums 0 (C)
     - 0 to 31
     - ``bist_fault_all``, and alone in the per-memory runs
   * - 23
     - ``u_bist_pipeline3``
     - ``u_channelizer3/u_power_sums_collar``
     - ``u_channelizer3/u_power_sums/u_macro``
     - ``fakeregfile_32x46``, running sums 1 (P, E)
     - 0 to 31
     - ``bist_fault_all``, and alone in the per-memory runs

Addresses above a memory's depth are ignored by its collar, so the smaller
memories see the March order of their own words. The dual-port memories
(delay line and running sums) have the collar ``bist_collar_1r1w``, the
single-port ones ``bist_collar_1rw``. A core reset must follow a run before
functional traffic.

Bench runs
----------

The testbench injects a fault with ``+sram_fault=PIECES``, which makes every
SRAM model whose instance path holds the dot-separated pieces, in order,
read bit 0 of every word as 1. ``+fault_mask=HEX`` gives the ``BIST_FAIL``
value that the run must read at done, and ``BIST_STATUS`` must show the
fail.

.. list-table::
   :header-rows: 1

   * - run
     - plusargs
     - expected ``BIST_FAIL``
     - shows
   * - ``bist``
     - none
     - 0x000000
     - no bit set on good memories, 2,646 cycles
   * - ``bist_fault``
     - ``+sram_fault=u_channelizer2.u_lag. +fault_mask=002000``
     - 0x002000
     - bit 13 alone, for ``u_channelizer2/u_lag/u_macro``
   * - ``bist_fault_all``
     - ``+sram_fault=u_macro +fault_mask=ffffff``
     - 0xFFFFFF
     - every collar's flag reaches ``BIST_FAIL``

All three pass in every whole sign-off run (3ff3f00 for the partitions,
dceb4ee for the top). Of these, only ``bist_fault`` shows a bit for its own
memory, bit 13. For the other 23 memories the bench shows that some bit is
set, but no run of it fails one memory alone, so a bit order other than the
one above would pass as well. Sign-off allows the bench at most 12 runs, and
11 are used, so the bench cannot take one run per memory.

Per-memory runs
~~~~~~~~~~~~~~~

To show every bit alone, the testbench was compiled with the RTL and the
SRAM models of 1fc4cf9 in Verilator, outside sign-off, and run once per
memory with ``+test=bist_fault +sram_fault=u_channelizer<c>.<instance>.``
and the mask of that memory's bit in the table above. All 24 runs end
``BENCH PASS`` after a run of 2,646 cycles, each with only its own bit set
in ``BIST_FAIL``. A control run with the lag memory of channelizer 0 and the
mask of bit 0 fails as it must::

   BENCH FAIL test=bist_fault cycle 3181: BIST_FAIL after the run: register 0x028 reads 0x00000002, expected 0x00000001

These runs are not part of ``make signoff`` or CI, so they are not repeated
by either. The clock gate cell ran on a plain latch model written for them,
not on the kit's cell model.
