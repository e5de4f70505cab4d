R14: the top's RTL reworked for placed timing
=============================================

The top's RTL was reworked against the worst path classes of R10, and each
change was judged by a full synthesis and placement of the top in a private
copy of the flow at commit 73ab01a (the flow of R10, ideal clocks, placement
parasitics, SS, 5% OCV, scan flops in) with the partition views of that
time. The changes:

- Each slice registers its own read flag twice (one copy gates its link word,
  one its data word), so the 256-bit read select no longer hangs on the list
  manager's ``freed_cell``. Yosys merges equal flops even when they are kept,
  so the two copies differ in their reset.
- The drain exports the terms of its read (``dr_walk_*``) and each slice
  decodes ownership and index from them and the link entry, so the entry goes
  from the link RAMs straight to the slices.
- The write stage has two entries, and a granted cell always enters the free
  one, which is known from registers. Neither the arbiter's pick nor the
  drain's decode reaches the 2,400 entry enables any more. One entry with
  picks dropped after the arbiter placed at -161.5 ps, and allowing picks to
  an empty stage only stalled ``rx_ready`` in ``test=review_frames``.
- Crossbar requests come from registers beside the arbiters, and list work
  completions are registered at the offer.
- ``eg_ready`` only decides whether the egress output register loads, and
  ``eg_valid`` has its own core reset synchroniser.
- Smaller fixes: a packed residue store, a carried frame counter, a one-hot
  statistics select, a split length compare and two copies of the builder's
  rotate amounts.

.. code-block:: text

   cells (no taps)      97505
   scan flops           13978
   utilisation          57.8% of 24235.7 um2 of rows
   setup WNS            -26.8 ps
   setup TNS            -1285.2 ps
   -26.8  17  u_drain.u_build.place_b_residue[19] -> u_drain.u_frame0.u_ram/wd_in[196]
   -24.7  12  u_buffer.u_xbar.read_slot[3] -> u_buffer.u_slice4.entry_data[0][56]
   -23.3  17  u_buffer.u_xbar.head_end[2] -> u_buffer.u_slice0.entry_data[0][110]
    47.4   6  eg_ready -> u_drain.ready_low_cycles[10]

.. list-table::
   :header-rows: 1

   * - 
     - R10
     - R14
   * - setup WNS (ps)
     - -225.5
     - -26.8 (another placement of the same logic: -79.0)
   * - setup TNS (ns)
     - -482
     - -1.29
   * - failing endpoints
     - 4,923
     - 189
   * - placed cells (no taps)
     - 88,400
     - 97,505
   * - die height
     - 247.59 um (1.37:1)
     - 257.31 um (1.32:1)

The placed WNS is within the 45 ps that the trial netlist asks for in one
placement and not in another of the same logic, so placement varies by about
50 ps here. The bench passes all eleven runs on seeds 1, 3 and 11 (workload
1000 and 0), and ``make fourstate`` and ``make wake`` pass. Not done: the
cycle-level Murphi model does not contain the ``dr_walk_*`` contract or the
two-entry stage; no sign-off crossings run has seen the second core reset
synchroniser; the placement has not been repeated with the flow of R12 and
R13. The duplicate-frame fault of ``drain_empty_frame`` (``test=rx_reset``,
``+seed=34``) still fails with this RTL. The macro write paths, now within
27 ps, lose about 50 ps once the macros are clocked early. The picture is
``doc/images/slb_top_place_r14.png``.
