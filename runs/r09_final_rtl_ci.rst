R09: the session's last RTL through CI, mutants and the bench
=============================================================

After the buffer's write stage and allocation pipelining, the drain's
two-stage builder and the per-block core reset register, every bench run
passes on seeds 1, 3 and 11, and the CI entry point passed again from a clean
clone with an empty ``HOME`` (commit "Buffer: allocation searched a cycle
ahead, list work offered without the drain's address; reset registered per
block"):

.. code-block:: text

   PASS  bench        19 of 19 items passed, 130 s          (slb_top, eleven runs)
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  mutants      2 of 2 items passed, 656 s
   PASS  bench        14 of 14 items passed, 73 s           (slb_port, through slb_top)
   PASS  sdc          21 of 21 items passed   (slb_port --early)
   PASS  sdc          25 of 25 items passed   (slb_top --early)
   FLOORPLAN CHECK PASS slb_port
   real	10m58.583s
   EXIT=0

The mutant bars are met, with four survivors that still need better tests:

.. code-block:: text

   survivor 2 (all): rtl/top/slb_free_pool.sv:63: bit 1 of a constant inverted in 'count > 4'd4'
   survivor 16 (all): rtl/top/slb_round_robin.sv:20: '2'(index) >= first' inverted
   survivor 29 (all): rtl/top/slb_drain_build.sv:95: u_drain.u_build.next_ends stuck at 0
   survivor 101 (control): rtl/top/slb_drain_queue.sv:242: 'next_prefix | entry_prefix[slot]' stuck at 0

Survivors 2 and 16 change only the order in which the buffer uses its free
cells and grants its slices. The bench, written from the interface, sees no
cell addresses, so we have not found a port-visible consequence. Survivors 29
and 101 are in the reworked drain builder, whose cases the ``limits`` run was
written against before the rework.

Unplaced timing estimates of the blocks (ASAP7 SS cells, fanout repaired, no
wires) before and after this session's RTL changes:

.. list-table::
   :header-rows: 1

   * - path
     - before (ps)
     - after (ps)
   * - buffer, registers to cell macro pins
     - -92 slack
     - +522 slack
   * - buffer, registers to registers
     - -516 slack
     - -148 slack
   * - buffer, drain read to registers
     - -352 slack
     - -1 slack
   * - drain, register to register
     - 1,091 arrival
     - about 724 arrival
   * - drain, frame-bank write data
     - 1,059 arrival
     - 698 arrival
