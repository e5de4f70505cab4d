# Irtysh-SLB

Irtysh-SLB is the four-port slicing and truncation buffer of a 3.2T packet
broker. It takes four 100GbE MAC receive streams, keeps or cuts each packet at
its first beat, appends a 16-byte trailer (lengths, timestamp, port, flags,
sequence number), stores the snippets in a shared 64 KB cell buffer and sends
them as frames of up to 2 KB on one 256-bit egress stream. It is built in
ASAP7 at 1.125 GHz as two levels: the port partition `slb_port`, hardened once
and placed four times, and the top `slb_top` with 18 SRAMs.

![slb_top after its clock stage in run R27: partitions on the north edge, the cell macros in the south row, the centre column with the link RAMs and frame banks, the placement density over the band, and the clock trunk and branches as lines from pin to load (not yet routed)](doc/images/slb_top_r27_clock_stage.png)

The design is **not signed off**. The partition is: it is routed, streamed
to GDS and passes a whole `signoff run` with `--record` under the limits as
corrected at RTL freeze (SIGNOFF PASS, 27 checks, R27; first at commit
591718b in R16, and with the same figures in R22 and R25).

The top's last routed layout (R26) is on its old floorplan, 340.16 x 297.27
um (101,119 um2, 1.14:1), whose band was 36 um taller than 52% needs for
the global route. It routes with 0 violations and, after an ECO, misses
setup at SS by 10.5 ps on 33 endpoints, the static IR drop (2.72% against
2.5%), the clock targets (latest `clk_core` flop 655.4 ps, spread 382.1 ps)
and the new die area goal of 89,000 um2. The top's floorplan is now
redesigned around a centre column (R27): the link RAMs stand in the macro
row between banks 1 and 2 and the frame banks between partitions 1 and 2,
which gives 386.64 x 228.69 um (88,420 um2, 1.69:1) at 52% of the rows. A
soft blockage keeps band logic out of the strip above the partitions. A
global route of its placement with three congestion rounds reads 6,091
gcells of overflow, all horizontal in the band's middle, against 70,476
with the strip open, and 107 after thirty rounds, at the price of detours
that leave that route's timing estimate at -2.4 ns. The redesigned top has not been routed: R27 took it
through placement and its clock stage, where the regions balanced at about
690 ps against the 595 ps target. A design review of the redesign
(doc/design_review.rst, FR-1 to FR-7) found the east-west tracks near full
at the worst cut, the pin escape of the macros tight, and the IR fix aimed
at the wrong layers; those rows are open.

