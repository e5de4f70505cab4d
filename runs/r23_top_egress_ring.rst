R23: the egress ring, the link RAMs' lead and the top's global route
====================================================================

R22's tree missed setup by 218.5 ps, worst from ``eg_ready`` through a hold
delay cell into the egress output register's 256-bit load select. This run
replaces that register and its two skid entries with a ring of three beats
read through a registered pointer, asks the tree for an earlier clock on the
link RAMs, and takes the top through its global route stage for the first
time since R19. The machine had been replaced again, so both levels were
built from a clean build folder: the partition at eight threads, the top's
stages at eight threads.

RTL change
----------

``slb_egress_skid`` keeps three entries. An arriving beat is written at a
one-hot write pointer whatever ``eg_ready`` does, the port shows the entry at
a one-hot read pointer, and ``eg_ready`` reaches only the read pointer, the
occupancy count and the ``eg_valid`` flop (six flops). The ports behave as
before, as a three-beat first-in first-out queue, and the sender's credit is
unchanged.

.. code-block:: text

   lock         2 of 2 items passed
   design       14 of 14 items passed
   bench        20 of 20 items passed, drain_beats_per_kcycle=1000, rx_stall_cycles=0
   coverage     3 of 3 items passed
   mutants      2 of 3 items passed (the third failed only on the pending
                row, which is now removed): 26 of 30 of the 'all' set,
                18 of 20 of the control set

A bounded equivalence check of the old and new modules in SymbiYosys (a
scratch miter, not in the repository) passed its base case and failed
induction, as expected without invariants that relate the two storages, and
its 24-step bounded run was stopped by its 20-minute time-out at step 15 on the
256-bit data. It is no proof, and the bench is the evidence.

The survivors of the new draw were the drain's ``byte_full`` inversion, a
pool bit in the crossbar's allocation search, a round-robin bound and
``drain_enable``'s reset value (all), and ``stat_select`` in the register
read and ``next_prefix`` in the builder (control). The registers run now
steps the frame count across 65,535 and compares ``FRAMES`` with the frames
taken at egress. The carry survivor then reads 0x01010000 where 65,536
frames were taken, and a second mutants run catches 27 of 30 of the 'all' set
and 18 of 20 of the control set (bench 20 of 20 items, 53 s with its build).
The other survivors were traced on scratch copies of the RTL and are
described in ``doc/verification.rst`` (Mutant survivors). One of them shows a
weakness: from an idle drain, tool backpressure rises one core cycle later
than with a frame in flight (12 against 11 cycles at ``BP_CYCLES`` 10),
because the drain gate opens on the first low ``eg_ready``. The interface
specification fixes no such latency.

A CI run (``.ci/run`` with an empty HOME) on a clean clone at commit
b1f1293 passed in about 16 minutes, its mutants check with 27 of 30 and 18 of
20 and the survivors 14, 18, 27, 98 and 103.

Partition
---------

Rebuilt from committed files at eight threads to GDS and its three timing
views, each corner in a run of its own, in about 45 minutes. Its sign-off was
not run again in this run (R22 passed at the same partition RTL and flow).

Top: synthesis, placement and tree
----------------------------------

.. list-table::
   :header-rows: 1

   * - 
     - R22
     - R23
   * - cells at synthesis
     - 91,495
     - 90,720
   * - die
     - 340.16 x 297.27 um
     - 340.16 x 297.54 um
   * - rows used at the floorplan
     - 35.2%
     - 35.0%
   * - placed WNS, placement parasitics
     - 0.00 ps
     - 0.00 ps (92,994 cells)
   * - tree stage WNS and TNS
     - -218.5 ps, -34,211 ps
     - -13.6 ps, -378 ps
   * - tree stage hold
     - -7.24 ps
     - +3.80 ps (4,815 hold buffers)
   * - cells after the tree
     - 101,299
     - 101,047

The picture is ``doc/images/slb_top_place_r23.png``. The floorplan grows the
band to 123.03 um, of which 36.18 um is the routing allowance, so the outline
that 52% alone gives is 340.16 x 261.36 um (88,904 um2), against the
340.16 x 297.54 um (101,211 um2) that is built. The partition's outline at
58% is 81.972 x 79.65 um (58.4% of its rows at the floorplan).

