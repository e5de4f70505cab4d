R22: the banks' read data register, the rebuilt partition and a shorter band
============================================================================

R20's routed top missed setup by 878.6 ps on the OR of the eight slices' RAM
outputs, which crossed the cell macro row into the drain queue in the cycle
of the read. This run registers each bank's read data beside the macros,
rebuilds both levels from a clean build folder at the new commit (the
machine had been replaced), and tries a band without most of its routing
allowance. Four threads a stage at the top, eight at the partition.

RTL change
----------

Each bank joins its two slices' cell words and registers them
(``bank_read_data``, 1,024 flops), so ``bm_rd_data`` leaves flops and reaches
the drain two cycles after the read. The link entry stays combinational,
because the list walk follows it in the next cycle. The drain queue writes an
entry's fields from the link entry and its word one cycle later
(``data_select``), and a builder decision on an entry whose word arrives in
the decision cycle takes it from ``bm_rd_data`` through a bypass into the
head and next copies (``doc/plan.rst``, Drain). An assertion in ``slb_top``
fires if the bank gate is closed at the edge that registers a read's word.

.. code-block:: text

   lock         2 of 2 items passed
   design       14 of 14 items passed
   bench        19 of 19 items passed, drain_beats_per_kcycle=1000, rx_stall_cycles=0

Probes in scratch copies: without the head bypass six or more bench runs
fail, without the next bypass seven; without the list manager's busy term for
cells written and not yet freed the new assertion fires in eight runs.

A CI run on a clean clone at this commit passes, with the mutants open as
before: 25 of 30 of the 'all' set (83.3%, at least 85) and 18 of 20 of the
control set. The 'all' survivors are the drain's ``byte_full`` inversion, port
3's allocation search in the crossbar (R21's survivor), a bound in the
round-robin arbiter, the frame bank's chip enable stuck at 1 and
``drain_enable``'s reset value stuck at 1; they were not studied in this
run.

Partition
---------

The partition was rebuilt from its committed files and a whole ``signoff
run`` with ``--record`` passed again, with R16's figures to the picosecond:

.. code-block:: text

   figures: synth_cells=24015 cell_area_um2=3772 setup_slack_ns=0.019847
            hold_slack_ns=0.007297 timed_endpoints=20451
   SIGNOFF PASS slb_port: 26 passed; not applicable: frozen, macros,
            antenna, rebuilt, levels, goals, faults, record

Top: synthesis, placement and global route of the placement
-------------------------------------------------------------

Synthesis gives 91,495 cells, chip area 39,600 um2 with the macros (R21
88,917 and 39,176). The floorplan is 340.16 x 297.27 um (the north strip is
now 8.64 um) and fills 35.2% of its rows at the floorplan. Placement ends at
WNS 0.00 ps with placement parasitics, 94,291 cells
(``doc/images/slb_top_place_r22.png``).

A global route of the placement with the top's layer adjustments, no repair
(a scratch script that reads the saved placement):

.. list-table::
   :header-rows: 1

   * - 
     - R21 (corridor, head register)
     - R22 (read data register)
   * - setup WNS at SS
     - -324.1 ps
     - -197.8 ps
   * - setup TNS at SS
     - -218,331 ps
     - -47,445 ps
   * - hold WNS at SS
     - 
     - +40.3 ps
   * - overflow
     - 0
     - 0

The drain queue is no longer the worst group (-81.1 ps at ``entry_pair``).
The worst paths are now the list walk's one-cycle loop from a link RAM's
output through the slice's read decode to a cell macro's address, the
plan's stated critical path:

.. code-block:: text

   239.8  239.8 v u_buffer.u_slice6.u_link.u_ram/rd_out[12] (fakeram7_256x32)
   126.8  366.6 ^ _096497_/Y (AOI22x1_ASAP7_75t_R)
   ...
   198.0  932.6 v place16120/Y (BUFx24_ASAP7_75t_L)
    77.2 1009.7 v u_buffer.u_slice6.u_cell.u_ram/addr_in[3] (fakeram7_256x256)
                -197.8   slack (VIOLATED)

