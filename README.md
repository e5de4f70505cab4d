# Irtysh-SLB

Irtysh-SLB is the four-port slicing and truncation buffer of a 3.2T packet
broker. It takes four 100GbE MAC receive streams, keeps or cuts each packet at
its first beat, appends a 16-byte trailer (lengths, timestamp, port, flags,
sequence number), stores the snippets in a shared 64 KB cell buffer and sends
them as frames of up to 2 KB on one 256-bit egress stream. It is built in
ASAP7 at 1.125 GHz as two levels: the port partition `slb_port`, hardened once
and placed four times, and the top `slb_top` with 18 SRAMs.

![slb_top routed in run R32: partitions on the north edge, the cell macros in the south row, the link RAM cluster and the frame banks in the band, the placement density, and the clock trunk and branches as lines from pin to load](doc/images/slb_top_r32_routed.png)

The design is **not signed off**.

Runs R30 and R31 mended egress gaps with equal frames behind a full buffer.
When snippets end in flushed cells a frame needs more cell reads than beats,
so the drain fetches other ports' head cells ahead of their takes, a second
read a cycle (R30), and at a snippet end it stays with its own port while
the next port's head is still being fetched (R31). Four ports keep `eg_valid`
high at every snippet length measured (40 to 216 bytes). Fewer ports do not,
and these misses are not mended: one port's backlog of such snippets takes
as many cycles as cells, two ports leave idle cycles between equal frames at
40 and 72-byte snippets, and three ports at 40-byte snippets and, at seed 2,
48-byte ones. The bench's `line_rate` run shows each of these and fails, and
they are listed in `signoff/pending`.

Run R28 mended four earlier function faults, each with a testbench case
that failed before its mend. One miss stays from before: with four ports of
back-to-back 32-byte one-beat packets, `rx_ready` falls on a few offered
cycles a port while the buffer fills, more often when `eg_ready` is low
(the worst seen in R30's probe: 39 with `eg_ready` held low, 15 with it
always high). So the bench run `line_rate` fails and sign-off's coverage and
mutants cannot run at either level. A backup slice for the crossbar's take
(R29, commit c1ee513) removed that miss but let a slice's free cell cache
overflow, and was withdrawn.

The partition's RTL is unchanged since R28 and it is routed at it: setup
+16.1 ps at SS, hold +7.3 ps at FF, DRC, LVS and IR pass. Its sign-off run
at the current RTL and bench (R31) ends SIGNOFF OPEN, with 24 checks passed
and `line_rate` open in the bench and gate-level runs, and coverage and
mutants, which need it. The partition's sign-off runs the top's testbench
with the partition as `dut.u_port0`, all twelve runs.

The top is routed at the current RTL (R32): 117,929 cells at synthesis,
340.16 x 318.60 um, and a detailed route with no violations. Its flow now
repairs setup only at the clock stage, because a setup repair on the route
over every failing endpoint did not end within a session at this RTL. The
pilot route and the ECO on the routed top are therefore out of the build
(kept in `flow/slb_top/unused`, last run at commit 75c73bd for R26). The
routed top misses setup at SS by 131.6 ps on 4,584 of 43,534 endpoints
(TNS -160.2 ns) and data slew on 57 pins at SS. Hold passes at every
corner. The worst paths run into the link RAMs, which the clock stage
clocks 150 ps ahead of the bank's flops for the list walk's loop, and into
the slices' write lanes. Closing them needs the link work's selects and
enables registered beside the link RAMs, in the RTL. The top's sign-off run
also found that the partition's `st_ready` follows `rst_core_n` through its
reset synchroniser's asynchronous clear into the top's register block, a
reset crossing that is listed and not mended. That sign-off run ended
SIGNOFF FAIL with 19 checks passed, DRC, LVS, routing and IR among them
(R32). The outline target (near
1.6:1, at most 89,000 um2) is missed on the band floorplan.

RTL freeze was declared at commit 269ff08; the mends of R28, the fetch of
R30 and the stays of R31 have changed the RTL since. Every open item is in `signoff/pending`.

## Targets and measured results

