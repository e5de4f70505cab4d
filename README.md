# Irtysh-SLB

Irtysh-SLB is the four-port slicing and truncation buffer of a 3.2T packet
broker. It takes four 100GbE MAC receive streams, keeps or cuts each packet at
its first beat, appends a 16-byte trailer (lengths, timestamp, port, flags,
sequence number), stores the snippets in a shared 64 KB cell buffer and sends
them as frames of up to 2 KB on one 256-bit egress stream. It is built in
ASAP7 at 1.125 GHz as two levels: the port partition `slb_port`, hardened once
and placed four times, and the top `slb_top` with 18 SRAMs.

![slb_top routed, run R25](doc/images/slb_top_final_r25.png)

The design is **not signed off**. The partition is: it is routed, streamed
to GDS and passes a whole `signoff run` with `--record` (SIGNOFF PASS, R16,
26 checks, at commit 591718b, and again with the same figures in R22). The
top is about six times its planned size. It was last routed to the end,
streamed to GDS and run through `signoff run` at an older RTL on R18's
floorplan (R20, setup -878.6 ps routed). At the frozen RTL (R24) the top is
built through its global route stage: placed at WNS 0.00 ps, -5.2 ps (TNS
-10.3 ps, hold +1.1 ps) after the tree with placement parasitics, and setup
met with hold +8.0 ps at the end of the global route stage (slow and fast
loaded, no overflow, no slew or capacitance violator, 102,610 cells). The
stage now assigns layers by resistance, sets no fanout limit in its repair,
and repairs once more on its second route (R24); R23's stage, before the
lane copies, missed by 206.6 ps. The frozen top was rebuilt from its floorplan in R25 with a 2 um grid halo
around the partitions, a pilot route whose extraction the detailed route
stage repairs on, and the rx_ready port buffers kept: its detailed route ends
with 0 violations (R24: 71, 70 at the north edge), and it is streamed to
GDS. Subsets of `signoff run` on it pass placement, grid, macros, routing,
lvs (the north-edge short is gone), parasitics, corners and power; antenna
is not applicable. Hold is met at every corner; setup misses at SS in
function mode by 60.0 ps on 128 endpoints (eg_ready into the egress ring);
59 pins are over the slew limit at SS; static IR drop is 2.67% on VDD and
2.74% on VSS against 2.0% (R25). Clocks and drc had not reported at
landing; a whole run, flat timing and the own scripts are open on this
layout.

**RTL freeze** is declared at commit 269ff08: the RTL has not changed since.
At this RTL the outline that the specification's utilisations give is
81.972 x 79.65 um (6,529 um2) for the partition at 58%, and 340.16 x
261.09 um (88,812 um2, 1.30:1) for the top at 52%; the top is built at
340.16 x 297.27 um (101,119 um2, 1.14:1), with its band 36.18 um taller for
the global route (R24, doc/floorplan.rst). Every open item is in
`signoff/pending`.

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
| top cells | about 16,000 | 90,951 at synthesis, 92,988 placed, 101,475 after the tree and hold repair, 102,610 after the global route stage (R24); 105,927 routed at an older RTL (R20) | R20, R24 |
| partition utilisation | 58% | 58.4% at floorplan, 61.5% routed | R16 |
| top utilisation | 52% | missed: 35.2% at floorplan with the band 36.18 um taller for the global route (R24); 41.8% routed at an older RTL (R20) | R20, R24 |
| outline | near 1.6:1 | 340.16 x 297.27 um, 1.14:1, with the band's 36.18 um routing allowance; 340.16 x 261.09 um (1.30:1) at 52% without it (R24) | R20, R24 |
| cell macro channels | at most 12 um | 8.65 to 9.09 um | R07 |
| setup WNS at SS, partition | 0 at sign-off | +19.8 ps routed | R16 |
| hold WNS at FF, partition | 0 at sign-off | +7.3 ps routed | R16 |
| setup WNS at SS, top | 0 at sign-off | missed: -60.0 ps routed at sign-off, 128 of 34,608 endpoints, met at TT and FF (R25); -73.0 ps in R24 | R24, R25 |
| hold WNS at FF, top | 0 at sign-off | met at every corner, routed at sign-off (R25); -12.7 ps in R24 | R24, R25 |
| coverage, lines and branches | 90% | 99.9% and 99.4% at the frozen RTL (CI at commit 3400456) | R24 |
| mutants caught, top (all) | 85% | 90.0%, 27 of 30, and 17 of 20 of the control set, at the frozen RTL; survivors in doc/verification.rst | R24 |
| SLVT share | at most 28% | 4.8% partition, 8.2% top, 6.5% over the design, routed | R20 |
| static IR drop | 1.0% partition, 2.0% top | 0.28% partition (R16); missed at the top: 2.77% routed (R20) | R16, R20 |
| `clk_core` insertion and skew | 595 ps, 100 ps | missed: routed, flat with SPEF, latest flop 780.2 ps and a spread of 449.0 ps over every flop; region means 578 to 619 ps in the trunk report (R20); region targets 681 ps after R21's tree | R20, R21 |
| partition clock pin arrivals | within 30 ps | 11.4 ps routed, flat | R20 |
| `clk_cfg` against `clk_core` at crossing flops | within 60 ps | 50.3 ps routed, flat | R20 |
| `rx_clk` insertion and skew | 350 ps, 80 ps | 176.2 ps and 13.9 ps routed, flat with the top | R20 |
| scan shift through every chain | no mismatch | 0 mismatches: partition chains 0 and 1 (R13), top chains 8 (14,878 flops) and 9 (164 flops) at the frozen RTL's global route stage (R24); 13,814 and 164 routed at an older RTL (R20) | R13, R20, R24 |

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
