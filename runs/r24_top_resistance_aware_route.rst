R24: lane copies, a layer assignment by resistance, and the RTL freeze
======================================================================

R23's global route stage missed setup by 206.6 ps, and with repair over every
endpoint its second route still missed by 219.9 ps. This run copies the two
select registers that R23 read, finds what made the global route so much
slower than placement, tries the router's and the repair's settings on R23's
tree in scratch folders, and rebuilds the top at the frozen RTL through its
global route stage. The machine was the one of R23, so its build folder was
still there; every stage whose inputs changed was run again.

RTL change
----------

``slb_slice`` chooses the write stage's entry for the cell macro's write data
through four registered copies of its select, one for each 64-bit lane;
``slb_egress_skid`` reads its entries into ``eg_data`` through four copies of
its one-hot read pointer, one for each lane. The copies are loaded with the
next cycle's value of the select or with the pointer's own rotation, are
reset with it, and an assertion in each module holds every copy equal to the
original. No behaviour at the ports changes.

.. code-block:: text

   lock         (compared in the main checkout)
   design       14 of 14 items passed
   bench        20 of 20 items passed, drain_beats_per_kcycle=1000, rx_stall_cycles=0
   coverage     3 of 3 items passed
   mutants      2 of 2 items passed: 27 of 30 of the 'all' set, 17 of 20 of
                the control set (survivors 14, 18, 27, 98, 103, 109)

Each new assertion was seen to fail on a bad input: with one slice copy reset
to 1 the bench failed on ``write_lane_copies`` in every run, and with one
pointer copy reset to ``3'b010`` it failed on ``read_lane_copies``. The
control set's new survivor, ``clash_first[0]`` held at 0, is traced in
``doc/verification.rst`` (Mutant survivors).

Synthesis
---------

Yosys merged equal copies: with the four slice copies written as one 4-bit
register, synthesis kept one flop. Each copy is now a register of its own with
a keep attribute, and the synthesis script gives every flop that drives a kept
wire the attribute too, so that no pass merges them (four flops a slice, twelve
in the ring). The first tree of the new netlist then showed another merge:
``eg_valid`` missed by 392.6 ps through the core reset's synchroniser, which
drove the whole reset tree, because synthesis had folded the top's egress
synchroniser, which has the same clock and reset, into the core's (6
synchroniser flops at the top where the RTL has 8). The script now keeps the
flops of every ``slb_reset_sync``; the top has its 8, and the partition's
netlist came out byte for byte the same, so it was not built again.

Top at the frozen RTL
---------------------

The top was built by ``make THREADS=8 build/slb_top/5_global_route.odb`` from
the committed files: synthesis at 01:40, the global route stage done at
03:24 (floorplan 5 min, placement 19 min, tree 25 min, global route stage
54 min). The partition's synthesis ran again, since its script had changed,
gave the same netlist, and nothing after it was built again.

.. list-table::
   :header-rows: 1

   * - 
     - R23
     - R24
   * - cells at synthesis
     - 90,720
     - 90,951
   * - die
     - 340.16 x 297.54 um
     - 340.16 x 297.27 um
   * - rows used at the floorplan
     - 35.0%
     - 35.2%
   * - placed WNS, placement parasitics
     - 0.00 ps (92,994 cells)
     - 0.00 ps (92,988 cells)
   * - tree stage WNS, TNS, hold
     - -13.6 ps, -378 ps, +3.80 ps
     - -5.2 ps, -10.3 ps, +1.05 ps (1,292 hold buffers)
   * - first route
     - -226.4 ps, -127,215 ps, hold -113.4 ps
     - -42.8 ps, -2,360 ps, hold -9.7 ps (11 min 9 s)
   * - after the first repair and the second route
     - -206.6 ps, -252,742 ps, hold -32.4 ps (the end of R23's stage)
     - -27.2 ps, -1,076 ps, hold -10.0 ps (9 min 56 s)
   * - end of the stage
     - 
     - met, hold +8.0 ps, no overflow, no slew or capacitance violator
   * - cells at the end of the stage
     - 106,364
     - 102,610

The first repair inserted 388 buffers and 241 hold buffers and resized 424
cells (343 of them to another Vt); the repair on the second route inserted
243 buffers and 182 hold buffers and resized 204 cells. Figures with slow and
fast loaded, as the stage reports them.

A scratch timing session on the saved database, slow corner only, gives the
worst endpoint of each group: slice 3 +6.3 ps (the list walk, from slice 6's
``link_held`` to a cell macro address), the frame banks +10.0 and +10.1 ps,
slice 7 +10.3 ps, the crossbar +11.3 ps, the other slices +11.5 to +14.4 ps,
and every other group +14.8 ps or better; hold at SS +22.4 ps.

The picture is ``doc/images/slb_top_grt_r24.png``: the partitions along the
north edge, the link RAMs in the middle of the band, the frame banks at its
east end and the cell macros along the south edge, with the cells gathered in
the band and between the cell macros.

The same stage script on the tree of the lane copies before the synchroniser
fix (scratch, four threads) ended with a single miss, ``eg_valid`` at
-31.9 ps through the merged synchroniser, and hold +10.0 ps; that tree had
needed 7,821 hold buffers where the frozen RTL's needed 1,292.

Outline at the frozen RTL
-------------------------

The floorplan grows the band to 122.76 um, of which 36.18 um is the routing
allowance. The outline that 52% gives is 340.16 x 261.09 um (88,812 um2,
1.30:1), against the 340.16 x 297.27 um (101,119 um2) that is built. The
partition's outline at 58% is 81.972 x 79.65 um (6,529 um2, 58.4% of its rows
at the floorplan, R16); its RTL and netlist are those of R16 to R23.