The line-rate bench run with one-beat packets fails: `rx_ready` falls on
193 to 919 offered `rx_clk` cycles a port and phase (R27's bench). While it
fails, coverage and mutants cannot run, and they stand in `signoff/pending`
with their last figures. The four-state reset simulation builds and passes
again, after the egress ring's lane rotation was rewritten in a form that
Icarus accepts and proven equivalent to the old one.

**RTL freeze** was declared at commit 269ff08. Since then only the egress
ring's lane rotation changed, for the four-state simulation, with a formal
equivalence check against the frozen module (doc/verification.rst). Every
open item is in `signoff/pending`.

## Targets and measured results

Figures name the run record in `runs/` that produced them. Figures through
the fakeram macros rest on their typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| egress beats per 1,000 core cycles, 112-byte workload | at least 1000 | 1000 | bench `test=workload` (R08, R11) |
| `rx_ready` stall cycles in the workload | 0 | 0 | bench `test=workload` (R08, R11) |
| `rx_ready` stall cycles at line rate, one-beat packets (17 to 32 bytes) on four and on two ports | 0 | missed: 193 to 919 a port in each one-beat phase, 0 with 64-byte packets | bench `test=line_rate` |
| one-port 80-byte backlog, 64-byte packets on every port | one beat a cycle with equal frames | 998, 996 | bench `test=review_frames` (R04) |
| receive FIFO wake latency | at most 7 core cycles | 4, 5 with a late capture | `make wake` (R08) |
| `RX_FIFO_DEPTH` | 6 to 8, nearest 24,000 placed cells | 8: 24,393 placed cells after routing | R16 |
| top cells | 82,000 planned (corrected at RTL freeze; about 16,000 first estimated) | 81,601 routed, buffers and ties aside (R25); 90,951 at synthesis, per unit in the plan (`make unit-sizes`) | R25, R27 |
| partition utilisation | 58% | 58.4% at floorplan, 61.5% routed | R16 |
| top utilisation | 52% at the floorplan | 52.0% of 25,244 um2 of rows on the centre column floorplan, not routed (R27); 40.16% routed on the old floorplan with its band 36.18 um taller (R26) | R26, R27 |
| outline | near 1.6:1, at most 89,000 um2 | 386.64 x 228.69 um, 1.69:1, 88,420 um2 on the centre column floorplan, not routed (R27); routed: 340.16 x 297.27 um, 1.14:1, 101,119 um2 (R26) | R26, R27 |
| macro channels | at most 12 um | widest 9.18 um (frame banks); cell macros 8.65 to 9.09 um, link RAMs 2.87 to 3.47 um (R27 floorplan) | R27 |
| setup WNS at SS, partition | 0 at sign-off | +19.8 ps routed | R16 |
| hold WNS at FF, partition | 0 at sign-off | +7.3 ps routed | R16 |
| setup WNS at SS, top | 0 at sign-off | missed: -10.5 ps routed at sign-off and flat after the ECO, 33 of 34,608 endpoints, met at TT and FF; -61.6 ps before it (R26); R25 read -60.0 ps with the partition views short and -100.1 ps with corrected ones | R25, R26 |
| hold WNS at FF, top | 0 at sign-off | met at every corner in both modes after the ECO, routed at sign-off; +6.4 ps flat at FF; -9.9 ps on one pin before it (R26) | R26 |
| coverage, lines and branches | 90% | 99.9% and 99.4% at the frozen RTL (CI at commit 3400456) | R24 |
| mutants caught, top (all) | 85% | 90.0%, 27 of 30, and 17 of 20 of the control set, at the frozen RTL; survivors in doc/verification.rst | R24 |
| SLVT share | at most 28% | 4.8% partition, 9.8% top, 7.3% over the design, routed | R26 |
| static IR drop | 0.5% partition, 2.5% top | 0.28% partition (R16); missed at the top: 2.72% routed, 3.01% in all against 3.0% (R26) | R16, R26 |
| `clk_core` insertion and skew | 595 ps, 100 ps | missed: routed after the ECO, flat with SPEF, latest flop 655.4 ps and a spread of 382.1 ps over every flop; flop means 561 to 579 ps by region in the trunk report before the ECO (R26); on the redesigned top's clock stage, with placement parasitics, every region balanced near 690 ps and the enable and synchroniser flops within 7 ps of the ungated mean (R27) | R26, R27 |
| partition clock pin arrivals | within 30 ps | 1.9 ps routed, flat | R26 |
| `clk_cfg` against `clk_core` at crossing flops | within 60 ps | 9.8 ps routed after the ECO, flat | R26 |
| `rx_clk` insertion and skew | 350 ps, 80 ps | 179.0 ps and 13.9 ps routed, flat with the top | R26 |
| scan shift through every chain | no mismatch | 0 mismatches on the routed netlists: partition chains 0 (2,295 flops) and 1 (2,634), top chains 8 (14,878) and 9 (164) (R26) | R13, R26 |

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
| `tests/` | the project's own checks: wake latency, statistics request across a core reset, four-state reset, floorplan and scan |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it signs a level off. It also needs OpenROAD, Yosys
(with read_slang), Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
the OpenROAD flow scripts (`FLOW_HOME`), and Debian's `rumur` for `make model`.

## Building and testing

| command | what it does |
|---|---|
| `make -j 4 ci` | the landing checks, as `.ci/run` calls them: lock, design, bench, coverage and mutants at the top, the partition's bench, `--early` on both levels, the partition through global placement, the floorplan and scan check, and the partition's statistics request across a core reset |
| `make port`, `make top` | synthesis, floorplan and placement of a level, with its report and picture |
| `make route`, `make views`, `make handoff` | each level to GDS, the partition's timing views, and the hand-off views of both levels, each read back by the tool that consumes it (Irtysh-SLB integration notes, Hand-off views) |
| `make trunk-report`, `make trunk-doc` | the clock latency report for the chip clock team at SS, TT and FF, and its copy into `doc/` |
| `make signoff` | both levels from their RTL to GDS, `signoff run` on each, then the project's own scripts (flat timing, clock targets, trunk report, layout figures, IR split, scan shift, wake, statistics request across a core reset, four-state) |
| `make wake`, `make stats-reset`, `make fourstate` | the wake latency test, the partition's statistics request across a core reset, and the four-state reset simulation, which counts every X or Z on a control output at every edge of its clock from the first reset release to the end of the run, through traffic and a release of each reset alone |
| `make model` | the Murphi models (outside CI) |

A stage is rebuilt when the content of its inputs changes. `build/` holds
every result and is never committed.