Worst endpoint of each group: slice 6 -197.8 ps, slice 7 -152.6 ps (429
endpoints), slices 2, 0 and 3 -130 to -111 ps, skid -95.6 ps, drain queue
-81.1 ps, walk -79.9 ps, crossbar -61.8 ps, list manager -60.9 ps, frame banks
-26.0 and -16.8 ps.

Shorter band (rejected)
-----------------------

The routed top of R20 filled 41.79% of its rows against the specification's
52% (49 to 55), because the band carries a 36 um allowance for east-west
wires. From R20's growth of cell area between floorplan and route (about
20%), a 14.04 um allowance should give about 52% routed. A scratch build
with it (die 340.16 x 275.13 um, 43.9% at the floorplan) placed at WNS 0.00
ps, but its global route of the placement kept 5 gcells of overflow and
missed setup by 1,129.3 ps (TNS -513,085 ps), with the slices' write data
(``entry_data``, -1,129 ps) and the crossbar's head data (-1,044 ps, 1,076
endpoints) worst: the wires from the crossbar to the slices detour where the
band has less room. The allowance stays at 36 um, and the utilisation miss
stays on the pending list.

Clock stage
-----------

The clock stage of the main build (R21's trunk and trees, with the trunk's
rule at default width and double spacing) ends with 101,299 cells at WNS
-218.54 ps and TNS -34,211 ps with placement parasitics, and hold -7.24 ps
(R21: -16.0 ps, -476 ps and -13.7 ps). Region targets: ungated flops 668.9
ps against 660.4 ps, the bank macros 599 to 658 ps against their flops'
658.1 ps, the drain's enable clock 751.5 ps.

A timing session on the saved tree (placement parasitics, -198.6 ps there)
groups the misses by module: the egress skid's output data (265 endpoints,
-198.6 ps) and ``eg_valid`` (-188.6 ps) lead, and every other group is within
-15.1 ps. The worst path starts at ``eg_ready``, whose input budget counts from
the mean clock arrival (445.0 ps of external delay on 669.1 ps of latency),
and goes through a hold delay cell of 148.2 ps, a BUFx24 and the skid's
256-bit select into ``out_data``:

.. code-block:: text

   445.0 1115.8 v input external delay
    40.1 1193.2 v _122115_/Y (OR2x6_ASAP7_75t_SL)
   148.2 1341.4 v hold28576/Y (HB4xp67_ASAP7_75t_R)
    63.6 1460.6 v place19472/Y (BUFx24_ASAP7_75t_SL)
   150.4 1611.1 v _122363_/Y (AO222x2_ASAP7_75t_R)
                -198.6   slack (VIOLATED)

The tree's hold repair put the delay cell on ``eg_ready``'s fanout, so the
same port's setup and hold windows meet at the skid.
The list walk's loop, worst at the global route of the
placement, is not in the tree stage's worst groups with placement
parasitics, so it shows only with routed wires.

Not done in this run: the global route, detailed route and sign-off run of
this tree; a better test for each new survivor; a fix for the ``eg_ready`` path (the
skid's select from the port, or the port's hold budget).

Line rate with short packets
----------------------------

A twelfth bench run, ``line_rate_short``, drives every port at one beat every
``rx_clk`` cycle with 64-byte packets (``eg_ready`` high, then low until the
slicers drop, then 64 to 127 bytes) and fails on any ``rx_ready`` low cycle,
on a port taking under 97% of its offered beats, or on a phase without
deliveries or losses. It passes (bench 20 of 20 items, 12 runs, 5.23 s of
simulation). In a scratch copy with each length queue cut to one entry it
fails with 15 errors (``review_frames`` also fails there). Weaknesses seen
while writing it, not fixed: the FIFO_FULL counter read 0 while two ports at
20 to 32 bytes had ``rx_ready`` low for 108 to 2,224 cycles; a copy reading the
FIFO at most every other core cycle passes every run; the workload run
reports stalls as a figure and does not fail on them.
