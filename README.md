# Irtysh-SLB

Irtysh-SLB is the four-port slicing and truncation buffer of a 3.2T packet
broker. It takes four 100GbE MAC receive streams, keeps or cuts each packet at
its first beat, appends a 16-byte trailer (lengths, timestamp, port, flags,
sequence number), stores the snippets in a shared 64 KB cell buffer and sends
them as frames of up to 2 KB on one 256-bit egress stream. It is built in
ASAP7 at 1.125 GHz as two levels: the port partition `slb_port`, hardened once
and placed four times, and the top `slb_top` with 18 SRAMs.

![slb_top routed, run R20](doc/images/slb_top_final_r20.png)

![slb_top placed, run R23](doc/images/slb_top_place_r23.png)

The design is **not signed off**. The partition is: it is routed, streamed
to GDS and passes a whole `signoff run` with `--record` (SIGNOFF PASS, R16,
26 checks, at commit 591718b, and again with the same figures in R22). The
top is about six times its planned size. It was last routed to the end,
streamed to GDS and run through `signoff run` at an older RTL on R18's
floorplan (R20, setup -878.6 ps routed). At the current RTL (R23) the top is
built from a clean build folder through its global route stage: placed at
WNS 0.00 ps, -13.6 ps after the tree with placement parasitics, and -206.6 ps
(TNS -252,742 ps, hold -32.4 ps, no overflow) at the stage's second global
route. Its misses are broad, -120 to -207 ps across the slices, the crossbar,
the drain and `eg_data`, and most of the paths read are 256-way selects from
one register through chains of BUFx2. With setup repair over every endpoint
in place of the worst alone, the stage's repair reaches -69.2 ps (TNS
-17,923 ps), but its second route comes back to -219.9 ps (TNS -99,459 ps),
so the next repair must read the second route's wires.
The top has not been routed at this RTL, so its detailed route, GDS and
sign-off run are open.
RTL freeze is not declared: the global route's misses call for copies of the high-fan-out select registers (runs/r23). Every open item is in `signoff/pending`.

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
| top cells | about 16,000 | 92,994 placed, 101,047 after the tree and hold repair, 106,364 after the global route stage (R23); 105,927 routed at an older RTL (R20) | R20, R23 |
| partition utilisation | 58% | 58.4% at floorplan, 61.5% routed | R16 |
| top utilisation | 52% | missed: 35.0% at floorplan with the band 36.18 um taller for the global route (R23); 41.8% routed at an older RTL (R20) | R20, R23 |
| outline | near 1.6:1 | 340.16 x 297.54 um, 1.14:1, with the band's 36.18 um routing allowance; 340.16 x 261.36 um (1.30:1) at 52% without it (R23) | R20, R23 |
| cell macro channels | at most 12 um | 8.65 to 9.09 um | R07 |
| setup WNS at SS, partition | 0 at sign-off | +19.8 ps routed | R16 |
| hold WNS at FF, partition | 0 at sign-off | +7.3 ps routed | R16 |
| setup WNS at SS, top | 0 at sign-off | missed: -206.6 ps at the global route stage's second route, -13.6 ps after the tree with placement parasitics (R23); -878.6 ps routed, flat with SPEF, at an older RTL (R20) | R20, R23 |
| hold WNS at FF, top | 0 at sign-off | missed: -32.4 ps at the global route stage with slow and fast loaded (R23); -77.2 ps at FF and -24.0 ps at SS routed, flat with SPEF, at an older RTL (R20) | R20, R23 |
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
