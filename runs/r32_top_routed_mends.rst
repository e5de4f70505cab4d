R32: the top routed at the mended RTL, and equal frames from few ports in the bench
====================================================================================

This run lays out the top at the RTL that holds the length queue's ring, the
drain's head fetch and the walk's stays, for the first time through detailed
route and a sign-off run, and adds the shorter flushed snippets of two and
three ports to the bench. The RTL is unchanged from R31 (commit 081118a and
its bench). The top's flow drops its setup repair after the clock stage.

The machine was new at the start of the run, with an empty build folder, so
both levels were built again from the committed files.

The top's route without setup repair
------------------------------------

R30's and R31's global route stages stalled in ``repair_timing -setup`` over
about 4,300 failing endpoints (R30: no iteration after the first in two
hours). The failing paths run into the link RAMs, which the clock stage
clocks 150 ps ahead of the bank's flops for the walk's loop, and the
repair cannot mend them by sizing (R31). A routed top at this RTL needs a
route that ends, so the flow now repairs setup only at the clock stage:

- ``flow/slb_top/global_route.tcl`` keeps its two routes and repairs slew,
  capacitance and hold after each, with no setup repair.
- ``flow/slb_top/detail_route.tcl`` routes the global route stage's
  database as it stands.
- The pilot route and the ECO stages, whose setup repair also read every
  failing endpoint, are out of the build in ``flow/slb_top/unused``. They
  last ran at commit 75c73bd (R26).

The setup miss of the clock stage therefore reaches the routed top
unrepaired. This is a way to a routed database, not a closure: the paths
into the link RAMs need the RTL change that R31 named.

Stages
------

Every stage up to the end of the clock stage reproduced R31's figures
exactly, at ten threads (synthesis 117,929 cells; placement -16.97 ps, TNS
-306 ps; clock stage -95.88 ps, TNS -85,246.67 ps, hold +5.07 ps).

.. code-block:: text

   [INFO FLW-0040] removed 49 buffers that drove no load
   Total         10286553       3166205           30.78%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:17:27
   wns max -101.99
   [INFO RSZ-0038] Inserted 759 buffers in 498 nets.
   [INFO RSZ-0032] Inserted 498 hold buffers.
   Total         10284322       3163691           30.76%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:13:07
   wns max -105.54
   worst slack min -3.18
   [INFO RSZ-0038] Inserted 228 buffers in 166 nets.
   [INFO RSZ-0032] Inserted 122 hold buffers.
   wns max -105.54
   tns max -116351.40
   worst slack min 1.43

The global route stage took 76 minutes, both routes without overflow. Its
worst endpoints are slice 6's link RAM write data (-105.54 ps) and the
egress skid's ``read_lane`` (-103.76 ps), as at R31's clock stage.

The detailed route (ten threads) ended with no violations after 8 passes
in 70 minutes, at up to 38.3 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 55783.
   [INFO DRT-0199]   Number of violations = 9903.
   [INFO DRT-0199]   Number of violations = 7709.
   [INFO DRT-0199]   Number of violations = 210.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:24:23, elapsed time = 01:10:24, memory = 31833.11 (MB), peak = 38265.41 (MB)

The picture in the README (``doc/images/slb_top_r32_routed.png``) is
``flow/lib/image_summary.tcl`` on this run's ``final.odb``.

.. image:: ../doc/images/slb_top_r32_routed.png

SIGNOFF_PLACEHOLDER