Scan shift at the frozen RTL
----------------------------

The scan shift simulation of ``make scan-shift`` was run by hand on the
global route stage's database (``tests/scan/chains.tcl`` with that database,
then the same Verilator build and run as the make rules, in a scratch
folder), since the make rule takes the routed database:

.. code-block:: text

   chain  clock     length  checked  mismatches
   8      clk_core   14878    14943           0
   9      clk_cfg      164      229           0
   PASS

Every ``clk_core`` scan flop is on chain 8 (14,878 traced of 14,878 in the
domain), and the eight synchroniser flops stay off the chains.

Detailed route, GDS and a first sign-off subset
-----------------------------------------------

The detailed route was started at 03:54 at fourteen threads (a first attempt
was killed by the kernel after 20 minutes, when the scratch scan run above,
started at first through make, began a second detailed route of the same
database and the two ran out of memory; that make call was stopped). It ran
its 18 passes in about 67 minutes, at up to 34.0 GB:

.. code-block:: text

   violations after each pass: 39742 7282 5723 235 78 75 75 66 66 65 65 64
                               64 64 64 64 92 71
   [INFO FLW-0041] the detailed route ends with 71 violations

Of the 71, 68 are on M5 and 2 on M4 at y = 287.65 um, the north edge of the
partitions, where the nets from the north pins come down to the partitions'
pins beside the ends of the top's VSS stripes on M5 (17 shorts with VSS, 43
spacing and 11 end-of-line violations in all, one on M4 elsewhere). This is
the north-edge fault of R20 again: the wider strip above the partitions did
not cure it, and the M5 stripes' ends at the partition edge are the next
thing to change. Fill and GDS were then made by ``make THREADS=14
build/slb_top/final.odb build/slb_top/final.gds`` (about 7 minutes). The
routed picture is ``doc/images/slb_top_final_r24.png``.

``signoff run signoff/slb_top.toml`` was run on the routed top with two
subsets of its checks, side by side (``--only`` with ``-j 6`` each):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  slack        37 of 42 items passed
         fail setup/func/SS: -0.073003 ns, u_buffer.u_slice6.link_held to
              u_drain.u_queue.entry_break[4]/D; 448 of 34608 endpoints miss,
              by 6.041 ns in all
         fail hold/func/TT and hold/shift/TT: -0.002043 ns, s_axi_awvalid to
              u_regs.write_ready/D; 1 endpoint
         fail hold/func/FF and hold/shift/FF: -0.012679 ns,
              u_buffer.u_xbar.second_data[1][229] to head_data[1][229]/D;
              6 endpoints, by 0.02382 ns in all
   PASS  corners      11 of 11 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       19 of 19 items passed
   OPEN  lvs          6 of 7 items passed
         fail shorts: 1 shorts: VSS to net24448 to net24539 to net24579

The two checks that reported later:

.. code-block:: text

   OPEN  electrical   6 of 13 items passed
         fail slew/func/SS: 211 pins over; worst _087647_/Y 0.42 ns (at most 0.32)
         fail slew/func/TT: 165 pins over; fail slew/func/FF: 200 pins over
              (the same in shift mode)
         fail port_buffers: 4 ports meet logic with no buffer or pad between:
              rx_ready0, rx_ready1, rx_ready2, rx_ready3
   OPEN  routing      3 of 8 items passed
         M5: 17 shorts, 40 spacing, 11 end-of-line; M4: 2 spacing, all at
         y = 287.5 to 287.7 um

Setup at TT and FF and in shift mode passes. Against R20's routed top (setup
-878.6 ps at SS on 8,420 endpoints, hold -77.2 ps at FF) the misses are now
-73.0 ps on 448 endpoints and -12.7 ps on 6; the global route stage had
read +6.3 ps at SS, so the routed wires cost about 80 ps on the list walk's
paths. The clocks check had not reported when this record was written, and drc, ir, power, the functional checks, levels, goals,
faults and the record were not run on this layout.

What was not run
----------------

The ECO stage on the routed database (setup and hold repair with extracted
parasitics, incremental route), the rest of the sign-off run, flat timing,
the trunk report, the IR split and the other own scripts at this RTL are not
part of this record. CI (``.ci/run`` with an empty HOME on a clean clone)
passed at commit 3400456 in about 18 minutes.
