Sign-off of the routed top
==========================

The top of run ``route_3`` was signed off whole with
``signoff run signoff/dpe_top.toml -D build=FOLDER -D slice_report=REPORT``,
on its final DEF and GDS (the four slices' GDS merged in) and the slice's
routed views and sign-off report of the same run.
Every timing, routing, LVS, grid and IR check passes.
The failures are a slew fault of the flow, a crash of OpenROAD's placement
check, entries that the configuration lacks for the lockup latches and the
slices' scan inputs, and the top bench's mutant score (56.7%).

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail latch: 20 latches not listed under [[allow]] what = "latch": scan_lockup_0_u_slice0, ...
   FAIL  crossings    7 of 8 items passed
           fail reset/rst_n: ring_rst_n reaches u_slice0.ring_rst_n, which is no flip-flop, ...
   FAIL  equiv        5 of 6 items passed
           fail macros: 20 of 880 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], ...
   ERROR placement    3 of 4 items passed
           error legal: check_placement gave no verdict
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 32 pins over; worst u_frame_path.u_dispatch.u_cut.u_count_gate.u_icg/SE
           0.6051 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed

Slew at the top
---------------

The clock tree stage puts a buffer on every port that meets logic.
At the top, ``scan_en`` already drove a buffer tree from placement and a few
gates besides, so it got a ``BUFx2`` of its own that then drove the whole
enable tree across the 637 um die.
The flow repaired timing after that, but not slew, and 32 pins ended over the
320 ps limit at SS.
The clock tree stage now runs ``repair_design`` right after the port buffers,
and the routing stage runs it on the global routes ahead of timing repair.
Runs ``route_4`` and ``route_5`` take the placed top of ``route_3`` through
the changed stages, judged by ``--only electrical,slack``.

.. list-table::
   :header-rows: 1

   * - Run
     - Slew repair
     - Pins over 320 ps at SS
     - Worst slew at SS
   * - ``route_3``
     - none after the port buffers
     - 32
     - 605 ps, the dispatch counter's clock gate (SE)
   * - ``route_4``
     - to the limit
     - 144
     - 348 ps, dispatch stage 0's scan enables
   * - ``route_5``
     - 20% of each limit in hand
     - 129
     - 370 ps, a repair buffer on a classifier clock gate's enable

The estimates met every limit in ``route_4`` while sign-off's extraction read
28 ps more on the scan enable's longest branches, so ``route_5`` keeps a fifth
of each limit in hand.
That cut the pins over the limit only from 144 to 129, and the worst grew to
370 ps, so the margin alone does not close it.
The misses sit on the scan enable's branches through the top band, whose
wires the repair estimates shorter than they route; the next try is a
buffer tree for ``scan_en`` built by placement, with the port buffer ahead
of its root.
Slack stayed positive in both, +50.6 and +54.0 ps setup, +3.0 and +1.8 ps
hold.

Placement check
---------------

OpenROAD's ``check_placement`` stops on the top's DEF with a range error
(761 against 228), and also on the placed DEF of run ``place_5``, from before
this flow's changes.
The top's rows lie only in its band and in the strip south of the slices, and
the count in the message is that of the rows.
The router's own ``check_placement`` passes every stage of the flow, and
stands in until the sign-off's check can read the top.

DRC, levels and goals, not completed
------------------------------------

The whole run above was cut during its DRC check.
A run of the remaining checks alone
(``signoff run signoff/dpe_top.toml --only drc,levels,goals``, on the same
layout) prepared 282 windows of the die and had checked 114 of them after
25 minutes, so it was stopped before it could give a verdict.
The top's DRC, its level check and its goals are therefore not judged on
``route_3``.
The routing check, which runs the router's own rule checker on every wire,
passed in the whole run.