Figures name the run record in `runs/` that produced them. Figures through
the fakeram macros rest on their typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| egress beats per 1,000 core cycles, 112-byte workload | at least 1000 | 1000 | bench `test=workload` (R08, R11) |
| `rx_ready` stall cycles in the workload | 0 | 0 | bench `test=workload` (R08, R11) |
| `rx_ready` stall cycles at line rate, one-beat packets on one, two and four ports | 0 | missed on four ports with 32-byte packets: up to 39 offered cycles a port in one fill of the buffer with `eg_ready` held low and up to 15 with `eg_ready` always high, the worst of 16 seeds at each of eight `eg_ready` patterns and not a bound (R30); 5, 13, 0 and 7 on ports 0 to 3 in the sign-off bench's run; 0 in the other one-beat phases, one port alone with 17-byte packets among them (R28); met with the withdrawn backup take (R29) | bench `test=line_rate` (R28, R29), a probe of that phase (R30) |
| one-port 80-byte backlog, 64-byte packets on every port | one beat a cycle with equal frames | 998, 996 | bench `test=review_frames` (R04) |
| `eg_valid` with equal frames backlogged, 128-, 200- and 60-byte packets on every port | high in every cycle | 0 low cycles in 2,000 each, and with 112, 144, 240 and 64 bytes (R28) | bench `test=workload` (R28) |
| `eg_valid` with equal frames behind a full buffer or a held egress | high in every cycle | 0 low in 4,941 judged cycles with 216-byte snippets and in 2,709 with 144-byte snippets, every port dropping (R30); snippets that each end in a flushed cell, behind a held egress: 0 idle cycles between equal frames from four ports at 40 to 216 bytes; missed for one port at every length (38, 21, 21, 12, 7 and 2 idle cycles at every boundary with 40, 48, 72, 80, 144 and 216-byte snippets), for two ports at 40 and 72 bytes and for three ports at 40 bytes and, at seed 2, 48 bytes (R32); a probe also missed two and three ports at some snippets of 33 to 79 bytes (R31) | bench `test=workload` (R30) and `test=line_rate` (R32), a probe (R31) |
| decision of a packet 0 to 8 `rx_clk` cycles behind a kept one | per the credit rule | cut as the rule gives, on every port and gap | bench `test=review_quota` (R28) |
| receive FIFO wake latency | at most 7 core cycles | 4, 5 with a late capture | `make wake` (R08) |
| `RX_FIFO_DEPTH` | 6 to 8, nearest 24,000 placed cells | 8: 24,393 placed cells after routing | R16 |
| top cells | 82,000 planned (corrected at RTL freeze; about 16,000 first estimated) | 117,929 at synthesis; 105,703 with buffers and ties aside in the size check, within its bar of 123,000 (R31) | R31 |
| partition utilisation | 58% | 58.4% at floorplan, 61.5% routed | R16 |
| top utilisation | 52% at the floorplan | missed: 37.87% of the rows on the band floorplan, routed at the mended RTL (R32) | R32 |
| outline | near 1.6:1, at most 89,000 um2 | missed: 340.16 x 318.60 um, 1.07:1, 108,375 um2 on the band floorplan, routed (R32); the centre column met it at its floorplan but did not route (R27) | R27, R32 |
| macro channels | at most 12 um | missed as the floorplan script measures it: 123.34 um west of slice 0's link RAM (the open area west of the link RAM cluster) and 33.98 um west of frame bank 0; 9.09 um at most west of each cell macro and 4.17 um between link RAMs (R32) | R32 |
| setup WNS at SS, partition | 0 at sign-off | +16.1 ps routed at this RTL | R28 |
| hold WNS at FF, partition | 0 at sign-off | +7.3 ps routed at this RTL | R28 |
| setup WNS at SS, top | 0 at sign-off | missed: -131.6 ps routed at sign-off at the mended RTL, 4,584 of 43,534 endpoints, TNS -160.2 ns, with setup repaired only at the clock stage (-95.88 ps there) (R32); -10.5 ps on R26's routed top after its ECO, at the RTL before the mends (R26) | R26, R32 |
| hold WNS at FF, top | 0 at sign-off | met at every corner in both modes, routed at sign-off at the mended RTL (R32) | R32 |
| coverage, lines and branches | 90% | not run by sign-off while `line_rate` fails; 99.93% and 99.06% on the eleven other runs, for information only (R28) | R28 |
| mutants caught (all, control) | 85%, 70% | not run by sign-off while `line_rate` fails; 26 of 30 and 17 of 20 on the eleven other runs, for information only (R28) | R28 |
| SLVT share | at most 28% | 6.1% partition, 8.5% top, 7.5% over the design, routed (R32) | R32 |
| static IR drop | 0.5% partition, 2.5% top | 0.29% VDD, 0.34% VSS partition at the mended RTL (R28); top at the mended RTL within the sign-off limit, 2.43% VDD and 2.50% VSS as its IR logs print them (R32); the split of the two was not run on this layout | R28, R32 |
| `clk_core` insertion and skew | 595 ps, 100 ps | missed: routed at the mended RTL, flat with SPEF, latest flop 713.1 ps and a spread of 125.0 ps over every flop; flop means 619 to 664 ps by region (R32, doc/trunk_latency.rpt) | R32 |
| partition clock pin arrivals | within 30 ps | 2.0 ps routed, flat (R32) | R32 |
| `clk_cfg` against `clk_core` at crossing flops | within 60 ps | 34.2 ps routed, flat (R32) | R32 |
| `rx_clk` insertion and skew | 350 ps, 80 ps | 181.5 ps and 17.2 ps routed, flat with the top (R32) | R32 |
| scan shift through every chain | no mismatch | 0 mismatches on the routed netlists at the mended RTL: partition chains 0 (2,275 flops) and 1 (2,634), top chains 8 (19,341) and 9 (164) (R32) | R13, R32 |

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
