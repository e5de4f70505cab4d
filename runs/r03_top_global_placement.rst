R03: top floorplan and global placement
=======================================

The top's floorplan grew its logic band until the top's cells filled 52% of
the free rows. It came out at 340.16 x 221.94 um (1.53 to 1) with a band of
61.18 um, 52.2% of 15,475 um2 of rows, and 22 macros placed legally.
Global placement then read:

.. code-block:: text

   u_port3/rst_core_n (slb_port)          -32.01  311.88 -343.89 (VIOLATED)
   u_buffer.u_slice4.u_cell.u_ram/wd_in[163]  811.89 2030.92 -1219.03 (VIOLATED)
     place25450/Y (BUFx10_ASAP7_75t_L)   fanout 85, 182 fF
     _076387_/Y (AO222x2_ASAP7_75t_R)    1166 ps

Two causes:

- The top bounded its reset wire to the partition pins at 600 ps, while the
  partition's timing view already charges the partition's share as a 632 ps
  setup time at that pin, so the share was counted twice. The top now uses
  the whole two-period bound on that path (commit "Top constraints: bound
  reset paths into the partitions once").
- The buffer's write data reaches each slice through a 4:1 mux whose select,
  computed from the arbitration, fans out over the whole 338 um macro row in
  the same cycle as the data. After repair_design the write and address paths
  still missed by about 0.9 ns, so the RTL gets a write register beside each
  slice and the macro pins see only local choices (in progress).
