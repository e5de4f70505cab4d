R13: the top's global route overflows; scan shift on the routed partition
=========================================================================

Global route of the top of R12 ran for 66 minutes in the flow's stage (50
congestion iterations, twelve threads) without an end and was stopped. A
second run of the same database in a scratch folder, with 10 iterations and
congestion allowed, shows why:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 9/10
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_root_net32786
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_bank_regs
   [INFO GRT-0102] Start extra iteration 1/10      (a second round, still running at this record)

   Layer   Direction   Resources   after blockages   Reduction
   M2      Horizontal    1107194        797372         27.98%
   M3      Vertical      1402474       1041547         25.74%
   M4      Horizontal    1070563        801398         25.14%
   M5      Vertical      1489769       1068874         28.25%
   M6      Horizontal    1399986        951276         32.05%
   M7      Vertical      1411272        952092         32.54%

The rows hold 106,326 cells after the tree and hold repair, 65.9% of the row
area against 52.2% at the floorplan and 59.1% after placement: the 17,693
hold buffers of R12 alone add about a fifth to the cells. Over the four
partitions only M7 is free for the top's wires, and the partitions cover a
third of the die. The overflow therefore follows from the clock skew of R12
(which the hold buffers answer) and from the top's size (88,400 placed cells
against a plan of 16,000). No routing, GDS or sign-off run of the top exists
yet. What comes next, in order: the RTL timing rework (placed WNS -79 ps in
its own folder, not landed), a clock tree with less spread between regions so
that hold needs far fewer buffers, then the route again, judged at global
route before detailed routing starts.

Scan shift on the routed partition
----------------------------------

The scan shift simulation now reads each level's routed netlist. On the
partition of R11 it passed, with the clock trees and hold buffers in:

.. code-block:: text

   chain  clock     length  checked  mismatches
   0      clk_core    2295     2360           0
   1      rx_clk      2634     2699           0
   PASS

The top's chains 8 and 9 wait for a routed top.
