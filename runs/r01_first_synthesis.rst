R01: first synthesis of both levels
===================================

Both levels were synthesised at full size from the first RTL with Yosys
(read_slang) to the ASAP7 SS libraries (LVT, RVT and SLVT), at
``RX_FIFO_DEPTH`` 6.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - area (um2)
     - plan
   * - ``slb_port``
     - 21,363
     - 2,830 (44% in flops)
     - about 24,000 placed
   * - ``slb_top``
     - 62,214 (7,479 flops, about 6,200 buffers)
     - 35,100 with the 18 SRAMs
     - about 16,000

The partition is near its estimate. The top is almost four times its
estimate. From the synthesis of each block alone, the buffer manager is about
31,000 cells (the eight 256-bit 4:1 write-data muxes are about 14,000 gates,
and the per-port two-entry write buffers hold 2,144 flops), the drain about
11,700 generic cells before its later rework, and the registers 2,400. We
build the function as specified and do not cut it to reach the estimate. The
locked limit plans 32,000 cells at the top, so sign-off's size check (1.5
times the plan, buffers aside) is expected to fail there and is listed as
open.

Not done in this run: scan stitching, any timing.
