# Irtysh-SLB

Irtysh-SLB is the four-port slicing and truncation buffer of a 3.2T packet
broker. It takes four 100GbE MAC receive streams, keeps or cuts each packet at
its first beat, appends a 16-byte trailer (lengths, timestamp, port, flags,
sequence number), stores the snippets in a shared 64 KB cell buffer and sends
them as frames of up to 2 KB on one 256-bit egress stream. It is built in
ASAP7 at 1.125 GHz as two levels: the port partition `slb_port`, hardened once
and placed four times, and the top `slb_top` with 18 SRAMs.

![slb_top after placement, run R18](doc/images/slb_top_place_r18.png)

The design is **not signed off**. The partition is: it is routed, streamed
to GDS and passes a whole `signoff run` with `--record` (SIGNOFF PASS, R16,
26 checks, at commit 591718b). The top is about six times its planned size. Its RTL was
reworked for timing (R14). Its clock trunk and trees are built and its regions
balanced to one mean arrival of 636 ps, hold repair takes 7,584 delay cells,
and the tree stage ends at -55.2 ps setup WNS at the slow corner (R18). Its
band is 36 um taller than the specification's 52% utilisation needs, since
the partitions leave it no horizontal layer over them and the global route
overflowed at 52% (R17, R18). Its global route ends without overflow, and
repair against the route's own parasitics brings setup from -1,089 to -201 ps,
but a second, full route for the repaired netlist puts it back at -719 ps and
hold at FF at -95 ps (R19): the slices' read-select nets and the OR trees that
join the slices' read data run across the cell macro row, where the top has
only M6 to cross east to west, and detour there. A scratch trial that raises
the link RAMs and frame banks 20 um, for a corridor above the macro row, cut
the miss of a global route of the placement from -837 to -613 ps and left
the crossbar's write data to the far slices as the worst paths (R19). The
floorplan now has that corridor; the top has not been built with it. The
detailed route of R19's global route came down from 48,343 violations to 100
in ten passes and was stopped unfinished, so the top has no GDS or sign-off
run yet.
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
| top cells | about 16,000 | 93,419 placed, 101,613 after the tree and hold repair | R18 |
| partition utilisation | 58% | 58.4% at floorplan, 61.5% routed | R16 |
| top utilisation | 52% | missed: 34.7% at floorplan, 37.4% placed, 40.0% after the tree, with the band 36 um taller for the global route | R18 |
| outline | near 1.6:1 | 340.16 x 292.95 um, 1.16:1 | R18 |
| cell macro channels | at most 12 um | 8.65 to 9.09 um | R07 |
| setup WNS at SS, partition | 0 at sign-off | +19.8 ps routed | R16 |
| hold WNS at FF, partition | 0 at sign-off | +7.3 ps routed | R16 |
| setup WNS at SS, top | 0 at sign-off | -15.7 ps placed, -55.2 ps after the tree (placement parasitics, R18); at global route -1,089.1 ps ahead of repair, -200.7 ps after repair, -718.9 ps after the second route (R19) | R18, R19 |
| hold WNS at FF, top | 0 at sign-off | +2.0 ps after the tree (placement parasitics, R18); +10.0 ps after repair at global route, -94.6 ps after the second route (R19) | R18, R19 |
| coverage, lines and branches | 90% | 99.7% and 98.5% | R16 |
| mutants caught, top (all) | 85% | 86.7%, 26 of 30, with the frame-size checks of `test=review_frames` | `signoff run --only mutants` at commit 5be33f0 |
| SLVT share | at most 28% | 3.9% partition routed, 11.9% top placed | R11, R10 |
| static IR drop | 1.0% partition, 2.0% top | 0.28% partition | R16 |
| `clk_core` insertion and skew | 595 ps, 100 ps | region means 629 to 637 ps (partitions, bank, drain, ungated), placement parasitics; skew not measured on a routed top | R18 |
| partition clock pin arrivals | within 30 ps | 1.8 ps | R12 |
| `clk_cfg` against `clk_core` at crossing flops | within 60 ps | 8 ps (means in `slb_regs`) | R18 |
| `rx_clk` insertion and skew | 350 ps, 80 ps | 230 ps and 14 ps in the partition alone | R11 |
| scan shift through every chain | no mismatch | partition routed: 0 mismatches on both chains | R13 |

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table, the floorplan, constraints, model-check and verification notes |
| `rtl/` | SystemVerilog: `common/` wrappers, `port/` the partition, `top/` the top |
| `model/` | the reference model used by the bench, and the project's SRAM models |
| `tb/` | the self-checking top-level testbench (eleven runs) |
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
