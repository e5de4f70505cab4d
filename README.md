# Irtysh-SLB

Irtysh-SLB is the four-port slicing and truncation buffer of a 3.2T packet
broker. It takes four 100GbE MAC receive streams, keeps or cuts each packet at
its first beat, appends a 16-byte trailer (lengths, timestamp, port, flags,
sequence number), stores the snippets in a shared 64 KB cell buffer and sends
them as frames of up to 2 KB on one 256-bit egress stream. It is built in
ASAP7 at 1.125 GHz as two levels: the port partition `slb_port`, hardened once
and placed four times, and the top `slb_top` with 18 SRAMs.

![slb_top routed, run R26 after its ECO](doc/images/slb_top_final_r26_eco.png)

The design is **not signed off**. The partition is: it is routed, streamed
to GDS and passes a whole `signoff run` with `--record` (SIGNOFF PASS, R16,
26 checks, at commit 591718b, and again with the same figures in R22 and
R25). The top is about six times its planned size. Flat timing of R25's
routed top found the partition's timing views short by about 116 ps: the
view stage had extracted the partition's wires without giving them to the
timer (R26, doc/constraints.rst). With corrected views the top was rebuilt
from its floorplan (R26): its detailed route ends with 0 violations and it
is streamed to GDS. Sign-off subsets on it pass placement, grid, macros,
power, lvs, routing, drc, parasitics and corners; the static IR drop is
2.66% on VDD and 2.72% on VSS against 2.0%, and one flop (the egress reset
synchroniser's second stage) misses the port skew limit, two clock pins the
clock slew limit. An ECO stage then repaired the routed top on its own
extraction and routed it again (0 violations): setup at SS went from -61.6
ps on 117 endpoints to -10.5 ps on 33 (TNS -151 ps), hold from -9.9 ps on
one pin to met at every corner, and 4 pins stay over the slew limit at SS;
placement, lvs, routing, parasitics and corners pass again after it. Flat
timing of both levels together reads the same setup and hold as the top's
sign-off run, where R25's read -110.9 ps flat against -60.0 ps at the top.
A whole run on R25's top (old views) passed 23
checks, and drc, levels and record failed only on their pending rows, which
are removed (R25). A repair of the routed top on its
own extraction first crashed in its detailed route when only the changed
nets were routed again (R26, doc/floorplan.rst).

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
| `rx_ready` stall cycles at line rate, one-beat packets (17 to 32 bytes) on four and on two ports | 0 | missed: 193 to 919 a port in each one-beat phase, 0 with 64-byte packets | bench `test=line_rate` |
| one-port 80-byte backlog, 64-byte packets on every port | one beat a cycle with equal frames | 998, 996 | bench `test=review_frames` (R04) |
| receive FIFO wake latency | at most 7 core cycles | 4, 5 with a late capture | `make wake` (R08) |
| `RX_FIFO_DEPTH` | 6 to 8, nearest 24,000 placed cells | 8: 24,393 placed cells after routing | R16 |
| top cells | about 16,000 | 90,951 at synthesis, 92,988 placed, 101,475 after the tree and hold repair, 102,610 after the global route stage (R24); 105,927 routed at an older RTL (R20) | R20, R24 |
| partition utilisation | 58% | 58.4% at floorplan, 61.5% routed | R16 |
| top utilisation | 52% | missed: 40.16% routed, with the band 36.18 um taller for the global route (R26); 35.2% at floorplan (R24) | R24, R26 |
| outline | near 1.6:1 | 340.16 x 297.27 um, 1.14:1, with the band's 36.18 um routing allowance; 340.16 x 261.09 um (1.30:1) at 52% without it (R24) | R20, R24 |
| cell macro channels | at most 12 um | 8.65 to 9.09 um | R07 |
| setup WNS at SS, partition | 0 at sign-off | +19.8 ps routed | R16 |
| hold WNS at FF, partition | 0 at sign-off | +7.3 ps routed | R16 |
| setup WNS at SS, top | 0 at sign-off | missed: -10.5 ps routed at sign-off and flat after the ECO, 33 of 34,608 endpoints, met at TT and FF; -61.6 ps before it (R26); R25 read -60.0 ps with the partition views short and -100.1 ps with corrected ones | R25, R26 |
| hold WNS at FF, top | 0 at sign-off | met at every corner in both modes after the ECO, routed at sign-off; +6.4 ps flat at FF; -9.9 ps on one pin before it (R26) | R26 |
| coverage, lines and branches | 90% | 99.9% and 99.4% at the frozen RTL (CI at commit 3400456) | R24 |
| mutants caught, top (all) | 85% | 90.0%, 27 of 30, and 17 of 20 of the control set, at the frozen RTL; survivors in doc/verification.rst | R24 |
| SLVT share | at most 28% | 4.8% partition, 9.8% top, 7.3% over the design, routed | R26 |
| static IR drop | 0.5% partition, 2.5% top | 0.28% partition (R16); missed at the top: 2.72% routed, 3.01% in all against 3.0% (R26) | R16, R26 |
| `clk_core` insertion and skew | 595 ps, 100 ps | missed: routed after the ECO, flat with SPEF, latest flop 655.4 ps and a spread of 382.1 ps over every flop; flop means 561 to 579 ps by region in the trunk report before the ECO (R26) | R26 |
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
| `make route`, `make views`, `make handoff` | each level to GDS, the partition's timing views, and the hand-off views of both levels, each read back by the tool that consumes it (Irtysh-SLB integration notes, Hand-off views) |
| `make trunk-report`, `make trunk-doc` | the clock latency report for the chip clock team at SS, TT and FF, and its copy into `doc/` |
| `make signoff` | both levels from their RTL to GDS, `signoff run` on each, then the project's own scripts (flat timing, clock targets, trunk report, layout figures, IR split, scan shift, wake, four-state) |
| `make wake`, `make fourstate` | the wake latency test and the four-state reset simulation |
| `make model` | the Murphi models (outside CI) |

A stage is rebuilt when the content of its inputs changes. `build/` holds
every result and is never committed.