The link RAMs were asked to lead the cell macros by a further 100 ps. The
tree could not give it, since the macro balance only adds delay and the link
RAMs' branch already arrived 66 to 73 ps ahead of the bank's flops (593 to
601 ps against 667.7 ps). The cell macros came 14 to 47 ps ahead.

A global route of the placement (a scratch script, no repair) missed by
262.7 ps (R22: 197.8 ps), with every group's worst path starting at a slice's
``link_held`` flop, whose 32 gating loads were driven by an INVx1 and an AO22x1
at slews of 216 and 366 ps. The placement's repair had sized them for
placement wires, and the stage's own repair is the real judge.

Top: global route stage
-----------------------

The stage (first route, ``repair_design``, setup repair of the worst path,
hold repair, a second full route) took 1 h 40 min at eight threads, where
R19's took about three hours. Each route took about 6 minutes and ended with
no overflow.

.. code-block:: text

   first route      [INFO GRT-0303] Global routing runtime = 00:06:22
                    wns max -226.42   tns max -127214.56
   repair_design    405 slew, 764 fanout, 4 capacitance violations;
                    1,779 buffers inserted;  wns max -297.93
   repair_timing    final  -140.232  TNS -152020.4  (1,443 VT swaps)
   hold repair      359 hold buffers, -25.1 ps left against a 10 ps margin
   second route     [INFO GRT-0303] Global routing runtime = 00:05:38
                    wns max -206.56   tns max -252741.73
                    worst slack min -32.39 (slow and fast loaded)

.. list-table::
   :header-rows: 1

   * - 
     - R19 (second global route)
     - R23 (second global route)
   * - setup WNS at SS
     - -718.9 ps
     - -206.6 ps
   * - setup TNS at SS
     - 
     - -252,742 ps
   * - hold WNS
     - -94.6 ps
     - -32.4 ps
   * - overflow
     - 0
     - 0
   * - cells
     - 
     - 106,364

