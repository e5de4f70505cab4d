# Irtysh-SLB

Irtysh-SLB is the four-port slicing and truncation buffer of a 3.2T packet
broker. It takes four 100GbE MAC receive streams, keeps or cuts each packet at
its first beat, appends a 16-byte trailer (lengths, timestamp, port, flags,
sequence number), stores the snippets in a shared 64 KB cell buffer and sends
them as frames of up to 2 KB on one 256-bit egress stream. It is built in
ASAP7 at 1.125 GHz as two levels: the port partition `slb_port`, hardened once
and placed four times, and the top `slb_top` with 18 SRAMs.

![slb_top routed, run R20](doc/images/slb_top_final_r20.png)

![slb_top placed, run R22](doc/images/slb_top_place_r22.png)

The design is **not signed off**. The partition is: it is routed, streamed
to GDS and passes a whole `signoff run` with `--record` (SIGNOFF PASS, R16,
26 checks, at commit 591718b). The top is about six times its planned size.
It has now been routed to the end, streamed to GDS and run through every
check of `signoff run` with `--record` (R20; the run's last checks had not ended when it was recorded). That layout is
R18's floorplan with R19's global route: its detailed route stops after 18
passes with 94 violations, 71 of them between the M5 power strap at the north
edge and the nets from the north pins, and its flat timing with SPEF misses
setup by 878.6 ps at SS and hold by 24.0 ps at SS and 77.2 ps at FF. The miss
is the slices' read selects and the OR trees that join the slices' read
data, which cross the cell macro row, where the top has only M6 east to
west (R19). Since then the floorplan has a corridor above the macro row, and
the crossbar's write buffer keeps its head cell in a register of its own, so
a global route of the placement misses by 324.1 ps where R18's placement
missed by 836.6 ps (R21). The top has been built with both as far as the
clock stage (-16.0 ps at SS with placement parasitics), and the first global
route of that tree misses by 365.3 ps ahead of repair, where R19's missed by
1,089.1 ps (R21). Since then each bank registers its read data beside the
macros, and a global route of the placement misses by 197.8 ps, on the list
walk's loop from the link RAMs to the cell macros' addresses (R22). Both
levels were rebuilt from a clean build folder at that commit, and the
partition passes its whole `signoff run` again with R16's figures (R22). The
top's tree is built (-218.5 ps at SS with placement parasitics); its global
route, detailed route and sign-off run are next.
RTL freeze is not declared. Every open item is in `signoff/pending`.

## Targets and measured results

Figures name the run record in `runs/` that produced them. Figures through
the fakeram macros rest on their typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| egress beats per 1,000 core cycles, 112-byte workload | at least 1000 | 1000 | bench `test=workload` (R08, R11) |
| `rx_ready` stall cycles in the workload | 0 | 0 | bench `test=workload` (R08, R11) |
| one-port 80-byte backlog, 64-byte packets on every port | one beat a cycle with equal frames | 998, 996 | bench `test=review_frames` (R04) |
| receive FIFO wake latency | at most 7 core cycles | 4, 5 with a late capture | `make wake` (R08) |
| `RX_FIFO_DEPTH` | 6 to 8, nearest 24,000 placed cells | 8: 24,393 placed cells after routing | R16 |
| top cells | about 16,000 | 93,419 placed, 101,613 after the tree and hold repair (R18); 105,927 routed (R20) | R18, R20 |
| partition utilisation | 58% | 58.4% at floorplan, 61.5% routed | R16 |
| top utilisation | 52% | missed: 34.7% at floorplan, 37.4% placed, 40.0% after the tree (R18), 41.8% routed (R20), with the band 36 um taller for the global route | R18, R20 |
| outline | near 1.6:1 | 340.16 x 292.95 um, 1.16:1 (R18, R20); 340.16 x 294.03 um on the corridor floorplan (R21) | R18, R20, R21 |
| cell macro channels | at most 12 um | 8.65 to 9.09 um | R07 |
| setup WNS at SS, partition | 0 at sign-off | +19.8 ps routed | R16 |
| hold WNS at FF, partition | 0 at sign-off | +7.3 ps routed | R16 |
| setup WNS at SS, top | 0 at sign-off | -718.9 ps at R19's second global route; -878.6 ps routed, flat with SPEF (R20); on the corridor floorplan with the crossbar's head register -324.1 ps at a global route of the placement and -16.0 ps after the tree with placement parasitics (R21); with the banks' read data register -197.8 ps at a global route of the placement and -218.5 ps after the tree (R22) | R19, R20, R21, R22 |
| hold WNS at FF, top | 0 at sign-off | -94.6 ps after R19's second global route; -77.2 ps at FF and -24.0 ps at SS routed, flat with SPEF (R20) | R19, R20 |
| coverage, lines and branches | 90% | 99.7% and 98.5% | R16 |
| mutants caught, top (all) | 85% | 90.0%, 27 of 30, and 18 of 20 of the control set, on the draw of the egress ring with the frame count checked across 16 bits; survivors in doc/verification.rst | R23 |
| SLVT share | at most 28% | 4.8% partition, 8.2% top, 6.5% over the design, routed | R20 |
| static IR drop | 1.0% partition, 2.0% top | 0.28% partition (R16); missed at the top: 2.77% routed (R20) | R16, R20 |
| `clk_core` insertion and skew | 595 ps, 100 ps | missed: routed, flat with SPEF, latest flop 780.2 ps and a spread of 449.0 ps over every flop; region means 578 to 619 ps in the trunk report (R20); region targets 681 ps after R21's tree | R20, R21 |
| partition clock pin arrivals | within 30 ps | 11.4 ps routed, flat | R20 |
| `clk_cfg` against `clk_core` at crossing flops | within 60 ps | 50.3 ps routed, flat | R20 |
| `rx_clk` insertion and skew | 350 ps, 80 ps | 176.2 ps and 13.9 ps routed, flat with the top | R20 |
| scan shift through every chain | no mismatch | 0 mismatches: partition chains 0 and 1 (R13), top chains 8 (13,814 flops) and 9 (164 flops) routed (R20) | R13, R20 |

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table, the floorplan, constraints, model-check and verification notes |
| `rtl/` | SystemVerilog: `common/` wrappers, `port/` the partition, `top/` the top |
| `model/` | the reference model used by the bench, and the project's SRAM models |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `murphi/` | message-level and cycle-level models of the buffer manager |
| `flow/` | the Tcl flow library, per-level settings, floorplan, grid and placement scripts, and the constraints by mode |
| `signoff/` | the sign-off configurations and the specification's limits |
| `tests/` | the project's own checks: wake latency, four-state reset, floorplan and scan |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it signs a level off. It also needs OpenROAD, Yosys
(with read_slang), Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
the OpenROAD flow scripts (`FLOW_HOME`), and Debian's `rumur` for `make model`.

## Building and testing

| command | what it does |
|---|---|
| `make -j 4 ci` | the landing checks, as `.ci/run` calls them: lock, design, bench, coverage and mutants at the top, the partition's bench, `--early` on both levels, the partition through global placement, and the floorplan and scan check |
| `make port`, `make top` | synthesis, floorplan and placement of a level, with its report and picture |
| `make route`, `make views`, `make handoff` | each level to GDS, the partition's timing views, and the hand-off views of both levels |
| `make signoff` | both levels from their RTL to GDS, `signoff run` on each, then the project's own scripts (flat timing, clock targets, trunk report, layout figures, IR split, scan shift, wake, four-state) |
| `make wake`, `make fourstate` | the wake latency test and the four-state reset simulation |
| `make model` | the Murphi models (outside CI) |

A stage is rebuilt when the content of its inputs changes. `build/` holds
every result and is never committed.