Worst endpoint of each group with the stage's routes, slow corner only (a
scratch timing session on the saved database): slice 7 -206.6 ps (the list
walk, from slice 3's ``link_held`` to a cell macro address), slices 4 and 0
-179.9 and -168.9 ps (cell macro write data), slices 3, 6, 5, 1 and 2 -165.5
to -133.2 ps, the crossbar's head data -136.5 ps, the drain queue -126.7 ps,
the frame banks' write data -125.7 ps, the walk -120.5 ps, ``eg_data``
-115.3 ps, the list manager -94.9 ps, the egress ring's entries -89.2 ps,
the quota table -77.7 ps, and every other group within -47.2 ps.

The misses are broad rather than deep, and the two that were read share one
cause. The write data path of slice 4 runs from ``entry_full[0]`` through the
entry select's fan-out to 256 macro pins:

.. code-block:: text

     4   4.8   71.8  93.8   764.6 ^ u_buffer.u_slice4.entry_full[0]/QN (SDFHx1)
    20  23.3  103.9 161.4  1236.9 ^ place18500/Y (BUFx3_ASAP7_75t_L)
    32  39.3  253.4 125.2  1416.5 ^ fanout33218/Y (BUFx2_ASAP7_75t_L)
               104.6  34.3  1579.3 v u_buffer.u_slice4.u_cell.u_ram/wd_in[184]
                            -179.9   slack (VIOLATED)

and the new ring's output path from its read pointer to ``eg_data``:

.. code-block:: text

     2   2.0   38.6  75.0   730.6 ^ u_drain.u_skid.read_pointer[1]/QN (SDFHx1)
    32  29.7  198.3  74.8   910.9 ^ fanout33288/Y (BUFx2_ASAP7_75t_L)
    16  13.3   89.2  77.0   987.9 ^ fanout33287/Y (BUFx2_ASAP7_75t_L)
    32  26.8  170.5 108.0  1095.8 ^ fanout33286/Y (BUFx2_ASAP7_75t_L)
     1   2.4   35.6  94.1  1190.0 ^ _095889_/Y (OA222x2_ASAP7_75t_R)
                            -115.3   slack (VIOLATED)

Each is one register whose select reaches 256 or more gates through chains of
BUFx2 that ``repair_design`` built to the fan-out limit of 32, and setup
repair, which takes only the worst endpoint for ten passes, reached few of
them. The ring moved ``eg_ready``'s miss (R22: -198.6 ps at the tree) to an
output path of -115.3 ps at the global route; ``eg_ready`` itself now meets
(-19.1 ps into ``ready_low_cycles`` at worst).

Setup repair over every endpoint
--------------------------------

The stage was run again from the same tree in a scratch folder, with setup
repair taking every violating endpoint (``-repair_tns 100``) in place of the
worst alone. It took 45 minutes and ends the repair far lower:

.. list-table::
   :header-rows: 1

   * - after setup repair, first route's parasitics
     - worst endpoint only
     - every endpoint
   * - WNS
     - -140.2 ps
     - -69.2 ps
   * - TNS
     - -152,020 ps
     - -17,923 ps
   * - violating endpoints
     - 4,114
     - 1,120
   * - cells resized (of them to another Vt)
     - 1,653 (1,443)
     - 2,700 (1,948)

Its hold repair left -8.6 ps against the 10 ps margin with 126 hold buffers,
and its second full route (5 min 36 s, no overflow) came back to WNS
-219.9 ps, though with TNS -99,459 ps (the first build: -206.6 ps and
-252,742 ps) and hold -40.7 ps. The repair works on the first route's wires
and the second route lays new ones, so the worst paths lose again what the
repair won, and the next step is a repair against the second route's own
parasitics. The run then stopped with an error at its report line
(``report_checks -formatt_slack``): the script's comment had been edited
while the run was reading it, so no database was saved from it. The flow
keeps the repair over every endpoint.

The macros' clocks at the stage's routes, slow corner: the cell macros of
slices 4 to 7 at 603 to 615 ps and of slices 0 to 3 at 651 to 664 ps, the
link RAMs at 585 to 603 ps and the frame banks at 613 ps, against means of
675.1 ps for the buffer's flops and 667.2 ps for the drain's. Slices 4 to 7
therefore give up 60 to 72 ps of their write paths' setup, 10 to 22 ps more
than the plan's 50 ps.

Clock checks after the tree
---------------------------

A scratch session on the tree, placement parasitics:

- clock slew at TT: 201 of 15,030 register clock pins over 60 ps, worst
  82.5 ps, all on leaf nets of 50 sinks driven by a BUFx16f
  (``clknet_leaf_149_clk_bank_regs``); at SS 363 pins over, worst 88.2 ps;
- the drain's enable flop, a leaf of the ungated tree beside ``eg_ready``,
  at 736.0 ps against the ungated flops' 666.0 ps, which breaks the port skew
  limit (44.4 ps) as in R20.

Tree changes tried on the same placement
----------------------------------------

- Feeding a late clock pin from higher up the tree without a buffer: the
  drain's enable flop loaded the ungated tree's top and made every ungated
  flop 47 ps later. With a buffer beside the higher driver, its long wire
  left the flop at 760.3 ps. Neither is kept.
- The drain's enable flop on a branch of its own from the regions' trunk
  buffer, delayed to the ungated mean, and leaf clusters of 30 sinks within
  50 um in place of 50 within 80 um. The tree stage ends at WNS -13.15 ps,
  TNS -545.5 ps and hold +3.93 ps with 3,742 hold buffers (the main build:
  -13.64 ps, -378 ps, +3.80 ps and 4,815). With placement parasitics the
  enable flop is clocked at 662.0 ps against a mean of 661.0 ps over every
  register at SS, the ring's and reset synchroniser's flops within 19.5 ps of
  it, and at TT 10 of 15,030 clock pins exceed 60 ps, all of them SRAM clock
  pins on the macro branches (63.1 to 66.8 ps), with 55.4 ps the worst at a
  flop. This tree is kept in the flow; it is not yet routed.
- With BUFx24 in place of BUFx10 at the macros as well: WNS -14.92 ps, TNS
  -476.9 ps, hold +3.93 ps with 4,119 hold buffers, and no clock pin over
  60 ps at TT (worst 57.4 ps, a cell macro), with placement parasitics. Kept
  in the flow, not yet routed.

Not done in this run
--------------------

- The detailed route, GDS and sign-off run of this top: the global route
  misses by 206.6 ps, and the rule is to start the detailed route only with
  timing nearly met.
- The partition's sign-off run (R22 stands at the same RTL and flow).
- RTL freeze is not declared. The misses above call for more RTL: copies of
  the high-fan-out select registers (the slices' entry select, the ring's
  read pointer, ``link_held``), kept apart from synthesis's register merging,
  each driving one lane of its 256 bits.
- An equivalence proof of the egress ring against the old buffer (only a
  bounded check that was stopped).
